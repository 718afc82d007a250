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
