Top back end
============

The placed ``assens_tx`` (328.32 x 129.60 um, own cells and SRAMs at 52.9% of
the core less the tiles) was taken through the clock tree, timing repair,
global and detailed routing, fill and stream-out, with the tile's final LEF,
GDS and Liberty views at SS and FF. You can repeat the run with::

   make -f Makefile -f tools/pnr_top.mk top-final top-report

Make runs synthesis and the placed stages again first where their inputs are
newer. To start from the standing placement, add
``-o build/top/9_detail_place.odb``.

Stages 10 to 14 took 40 s on 4 threads, with a peak of 1.4 GB in detailed
routing (17.6 s). The stream-out took 6 s and each corner's report about
10 s.

Clock tree
----------

The tree builder balances the top's registers to the tiles' flops through
the clock tree latency in the tile's view (311 to 322 ps at SS for the slews
at the tile pins). The SRAM clock pins are taken off the clock before the tree is
built, because the builder would balance them with the registers. After the
tree each SRAM
hangs on a trunk net of the register tree by two buffers, one at the tap and
one at the macro. The tap is chosen so that the SRAM's clock arrives about
60 ps before the registers' mean, and is moved until the measured arrival
lies within 6 ps of that target or no nearer tap is left. From the tree
stage, at SS on placed wires::

   clock tile pins  flops     8  mean  148.1  first  144.2  last  153.4  skew   9.2  early  134.3  late  163.9 ps
   clock own        flops  3835  mean  464.9  first  456.2  last  472.2  skew  16.0  early  421.6  late  504.8 ps
   clock all        flops  3843  mean  464.9  first  451.6  last  472.2  skew  20.6  early  421.6  late  504.8 ps
   SRAM clock lead 49.8 to 73.3 ps

A tile's flops count as its clock pin plus the view's latency at that pin's
slew. Insertion is the latest late edge, skew the spread of the midpoints of
early and late edges. The first attempt fed each SRAM from one buffer at the
macro on a nearby trunk net. The long branches slowed the trunk, and the
registers' skew rose from 10 to 55 ps, so the branch now starts with its own
buffer at the tap. A branch of one buffer at the tap with the long wire
behind it gave 77 to 227 ps of slew at the SRAM pins.

Repair
------

Setup is repaired at SS and hold at FF in one session. The first repair
after the tree took out 2,029 placement repeaters because estimated wires
met timing, and the repair on global routes then added 8,440 buffers. Buffer
removal is now off after the tree, and the repair on global routes leaves
out the design repair, which buffered 6,705 nets into and over the tiles for
the router's own crosstalk estimate although no slew or load limit failed.
Without it the global route gave::

   worst slack max -44.28     (before repair)
   worst slack min -23.96
   worst slack max 80.14      (after repair)
   worst slack min 7.96

No gcell edge is short of tracks. The router counts 3,129 edges over the
capacity less the 25% adjustment that placement and routing use, all with
free tracks. Adjustments of 0.15 and 0.10 left 48 and 3 such edges, but
raised the share of the die above what detailed routing can fill from 1.6%
to 5.9% and 9.1%, so 0.25 was kept. Detailed routing ended with no
violations after three iterations.

Results
-------

================================ =============== ================= ================= =====================
Figure                           Placed (ideal)  After tree        Global route      Routed, extracted
================================ =============== ================= ================= =====================
Insertion at SS (latest flop)    n/a             504.8 ps          n/a               512.7 ps
Skew at SS, all flops            n/a             20.6 ps           n/a               51.5 ps
Insertion, skew at FF            n/a             n/a               n/a               273.8 ps, 28.5 ps
Tile pin skew at SS / FF         n/a             9.2 ps            n/a               8.5 / 7.7 ps
SRAM clock lead at SS / FF       n/a             49.8 to 73.3 ps   n/a               43.8 to 77.7 / 25.5 to 43.8 ps
Setup WNS at SS                  +69.7 ps        +40.8 ps          +80.1 ps          +91.2 ps
Setup TNS at SS                  0               0                 0                 0
Hold at SS                       n/a             n/a               n/a               +21.6 ps
Hold at FF                       n/a             +7.2 ps           +8.0 ps           +9.0 ps
Gcell edges short of tracks      n/a             n/a               0                 n/a
Detailed-route violations        n/a             n/a               n/a               0
Own cells                        22,669          24,018            26,074            26,074
Own cell area                    n/a             3,400.1 um2       3,550.8 um2       3,550.8 um2
Utilization less the tiles       52.9%           n/a               n/a               54.5%
SLVT share of own cells          2.2%            2.1%              2.4%              2.4%
Hold cells (share of own area)   n/a             1,055 (2.3%)      3,138 (5.8%)      3,138, 204.3 um2 (5.8%)
================================ =============== ================= ================= =====================

