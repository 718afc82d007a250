make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit c3b63e7, with an empty build
folder and an empty HOME. It rebuilt both levels from the RTL to GDS, ran the
full sign-off of each level and then the project's own checks.

=========================== ======================================================================
Step                        Result
=========================== ======================================================================
tile sign-off               SIGNOFF PASS, 26 checks passed
top sign-off                SIGNOFF FAIL, 28 checks passed, ``record`` failed
``check-scan-tile``         SCAN PASS, 2 chains of 1,322 and 1,323 flops
``check-scan-top``          SCAN PASS, 18 chains, 139,365 bits shifted
``check-xprop``             XPROP PASS on the RTL and netlists of both levels
``check-flat-timing``       PASS
``check-views``             PASS
``check-clock``             PASS, block pin to the latest flop 536.3 ps, skew 45.0 ps
``check-cells``             PASS
``check-utilization``       FAIL, block aspect 2.53:1 against about 3:1
``check-layout-top``        PASS, 9 of 9 checks
=========================== ======================================================================

The rebuilt layout gave the same figures as the working build, so the flow
repeats from committed files. The top's ``record`` check failed because that
clone still held the figures of the top's first full run in
``runs/signoff.csv``. The run on the same layout in the working build was
recorded afterwards (commit aa08a8e) and gives SIGNOFF PASS with 29 checks, the
figures written to ``runs/signoff.csv`` in that run. The aspect stays in ``signoff/pending``.

Second run, after the build moved to content stamps
---------------------------------------------------

``make signoff`` ran again in a fresh clone of commit 393d863, with an empty
build folder and an empty HOME, after the build moved to content stamps and
the flow scripts to shared steps (``flow-cleanup.rst``). It took 68 min 45 s on
4 threads for the layout and 4 jobs for sign-off.

=========================== ======================================================================
Step                        Result
=========================== ======================================================================
tile sign-off               SIGNOFF PASS, 26 checks passed, setup +33.7 ps, hold +5.3 ps
top sign-off                SIGNOFF PASS, 29 checks passed, setup +77.5 ps, hold +7.1 ps
``check-scan-tile``         SCAN PASS, 2 chains of 1,322 and 1,323 flops
``check-scan-top``          SCAN PASS, 18 chains, 139,365 bits shifted
``check-xprop``             XPROP PASS on the RTL and netlists of both levels
``check-flat-timing``       PASS
``check-views``             PASS
``check-clock``             PASS, block pin to the latest flop 536.3 ps, skew 45.0 ps
``check-cells``             PASS
``check-utilization``       FAIL, block aspect 2.53:1, not within 10% of 3.0:1
``check-layout-top``        PASS, 9 of 9 checks
=========================== ======================================================================

Its netlists, stage databases, DEF, SPEF and views (the 44 files of
``flow-cleanup.rst``) were byte-identical to those of the signed-off build. The
sign-off figures equal those of the working build, and the top's
``record`` check passed against ``runs/signoff.csv``. ``make signoff`` exits
with an error because ``check-utilization`` fails on the aspect, which stands in
``signoff/pending``.

Third run, on a new machine after the synchroniser model
--------------------------------------------------------

The build folder was empty on a new machine. ``make signoff`` first ran at
commit 5b1b56a and built both levels from the RTL to GDS and views in about
five minutes; it was stopped during the tile's sign-off, when the synchroniser
model (``sync-model.rst``) was ready. ``make signoff`` then ran again in the
same build at commit ad832e0: synthesis was redone for the changed wrapper,
both netlists kept their digests, and no layout stage was redone before the
sign-off runs. The whole command took 114 min on 4 threads for the layout and
4 jobs for sign-off.

=========================== ======================================================================
Step                        Result
=========================== ======================================================================
tile sign-off               SIGNOFF PASS, 27 checks passed, setup +33.7 ps, hold +5.3 ps
top sign-off                SIGNOFF PASS, 30 checks passed (``levels`` now judged), setup +77.5 ps,
                            hold +7.1 ps, mutants 27 of 30 and 20 of 20 in control logic
``check-scan-tile``         SCAN PASS, 2 chains of 1,322 and 1,323 flops
``check-scan-top``          SCAN PASS, 18 chains
``check-xprop``             XPROP PASS on the RTL and netlists of both levels
``check-sync``              FAIL: ``scripts/sync_miss_check.sh`` was missing from commit ad832e0;
                            added in b4052ad, where ``make check-sync`` gives SYNC PASS (16 s)
