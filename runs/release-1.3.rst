Release 1.3
===========

``make signoff`` ran from a clean clone of commit 5901130 beside the locked
limits, with an empty build folder and an empty HOME, from 00:42 to 03:35
(172.5 min, ``time``: 854.6 min of user time). It rebuilt all four releases
to GDS, the 1.3 top by the metal-only ECO on the rebuilt 1.2 top, and
``check-releases`` matched every final DEF to its digest:

=================================== ================================================================
DEF                                 Digest
=================================== ================================================================
release 1.0 tile and top            ``eco/release-1.0.sha256``, OK
release 1.1 top                     ``eco/release-1.1.sha256``, OK
release 1.2 tile and top            ``eco/release-1.2.sha256``, OK
release 1.3 top                     ``eco/release-1.3.sha256`` (``5479a7b1…``), OK
=================================== ================================================================

The 1.3 digest was taken from the development build, so this run also
showed that the 1.3 layout rebuilds byte for byte from a clean checkout.

Sign-off
--------

============================== ============ =====================================================
Configuration                  Verdict      Main figures
============================== ============ =====================================================
``assens_tx_metal``            PASS, 31     setup +63.8 ps, hold +7.3 ps, 158.68 mW, 0.78% drop,
                                            51 nets rerouted (goal 56), 0 cells changed
``assens_tile_1100``           PASS, 28     setup +23.9 ps, hold +3.3 ps, 10.73 mW, 0.42% drop
``assens_tx_1100``             PASS, 30     setup +63.8 ps, hold +7.5 ps, 158.67 mW, 0.78% drop
``assens_tile``                PASS, 28     setup +33.7 ps, hold +5.3 ps, 9.78 mW, 0.37% drop
``assens_tx``                  PASS, 30     setup +61.2 ps, hold +8.4 ps, 146.72 mW, 0.72% drop
``assens_tx_eco``              PASS, 31     setup +61.2 ps, hold +8.4 ps, 146.75 mW, 0.72% drop
``assens_tx_sources``          PARTIAL      lock, design, bench, coverage and mutants pass
============================== ============ =====================================================

Power and drop at the tops rest on the SRAMs' typical views and are
estimates. The ``record`` check of ``assens_tx_metal`` compared its figures
with the development run's rows in ``runs/signoff.csv`` (19 of 19), and
every figure was equal; each earlier configuration's ``record`` check passed
against its own rows too. The 1.3 top's bench gave
``bench_auto_adopt_cycles=3``. The excerpts ``runs/signoff/assens_tx_metal.txt``,
``.paths.txt`` and ``.pin_currents.txt`` come from this run; those of the
other configurations stay those of their own release runs, whose figures
this run repeated.

Own checks
----------

Release 1.0's checks, ``make eco-checks``, ``make checks-1100``, ``make
checks-1300`` and ``make check-auto-adopt-mutants`` passed everything but
``check-utilization``, which fails on the block aspect of 2.52:1 in each
release (``signoff/pending``), so ``make signoff`` ended with exit 2.
``make checks-1300`` gave the figures of the README's 1.3 targets table:

* flat timing of the block: setup +25.4 ps at SS, hold +7.0 ps at FF in
  functional mode and +6.9 ps in shift mode;
* hops at FF: hold +68.9 ps at least;
* flat against tile-model timing: 8.0 ps worst (shift mode, SS, at
  ``scan_out[0]``);
* clock: latest late edge 583.8 ps at SS, block skew 66.6 ps;
* views: tile within 0.8 ps, block within 2.6 ps at SS, 3.6 at TT and 3.5
  at FF;
* SLVT 6.32% of the block's cells, hold cells 5.27% of its cell area;
* all 18 scan chains shift at 0.909 ns, and the four-state check passes on
  revision 1.2's RTL and on the final netlist;
* the hand-off folder ``build/handoff-1.3``, read back at SS, TT and FF,
  with its spare map of 23 used and 229 free top spares.

``make check-auto-adopt-mutants`` killed all 16 mutants of the automatic
load, with the clean copy passing all 12 runs.

Commits after 5901130
---------------------

aae4aea folds the runner of the automatic adoption mutants into
``scripts/bench_mutants.sh``, and 4908a05 runs ``checks-1300`` through the
loop of ``checks-1100``. Neither touches a source, a layout script or a
configuration. Both were run at 4908a05 on this run's build folder:
``make check-revision-mutants`` and ``make check-auto-adopt-mutants`` killed
16 of 16 each, and ``make checks-1300`` passed all but ``check-utilization``,
with the figures above. Its timing sessions did not run again, since their
inputs' content had not changed, so that run judged the release run's tables
anew; the scan, four-state and hand-off checks ran again. CI passed from clean clones of 4908a05 and 54d1f13
(this record) with an empty HOME, in 14.1 and 11.9 min.

