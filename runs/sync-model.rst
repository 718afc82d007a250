Synchroniser model with a late first stage
==========================================

Question
--------

Review case 12 (``doc/design_review.rst``): in silicon the first flip-flop of
the adopt synchroniser can settle to the old level, so the tiles load one
``dsp_clk`` edge later than in zero-delay simulation. The design launches the
adopt request at the end of the APB setup phase, 10 ns before the access
completes, so that even the later load comes first. No run had shown that,
because zero-delay simulation always captures on the first edge.

Change
------

``assens_sync`` gained a simulation model under the macro ``ASSENS_SYNC_MISS``,
which synthesis never defines: on each edge that finds the input changed, an
8-bit linear feedback sequence decides whether the first stage keeps its old
level for that edge, never on two edges in a row. The model acts in all nine
synchronisers of the top, so every crossing of the design shows the spread.

First run with the model
------------------------

All ten bench runs of ``designs/assens_tx.json`` in the simulator, with the
macro defined, at the commit before this change (5b1b56a) plus the model:

=============== ===========================================================
Result          10 of 10 runs ``BENCH FAIL``
FAIL lines      workload 7, resets 6, reset_cmd 40, reset_adopt 40,
                slow_errors 6, adopt_update 10, retune 8, collisions 5,
                saturate 4, store 40 (each run stops printing at 40)
Kinds           ``cmd_busy`` still 1 on the 7th or 8th ``apb_clk`` edge after
                the ``CMD`` write; the first access on the 4th edge after a
                reset not served; ``status_valid`` still 0 on the 10th edge
                after a DSP reset
Data checks     none failed: every DAC block, LMS result, shadow set and
                adopt was right
Adopt loads     290 on the 3rd edge after the launch, 265 on the 4th,
                ``adopt_cycles`` 0 in every one
=============== ===========================================================

Diagnosis
---------

The failures were all exact latencies in the interface that count
``apb_clk`` edges across a synchroniser into ``apb_clk``: the command handshake
(two crossings, acknowledge rising and falling), the first access after a reset
(the APB reset synchroniser) and the status refresh. In silicon each of these
crossings can take one more edge, so the interface had stated figures that a
chip need not meet. The design itself behaved correctly with the late
captures.

Fix
---

The interface now gives the ranges: ``cmd_busy`` six to eight cycles, set
through the sixth edge and clear from the ninth; an access served from the
fifth edge after ``apb_rst_n`` rises, and on the fourth when the domain left
reset on the third; ``dsp_in_reset`` on the second or third edge. The bench
holds the exact figures without the model (``SYNC_SLIP`` 0) and the ranges with
it (``SYNC_SLIP`` 1). The synthesized netlists of both levels kept their digests,
so no layout stage was redone.

After
-----

``make check-sync`` at commit b4052ad (the RTL and bench of ad832e0), ten runs, 16 s:

=========================== =========================================================
Runs                        10 of 10 ``BENCH PASS``
Adopt loads                 290 on the 3rd edge after the launch, 265 on the 4th
Largest ``adopt_cycles``    0
Refused early accesses      86 completed on the 6th edge after the release (one late)
Verdict                     ``SYNC PASS: 10 runs, adopt loads on the 4th edge 265 of 555, largest adopt_cycles 0``
=========================== =========================================================

``make check-sync-bad`` runs the same without the model: 556 adopts, all on the
3rd edge, and the check fails with ``SYNC FAIL: no adopt loaded on the 4th
edge``, as it must. Without the model the ten runs of the sign-off bench pass
with the exact figures (``signoff run signoff/assens_tx.toml --only
lock,design,bench``: 14 of 14 bench items passed).

What this does not show
-----------------------

The model decides a late capture from a fixed sequence, not from the arrival
time of the input against the clock edge, so it shows the outcomes that a late
capture gives and not their likelihood. The crossing delays themselves are
bounded by the constraints (``set_max_delay`` on every crossing) and timed by the
sign-off runs.
