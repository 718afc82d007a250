ECO stage on the routed database
================================

Both levels now pass through ``14_eco`` between detailed routing and the
finish, which became ``15_finish`` (and the tile's views ``16_views``). The
stage reads ``13_detail_route.odb``, extracts it, and reads the SPEF into the
SS and FF corners one at a time. It then reports the worst setup and hold
slack at both corners, hold with ``scan_en`` at 1, and the endpoints that
miss setup or hold, with the slew, capacitance and fanout misses against the
Liberty limits. Where anything misses, it repairs with the margins of the
earlier stages (setup 10 ps, hold 6 ps, and 20% on slew and load at the
top), legalizes the new and resized cells with every other cell locked, drops
the wires of the nets whose pins changed, routes them again incrementally and
checks once more. The stage fails if a miss, a router violation or an unwired
net is left. With nothing to fix it copies the input unchanged.

No change on the current layout
-------------------------------

Both levels were rebuilt with ``make views`` at commit 4150d89 in 4 minutes on
4 threads. Each stage found nothing to fix, and ``cmp`` showed that
``14_eco.odb`` is byte for byte ``13_detail_route.odb`` at both levels. The
tile's final DEF kept the digest that the last sign-off read
(``689f1d6b...``).

::

   eco before: setup SS 24.1 FF 121.7 ps, hold SS 14.9 FF 5.1 ps, shift hold 5.1 ps
   eco before: misses setup 0, hold 0, shift hold 0, slew 0, capacitance 0, fanout 0
   eco: nothing to fix, 14_eco.odb is 13_detail_route.odb unchanged

   eco before: setup SS 68.1 FF 274.0 ps, hold SS 24.1 FF 6.9 ps, shift hold 6.9 ps
   eco before: misses setup 0, hold 0, shift hold 0, slew 0, capacitance 0, fanout 0
   eco: nothing to fix, 14_eco.odb is 13_detail_route.odb unchanged

The stage times both corners in one session. Against the sessions of one
corner each (``make tile-report top-report``) and against sign-off on the
same tile, it reads as follows:

========================= ============ ============ ============
Figure (ps)               ECO stage    One corner   Sign-off
========================= ============ ============ ============
Tile setup at SS          24.1         24.1         33.7
Tile hold at FF           5.1          5.5          5.3
Top setup at SS           68.1         68.1         n/a
Top hold at FF            6.9          6.9          n/a
========================= ============ ============ ============

The tile then passed ``signoff run signoff/assens_tile.toml --only
slack,electrical`` (13 of 13 electrical and 30 of 30 slack items, setup
0.0337 ns, hold 0.0053 ns, output in ``/var/cache/assens/eco-signoff-tile``).

Repair of real misses
---------------------

A script that is not kept (tests of the flow scripts are outside the
project) copied the routed tile, swapped four LVT cells of the worst setup
path to RVT and eight buffers and delay cells of the 20 worst hold paths to
SLVT. A flavor swap keeps the
footprint, so the copy stays routed. The stage then ran on the copy:

::

   eco before: setup SS -32.5 FF 121.7 ps, hold SS -1.6 FF -9.5 ps, shift hold -9.5 ps
   eco before: misses setup 4, hold 4, shift hold 4, slew 0, capacitance 0, fanout 0
   eco changes: 421 cells added, 148 resized, 0 moved, 0 removed, 1130 nets rerouted
   eco router violations 0, unwired nets 0
   eco after: setup SS 15.2 FF 121.5 ps, hold SS 25.9 FF 9.7 ps, shift hold 9.7 ps
   eco after: misses setup 0, hold 0, shift hold 0, slew 0, capacitance 0, fanout 0

Setup was mended by two threshold swaps. The hold repair inserted 210 cells
in functional and 211 in shift mode, because it pads every endpoint under the
6 ps margin and not only the four that missed. The whole stage took 11 s. The
copy was then finished (its scan chains traced through) and passed
sign-off's slack and electrical checks with setup 0.0247 ns and hold
0.0095 ns.

The top was tried the same way by hand, with a script that is not kept: 43
cells on ten setup paths slowed to RVT and 70 cells on 80 hold paths hastened
to SLVT.

========================= ============ ============
Top copy                  Before       After
========================= ============ ============
Setup at SS               -36.3 ps     +14.3 ps
Hold at FF                -2.7 ps      +10.3 ps
Setup, hold misses        7, 9         0, 0
Cells added, resized      n/a          225, 43
Nets rerouted             n/a          489
Router violations         n/a          0
Hold cells, share of area 6.75%        7.13% (cap 8%)
========================= ============ ============

The stage took 19 s at the top.

Bad input
---------

The same script then slowed 56 cells on eight setup paths and marked them
dont_touch, which no repair can undo. The stage must then fail, and it did:

::

   eco before: setup SS -174.5 FF 121.7 ps, hold SS -1.6 FF -9.5 ps, shift hold -9.5 ps
   eco after: setup SS -113.7 FF 121.5 ps, hold SS 26.0 FF 9.8 ps, shift hold 9.8 ps
   eco after: misses setup 29, hold 0, shift hold 0, slew 0, capacitance 0, fanout 0
   Error: 14_eco.tcl, 50 eco left 29 misses, 0 router violations and 0 unwired nets
   ECO CHECK FAIL: the stage ended with exit 1
   bad input caught: exit 2 with '^ECO CHECK FAIL: the stage ended'

Without dont_touch the same faults were mended (setup +11.6 ps after).

Not checked
-----------

- No slew, capacitance or fanout miss was made, so ``repair_design`` on a
  routed database has not run in this stage.
- The top's copy was not finished or given to sign-off, and no DRC or LVS
  ran on either copy. The router reported no violation on both.
- The hold repair pads well beyond the endpoints that miss. On a layout close
  to its cap on hold cells, an ECO can push the share over it, which the cell
  check then reports.