The figures after the tree and on global routes come from one session with
SS and FF loaded, so their hold figure is the worse of the two corners. The
routed figures come from one session for each corner on the final SPEF. Most
hold cells sit before flop D pins (1,908) and in front of the port buffers
(617), and 537 on scan shift links. One sits on an SRAM input. The worst hold
at the SRAMs is +12.6 ps at FF (``macro_wdata[1][11]`` into ``wd_in[11]`` of
the second coefficient store macro).

The worst setup path at SS runs inside the LMS engine, from
``u_round.u_lms.error_shift[9]`` (+91.2 ps). The crossings of the row, at SS
and FF on the final SPEF:

============ ================= ================= ==========
Path         Setup at SS       Hold at FF        Repeaters
============ ================= ================= ==========
Wrap in      +164.0 ps         +105.7 ps         13
Wrap out     +186.6 ps         +152.2 ps         9
Adopt strobe +264.3 ps         +152.0 ps         5
Tile hop     +534.7 ps         +67.9 ps          0
============ ================= ================= ==========

Sign-off
--------

``signoff/assens_tx.toml`` does not yet name the final DEF and GDS, so the
run on it stopped at the missing database. A copy in ``build/top`` with
those two paths and the tile's final LEF, GDS and views added passed
``slack``, ``clocks`` and ``electrical`` on the final DEF::

   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  clocks       16 of 16 items passed, 293 s
   figures: period_ns=1 setup_slack_ns=0.1011 hold_slack_ns=0.008688

Sign-off also gave a latency of 445 ps and a skew of 48.8 ps for the top's
own registers at SS, a clock slew of 28.1 ps at TT, and a port skew of
27.8 ps against the limit of 30 ps. Hold in shift mode equals functional
hold at every corner (8.7 ps at FF).

Not checked
-----------

The top's DRC and LVS were not run. The port skew leaves 2.2 ps to its
limit, because the routed tree spreads the registers by 51.5 ps against 16 ps
on placed wires (some branches come out 30 ps early once routed). The kit has no layout of its fakeram
macros, so they are empty cells in the GDS. The final netlist was not checked
for equivalence, and the testbench was not run on it. Power and drop were
not run. The top was timed with the tile's views, not flat with the tiles'
netlists and parasitics. The top's scan chains were not traced again after
the hold cells were added to their shift links. The placed stages were not
run again, so the 888 warnings that the power grid draws VSS wires outside
the die (GRT-0041) come from the grid stage and are not looked into here.

Grid, abutted nets and scan enable
----------------------------------

The first full sign-off of the top failed three checks: a static drop of
5.75% on VDD and 5.64% on VSS against the top's 1.5%, 1,820 loaded nets with
no parasitics, and 30 pins over the 0.32 ns slew limit at SS on the scan_en
tree.

Drop
~~~~

Sign-off draws 147 mW (210 mA a net at 0.7 V). Each tile counts 9.77 mW,
which sign-off places at the middle of each of its five M5 pins a net (2.8 mA
a pin at y 43.2 um). Each SRAM draws its 3.3 mW (32x46) or 5.3 mW (256x64) at
the middle of its M4 pins. With a layer's sheet resistance set to zero in the
same analysis, the worst VDD drop fell from 40.2 mV to 14.5 mV for M5, 33.1 for
M6, 30.5 for M7 and 37.6 for M8, and by under 1 mV for any via layer. Most of
the drop therefore lay in the tiles' 0.12 um pins (3.86 ohm/um), between the
entry point and the nearest M6 via 2.54 um away (about 17 mV), and in the M6
and M7 runs to straps that were up to 8.64 um and 10.8 um away.

