Release 1.3, the metal-only ECO
===============================

Release 1.3 puts revision 1.2 of the function (automatic adoption) into
release 1.2's routed top with its spare cells and new wires alone. The tile
is release 1.2's. This record follows the patch from the netlist comparison
to the signed-off layout. Timing figures are the flow's own, one corner a
session, at SS for setup and FF for hold, unless a line names the sign-off.

What changes in the netlist
---------------------------

Revision 1.2 (``eco/rtl-1.3.patch``) was synthesized as release 1.2's top
was, for 0.909 ns at high effort (``make metal-synth``): 4,372 registers
against release 1.2's 4,367. A sign-off equivalence run of release 1.2's
final netlist against it (``build/x/compare12``, configuration not kept)
lists what the patch must change:

============================================ =========================================================
Register or pin                              Function of revision 1.2 at its D pin
============================================ =========================================================
``u_control.u_apb_regs.apb_prdata[0]``       as before, but 0 where a read of ``REVISION`` loads
``u_control.u_apb_regs.apb_prdata[1]``       as before, but 1 where a read of ``REVISION`` loads
``u_control.u_apb_regs.apb_prdata[24]``      as before, or ``hit_ctrl & auto_adopt`` where a read loads
``u_control.u_apb_regs.ctrl_auto_adopt``     new: ``we_ctrl ? apb_pwdata[24] : ~apb_reset & auto_adopt``
``u_control.u_command.round_auto``           new: ``~(dsp_reset | apb_reset_seen) & (capture_go ? auto_adopt : round_auto)``
``u_control.u_adopt.auto_load[0]``           new: ``round_update & round_auto``
``u_control.u_adopt.auto_load[1]``, ``[2]``  new: the stage before
``gen_tile[0..7].u_tile/coef_load``          ``((adopt_seen & ~adopt_previous) | auto_load[2]) & ~adopt_mask``
============================================ =========================================================

The first patch missed ``apb_prdata[0]`` and ``[1]``. Its list came from
the RTL diff, where ``REVISION`` is a constant, but in the netlist the
constant is logic of the read mux. The comparison above was run after the
first sign-off run had found the miss (below).

The patch
---------

``flow/metal/patch.tcl`` lists every spare pin's connection. The released
nets that it reuses were found by simulating the released netlist's
combinational logic with biased random values on its registers and ports
and matching each net's response to the function wanted: the write enable
of ``CTRL`` and its complement (``net9605``, ``net6681``), the APB reset
(``_04271_``), the ``CTRL`` decode (``_09157_``), the read-load condition
(``net9664``, and ``net9659`` and ``_09266_`` for ``REVISION``), the command
strobe and flag (``_11346_``, ``_04279_``), the reset mask of the command
unit (``net5243``), the update strobe (``net8088``) and the adopt mask
(``_04339_``). Of two copies of a net, the one nearer the cluster was
taken. The equivalence check of the sign-off run proves the result.

