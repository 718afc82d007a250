The 1.1 GHz grade
=================

Release 1.2 builds both levels again from ``rtl/`` with ``dsp_clk`` at
0.909 ns, with release 1.0's outlines and pins and with spare cells. This
record follows the runs that set its netlists, budgets and clock balance.
The flow's figures are at SS for setup and FF for hold, one corner a
session, unless a line says otherwise.

Starting point
--------------

At 1.0 ns release 1.0 kept +33.7 ps in the tile, +61.2 ps in the top and
+24.5 ps flat, so 91 ps less would have missed by 23 to 67 ps if nothing
else changed. Before choosing a fix, release 1.0's tile netlist (synthesized
for 1.0 ns at medium effort) was laid out once at 0.909 ns with the 1.0
flow. Its worst placed path was still a coefficient register into a
precompensator product::

   coefficient_q[3]$_DFF_P_ -> u_precomp.gen_position[1].gen_row[0].gen_tap[0].product_q[15]$_DFF_P_   +19.6 ps

The tree cost 22 ps (-2.2 ps before repair), and repair on global routes
met 0.909 ns with +12.4 ps, but only by raising the SLVT share to 15.3%
(2,024 cells). The flow's repair had simply not been pushed at 1.0 ns.

Tile netlists
-------------

The tile was then synthesized for 0.909 ns in three ways and each was laid
out to global route with the same flow (``build/x``, not kept):

==================================== ============= ============ ========= ================
Synthesis at 0.909 ns                Cells, area   Global route SLVT      Overflow
==================================== ============= ============ ========= ================
medium effort, LVT and RVT           11,157, 1,684 +2.1 / +7.0  12.5%     3 tracks
medium effort, LVT, RVT and SLVT     10,787, 1,646 +7.4 / +6.7  18.8%     1 track
high effort, LVT and RVT             10,988, 1,668 +8.8 / +7.5  9.2%      7 tracks
==================================== ============= ============ ========= ================

High effort gave the most slack with the fewest SLVT cells, so both levels
are synthesized that way (``tools/synth.mk``). Routed, that tile kept
+11.0 ps at SS and +6.3 ps at FF with the 1.0 scan budgets.

Scan budget
-----------

The first top on the new tile missed setup at global route by 3.3 ps on one
path, from the top's ``scan_in[5]`` port into the tile::

   500.0  input external delay
    16.6  scan_in[5] (in)
    26.7  rebuffer7519/Y (BUFx6f_ASAP7_75t_SL)
   104.2  library setup time of gen_tile[2].u_tile/scan_in[1]
    -3.3  slack (VIOLATED)

The scan ports carry no function in ``func`` mode, and their 500 ps budget
was the project's own. The top now gives them 400 ps and the tile 450 ps
(Tile port budgets, At 0.909 ns), and the path no longer limits.

The 1.2 build
-------------

With spares placed and the new budgets (``make tile-1100 top-1100``):

================ ============ ============ ============ ============= ==========
Level            Placed       After tree   Global route Routed        Hold cells
================ ============ ============ ============ ============= ==========
Tile             +12.2        -16.2, +20.1 +14.3 / +8.2 +23.2 / +5.2  4.90%
Top              +54.9        -71.0, +28.7 +45.3 / +6.3 +54.9 / +9.0  6.95%
================ ============ ============ ============ ============= ==========

"After tree" gives the slack before and after the repair that follows the
tree. The top's global route timed -342.8 ps before its repair, which is the
usual gap between the estimate on global routes and extraction here (release
1.0 showed -203.7 ps). It left 39 gcell edges short of tracks, against 112
in release 1.0, and detailed routing ended with no violation at both
levels. The tile's sign-off gave +23.9 ps at SS and +3.3 ps at FF.

Clock balance between the top and the tiles
-------------------------------------------

The flat check then failed. Its port slacks at SS differed from those on the
tile models by up to 12.4 ps (2,440 of 2,788), while FF agreed within
1.8 ps. The port budgets count from the mean clock arrival at the registers,
which flat includes the tiles' 21,160 flops and on the models only the
top's own 3,835. The routed tree put the own flops 14.8 ps after the
tiles' flops at SS and 0.5 ps before them at FF, although the tree stage had
estimated 9.5 ps at SS.

The offset after routing moved from run to run. Four tops on the same tile
gave these offsets (own flops after the tiles' flops, SS / FF):

=========================================== ======================= ===========
Top                                         Estimate after the tree Routed
=========================================== ======================= ===========
1.2 netlist, 18 spare clusters              +9.5                    +14.8 / -0.5
1.2 netlist, no spares                      +7.9                    +6.9 / -0.7
medium-effort netlist, 18 clusters          +7.5                    -4.1 / +6.4
1.2 netlist, 12 clusters (3 um halo)        +0.6                    +10.9 / +5.5
=========================================== ======================= ===========

With about 10 ps of scatter, no setting of the tree stage can hold both
corners within the 10 ps of the check. The routed top's ECO stage therefore
measures the offset at SS and at FF from the extracted wires, each corner
in a session of its own, tries a buffer of each of six kinds before the
eight tile clock pins, and keeps the one that leaves the smaller of the two
worst offsets, if that beats none by a picosecond. The probes predicted:

====================== ================= =================
Before each tile pin   SS (ps)           FF (ps)
====================== ================= =================
nothing                +14.8             -0.5
``BUFx2_ASAP7_75t_L``  -1.8              -9.8
``BUFx3_ASAP7_75t_L``  0.0               -9.0
``BUFx4_ASAP7_75t_L``  -9.2              -14.5
``BUFx2_ASAP7_75t_R``  -10.6             -13.1
``BUFx3_ASAP7_75t_R``  -8.3              -12.1
``BUFx4_ASAP7_75t_R``  -19.0             -17.9
====================== ================= =================

``BUFx3_ASAP7_75t_L`` was kept. Routed and extracted again, the own flops
lie 3.1 ps after the tiles' flops at SS and 6.0 ps before them at FF, and
the flat check passes with 6.0 ps at worst (``make checks-1100``). The eight
buffers cost nothing in setup (+55.3 ps) or hold (+9.0 ps).

Open items
----------

* The top's global route still reports 39 gcell edges short of tracks,
  which detailed routing resolves.
* The tile's hold at FF in its own sign-off is +3.3 ps, and +7.0 ps in the
  flat block.