The new grid is sized for a budget of 7 mV (1%) a net. An M6 pair now
straddles y 43.2, so the pin run is 0.19 um (0.74 ohm, 2.1 mV). A tile is 4.5
pin pitches wide, so the pins of even and odd tiles are 4.32 um apart in
phase, and M7 pairs every 4.32 um put a strap within 0.26 um of every pin pair
(0.34 ohm of M6, under 1 mV). M8 pairs every 5.6 um, the closest that 1.6 um
straps at 1.2 um spacing allow, keep the M7 runs under 2.8 um (about 1 mV).
M9 every 10.8 um limits each M8 run, which carries 0.36 mA/um along the row
of tiles, to a drop of j r L^2/8 = 1.3 mV at 0.25 ohm/um. Over the SRAMs, M5
every 1.08 um and M6 every 2.88 um keep the M4 pin runs under 0.54 um. One
extra M6 pair sits under the top edge. V6 keeps a cut pitch of 0.078 um and
V8 of 0.114 um.

===== ==================== ====================
Layer Before (w/pitch, um) After (w/pitch, um)
===== ==================== ====================
M5    0.12 / 4.32          0.12 / 4.32, over SRAMs 1.08
M6    0.288 / 8.64         0.288 / 5.76, over SRAMs 2.88, one edge pair
M7    0.544 / 17.28        0.544 / 4.32
M8    1.6 / 21.6           1.6 / 5.6
M9    1.6 / 21.6           1.6 / 10.8
===== ==================== ====================

Abutted nets
~~~~~~~~~~~~

Each of the 1,820 nets joins ``ctx_out[i]`` of one tile to ``ctx_in[i]`` of
the next (``_05076_`` joins tile 0 to tile 1), and the two M4 pin shapes touch
at the shared edge, so the router draws no wire. The route stage now draws a
0.084 um M4 wire at the layer's width between the two pin centres, inside the
union of the pins, before the database is written, and stops if any signal
net with two terminals still has no wire::

   router violations 0
   abutted pins joined 1820

Scan enable
~~~~~~~~~~~

The tree built at placement had a BUFx2 that drove 23 flops and two
buffers. After the clock tree, design repair now runs with the case
analysis on scan_en lifted, with the usual 20% slew margin. Setup repair at
placement removed the port buffers of ``apb_pwdata[3]`` and
``apb_pwdata[8]`` on the new placement, so those buffers are held with
dont_touch during that repair.

Results
~~~~~~~

Sign-off figures come from ``--only parasitics,electrical,routing,grid,ir,power,slack``,
the before column from the full run.

================================= ========================= =========================
Figure                            Before                    After
================================= ========================= =========================
VDD drop                          5.75%, 40.2 mV, tile 4    0.73%, 5.10 mV, SRAM coef 1
VSS drop                          5.64%, 39.4 mV            0.77%, 5.42 mV, tile 4
Nets without parasitics           1,820 of 32,600           0 of 30,799
Pins over slew at SS              30, worst 0.3655 ns       0, worst 0.3087 ns
Setup at SS (sign-off)            +82.8 ps                  +77.5 ps
Hold at FF (sign-off)             +7.3 ps                   +7.1 ps
Edges over adjusted capacity      597 tracks on 589         4,087 tracks on 3,652
Gcell edges short of tracks       0                         14
Die above what routing can fill   0.3%                      3.6%
Detailed-route violations         0                         0
Detailed routing time             14.3 s                    30.6 s
================================= ========================= =========================

``check-scan-top`` passes all 18 chains and ``check-layout-top`` passes its
nine checks on the new layout.

Open items
~~~~~~~~~~

The denser M6 and M7 over the tiles raise global-route overflow to 14 gcell
edges short of tracks near the tiles' top edge (90, 78 um), although detailed
routing and sign-off's routing check are clean. M7 straps of 0.416 um gave
0.81% and 0.84% in the same drop analysis and would return a fifth of the M7
tracks, but that layout was not routed. The worst slew at SS (0.309 ns) leaves
11 ps. Hold at FF keeps 7.1 ps. The sign-off parts were run on a copy of the
project without ``tb/pending``, because sign-off refuses two lists of open
items. The ``ir``, ``parasitics`` and ``electrical`` rows of
``signoff/pending`` now fail only because nothing under them fails.