Run again at 83143d7
--------------------

The finish stage of the metal-only ECO had run its rule check on the spliced
layout without reading the result (``runs/metal-1.3.rst``, Rule check of the
spliced layout). Commit 7e29ce0 makes it count the markers and stop on any,
and makes the tile's and the top's detailed route stop on router violations.
``make signoff`` then ran from a clean clone of 83143d7 beside the locked
limits, with an empty build folder and an empty HOME, from 17:24 to 21:28
(244 min).

The layout stages printed these counts:

=================================== =========================================
Stage                               Count
=================================== =========================================
release 1.0 tile, detailed route    router violations 0
release 1.0 top, detailed route     router violations 0
release 1.1 ECO, reroute            eco router violations 0
release 1.2 tile, detailed route    router violations 0
release 1.2 top, detailed route     router violations 0
release 1.2 top, ECO reroute        eco router violations 0
release 1.3 finish stage            metal drc: 0 markers
=================================== =========================================

Both tiles and release 1.0's top had nothing for their ECO stage to repair,
so their final layouts are their detailed routes, whose counts no stage
had judged before. ``check-releases`` matched all six final DEFs to their
digests, so every layout, 1.3's among them, is the one released.

Every configuration gave SIGNOFF PASS with the figures of the table above,
to the last digit given there: ``assens_tx_metal`` 31 checks, both 1.2
levels 28 and 30, both 1.0 levels 28 and 30, and the 1.1 ECO 31. The source
checks (``assens_tx_sources``, PARTIAL) passed lock, design, bench, coverage
and mutants. The 1.3 top's ``record`` compared 19 of 19 figures and all
were equal. The excerpts ``runs/signoff/assens_tx_metal*`` come from this
run.

Release 1.0's checks, ``make eco-checks``, ``make checks-1100``, ``make
checks-1300`` and ``make check-auto-adopt-mutants`` again passed everything
but ``check-utilization`` (``signoff/pending``), so ``make signoff`` ended
with exit 2. ``make checks-1300`` repeated every figure of Own checks above:
flat timing +25.4 ps at SS and +7.0 ps at FF, hops +68.9 ps, 8.0 ps between
flat and tile-model timing, the latest clock edge at 583.8 ps with 66.6 ps
of skew, views within 3.6 ps, SLVT 6.32% and hold cells 5.27%, all 18
chains shifting, the four-state check passing, and a spare map of 23 used
and 229 free spares. ``make check-auto-adopt-mutants`` and ``make
check-revision-mutants`` killed 16 of 16 each.

Rehearsal
---------

A rehearsal of ``make signoff`` from a clean clone of bf42041 had rebuilt all
four releases, and all six final DEFs had matched their digests. The tiles,
1.0's top, the 1.1 ECO, 1.2's top and the sources gave SIGNOFF PASS. The 1.3
top failed the checks that need revision 1.2's copy and synthesis (design,
bench, gatesim, coverage, mutants, rtl, equiv, size, power and drop), since
that commit did not build them before the sign-off runs. 5da70f6 made them
prerequisites of ``make signoff``, and this run is the first to pass with
that change. The rehearsal was stopped before its own checks ended.

Not run or open
---------------

* The bench runs at ``+period_ns=0.909`` take a ``dsp_clk`` of 0.910 ns,
  because the bench rounds the half period to 5 ps.
* The flow's own SPEF read from the DEF puts the latest clock edge 15 ps
  later than the SPEF from release 1.2's routed database (583.8 against
  568.8 ps, limit 590 ps).
* DRC runs on sampled windows, and LVS traces metal to the cells' pins
  without a device deck, as the sign-off notes say.
* The router's wiring check finds 32 faults in the 1.3 DEF where the new
  wires meet the held wiring, among them an open on ``_04279_`` at
  ``spare_1_3_5/B`` (``runs/metal-1.3.rst``, Not done). The sign-off's LVS
  finds none of the 30,433 nets open.
* The sign-off's ``rtl`` check of the 1.3 top rests on 20,000 random cycles
  for 86 of 17,470 compare points, as its notes say. Its ``equiv`` check
  proves the final netlist equal to revision 1.2.
