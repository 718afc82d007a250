First synthesis
===============

Both levels were synthesized for ``dsp_clk`` at 1.0 GHz at SS, with the
functional constraints of each level. The flip-flops are LVT and the logic is
LVT and RVT. At the top the tile is a black box and the memories are timed by
their own views. Every figure below comes from ``summary.txt`` beside the
netlist, from runs on one copy of the RTL. You can repeat them with the
synthesis rules in ``tools/`` included in the Makefile::

   make synth-assens_tile
   make synth-assens_tx
   make synth-assens_tile SYNTH_BUILD=build/synth/slvt SYNTH_VT="LVT RVT SLVT"
   make synth-assens_tile SYNTH_BUILD=build/synth/taps1 SYNTH_RTL=build/synth/taps1/rtl

The last run reads a scratch copy of the RTL in which ``PRECOMP_TAPS`` is 1.

Results
-------

============== ======== ================= ========= =========== ========= ======
Level          Cells    Without buffers   Registers Area (um2)  Slack     SLVT
                        and ties                                (ps)
============== ======== ================= ========= =========== ========= ======
Tile           10,778   10,775            2,644     1,647.4     +2.5      0%
Top, own cells 15,046   15,043            4,367     2,238.8     +0.5      0%
============== ======== ================= ========= =========== ========= ======

The slack is that of the layout estimate of synthesis. The top's figures leave
out the 8 tiles and the 11 memories (6,315.4 um2). Synthesis leaves buffering
to layout, so each netlist holds only 2 buffers and 1 tie cell. Layout will add
the hold padding on every tile input (see Tile port budgets), the scan flops
and the clock tree.

The worst setup paths at SS are:

========= =================== ================================================================================
Level     Slack (ps)          Path
========= =================== ================================================================================
Tile      +2.5 (estimate)     ``sine_q[1]`` to ``gen_position[0].u_mixer.rotated_in_phase_q[18]``
Tile      -56.2 (ideal)       ``u_relay.context_in_q[251]`` to ``u_precomp.gen_position[0].gen_row[1].gen_tap[1].product_q[15]``
Tile      +61.4 (no wires)    the same path
Top       +0.5 (estimate)     ``u_round.u_lms.accumulator[6][0]`` to ``u_round.u_lms.accumulator[6][29]``
Top       -54.0 (ideal)       ``u_round.u_lms.sample_delay[3]`` to ``u_round.u_lms.product_q[6][17]``
Top       +99.4 (no wires)    ``u_round.u_lms.accumulator[6][0]`` to ``u_round.u_lms.accumulator[6][29]``
========= =================== ================================================================================

The estimate counts wires, buffers and the port buffers of a placed layout.
The ideal figure takes wires by fan-out alone, before any repair, and reads
pessimistic on the long multiplier trees. The figure without wires is from
OpenSTA on the netlist with the SS views and the same constraints. Both levels
meet the clock by the estimate, with almost nothing to spare, so layout must
be watched on the precompensator products, the mixer rotation and the LMS
accumulators.

Precompensator size
-------------------

============= ======== ========= =========== ==========
PRECOMP_TAPS  Cells    Registers Area (um2)  Slack (ps)
============= ======== ========= =========== ==========
1             8,700    2,456     1,348.1     +7.0
2             10,778   2,644     1,647.4     +2.5
============= ======== ========= =========== ==========

Three taps need 120 bits a set, more than the two 46-bit words of the
coefficient store hold, so 2 is the largest size in reach and also the one
nearest 27,000 cells. ``PRECOMP_TAPS`` stays 2. The tile has 40% of the
planned 27,000 cells, so its outline must be derived again from this count.

Threshold voltages
------------------

With SLVT allowed the tile came out at 10,604 cells, 9.4% of them SLVT (5.6%
of the area), and its estimate missed the clock by 7.2 ps on the path from
``dsp_rst_n`` to the enable of ``u_coefficient_gate``. SLVT bought no slack,
so it stays out of the tile until layout shows a need.

Flip-flop threshold
-------------------

The first tile run mapped most flip-flops to RVT, although the clock tree and
the flip-flops were planned in LVT. Synthesis mixes every threshold that it
reads, and the first one named only comes first. The fix bars the flip-flops
and latches of every later threshold.
The run before the fix used a copy of the
script without that bar (``SYNTH_SCRIPT=build/synth/no_flop_bar/synth.tcl``).

======================================== ========= ========= ========
Tile, same RTL                           LVT flops RVT flops Cells
======================================== ========= ========= ========
Before (``build/synth/no_flop_bar``)     133       2,511     10,931
After                                    2,644     0         10,778
======================================== ========= ========= ========

Open items
----------

- Hold was not repaired. With the -15 ps input budget, OpenSTA reads -34.2 ps
  of hold slack on the ``ctx_in`` registers at SS before padding, close to the
  35 ps that the budget derivation expects the tile to add.
- The path from ``dsp_rst_n`` (650 ps budget) to the coefficient clock gate
  enable is the tile's tightest port path. The gate sees its clock before the
  registers do, so it will lose more after the clock tree is built. A register
  on ``dsp_rst_n`` at the tile's entry would remove the risk.
- No equivalence check was run on either netlist, and no layout exists yet.
