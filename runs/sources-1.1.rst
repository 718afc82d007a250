Revision 1.1 in the sources
===========================

``rtl/`` and ``tb/`` now hold revision 1.1, so that a new implementation,
such as a faster speed grade, starts from them. ``eco/rtl.patch`` and
``eco/tb.patch`` were applied to them, and two changes followed: the
``round_busy`` status falls one ``apb_clk`` cycle earlier, and the
testbenches were made ready to be frozen for a run at 0.909 ns. ``REVISION``
keeps ``0x00000101``, because it gives the revision of the function
(Interface, Registers). The layout of both releases is unchanged.

Sources of each release
-----------------------

Each release is rebuilt from ``rtl/`` and ``tb/`` by taking patches back
(``eco/eco.mk``). Every file of the copy must match the digests of the
release's sources, written by sha256sum from ``rtl/`` and ``tb/`` of the
release commit with the README files left out, and the copy must hold no
other file:

============== ========================== ========================================= ==========================
Release        Copy                       Patches taken back                        Digests
============== ========================== ========================================= ==========================
1.1 (46c2a78)  ``build/release-1.1/src``  ``eco/tb-since-1.1.patch``,               ``eco/sources-1.1.sha256``
               from ``rtl/`` and ``tb/``  ``eco/rtl-since-1.1.patch``               (35 files)
1.0 (59d92d3)  ``build/release-1.0/src``  ``eco/tb.patch``, ``eco/rtl.patch``       ``eco/sources-1.0.sha256``
               from release 1.1's copy                                              (35 files)
============== ========================== ========================================= ==========================

``make since-1.1-patches`` writes the two patches since 1.1 with ``git diff``
against commit ffa55af, whose ``rtl/`` and ``tb/`` are release 1.1's sources,
so they must be written again after every change of ``rtl/`` or ``tb/``. A stale
patch makes ``make release-1.1-source`` fail. The check was seen to fail on
a changed file (``release 1.0: sources differ from eco/sources-1.0.sha256``)
and on an added one (``release 1.0: the file list differs``). A copy whose
patches do not come out is left incomplete and stops the build.

The configurations read these sources:

==================================== ============================= =====================================
Configuration                        Sources and bench             Netlist and layout
==================================== ============================= =====================================
``signoff/assens_tile.toml``         ``rtl/``, ``tb/``             the tile (its RTL is the same in all)
``signoff/assens_tx.toml``           release 1.0's copy            release 1.0's top
``signoff/assens_tx_eco.toml``       release 1.1's copy            the ECO on release 1.0's top
``signoff/assens_tx_sources.toml``   ``rtl/``, ``tb/``             none, source checks only
==================================== ============================= =====================================

Synthesis of each release's top reads its copy. Both netlists came out equal
to those of the release runs, so the layout stages were not redone, and
``make check-releases`` found the final DEFs equal to ``eco/release-1.0.sha256``
and ``eco/release-1.1.sha256`` (tile ``689f1d6b...``, 1.0 top ``9b74d0e5...``,
1.1 top ``3f3849b3...``).

Status latency
--------------

The derivation of the time from a round's last edge to the first ``STATUS``
read that shows ``round_busy`` 0 is in Interface, Status. It found one
``apb_clk`` cycle that the handshake does not need. ``capture_pending``, which
holds ``round_busy`` from the ``CAPTURE`` write until the status shows the
round, cleared on the edge after the mirror showed the round's end. The one
RTL change masks the flag as soon as the mirror shows the toggled round bit:

.. code-block:: systemverilog

   assign round_busy = ~dsp_in_reset & (~status_valid | (capture_pending & (mirror[1] == capture_sequence)) | mirror[0]);

==================================== ========================= =========================
Bound                                Releases 1.0 and 1.1      ``rtl/``
==================================== ========================= =========================
every first stage on time            ``12 T_apb + 6 T_dsp``    ``11 T_apb + 6 T_dsp``
five first stages late               ``15 T_apb + 8 T_dsp``    ``14 T_apb + 8 T_dsp``
at 1.0 ns, late stages, cycles       158                       148
==================================== ========================= =========================

The bench, the runs at 0.909 ns and 1.0 ns and the bad input are in
``runs/bench-period.rst``. ``make check-sync`` now runs on ``rtl/`` and passes
(10 of 10 runs, the closest timed round 117 of 148 cycles), and
``make check-sync-bad`` still fails as it must. The release benches keep their
own bound of 100 edges, and ``make check-sync`` is not run on the releases.