``check-flat-timing``       PASS, setup +24.5 ps at SS, hold +7.1 ps at FF
``check-views``             PASS, worst view against layout 0.7 ps
``check-clock``             PASS, block pin to the latest flop 536.3 ps, skew 45.0 ps
``check-cells``             PASS
``check-utilization``       FAIL, block aspect 2.53:1, not within 10% of 3.0:1
``check-layout-top``        PASS, 9 of 9 checks
=========================== ======================================================================

The figures equal those of the earlier runs. ``make`` exits with an error
because of ``check-sync`` (fixed since) and ``check-utilization`` (the aspect,
in ``signoff/pending``).

Weakness seen in this run: the sub-makes of ``check-flat-timing``,
``check-views``, ``check-clock`` and ``check-cells`` redid synthesis and the
layout stages of one or both levels, although no input of theirs had changed.
Every redone stage wrote the same content, so no stage stamp changed and the
figures stand; the cost was time: the own checks took 38 of the 114 min, of which
the redone stages and the timing runs that followed them took a large part. The redo followed a synthesis whose netlist was
rewritten with the same content: make's debug output gives each stage's
remake as "due to: unknown reasons", with every prerequisite stamp older than
the stage's database. A small makefile with the same stamp rule did not show
it. A second ``make`` after the redo does nothing. The cause and its fix are
given in "Stages redone by the checks" below.

``.ci/run`` then passed from a clean clone of commit 45154be with an empty
HOME, in 9 min 17 s, and again from a clean clone of 6ee1ec5 in 8 min 43 s,
with ``check-sync`` (SYNC PASS) and ``check-sync-bad`` (caught) in it.

Stages redone by the checks
---------------------------

The Makefile declared ``.SECONDARY:`` without names to keep its stamps. Make
4.4 (4.4.1 here) takes this to mean that every file is intermediate. Make
drops the mark from an existing file when it reads the file's date before
looking for a rule for it, which is the normal order. Below a target that does
not exist yet, make checks the prerequisites without reading their dates
first, so a stamp first met there keeps the mark for the rest of that make. In
the third run above, the timing results did not exist yet when the checks
first ran, because the first ``make signoff`` had stopped in the tile's
sign-off.

Make does not update an intermediate stamp on its own. It checks the stamp's
prerequisites against the stage that lists the stamp instead, and the phony
``stamp-always`` is always out of date, so the stage is redone. No prerequisite
of the stage is newer, which is why make gives "unknown reasons". The
identical netlist of that run was not needed for the redo.

The Makefile now declares ``.NOTINTERMEDIATE:`` (commit 20e59f0). No file is
then intermediate, none is deleted, and every stamp is judged by its own date
and content. The cause and the fix were shown by ``make signoff`` on a copy of
the tracked files, with stand-in programs that write the flow's outputs at once
(scratch scripts, not kept, because tests of the build scripts are outside the
project).
Of the project's own checks only the five timing and size checks are run,
because the others need the real programs or their results. The counts below are the stand-ins' runs in one
``make signoff``. The timing results were removed before the run with the new
top RTL, as they were missing in the third run. For new netlists both
Makefiles gave 52 runs, each step once.

========================================== ================ =========================
Run of ``make signoff``                    ``.SECONDARY:``  ``.NOTINTERMEDIATE:``
========================================== ================ =========================
from an empty build folder                 166 (139 layout) 52 (31 layout), each once
second run                                 0                0
new top RTL, same netlist                  133 (108 layout) 18 (synthesis and timing)
second run                                 0                0
========================================== ================ =========================

With ``.SECONDARY:`` put back into the copy, the counting script failed, as
it must::

   rebuild: build from an empty folder: 166 runs, 139 layout stages, 34 steps run more than once
   REBUILD FAIL: build from an empty folder: steps run more than once
   REBUILD FAIL: 108 layout stages redone for a netlist that did not change

On the working build, with both levels, views and timing results complete,
``make --debug=why views`` took 7 s and ``make --debug=why check-flat-timing
check-views check-clock check-cells`` 8 s with the new Makefile. Neither
remade a stage, a view or a timing result. Then the timing result
``build/timing/layout/tile.tsv`` was moved aside. The old Makefile redid the
tile's synthesis at once (its programs were replaced by ``false`` to stop it
there)::

   tools/synth.mk:23: update target 'build/assens_tile/synth.v' due to: unknown reasons

