Layout pictures and the top's congestion map
=============================================

The committed picture of the routed top showed M3 and M4 over every cell in
one colour, so that the SRAMs, the logic areas, the pin channels and the
cell density could not be told apart. It is replaced by five generated
pictures (``doc/figures/README.rst``): the placed and the routed layout of
each level with the cells coloured by unit, and the top's congestion map at
global routing.

The pictures were made by ``make picture`` on a copy of a complete build of
both levels whose 118 content stamps all matched the sources of commit
da5815c. In this work tree, which was checked out after the build, make
chose to run synthesis and the tile's floorplan again although every
prerequisite that it listed was older than the target. The run therefore
gave ``-o`` for every stage output and the synthesized netlists, and each
call of the router was refused unless it ran the congestion report.

Congestion map
--------------

Global routing leaves the capacity and the usage of every gcell and layer in
the gcell grid of ``12_global_route.odb``, and ``report_congestion.tcl``
writes them out from that database, so the stage itself is not changed. To
check that the saved grid is the one the stage routed with, the stage was
run once more on a copy of ``11_repair_timing.odb`` with the same dump at its
end. The dump in the session, the dump read back from the database it wrote,
and the dump from the build's own database were identical files. The
stage's log gave the same figures as in the build::

   [INFO GRT-9010] 4157 gcell edges exceed the adjusted capacity by 4735 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (90.1, 77.5) (92.3, 79.8) um: 138% of what detailed routing can fill; 3.6% of the die is above 100%.

The usage counts the tracks of straps, pins and block obstructions. Over
the tiles, M2 to M5 read 100% and over the SRAMs M2 to M4, so the map sums
only the layers that a block leaves open. In the tightest area of the log,
M6 and M7 over the top edge of tile 2 are used to 112% of their capacity.

================================================ ========== ================ ======= ==================
Share per gcell (576 x 227 gcells of 0.57 um)    Median     99th percentile  Worst   Above 100%
================================================ ========== ================ ======= ==================
summed over the open layers (the picture)        64%        100%             128%    0.4% of gcells
worst open layer                                 89%        111%             133%    2.9% of gcells
================================================ ========== ================ ======= ==================

The worst open layer is near 100% over most of the die, because a strap
takes most of the tracks of its gcell, so it is printed by the generator
but not drawn.

Units and wires
---------------

The netlist is flat, and only the registers carry their unit. The generator
gives a cell the unit of the registers it drives, by majority a level at a
time, and cells that drive no register the unit of their neighbours. Cell
counts (taps and fillers left out):

==================== ======== ======== ================== ======== ========
Top unit             Placed   Routed   Tile unit          Placed   Routed
==================== ======== ======== ================== ======== ========
LMS                  5,563    5,528    Hilbert filters    1,104    1,104
capture              1,662    1,684    mixers             1,859    1,838
error capture        1,204    1,202    notch filters      534      534
round sequencer      75       76       precompensator     4,114    4,072
control              4,955    4,927    context relay      2,820    2,820
wrap bank            514      514      input registers    340      340
stream feeders       531      520      scan, clock and    1,115    2,576
                                       repair
DAC registers        513      513
clock tree           0        313
port buffers         545      545
repair buffers       7,341    10,858
==================== ======== ======== ================== ======== ========

The wire lengths that the generator reads from the final DEFs match the
detailed route's own totals to within 0.3%:

======= ============= ============= ============= =============
Layer   Tile, DEF     Tile, router  Top, DEF      Top, router
======= ============= ============= ============= =============
M2      10,902 um     10,903 um     48,726 um     48,736 um
M3      19,052 um     19,052 um     59,485 um     59,492 um
M4      16,552 um     16,552 um     67,718 um     67,566 um
M5      12,203 um     12,203 um     58,398 um     58,399 um
M6      0             0             128,654 um    128,666 um
M7      0             0             68,158 um     68,164 um
======= ============= ============= ============= =============

Bad inputs
----------

Each script was run once on a bad input and stopped without a picture:

============================================== ====== ====================================================
Bad input                                      Exit   Message
============================================== ====== ====================================================
congestion report on ``4_grid.odb``,           1      ``12_global_route.odb holds no gcell grid``
``6_global_place.odb``, ``9_detail_place.odb``
or ``11_repair_timing.odb``
congestion map cut to its first 65,376 gcells  1      ``the gcells cover 21240.7 um2 of a die of 42550.3
                                                      um2``
routed tile picture from the placed DEF        1      ``build/tile/assens_tile.def holds no routed wires``
tile picture from the top's DEF                1      ``blocks without a label: gen_tile[0].u_tile ...``
============================================== ====== ====================================================

Before and after
----------------

================================ ================== ===============================================
Picture                          Size               Shows
================================ ================== ===============================================
routed top, before               975 x 407, 221 kB  M3 and M4 over the whole top, block names
``assens_tile_placed.png``       792 x 996, 96 kB   cells by unit
``assens_tile_routed.png``       934 x 996, 328 kB  cells by unit, shaded by wire
``assens_tx_placed.png``         1587 x 750, 163 kB cells by unit, SRAMs and tiles labelled
``assens_tx_routed.png``         1587 x 776, 337 kB cells by unit, shaded by wire, blocks labelled
``assens_tx_congestion.png``     1752 x 815, 276 kB usage over capacity at global routing
================================ ================== ===============================================

Note that the unit of a cell without a unit name is inferred and was not
compared with the RTL hierarchy. The clock tree shows only in the routed
pictures, because the placed DEFs are written before it is built.