============== ============= ============================================================================
Spare          Cell          Connections
============== ============= ============================================================================
spare_0_3_11   DFFHQNx1      ``CTRL.auto_adopt``: CLK ``clknet_leaf_5_apb_clk``, D ``ctrl_auto_adopt_next``
spare_0_3_5    NOR2x1        ``_04271_``, ``ctrl_auto_adopt_n`` to ``ctrl_auto_adopt_kept``
spare_0_3_7    AOI22x1       ``net9605``, ``net9785`` (pwdata[24]), ``net6681``, kept value, to the next value's complement
spare_0_3_0    INVx2         to ``ctrl_auto_adopt_next``
spare_0_3_6    NOR2x1        ``_09157_``, ``ctrl_auto_adopt_n`` to ``ctrl_auto_adopt_read``
spare_0_3_10   AO22x1        read term and ``net9664``, ``_09609_`` twice, to ``apb_prdata[24]``'s D pin
spare_4_3_9    XOR2x1        ``_09304_``, ``net9659`` to ``apb_prdata[0]``'s D pin
spare_1_3_9    XOR2x1        ``net11626``, ``_09266_`` to ``apb_prdata[1]``'s D pin
spare_1_3_5    NOR2x1        ``_11346_``, ``_04279_`` to ``capture_go``
spare_1_3_0    INVx2         to ``capture_go_n``
spare_1_3_10   AO22x1        selects ``ctrl_auto_adopt_n`` or ``round_auto_n``
spare_1_3_6    NOR2x1        ``net5243`` and the selection to ``round_auto_next``
spare_1_3_11   DFFHQNx1      ``round_auto``: CLK ``clknet_leaf_30_dsp_clk``
spare_1_3_7    AOI22x1       as a NOR2 of ``net8088`` and ``round_auto_n``, to ``auto_load_0_next``
spare_1_3_12   DFFHQNx1      ``auto_load[0]``: CLK ``clknet_leaf_30_dsp_clk``
spare_1_3_1    INVx2         to ``auto_load_0``
spare_2_2_2    BUFx2         repeater, to ``auto_load_0_repeated``
spare_3_2_2    BUFx2         repeater, to ``auto_load_0_late``
spare_5_2_11   DFFHQNx1      ``auto_load[1]``: CLK ``clknet_leaf_89_dsp_clk``
spare_5_2_0    INVx2         to ``auto_load_1``
spare_5_2_12   DFFHQNx1      ``auto_load[2]``: CLK ``clknet_leaf_89_dsp_clk``
spare_5_2_1    INVx2         to ``auto_load_2``
spare_5_2_10   AO22x1        ``_08230_`` twice, ``auto_load_2``, ``_04339_``, to ``coef_load_strobe`` (``rebuffer6012``)
============== ============= ============================================================================

Each flop holds its register's own value, so that no register is
complemented. The patch uses 23 of the top's 252 spares in 6 of its 18
clusters (``build/handoff-1.3/assens_tx/spares.txt`` maps the used and the
free ones). It changes the pins of 51 nets: 23 new nets, 10 released nets
that lose pins and are routed again (the 6 tie nets of the used clusters,
``_08230_``, ``_09609_`` and two inverter outputs left without a load), and
18 released nets that gain pins (3 of them clock leaf nets). The goals in
``signoff/assens_tx_metal.toml`` were set from that count before the sign-off
run: no cell added, removed, moved or resized, and at most 56 nets rerouted.

Routing with every other wire held
-----------------------------------

``flow/metal/held_nets.py`` writes a copy of the patched DEF in which every
net that the patch leaves alone is a special net whose wiring is written as
rectangles and vias, which the router treats as fixed. A released net that
gains pins keeps its wiring as its own special wiring and gets a tap, a pin
on the M2 or M3 piece of that wiring nearest to its new pins, so that the
router joins only the new pins to it. ``flow/metal/2_route.tcl`` routes the
51 nets on M2 to M4, and ``flow/metal/splice.py`` puts their new wiring into
the patched DEF. Every other net keeps its wiring exactly.

Nine trial routes (``build/metal/try*``, not kept) set the method:

============================================================ =============================================================
Trial                                                        Result
============================================================ =============================================================
released pin nearest the new ones as the branch's end        stopped: no access point, the held wiring covers that pin
released wiring kept as the net's own regular wiring         the router routed the whole net again on M2 and M3
released pins joined again after the global route            stopped: no access point on 14 released pins
tap on the held wiring, M2 and M3                            ``auto_load_0`` faults in the bus band above the tiles
as above, the second stage in ``spare_4_3``                  the same faults
tap on the held wiring, M2 to M4                             3 end-of-line faults between two new nets at ``spare_0_3_10``
as above, the AO22's B inputs swapped                        the same faults
as above, the two NOR2 swapped                               the same faults
as above, the AO22's input pairs swapped                     clean
============================================================ =============================================================

