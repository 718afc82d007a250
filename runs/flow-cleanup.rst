Build on content stamps and shared flow steps
=============================================

Two changes went into the build without changing the design. Make now redoes a
rule when the content of one of its inputs changes, not its date. Each input is
represented by a digest file under ``build/stamps`` that is rewritten only when
the digest changes, so a stage that writes the same output again redoes nothing
after it. The flow scripts of both levels then moved their repeated steps into
shared procedures in ``flow/common`` (scan swap and chain connection, stage
timing reports, port buffering and repair, hold repair in both modes, filling,
final views, pin tracks, opening a stage at one or more corners) and one
stream-out script. Every stage runs the same commands in the same order.

Both changes were judged by rebuilding and comparing every result with the
signed-off build (layout of commit 5cef927) byte for byte.

Runs
----

================================================ ============================== ===========================
Run                                              Inputs                         Result
================================================ ============================== ===========================
``make views top-report tile-report``            content stamps (373bf3d)       44 of 44 files identical
same targets again                               unchanged                      nothing redone, 2 s
same targets after one flow script was edited    one stage's script             that stage alone redone
rebuild after the shared steps, both levels      flow scripts (393d863)         44 of 44 files identical
``.ci/run`` from a clean clone, empty HOME       content stamps (a703955)       passed in 5 min 46 s
================================================ ============================== ===========================

The 44 files are both synthesized netlists, every stage database of both
levels, both placed DEFs and netlists, and the final DEF, netlist, SPEF, LEF
and the three Liberty views. The GDS files differ only in their header dates,
so they were left out of the comparison. A rebuild of both levels took 2 min
31 s on 4 threads, synthesis included.

The timing reports of the rebuilt layout are the same lines as before:

======================= ================ ================
Figure                  Tile             Top
======================= ================ ================
Setup WNS at SS         +24.09 ps        +68.09 ps
Hold WNS at FF          +5.53 ps         +6.87 ps
TNS at SS and FF        0                0
Cells                   13,284           26,680 own
Hold cells, of area     4.75%            6.75%
SLVT share of cells     9.42%            4.25%
======================= ================ ================

These are the flow's own reports. The sign-off figures of the same layout are
in ``signoff/``. The own checks (``make check-timing``, the scan shift and
four-state checks and their bad inputs) gave the same output before and after
the shared steps. Only ``check-utilization`` fails, on the block aspect, as it
did before.

The shared steps change what is seen on bad input in two places. The top's
scan swap lists every flop without a scan twin instead of stopping at the
first, and a tile pin pattern that matches no port now stops the pin stage, as
the top's already did.
