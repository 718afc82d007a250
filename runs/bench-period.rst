Top bench at the dsp_clk periods of both speed grades
=====================================================

Cause
-----

The top bench required ``round_busy`` to read 0 within 100 ``dsp_clk`` edges of
a round's last edge, a bound of its own that no derivation backed. With the
synchroniser model (``make check-sync``) three runs of release 1.1's bench
failed on it:

.. code-block:: text

   [6853.1 ns] FAIL workload: early round: round_busy still read 1 at edge 6803, 116 edges after the round ended (bound 100)
   [6854.8 ns] FAIL slow_errors: late round: round_busy still read 1 at edge 6805, 116 edges after the round ended (bound 100)
   [11371.1 ns] FAIL collisions: round with refused commands: round_busy still read 1 at edge 11321, 107 edges after the round ended (bound 100)
   SYNC FAIL: 3 of 10 runs failed

The check also compared the last read that showed 1, not the first that showed
0, and it held the same 100 edges at every ``dsp_clk`` period.

Fix
---

The Status part of ``doc/interface.rst`` derives the time from the status
handshake as built. The derivation showed one ``apb_clk`` cycle that the
handshake does not need: ``capture_pending`` is a register that cleared on the
edge after the mirror showed the round's end, so ``round_busy`` fell one cycle
after the mirror did. ``round_busy`` now masks the flag as soon as the mirror
shows the toggled round bit (``rtl/top/assens_apb_regs.sv``), and the bound is
``11 T_apb + 6 T_dsp`` with every first stage on time and ``14 T_apb + 8 T_dsp``
with all five late, one ``T_dsp`` more after a timeout. Releases 1.0 and 1.1
keep the register's cycle and their own bench.

The bench computes the bound from the periods of the run, in ``dsp_clk`` cycles
rounded up (the first without the synchroniser model, the second with it). It
times the first read that shows 0, from the round's last edge to the edge that
ends that read's setup phase, rounded up in the same way, and only when the
read before it showed 1. A round whose first poll already reads 0 is reported as
not timed. Every round of ``adopt_update`` is polled only after its adopt
completes, so none of them is timed.

For other periods the bench rounds the ``dsp_clk`` half period to a multiple of
5 ps, so that no ``apb_clk`` edge meets a ``dsp_clk`` edge and ``dsp_period`` is
the period the clock runs at. ``+period_ns=0.909`` therefore runs at 0.910 ns.
The reset sweeps place one point in every ``dsp_clk`` cycle over 90 ns, the
window of start delays in ``adopt_update`` is one ``apb_clk`` cycle of
``dsp_clk`` edges wide, and the watchdog counts both clocks. The four-state and
scan benches take ``+period_ns`` as well. ``scripts/sync_miss_check.sh`` takes
the period from ``SYNC_PERIOD_NS`` (default 1.0).

======================= ========================= =================================
Top bench, model on     Before (release 1.1)      After
======================= ========================= =================================
bound at 1.0 ns         100 edges, last 1 read    148 cycles, first 0 read
runs passed             7 of 10                   10 of 10
worst timed round       116 edges (last 1 read)   117 of 148
======================= ========================= =================================

The bad input ``tests/bad/status_refresh_slow.patch`` sends each status word
one handshake late. ``make check-status-bound-bad`` applies it to a copy of
``rtl/`` and runs ``+test=slow_errors +seed=5`` without the model. Every one of
the six rounds fails the bound, and nothing else fails:

.. code-block:: text

   [6814.8 ns] FAIL slow_errors: late round: round_busy first read 0 128 dsp_clk cycles after the round's last edge 6658, over the bound of 116
   [31474.8 ns] FAIL slow_errors: short round: round_busy first read 0 127 dsp_clk cycles after the round's last edge 31319, over the bound of 117
   STATUS BOUND BAD PASS: +test=slow_errors +seed=5 fails the round_busy bound 6 times and nothing else

Runs
----

Every run of ``designs/assens_tx_sources.json`` on ``rtl/`` and ``tb/``, in the
simulator, with these commands:

.. code-block:: text

   SYNC_PERIOD_NS=1.0 CHECK_WORK=build/checks/period-1.0-model scripts/sync_miss_check.sh
   SYNC_PERIOD_NS=1.0 CHECK_WORK=build/checks/period-1.0-plain scripts/sync_miss_check.sh --no-model
   SYNC_PERIOD_NS=0.909 CHECK_WORK=build/checks/period-0.909-model scripts/sync_miss_check.sh
   SYNC_PERIOD_NS=0.909 CHECK_WORK=build/checks/period-0.909-plain scripts/sync_miss_check.sh --no-model

The runs without the model end ``SYNC FAIL: no adopt loaded on the 4th edge``,
as ``check-sync-bad`` requires. Only their bench results are used here. Each
cell gives the result, the timed round closest to its bound (cycles of the
bound), the simulated time in microseconds and the wall time in seconds.

At ``+period_ns=0.909`` (0.910 ns):

================ ============================== ==============================
Run              Model off                      Model on
================ ============================== ==============================
``workload``     pass, 68 of 127, 17.7, 0.4     pass, 90 of 162, 17.8, 0.6
``resets``       pass, 101 of 127, 14.5, 0.5    pass, 112 of 162, 14.6, 0.4
``reset_cmd``    pass, no round, 392.5, 1.5     pass, no round, 405.2, 1.9
``reset_adopt``  pass, no round, 422.7, 1.3     pass, no round, 438.2, 2.0
``slow_errors``  pass, 111 of 127, 37.8, 0.6    pass, 122 of 163, 37.9, 0.5
``adopt_update`` pass, not timed, 35.0, 0.4     pass, not timed, 35.2, 0.6
``retune``       pass, no round, 7.5, 0.4       pass, no round, 7.6, 0.3
``collisions``   pass, 68 of 127, 11.0, 0.3     pass, 134 of 162, 11.3, 0.4
``saturate``     pass, no round, 2.8, 0.3       pass, no round, 2.8, 0.3
``store``        pass, no round, 32.5, 0.6      pass, no round, 34.3, 0.6
================ ============================== ==============================

At ``+period_ns=1.0``:

================ ============================== ==============================
Run              Model off                      Model on
================ ============================== ==============================
``workload``     pass, 68 of 116, 19.1, 0.5     pass, 117 of 148, 19.3, 0.4
``resets``       pass, 88 of 116, 15.3, 0.3     pass, 88 of 148, 15.4, 0.4
``reset_cmd``    pass, no round, 357.1, 1.2     pass, no round, 368.4, 1.2
``reset_adopt``  pass, no round, 384.6, 1.3     pass, no round, 398.5, 1.8
``slow_errors``  pass, 102 of 116, 41.1, 0.5    pass, 117 of 148, 41.2, 0.6
``adopt_update`` pass, not timed, 37.9, 0.4     pass, not timed, 38.0, 0.5
``retune``       pass, no round, 7.6, 0.3       pass, no round, 7.7, 0.4
``collisions``   pass, 88 of 116, 11.5, 0.4     pass, 108 of 148, 11.7, 0.4
``saturate``     pass, no round, 2.8, 0.3       pass, no round, 2.8, 0.3
``store``        pass, no round, 32.5, 0.5      pass, no round, 34.3, 0.6
================ ============================== ==============================

The bound of 163 cycles at 0.910 ns belongs to the timeout round of
``slow_errors``, which has one cycle more than the others.

Not checked
-----------

No run simulated exactly 0.909 ns, because a period of 909 ps puts some
``apb_clk`` edges on ``dsp_clk`` edges. The gate-level runs, coverage and mutants
ran only at 1.0 ns, in the sign-off command. The rounds of ``adopt_update`` are
not timed. At 1.0 ns the clocks keep a ratio of 10, so the waits for an edge
never all reach a full period, and the closest timed round came to 102 of 116
cycles without the model and 117 of 148 with it.