REVISION tests
--------------

The sixteen hand-made mutants of the ``REVISION`` logic are patches in
``tests/mutants/revision`` (``tests/mutants/README.rst``), and
``make check-revision-mutants`` runs all ten top runs on each. Every mutant
fails and the clean sources pass:

.. code-block:: text

   MUTANTS PASS: 16 mutants, 16 killed (5 first on a REVISION access), 0 survived, 0 errors, clean sources on 10 runs, 34 s

The check failed, as it must, on a patch that changes only a comment
(reported as a survivor) and on a patch that does not apply. The four-state
bench reads ``REVISION`` and requires exactly 0x00000101; ``make
check-xprop-revision-bad`` shows it failing on an unknown bit and on a wrong
value. Both targets, ``make check-status-bound-bad`` and ``make
check-xprop-sources`` are in ``make ci``.

Sign-off
--------

``make signoff`` then ``make handoff`` ran in a fresh clone of commit
caded2f with an empty build folder and an empty HOME, four sign-off jobs and
four threads a layout session, in 92 min of wall time (05:41 to 07:13 on this
machine). The syntheses of both releases gave their release netlists, so the
layout stages and views were remade unchanged, and ``make check-releases``
passed:

.. code-block:: text

   release 1.0 databases against the digests of the release-1.0 run
   build/tile/final/assens_tile.def: OK
   build/top/final/assens_tx.def: OK
   release 1.1 database against the digest of the release-1.1 run
   build/eco/top/final/assens_tx.def: OK

==================================== =================================================================
Configuration                        Result
==================================== =================================================================
``signoff/assens_tile.toml``         SIGNOFF PASS, 28 checks passed (bench 13 of 13 items on
                                     ``rtl/`` and ``tb/``, mutants 30 caught and 1 equivalent,
                                     coverage 100%)
``signoff/assens_tx.toml``           SIGNOFF PASS, 30 checks passed (release 1.0's top, its own
                                     sources and bench)
``signoff/assens_tx_eco.toml``       SIGNOFF PASS, 31 checks passed (release 1.1, its own sources
                                     and bench, goals 9 of 9, record 18 of 18)
``signoff/assens_tx_sources.toml``   lock, design, bench, coverage and mutants passed: 577 of 577
                                     lines, 238 of 238 branches, mutants 27 of 30 over all modules
                                     and 20 of 20 in control logic, 6.1 s of simulation for the
                                     ten runs
==================================== =================================================================

The clone lay beside the locked limits, so the lock check ran and passed in
every configuration. The excerpts, worst paths and supply pin currents of
this run are in ``runs/signoff/``. Every figure of the tile, 1.0 top and ECO
sign-offs equals that of release 1.1's run except the power: the tile's
workload run now ends at 19,095 ns instead of 19,115 ns, because the bench
polls ``STATUS`` differently, so the tile reads 9.776 mW instead of 9.784 mW
and the block 146.75 mW instead of 146.81 mW.

Every own check passed except ``check-utilization``, on the block's aspect of
2.52:1 at both releases, the one miss in ``signoff/pending``. The new own
checks on ``rtl/`` and ``tb/`` in the same run:

.. code-block:: text

   SYNC PASS: 10 runs, adopt loads on the 4th edge 265 of 555, largest adopt_cycles 0
   STATUS BOUND BAD PASS: +test=slow_errors +seed=5 fails the round_busy bound 6 times and nothing else
   MUTANTS PASS: 16 mutants, 16 killed (5 first on a REVISION access), 0 survived, 0 errors, clean sources on 10 runs, 43 s
   XPROP PASS: top rtl, dsp_clk 1.0 ns, 400 dsp_clk cycles checked on err_ready and the APB outputs, 361 on the DAC ports, 4 reads, 0 s

``.ci/run`` passed from clean clones of caded2f (563 s) and of 7fc1364, the
commit that records this run (544 s), each with no HOME set, and of 861d322,
which moves the four-state bench's two constant reads into one task, with an
empty HOME folder (531 s).

Not checked
-----------

No gate-level run, mutant or coverage ran at 0.909 ns. The rounds of
``adopt_update`` are not timed against the ``round_busy`` bound. The release
benches keep their own bound of 100 edges, so ``make check-sync`` runs on
``rtl/`` only. ``REVISION`` keeps ``0x00000101`` although ``round_busy`` in
``rtl/`` falls one ``apb_clk`` cycle earlier than in release 1.1, because the
register map and the data path are unchanged.
