Hand-off views
==============

``make -j2 handoff`` was run on the build of ``rebuild.rst`` after the
block's clocks were left undriven in views sessions (commit 41f4f17). Make
found the build's stamps older than the checkout and redid both levels from
synthesis, so the run covers every step from RTL to the folder. It took
16 min 13 s of wall time. The tile and the top came out with the same DEF
and netlist digests as before, and the same slack.

The folder ``build/handoff`` then held these views. The clock-to-output
figures are the least and greatest entries of the Liberty's rising-edge
tables over every output, slew and load. The budget edge is the clock
arrival at the register that the mean-arrival procedure picked, early and late.

============ =========================== =========================== ===========================
View         SS                          TT                          FF
============ =========================== =========================== ===========================
Block        287.3 to 1,089.2 ps         203.4 to 746.9 ps           155.2 to 554.7 ps
clock to
output
Block        449.9, 517.1 ps             324.9, 373.7 ps             254.0, 289.2 ps
``dsp_clk``
budget edge
Block        178.6, 207.7 ps             129.2, 150.2 ps             101.1, 117.4 ps
``apb_clk``
budget edge
Tile         284.2, 330.8 ps             203.4, 234.5 ps             156.4, 179.9 ps
``dsp_clk``
budget edge
============ =========================== =========================== ===========================

The block's abstract is 328.32 x 129.60 um with 700 signal pins (west 155,
south 256, north 289), VDD on 30 and VSS on 31 M9 straps, M1 to M7 closed
and 46 supply straps on M8. The M9 straps overhang the outline by 9 nm at
both ends, as in the layout.

Block views against the layout
------------------------------

``make check-block-views`` compared 2,776 port arcs at each corner and
failed at SS and TT. Every arc over the limit is a hold check of an APB
address bit or of ``err_valid``, where the view is pessimistic::

   block view SS: 2776 port arcs compared, worst view - layout -14.5 ps at apb_paddr[10] hold_rise, 7 over 10.0 ps, 0 timed on one side
   block view TT: 2776 port arcs compared, worst view - layout -10.3 ps at apb_paddr[8] hold_rise, 5 over 10.0 ps, 0 timed on one side
   block view FF: 2776 port arcs compared, worst view - layout -7.9 ps at apb_paddr[11] hold_rise, 0 over 10.0 ps, 0 timed on one side

``apb_paddr[0]`` and ``apb_paddr[1]`` are open in the netlist, and the
resets are bounded to their synchronisers' first stages, which the view
cannot carry, so these four ports are left out. One attempt to close the
gap, adding each input's wire capacitance to the view's pin capacitance,
made it worse (220 arcs over at FF, up to 20.6 ps on setup) and was
dropped. The cause of the 14.5 ps is not found.

Reading the folder
------------------

``make check-handoff`` passed in 4 min 23 s. At every corner the abstract,
the view and the functional constraints linked and placed in a floorplan,
both abstracts matched their final DEF in outline and in every pin's
layer and shape, and all 26 constraint files read in plain ``sta`` without a
warning on a constraint, with ``/opt/signoff`` hidden:

========= ========== ================ ================
Level     Corner     Worst setup (ps) Worst hold (ps)
========= ========== ================ ================
block     SS         73.0             37.5
block     TT         219.0            17.3
block     FF         290.6            7.3
tile      SS         48.1             43.7
tile      TT         110.7            21.1
tile      FF         133.4            5.1
========= ========== ================ ================

Not checked
-----------

- The Liberty views are functional mode only. The shift constraints were
  read but not timed against the layout.
- The tile's hand-off constraints were not compared with its layout, only
  the method, once, on the tile at SS (equal to 0.01 ps).
- The GDS files were checked for their header only.
