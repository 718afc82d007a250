Release 1.2
===========

``make signoff`` ran from a clean checkout of commit 1d744e5 beside the locked
limits, with an empty build folder and an empty HOME, from 11:03 to 13:01
(118.5 min, ``time``: 600.7 min of user time). It rebuilt all three releases
to GDS, and ``check-releases`` matched every final DEF to its digest:

=================================== ================================================================
DEF                                 Digest
=================================== ================================================================
release 1.0 tile and top            ``eco/release-1.0.sha256``, OK
release 1.1 top                     ``eco/release-1.1.sha256``, OK
release 1.2 tile and top            ``eco/release-1.2.sha256`` (``cb58a097…``, ``fefc9cf8…``), OK
=================================== ================================================================

The 1.2 digests were taken from the development build, so this run also
showed that the 1.2 layout rebuilds byte for byte from a clean checkout.

Sign-off
--------

============================== ============ ===================================================
Configuration                  Verdict      Main figures
============================== ============ ===================================================
``assens_tile_1100``           PASS, 28     setup +23.9 ps, hold +3.3 ps, 10.73 mW, 0.42% drop
``assens_tx_1100``             PASS, 30     setup +63.8 ps, hold +7.5 ps, 158.67 mW, 0.78% drop
``assens_tile``                PASS, 28     setup +33.7 ps, hold +5.3 ps, 9.78 mW
``assens_tx``                  PASS, 30     setup +61.2 ps, hold +8.4 ps, 146.72 mW
``assens_tx_eco``              PASS, 31     setup +61.2 ps, hold +8.4 ps, 146.75 mW
``assens_tx_sources``          PARTIAL      lock, design, bench, coverage and mutants pass
============================== ============ ===================================================

Power and drop at the top rest on the SRAMs' typical views and are
estimates. The ``record`` check of both 1.2 configurations compared their
figures with the development runs in ``runs/signoff.csv`` (18 of 18 at the
top), and every figure was equal.

Own checks
----------

Release 1.0's checks, ``make eco-checks`` and ``make checks-1100`` passed
everything but ``check-utilization``, which fails on the block aspect of
2.52:1 in each release (``signoff/pending``). ``make checks-1100`` gave the
figures of the README's targets table: flat setup +25.4 ps at SS and hold
+7.0 ps at FF, 6.0 ps between flat and tile-model timing, hops +69.7 ps,
insertion 301.1 ps alone and 297.9 to 299.0 ps in place, 568.8 ps to the
latest flop, SLVT 6.47% and 5.67%, hold cells 4.90% and 6.95%, views within
0.8 ps (tile) and 3.2 ps (block), all 18 scan chains and the four-state
check at 0.909 ns, and the hand-off folder ``build/handoff-1.2``.

Not run or open
---------------

* The bench runs at ``+period_ns=0.909`` take a ``dsp_clk`` of 0.910 ns,
  because the bench rounds the half period to 5 ps.
* The top's global route leaves 39 gcell edges short of tracks, which
  detailed routing resolves with no violation.
* The tile's own hold at FF is +3.3 ps.
