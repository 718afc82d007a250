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
address bit or the setup check of ``err_valid`` falling, where the view is
pessimistic::

   block view SS: 2776 port arcs compared, worst view - layout -14.5 ps at apb_paddr[10] hold_rise, 7 over 10.0 ps, 0 timed on one side
   block view TT: 2776 port arcs compared, worst view - layout -10.3 ps at apb_paddr[8] hold_rise, 5 over 10.0 ps, 0 timed on one side
   block view FF: 2776 port arcs compared, worst view - layout -7.9 ps at apb_paddr[11] hold_rise, 0 over 10.0 ps, 0 timed on one side

``apb_paddr[0]`` and ``apb_paddr[1]`` are open in the netlist, and the
resets are bounded to their synchronisers' first stages, which the view
cannot carry, so these four ports are left out. One attempt to close the
gap, adding each input's wire capacitance to the view's pin capacitance,
made it worse (220 arcs over at FF, up to 20.6 ps on setup) and was
dropped.

The boundary conditions were not the cause. The hold paths of
``apb_paddr[10]`` at SS, reported on both sides with the full clock, agree
on the port's driver and slew (9.8 ps), the clock port's delay and slew
(4.5 ps, 14.6 ps) and the capture clock (206.3 ps at
``cmd_busy``), and pessimism removal is off on both. The flat block times
the rising address through ``_29065_``, an AO331x1 whose A1 and B1 are on
one net, as are A2 and A3. A session of the router on the final layout,
like the one that writes the view, gave that gate a far shorter early
delay::

   flat block:        0.436   13.032   38.944  443.808 ^ _29065_/Y (AO331x1_ASAP7_75t_R)
   router, default:   0.436   12.252   24.850  421.321 ^ _29065_/Y (AO331x1_ASAP7_75t_R)
   router, one by one: 0.436   13.036   38.568  435.415 ^ _29065_/Y (AO331x1_ASAP7_75t_R)

By default the router times inputs of a gate that share a net as switching
together, which sign-off does not do. The view is written from the router's
timing, so it took the 14 ps shorter path into its hold tables.
The same session, with the router's default setting, wrote a view equal to
the hand-off view byte for byte, which confirms that the session matches
the one that wrote the view. The view session now times such inputs one by
one. The setting stands with the router's other commands in ``tools/``
(commit 4af1936). Only the three views were written again, and the
abstract came out unchanged.

``make check-block-views`` then passed in 10 min 13 s, which includes the
layout side's sessions, because make ran them again::

   block view SS: 2776 port arcs compared, worst view - layout -2.4 ps at stream_lower[18] setup_rise, 0 over 10.0 ps, 0 timed on one side
   block view TT: 2776 port arcs compared, worst view - layout -3.0 ps at stream_lower[18] setup_fall, 0 over 10.0 ps, 0 timed on one side
   block view FF: 2776 port arcs compared, worst view - layout -2.9 ps at stream_lower[18] setup_fall, 0 over 10.0 ps, 0 timed on one side

======= ================================ ================================
Corner  Before                           After
======= ================================ ================================
SS      -14.5 ps, 7 arcs over 10 ps      -2.4 ps, none over
TT      -10.3 ps, 5 arcs over            -3.0 ps, none over
FF      -7.9 ps, none over               -2.9 ps, none over
======= ================================ ================================

The miss at ``err_valid`` was a setup check on its falling edge (-12.8 ps
at SS), and it closed with the same change. ``make check-block-views-bad``
still fails as it must, with 2,725 arcs over the limit and a worst
difference of +882.3 ps at ``apb_paddr[2]`` setup_fall.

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
- The tile's views are still written with inputs that share a net switching
  together. Their own check passed before and was not run again.
- ``make check-handoff`` was not run again after the block's views changed,
  and the folder's ``SHA256SUMS`` still lists the former views.