The router's own report keeps about 400 violations of the held wiring
against the released pins that the copy leaves off the branch nets, which it
cannot mend (410 in the runs at 83143d7). ``flow/metal/3_finish.tcl``
therefore checks the spliced layout as a whole (``drt::check_drc``), counts
the markers of its report and stops before the final views on any. It found
0 markers in the runs at 83143d7 (below). The route takes under a minute on
8 threads.

The new wiring is 554 pieces, 499 um, with 104 V1, 238 V2 and 172 V3 vias.
The held layers are V4 to Pad. ``doc/figures/assens_tx_metal.png`` shows
the used spares in red and the new wires in blue.

Sign-off runs
-------------

=========================== =====================================================================================
Run                         Result
=========================== =====================================================================================
``build/signoff-metal-1``   equiv failed on ``apb_prdata[0]`` and ``[1]``; the gate-level workload read
                            ``REVISION`` 0x00000101; slew at ``spare_5_2_11/D`` 0.658 ns (limit 0.32); stopped
``build/signoff-metal-2``   frozen failed on V4 and M5: ``spare_4_2_tie_net`` lost a VIA45; stopped
``build/signoff-metal-3``   30 checks pass; record failed, since ``runs/signoff.csv`` had no row for the
                            configuration
``build/signoff-metal-4``   the same layout with ``--record``: SIGNOFF PASS, 30 checks passed (record is not
                            judged in the run that writes its rows into ``runs/signoff.csv``)
=========================== =====================================================================================

The third and fourth runs found setup +63.8 ps at SS and hold +7.3 ps at
FF (release 1.2: +63.8 and +7.5 ps), 158.7 mW and 0.78% static drop
(estimates, as in release 1.2), 0 DRC violations on the sampled windows,
LVS clean to the pins, the bench with 12 runs (``bench_max_auto_adopt_cycles``
3), lines 583 of 583 and branches 238 of 238, mutants 27 of 30 and 20 of 20
in control, and the final netlist proved equal to revision 1.2's (4,372
registers, 4,063 macro inputs). The goals gave ``nets_rerouted`` 51 and
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
and the frozen check held the base layers, the placement, the clock tree
but for the 5 listed flops, the ports, the pins and their order, the outline
and V4 to Pad.

The first run's misses led to the two XOR2 on the ``REVISION`` bits and to
two spare buffers repeating the 130 um wire from the first load stage to
the adopt unit. The second run's miss came from the tie net of the cluster
that gave the second buffer, which reaches M5; the buffer was then taken
from ``spare_3_2``, whose tie net lies on M1 to M3.

Timing of the final layout
--------------------------

======================== ============ ============ ==============
Mode and corner          Setup (ps)   Hold (ps)    Misses
======================== ============ ============ ==============
functional, SS           +54.5        +22.8        0
functional, FF           +205.2       +8.2         0
shift, SS                +339.8       +22.8        0
shift, FF                +605.6       +8.2         0
======================== ============ ============ ==============

The slowest path through the patch is the adopt strobe through
``spare_5_2_10`` into tile 7's ``coef_load``, +69.4 ps at SS. The shortest
hold path through it, ``apb_pwdata[24]`` into ``spare_0_3_11``, has
+26.6 ps at FF.

Own checks
----------

``make checks-1300`` runs release 1.2's own checks on the 1.3 top with
release 1.3's netlist, constraints and bench copy. Every one passed but
``check-utilization`` (the block aspect, 2.52:1). Flat timing gave setup
+25.4 ps at SS and hold +7.0 ps at FF, hops +68.9 ps at least at FF, and
8.0 ps at most between flat and tile-model timing. The block's views stay
within 3.6 ps of the layout, all 18 chains shift, and no control output is
unknown after reset on revision 1.2's RTL or on the final netlist.

The clock check read 583.8 ps from the block's clock pin to its latest flop
(``u_round.u_lms.step_q[4][1]``) against 568.8 ps in release 1.2, within the
590 ps limit. The clock tree is unchanged there, and so is that leaf net's
capacitance. The difference comes from the extraction: release 1.2's SPEF was
extracted in its routed database, release 1.3's in a database read from its
DEF, and release 1.2's own DEF read the same way gives 584.0 ps at that flop.
The sign-off command extracts both from their DEFs and reads the same setup
slack. The 15 ps between the two ways of reading one layout is listed as a
weakness of the flow's extraction.

