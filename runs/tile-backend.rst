Tile back end
=============

The placed ``assens_tile`` (38.880 x 77.760 um, 68% after placement) was
taken through the clock tree, timing repair, global and detailed routing, fill,
stream-out and the timing views. You can repeat the run with::

   make -f tools/pnr.mk tile-final tile-views tile-report tile-views-check

Stages 10 to 15 and the reports took about 40 s on 4 threads, and the
router's detailed route about 2 s of that. Sign-off took 5 minutes for
``slack,electrical,clocks`` and 6 minutes for
``placement,routing,antenna,grid,drc,lvs``, both on the final DEF and GDS.

Clock tree
----------

The tree builder alone gave a mean insertion of 215 ps at SS on placed wires,
short of the 250 to 350 ps that the top balances to. Stage 10 adds BUFx4
stages at the root until the estimate lies within half a stage (12 ps) of
310 ps. The estimate reads about 10 ps later than the routed tree, so four
stages land near the middle of the window. The 520 ``ctx_in`` and ``ctx_out``
registers hang on one buffer (``relay_clock``) with a subtree of their own::

   clock all      registers  2644  mean  305.2  earliest  300.8  latest  310.1  spread   9.3 ps
   clock relay    registers   520  mean  306.4  earliest  304.6  latest  307.8  spread   3.2 ps

At FF the relay registers lie 3.7 ps after the mean of all registers, within
5.0 ps of each other.

Hold
----

After the tree, hold missed by 49 ps on the relay inputs
(``u_relay.context_in_q[17]/D``). The input delays count from a register at
the mean arrival, and with 5% early and late derates the capture side sees
about a tenth of the insertion more than the launch, on top of the -15 ps
budget and the 8 ps uncertainty. Each input therefore needs about 40 ps of
padding at FF, more than the 35 ps that the budgets expect.

The first repair left the scan enable free, as the placement stage does for
its buffer tree. It padded the enable pin of every flop as well, 1,784
buffers and 7.3% of the area, for checks that exist in neither mode because
``scan_en`` is constant in both. The repair now keeps the case analysis, and
runs a second time with ``scan_en`` at 1 for the shift paths. The scan inputs
are timed in both cases, so every chain link is padded in the first pass. The
delay cells HB1xp67 to HB4xp67 (RVT) are allowed for hold repair alone,
because they give about twice the delay of BUFx2 for their area. Repair added
1,013 hold cells after the tree and 219 on the global routes, and turned 123
port buffers into delay cells, 1,354 cells (4.7% of cell area) in all.

Results
-------

================================ =============== ================= =====================
Figure                           Placed (ideal)  After tree        Routed, extracted
================================ =============== ================= =====================
Insertion at SS (mean)           n/a             314 ps (estimate) 305 ps (303 sign-off)
Insertion at FF (mean)           n/a             n/a               166 ps (165 sign-off)
Register spread at SS / FF       n/a             3.6 ps            9.3 / 10.2 ps
Relay spread at SS / FF          n/a             1.9 ps            3.2 / 5.0 ps
Setup WNS at SS                  +14.8 ps        -14.6 ps          +16.5 ps (+21.0 sign-off)
Setup TNS at SS                  0               -90.2 ps          0
Hold at SS                       n/a             n/a               +17.5 ps (+17.7 sign-off)
Hold at FF                       -15.5 ps        -55.5 ps          +8.3 ps (+6.8 sign-off)
Global-route overflow            n/a             n/a               0
Detailed-route violations        n/a             n/a               0
Cells, utilization               11,892, 68%     12,023            13,299, 71.6%
SLVT share of cells              8.7%            8.6%              7.6%
Hold cells (share of cell area)  n/a             n/a               1,354, 96.1 um2 (4.7%)
================================ =============== ================= =====================

The figures after the tree come from one session with SS and FF loaded, so
its hold figure is the worse of the two corners. The routed figures come from
one session for each corner on the final SPEF, and the sign-off figures from
``signoff run`` with both modes. Hold in shift mode
equals functional hold at every corner (6.8 ps at FF). The worst setup path
runs inside the upper Hilbert filter (``difference_inner_q[0]`` to
``sum_q[14]``), and the worst hold paths at FF are relay shift links
(``u_relay.notch_delay_q[1][16]`` into the coefficient register's scan
input, +8.3 ps).

The tile's Liberty views at SS, TT and FF were compared with the extracted
layout, port by port, with both sides timed from the clock port. The largest
difference was 0.8 ps (setup at TT, ``cap_data[20]``) over 1,484 checks a
corner. With a limit of 0.3 ps the check failed as it should.

Sign-off
--------

On the final DEF and GDS, ``slack``, ``electrical``, ``clocks``,
``placement``, ``grid``, ``routing``, ``drc`` and ``lvs`` passed, and
``antenna`` does not apply to the kit::

   PASS  slack        30 of 30 items passed, 58 s
   PASS  clocks       10 of 10 items passed, 140 s
   PASS  drc          3 of 3 items passed, 307 s
           note: 10406 markers lie in 8 rules that stock blocks break too, and are not judged
   figures: period_ns=1 setup_slack_ns=0.020996 hold_slack_ns=0.006831

Not checked
-----------

The final netlist was not checked for equivalence, the testbench was not run
on it, and power and drop were not run. The hop between two tiles was not
timed flat, so the tile-pin skew of the top's tree (15 ps in the budgets) is
still an assumption. Routed timing met without repair, so the repair on
extracted wires was not exercised.
