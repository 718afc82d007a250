Release 1.0
===========

Release 1.0 is commit 59d92d3. ``make signoff`` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME, four sign-off jobs and
four threads a layout stage. It built both levels once, from synthesis to GDS
and views, ran the full sign-off of each level, every own check and the
hand-off folder, in 123 min 45 s of wall time (19:13 to 21:17 on this
machine):

Since revision 1.1 went into ``rtl/`` and ``tb/``, the sources of release 1.0
are rebuilt in ``build/release-1.0/src`` by ``make release-1.0-source``, from
release 1.1's rebuilt copy without ``eco/tb.patch`` and ``eco/rtl.patch``, and
every file is checked against ``eco/sources-1.0.sha256`` (``runs/sources-1.1.rst``).

================================== =============================
Phase                              Wall time
================================== =============================
synthesis and layout, both levels  6 min
tile sign-off                      28 min (1,659 s of checks)
top sign-off                       38 min (2,287 s of checks)
own checks and hand-off folder     52 min
================================== =============================

Each layout stage and each view ran once; no stage was redone by a sub-make.

Verdicts
--------

========================== ==========================================================================
Step                       Result
========================== ==========================================================================
tile sign-off              SIGNOFF PASS, 27 checks passed (``goals`` passed: 3,023.3 um2)
top sign-off               SIGNOFF PASS, 29 checks passed (``goals`` passed: 40,850.1 um2)
``check-scan-tile``        SCAN PASS, chains of 1,322 and 1,323 flops
``check-scan-top``         SCAN PASS, 18 chains in 36 chain runs, 139,365 bits shifted
``check-xprop``            XPROP PASS on the RTL and netlists of both levels
``check-sync``             SYNC PASS, 265 of 555 adopts load on the 4th edge, adopt_cycles 0
``check-flat-timing``      PASS, setup +24.5 ps at SS, hold +7.1 ps at FF, hops +66.6 ps at least,
                           model within 3.4 ps
``check-views``            PASS, tile view within 0.7 ps of the layout
``check-clock``            PASS, block pin to latest edge 523.5 ps, skew 29.0 ps; means 471.1, 336.8
                           and 259.6 ps at SS, TT and FF
``check-cells``            PASS, SLVT tile 9.42%, top 4.41%; hold cells tile 4.75%, top 6.07%
``check-timing-bad``       PASS, all four bad inputs caught (flat timing, tile views, clock, SLVT)
``check-utilization``      FAIL, block aspect 2.52:1 (``signoff/pending``); top starts at 52.2%
``check-layout-top``       PASS, 9 of 9 checks
``check-block-views``      PASS, block view within 7.1 ps at SS, 6.4 ps at TT, 5.4 ps at FF
``check-handoff``          PASS, every view of both levels read, linked and placed at SS, TT and FF
========================== ==========================================================================

Sign-off figures: tile setup +33.7 ps at SS, hold +5.3 ps
at FF, static drop 0.37%, power 9.78 mW; top setup +61.2 ps at SS, hold
+8.4 ps at FF, static drop 0.72% and power 146.78 mW, both estimates since the
SRAM views are typical only. ``make signoff`` exits with an error because
``check-utilization`` fails on the aspect, the one miss that stands in
``signoff/pending``.

The lock check was not applicable in the clean clone, because the source of
the locked limits lies outside the repository. Run alone in the working checkout
at 59d92d3 (``signoff run --only lock``), it passed at both levels, 2 of 2
items each.

Repeatability
-------------

The final DEFs of both levels have the same SHA-256 as those of the clean run
at 2008d05 (``make-signoff.rst``), and both sign-off runs gave the same
figures, written identically to ``runs/signoff.csv``. Of the 29 files in the
hand-off folder, 27 have the same SHA-256 as at 2008d05. The two GDS files
have the same size; read record by record, every record that differs is a
library or structure header, which holds the date of writing (155 records in
the tile's GDS, 371 in the block's), and no other record differs.

Hand-off listing
----------------

``build/handoff`` after the run, with sizes in bytes; ``SHA256SUMS`` lists the
digests of the other 29 files.

======================================== ============
File                                     Size
======================================== ============
``assens_tx/assens_tx.gds``              75,120,612
``assens_tx/assens_tx.def``              53,907,268
``assens_tx/assens_tx.spef``             53,440,190
``assens_tx/assens_tx.v``                10,782,974
``assens_tx/assens_tx.lef``                 115,075
``assens_tx/assens_tx_SS.lib``            1,854,803
``assens_tx/assens_tx_TT.lib``            1,814,822
``assens_tx/assens_tx_FF.lib``            1,822,557
``assens_tx/assens_tx.func.SS.sdc``          30,258
``assens_tx/assens_tx.func.TT.sdc``          30,282
``assens_tx/assens_tx.func.FF.sdc``          30,291
``assens_tx/assens_tx.shift.SS.sdc``         30,457
``assens_tx/assens_tx.shift.TT.sdc``         30,431
``assens_tx/assens_tx.shift.FF.sdc``         30,451
``assens_tx/assens_tx.func.inner.sdc``       74,737
``assens_tx/assens_tx.shift.inner.sdc``      74,738
``assens_tile/assens_tile.gds``          16,226,890
``assens_tile/assens_tile.spef``         11,459,554
``assens_tile/assens_tile.v``             2,777,291
``assens_tile/assens_tile.lef``             113,354
``assens_tile/assens_tile_SS.lib``        1,934,151
``assens_tile/assens_tile_TT.lib``        1,956,981
``assens_tile/assens_tile_FF.lib``        1,940,454
``assens_tile/assens_tile.func.SS.sdc``      29,057
``assens_tile/assens_tile.func.TT.sdc``      29,042
``assens_tile/assens_tile.func.FF.sdc``      29,032
``assens_tile/assens_tile.shift.SS.sdc``     29,047
``assens_tile/assens_tile.shift.TT.sdc``     29,062
``assens_tile/assens_tile.shift.FF.sdc``     29,067
``SHA256SUMS``                                2,803
======================================== ============

The hand-off check read the block's abstract as 320.544 x 127.440 um with
700 signal pins (west 155, south 256, north 289) matching the layout, and VDD
and VSS on 30 M9 shapes each; the block's port arcs at SS had a worst setup
slack of +116.2 ps and hold of +46.6 ps in that plain session.

What failed or went unchecked
-----------------------------

* ``check-utilization`` failed on the block's aspect, 2.52:1 against about
  3:1, the miss that stands in ``signoff/pending`` with its cause.
* The lock check was not applicable in the clone (above).
* Sign-off's equivalence rests on random cycles for 308 of 8,267 compare
  points in the tile and 87 of 17,455 in the top, compares with
  ``scan_en`` at 0 only and leaves the scan outputs out; the scan chains are
  covered by the own scan checks instead.
* The DRC deck ran on 86 of the top's 429 windows, a sample that sign-off
  draws; 168,658 top markers and 10,368 tile markers lie in rules that sign-off
  does not judge.
* LVS traced metal and vias to the cells' pins, since the kit has no LVS deck;
  the SRAMs and the tiles are taken as their LEF pins at the top.
* Three mutants survive (``tb/README.rst``).
* Figures that touch the SRAMs (block power, block drop, paths through the
  SRAMs) are estimates, since their views are typical only.
* The tile's Liberty views are written with the router's default timing of
  gates with several switching inputs, and the block's with each input timed
  alone; the tile's check passed within 0.7 ps.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit 82549da, the first record of
this release, with an empty HOME, in 8 min 1 s.
It passed again from a clean clone of 57d18a2, in 8 min 50 s.