With the new Makefile, ``make --debug=why check-cells`` remade only that
result, in 8 s, byte-identical to the one moved aside. Each of the five timing
and size checks then ran in a sub-make of its own, as ``make signoff`` runs
them, in 26 s together, and none remade anything. ``check-utilization`` still
fails on the aspect.

A full ``make signoff`` of the working build was not run again. Every make
still reads each stamped file to compare its digest, which is part of the
seconds above.

Release run at 2008d05
----------------------

``make signoff`` ran from a clean clone of commit 2008d05 with an empty build
folder, four sign-off jobs and four threads a layout stage, in 131.5 min
(16:19 to 18:31 on this machine). It built both levels once, from synthesis
to GDS and views, the hand-off folder and every own check's results.

========================== ==========================================================================
Step                       Result
========================== ==========================================================================
tile sign-off              SIGNOFF PASS, 27 checks passed (``goals`` passed: 3,023.3 um2)
top sign-off               SIGNOFF PASS, 29 checks passed (``goals`` passed: 40,850.1 um2)
``check-scan-tile``        SCAN PASS, chains of 1,322 and 1,323 flops
``check-scan-top``         SCAN PASS, 18 chains in 36 chain runs
``check-xprop``            XPROP PASS on the RTL and netlists of both levels
``check-sync``             SYNC PASS, 265 of 555 adopts load on the 4th edge, adopt_cycles 0
``check-flat-timing``      PASS, setup +24.5 ps at SS, hold +7.1 ps at FF, model within 3.4 ps
``check-views``            PASS, tile view within 0.7 ps of the layout
``check-clock``            PASS, block pin to latest edge 523.5 ps, skew 29.0 ps; means 471.1, 336.8
                           and 259.6 ps at SS, TT and FF
``check-cells``            PASS, SLVT tile 9.42%, top 4.41%; hold cells tile 4.75%, top 6.07%
``check-timing-bad``       FAIL: the clock check's bad input was not caught (see below)
``check-utilization``      FAIL, block aspect 2.52:1 (``signoff/pending``); top starts at 52.2%
``check-layout-top``       PASS, 9 of 9 checks
``check-block-views``      FAIL: ``cannot read`` the inner constraints (see below)
``check-handoff``          PASS, every view read, linked and placed at SS, TT and FF
========================== ==========================================================================

The lock check was not applicable in the clean clone, because the source of
the locked limits lies outside the repository; in the working checkout at
2008d05 it passed at both levels (2 of 2 items). The sign-off figures equal
those of the earlier top run on this outline, and the final DEFs of both
levels have the same digests as the working build's.

Three faults were found, and fixed after the run:

* ``check-block-views`` read ``assens_tx.func.inner.sdc`` of the hand-off
  folder, which its rule did not name, so it ran before ``make handoff``
  wrote it. Commit 262b89e names it. On the same build ``make
  check-block-views`` then passed, worst view against layout -7.1 ps at SS,
  -6.4 ps at TT and -5.4 ps at FF, none over 10 ps.
* The clock check's bad input in ``check-timing-bad`` moved the block's
  latest edge by 60 ps, to 583.5 ps, which stays under the 590 ps limit on
  this outline. It now moves it by 120 ps (262b89e), and ``make
  check-timing-bad`` caught all four bad inputs on the same build.
* With nothing to fix, the ECO stage copied the routed database with Tcl's
  ``file copy``, which keeps the source's date. Make then took the copy for
  older than its inputs, and each sub-make ran the ECO stage of both levels
  again: the tile's 10 times and the top's 8 times in all, 7 to 11 s each, with
  identical content, so nothing after it was redone.
  Commit 5c0ba35 dates the copy. On the same build, with the fixes pulled,
  the first make ran the ECO stage of each level once, because its script had
  changed, and two further runs of ``make views handoff`` took 8.7 s each and
  redid no stage or view.

No other stage ran more than once in the run. A second full ``make signoff``
was not run, because its two sign-off runs alone take about an hour.

``.ci/run`` then passed from a clean clone of commit 262b89e with an empty
HOME, in 9 min 54 s.
It passed again from a clean clone of 5c87ef2, in 10 min 37 s.

The release run followed at commit 59d92d3, with the three fixes above, and is
recorded in ``release-1.0.rst``.
