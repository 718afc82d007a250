First testbench run
===================

The testbench was written from the specification and run on the RTL as soon
as every unit existed. All ten runs failed, each on one of three points where
the RTL and the specification of that day disagreed:

* The first APB access after a reset was not served. The bench read "the
  first edge with the synchronised reset low" as the third ``apb_clk`` edge
  after the pin rises, but the RTL drives each reset tree from a register
  after its two synchroniser flops, so ``apb_pready`` rose one edge later.
* ``STATUS.round_busy`` read 1 after ``apb_rst_n`` alone while a round ran on.
* ``STATUS.round_busy`` read 1 for about 50 ns after ``dsp_rst_n`` with no
  round started.

The RTL was kept. An APB reset alone leaves a running round in the
``dsp_clk`` domain, so the APB side must not report it idle before fresh
status arrives, and the reset-tree register keeps the second synchroniser
stage on one load. The specification (Interface, Clocks and resets, and the
``STATUS`` table) now gives the release edge of each domain and the
``round_busy`` rule exactly, and the bench checks those rules, including that
an access in the setup phase before the release waits and is refused.

================================ ============ ============
Figure                           First run    After
================================ ============ ============
Runs passing                     0 of 10      10 of 10
``dac_samples_per_cycle``        16           16
``update_cycles``                8,131        8,131
``adopt_cycles``                 0            0
================================ ============ ============
