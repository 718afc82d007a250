Top placement
=============

The first top floorplan used the tile's placed abstract (38.880 x 77.760 um)
and the SRAMs unturned, and placed the 15,046-cell netlist. You can repeat it
with ``make top-place``.

The die came out at 328.32 x 129.60 um, 2.53:1. The width is eight tiles and
two end channels of 8.64 um, and the height is the south channel (4.32 um),
the tile, a logic band of 5.52 um and the 42.0 um SRAM row::

   floorplan: die 328.320 x 129.600 um (2.53:1), south channel 4.32, end channels 8.64, band 5.52, SRAM row 42.00 um
   floorplan: own cells 2238.8 um2, SRAMs 6456.4 um2, core less tiles 18363.8 um2, utilization 47.3%

Scan flops and about 7,400 repair buffers took the own cell area to
3,260.3 um2, 52.9% by the same rule. About 2,200 of the buffers sit on the
520 wrap wires, in chains of BUFx2 up to 14 long, and the rest on the buses
that run along the row to the tiles and on the capture and LMS nets.

================================ ============== ==============
Figure                           Floorplan      Placed
================================ ============== ==============
Own cell area                    2,238.8 um2    3,260.3 um2
Utilization, core less tiles     47.3%          52.9%
Setup WNS at SS (ideal clocks)   n/a            +69.7 ps
Overflow (placement estimate)    n/a            0.099
================================ ============== ==============

A trial route of the placed top found no access point on any pin of the two
fakeram_32x46 macros (DRT-0073), because their origin put the M4 pins off the
0.048 um track grid. The floorplan now snaps every SRAM's lower edge to that
grid, and the trial then routed every one of the 1,451 SRAM signal pins with
no violation. The SRAMs' M4 supply pins connect to M5 straps across them, at
least 14 vias a net and macro.

The floorplan misses two targets, which stand in ``signoff/pending``: the
block is 2.53:1 against about 3:1, and the top starts at 47.3% against 52%.
Both follow from the row of tiles, which fixes the width, and the unturned
42 um macros, which fix the strip height.
