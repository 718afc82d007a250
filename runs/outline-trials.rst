Outline trials of the top
=========================

The block as first built was 328.32 x 129.60 um (42,550 um2), with the top at
47.3% of its region at the start. The limits now cap the block at 40,910 um2,
the area that 52% at the start gives, and the utilization check judges the
top at the start within 1 point, as it judges the tile. On the first outline
that check failed:

.. code-block:: text

   top utilization 47.3% at synthesis, 54.4% routed (own cells 3537.5 + SRAMs 6456.4 um2 over 18363.8 um2 of core less tiles)
   block 328.32 x 129.60 um, aspect 2.53:1
     top starts at 47.3%, not within 1.0 of 52.0%
     block aspect 2.53:1, not within 10% of 3.0:1
   FAIL utilization

Each trial below took the same synthesis netlist and tile views, and ran the
top's stages to global route with four threads. The outline was set through
``TOP_SOUTH_CHANNEL``, ``TOP_END_CHANNEL`` and ``TOP_BAND_HEIGHT`` (settings
of ``flow/top/settings.tcl``), in a build folder of its own. The power grid's
M6 and M7 offsets follow the south and end channels, so that every tile keeps
its straps in the same place, and the M6 pair under the north edge is left
out where the pitch leaves no room for it.

Trials
------

=== =============================== ================ ====== ===== ============ =========================== ==================================
    Channels (south, ends, band) um Block um         Aspect Start Tree         After tree repair           Global route
=== =============================== ================ ====== ===== ============ =========================== ==================================
A   4.32, 7.344, none (1.20)        325.73 x 125.28  2.60   52.3% 521.5 / 22.3 +48.5 / +6.3 ps             overflow, 326% near (103.7, 78.7)
D   4.32, 4.752, 3.36               320.54 x 127.44  2.52   52.2% 491.5 / 29.3 +40.8 / +6.0 ps             overflow, 146% near (88.9, 84.4)
B   4.32, 2.16, 5.52                315.36 x 129.60  2.43   52.1% 530.7 / 17.0 +32.6 / +6.4 ps             clean, hold cells 8.07%
E   2.16, 4.752, 5.52               320.54 x 127.44  2.52   52.2% 514.4 / 21.0 +40.6 / +6.3 ps             clean, hold cells 6.07%
=== =============================== ================ ====== ===== ============ =========================== ==================================

Tree is insertion and skew in ps at SS after the clock tree stage; the slacks
are setup and hold after the repair that follows it. Start is the top's own
cells at synthesis and the SRAMs over the core less the tiles.

A, no band
   The outline that the plan's estimate pointed to. The strip is as tall as
   the macros (43.2 um with rounding), which leaves 1.2 um between the tile
   row and the SRAMs. Timing after the tree was fine, but global routing
   overflowed on 16% of the die, worst at 326% over tile 2 under the west
   error pair. M6, which carries the buses along the row, had 23,945 overflow
   edges. Every tile has 192 pins on its north edge (stream, cosine and sine,
   coefficient set, capture data, scan), and without the band the only way
   to them is through the 1.2 um under the macros and the channels between
   them.

D, band 3.36 um
   Half the band, with end channels that keep the area. The overflow halved
   (17,329 edges) but stayed, at 146% in the band over tile 2. The aspect is no
   better than that of the first build.

B, band 5.52 um with narrow end channels
   The band as first built, with the area taken from the end channels. It
   routed without overflow and detailed routing ended with no violations
   (setup +68.5, hold +8.5 ps there). Hold repair at global route raised the
   hold cells to 8.07% of the own cell area, over the 8% cap: its tree clocked
   the top's registers 7 ps after the tiles' and the store and capture SRAMs
   up to 23 ps later than their 60 ps lead, which left less hold on the paths
   from the tiles and into the SRAMs. Its aspect, 2.43:1, is the worst of the
   set.

E, band 5.52 um with a south channel of 2.16 um
   The south channel holds only the 256 DAC registers and their hold
   buffers, so one step of 2.16 um is taken from it and given to the end
   channels. It routed without overflow, detailed routing ended with no
   violations (setup +51.6, hold +8.3 ps there), and the hold cells fell to
   6.07%. Global routing left 8% of the die over what detailed routing can
   fill, against 5% in B, but the router closed it.

E is adopted: it meets the area goal (40,850 um2) and 52% at the start
(52.2%), and comes nearest 3:1 of the trials that route. The block aspect
stays a listed miss at 2.52:1. The first build's 2.53:1 came with 47.3%; no
outline with the band and the 52% region is wider than about 321 um, and
none without the band routed.

The adopted layout
------------------

The full top sign-off of outline E (``signoff run signoff/assens_tx.toml``,
layout of commit d7e66f7, run folder outside the build) passed every check
but ``record``, which still held the first outline's die area, in 46 min:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       16 of 18 items passed
   figures: die_area_um2=40850 setup_slack_ns=0.061183 hold_slack_ns=0.008369 power_mw=146.78 ir_drop_pct=0.72

The record was then updated from that run's figures (commit c060d58). The own
checks on the same layout gave:

========================= ==============================================================
Check                     Result
========================= ==============================================================
``check-utilization``     top starts at 52.2%; fails on the aspect, 2.52:1
``check-cells``           top SLVT 4.41% of cells, hold cells 6.07% of cell area
``check-clock``           block pin to latest flop edge 523.5 ps, skew 29.0 ps
``check-flat-timing``     setup +24.5 ps at SS, hold +7.1 ps at FF, no port over 10 ps from the model
``check-layout-top``      9 of 9 checks pass, channels 2.16 to 5.52 um
========================= ==============================================================