Test and reset
--------------

The five spare flops are on no scan chain and have no reset pin. Their
stuck-at faults, and those of the 18 gates that feed them, cannot be
tested by one scan capture. The patch's cells have 72 pins, against 529,675
component terminals in the block's DEF (tiles counted as macros), so
under 0.02% of the fault sites lose scan access. ``CTRL.auto_adopt`` takes
its reset through the AOI22, whose input from the released write enable is
0 while ``apb_pready`` is low; ``round_auto`` through the NOR2 with the
command unit's reset mask; the three load stages are flushed under the
adopt mask. The four-state check runs on the final netlist
(``check-xprop-1100`` in ``make checks-1300``).

Rule check of the spliced layout
--------------------------------

Up to commit 86adb32 the finish stage ran the rule check and wrote its
report, but then counted the marker categories into a variable that nothing
read, and its make rule printed the check's log lines and went on. A spliced
layout with faults would have reached the final views and the sign-off, whose
rule deck samples windows. The tap trial above with 3 end-of-line faults
between two new nets at ``spare_0_3_10`` would have passed the stage.

Commit 7e29ce0 counts the markers of the report (``rule_violations`` in
``flow/common/report.tcl``, one ``violation type`` line a marker), prints the
count and stops the stage on one or more. The reader stops on a missing
report and on any line that it does not read. The same commit makes the
tile's and the top's detailed route stop on router violations: the tile's
stage had not counted them, and the top's had printed the count and gone on,
so a route with violations would have passed through an ECO stage with
nothing to repair.

The bad input was a copy of the spliced layout (``build/x/metal-bad``) in
which the first M4 wire of ``ctrl_auto_adopt_next``, from (10.377, 111.228)
to (13.797, 111.228), was moved up by 24 nm, half the M4 pitch::

   $ make METAL_BUILD=build/x/metal-bad -o build/x/metal-bad/2_route.def build/x/metal-bad/15_finish.odb
   metal drc: 9 markers, report in build/x/metal-bad/reports/metal_drc.rpt
   Error: 3_finish.tcl, 28 metal drc: 9 markers in the spliced layout
   make: *** [tools/metal.mk:63: build/x/metal-bad/15_finish.odb] Error 1

============================== =======
Marker                         Count
============================== =======
Metal Spacing                  3
Short                          1
Width Table                    2
Rect Only                      2
RightWayOnGridOnly             1
============================== =======

No final view was written. Read on its own, the reader gave 9 for that
report, 0 for the clean layout's, 410 for the router's report of the routing
copy (the count that the router's own log gives), and stopped on a report
with one line in another form and on a missing report.

The release run of ``make signoff`` from a clean clone of 83143d7 then
rebuilt release 1.2 and this ECO with the mended stages. The finish stage
printed ``metal drc: 0 markers``, the final DEF matched
``eco/release-1.3.sha256``, and the 1.3 sign-off and ``make checks-1300``
repeated every figure of this record (``runs/release-1.3.rst``, Run again
at 83143d7).

Not done
--------

The comparison of release 1.2's netlist with revision 1.2 was run after the
first patch, not before it.

The router's wiring check finds 32 faults in the final DEF, all where the new
wires meet the held wiring of the 18 nets that gain pins, and an open on
``_04279_`` at ``spare_1_3_5/B``, whose branch ends with a V1 on the pin
(``tools/README.rst``). The final DEFs of the earlier releases have none. The
sign-off's LVS finds no net open. The finish stage does not run this check.

Release
-------

The release runs of ``make signoff`` at commits 5901130 and 83143d7 rebuilt
this layout from a clean checkout to the same final DEF and repeated every
figure above (``runs/release-1.3.rst``).
