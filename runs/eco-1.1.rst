Release 1.1: the REVISION register as an ECO
=============================================

Release 1.1 adds one read-only APB register, ``REVISION`` at 0x02C, which
reads ``0x00000101`` (major 1, minor 1). In release 1.0 an access to 0x02C is
refused; in 1.1 a read returns the value with ``apb_pslverr`` low, and a write
is refused like a write to any read-only register. Nothing else changes. The
change is made as an ECO on the released routed top. The tile is not touched,
and the top uses its 1.0 views and GDS.

The change
----------

The RTL and testbench changes are patches that ``make`` applies to a copy
of ``rtl/`` and ``tb/`` in ``build/eco/src`` (``eco/eco.mk``), so that the
1.0 sources, constraints and layout scripts stay as released.

After the release both patches were applied to ``rtl/`` and ``tb/``, which now
hold revision 1.1 and later changes. The release's sources are rebuilt in
``build/release-1.1/src`` by ``make release-1.1-source``, which takes back
``eco/rtl-since-1.1.patch`` and ``eco/tb-since-1.1.patch`` and checks every file
against ``eco/sources-1.1.sha256``, the digests of the sources of this record
(``runs/sources-1.1.rst``).

======================== ==================================================================
Patch                    Change
======================== ==================================================================
``eco/rtl.patch``        ``assens_apb_regs.sv``: the address decode ``hit_revision``, the
                         register in ``read_only`` and in the read multiplexer (9 lines
                         added or changed)
``eco/tb.patch``         ``assens_tx_tb.sv``: REVISION read after every reset and in
                         mid-traffic, a write refused, 0x02C out of the unmapped list and
                         the five addresses one bit away from it in (26 lines)
======================== ==================================================================

The patched bench fails on the 1.0 RTL at its first REVISION read
(``FAIL workload: read of 0x02c: apb_pslverr 1, expected 0``) and passes all
ten runs on the patched RTL, the longest in 1.8 s.

The patch of the layout
-----------------------

Synthesis of the patched RTL with the released script and constraints gives
15,016 cells against 15,046. ``scripts/eco_cones.py`` simulates both netlists
on 16 rounds of 65,536 random states and finds three registers whose next
state differs: ``apb_prdata[0]``, ``apb_prdata[8]`` and ``apb_pslverr``. It
writes their cones from the new netlist as the patch, and takes every net
whose values a net of the released layout carries from the layout by name.
The patch has 77 cells on 77 nets and reads 140 released nets. Synthesis
rebuilt the read multiplexer of both bits around the new term, so most of
the cones' gates are new rather than reused.

``flow/eco/1_patch.tcl`` then works on the released ``build/top/15_finish.odb``:

#. It takes out the fill, adds the patch's cells, moves the three registers'
   ``D`` pins to the new cones and sweeps the 57 released gates and buffers
   that nothing reads any more.
#. It places each new cell at the median of the pins on its nets and
   legalizes the new cells with every released cell locked.
#. It repairs slew and load on global routes with new buffers on the
   patch's nets alone, with every released cell and every other net held.
#. It routes the changed nets incrementally, puts back every fill cell
   whose site no new cell covers, and reports the change.

The stage's report (``make eco-patch``)::

   eco patch: 77 cells, 77 nets, 3 registers rewired
   eco sweep: 57 dead cells removed
   eco estimated: misses setup 0, hold 0, shift hold 0, slew 200, capacitance 5, fanout 0
   eco nets: 688 with changed pins
   eco route, start 1: 0 violations
   eco fill: 186546 fill cells put back, 2139 left out
   eco changes: 470 cells added, 0 resized, 0 moved, 57 removed, 2271 nets rerouted
   eco router violations 0, unwired nets 0
   eco after: misses setup 0, hold 0, shift hold 0, slew 0, capacitance 0, fanout 0

.. image:: ../doc/figures/assens_tx_eco.png
   :width: 800
   :alt: the ECO'd top with the 470 cells that the ECO added in red, in the channels between the SRAMs and beside the APB registers

Repair added 393 buffers on 229 nets, because many of the cones' nets cross
the SRAM channels and their routes are long. The stage took 74 s in the
release run.

Timing of the released and the ECO'd top, one mode and corner a session
with the extracted parasitics of each (``make eco-report`` in the release
clone after its run):

============= ============== ============== ============== ==============
Figure (ps)   func SS        func FF        shift SS       shift FF
============= ============== ============== ============== ==============
setup, 1.0    +51.6          +278.3         +142.1         +571.2
setup, 1.1    +51.6          +278.8         +135.3         +553.4
hold, 1.0     +25.5          +8.3           +25.5          +8.3
hold, 1.1     +25.5          +8.3           +25.5          +8.3
============= ============== ============== ============== ==============

No endpoint misses in either. The ECO's paths are all in the ``apb_clk``
domain, whose 10 ns period leaves them far from any limit, and the worst
paths of the block are unchanged.

Metal-only?
-----------

No. The change needs new logic, at least the decode of word address 0x00B
and its terms in two read-data bits and the error bit, and the released top
has no spare cells whose inputs a metal change could rewire. Fill cells have
no transistors to use. The ECO therefore changes the base layers where its
470 cells take the place of 2,139 fill cells, and ``base_layers`` is not
kept in the ``[frozen]`` table.

How the route was made to close
-------------------------------

The cones' nets run through the channels between the SRAMs and over them,
the most crowded part of the top (139% of what detailed routing can fill at
(51.3, 85.5) um in 1.0's global route). Three settings followed from failed
tries of the stage on the same patch:

* With the global route's default passes against overflow, it routed the
  new nets' neighbours again and took their detailed wires off, and the
  detailed router ended with 489 to 874 violations, nearly all shorts of
  released nets on M6 over the error SRAMs. The incremental route now makes
  no such pass (``-congestion_iterations 0``) on the layers' whole capacity.
* With the routes closed, repair on extracted wires added buffers far from
  released drivers, and each round left one slew miss for the next. Repair
  now runs once on global routes, ahead of the one detailed route.
* New routes on M6 over the SRAMs, where the macro grid leaves few tracks,
  kept the detailed router from closing. The global route now gives M6 no
  capacity over the SRAMs for the new routes.

The router still moves the wires of neighbouring nets to make way: of the
2,271 nets whose wire changed, 688 had their pins changed by the patch and
its repair.

Sign-off
--------

``make signoff`` ran in a fresh clone of commit 46c2a78 with an empty build
folder and an empty HOME (Release run, below). It signed off the tile, 1.0's
top and the ECO in one build:

=============================== ==================================================================
Configuration                   Result
=============================== ==================================================================
``signoff/assens_tile.toml``    SIGNOFF PASS, 27 checks passed
``signoff/assens_tx.toml``      SIGNOFF PASS, 29 checks passed (release 1.0's top)
``signoff/assens_tx_eco.toml``  SIGNOFF PASS, 30 checks passed
=============================== ==================================================================

The lock check was not applicable in the clone, because the source of the
locked limits lies outside the repository. Run alone in the working checkout
(``signoff run --only lock``), it passed for all three configurations, and
``signoff lock`` and ``signoff validate signoff/assens_tx_eco.toml`` passed.

The ECO's configuration includes the top's locked limits and differs from
the top's in its design file (the patched RTL and bench), its netlist (the
patched RTL's synthesis), its layout and two tables. Its ``[frozen]`` table
starts from 1.0's final DEF and keeps ports, pins, pin order, outline, clock
tree and placement; its ``except`` list names the 57 swept cells, with the
reason that nothing reads them after the change. Its goals were written
before its sign-off run, from the patch (77 cells on 77 nets, 57 dead cells,
140 released nets that gain loads) and the stage's development run on the
same patch, with about 10% to spare:

=================== =============== ========== ==============
Figure              Goal            Measured   Result
=================== =============== ========== ==============
``cells_added``     520 at most     470        pass
``cells_removed``   57 at most      57         pass
``cells_resized``   0               0          pass
``cells_moved``     0               0          pass
``nets_rerouted``   2,800 at most   2,528      pass
=================== =============== ========== ==============

Among the ECO's checks::

   PASS  frozen       7 of 7 items passed, 84 s
           (ports, pins, pin_order, outline, clock_tree 0 changes;
            placement 0 changes but the 57 listed; 0 listed names unmatched)
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1390 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

``equiv`` proves the ECO'd netlist equal to the synthesis of the patched
RTL, so ``REVISION`` reads as specified on the layout; the gate simulation
of the patched bench on the final netlist passed as well (``gatesim``, 20
of 20). The ECO'd top has setup +61.2 ps at SS and hold +8.4 ps at FF, a
static drop of 0.72% and 146.81 mW (estimates, since the SRAM views are
typical only), against +61.2 ps, +8.4 ps, 0.72% and 146.78 mW for 1.0. The
worst paths of each level are in ``runs/signoff/*.paths.txt``.

The excerpts in ``runs/signoff/`` come from this run: ``assens_tile.txt``,
``assens_tx.txt`` (1.0's top) and ``assens_tx_eco.txt`` are the sign-off
command's output, and the ``*.paths.txt`` and ``*.pin_currents.txt`` files
were written from its folders by ``scripts/signoff_paths.py`` and
``scripts/pin_currents.py``. Release 1.0's own run gave the same figures for
the tile and 1.0's top.

Own checks
----------

``make signoff`` runs release 1.0's own checks and then ``make eco-checks``,
the same checks on the 1.1 layout in ``build/eco`` folders of their own:

========================== ==========================================================================
Check on release 1.1       Result
========================== ==========================================================================
flat timing                PASS, setup +24.5 ps at SS, hold +7.1 ps at FF in ``func``; setup +143.7 ps
                           and +553.4 ps at SS and FF in ``shift``, hold +14.9 and +7.1 ps; hops
                           +66.6 ps at least; model within 3.1 ps
clock                      PASS, block pin to latest edge 523.5 ps, skew 28.9 ps; means 471.2, 336.9
                           and 259.7 ps at SS, TT and FF; tile 307.5 ps alone, skew 5.9 ps
cells                      PASS, SLVT tile 9.42%, top 4.45%; hold cells tile 4.75%, top 5.97%
utilization                FAIL, block aspect 2.52:1 (``signoff/pending``); top 52.2% at the start,
                           60.2% routed
layout                     PASS, 9 of 9 on the final DEF (channels 8.68 um widest, chains 16 and 17
                           with 3,835 and 532 flops)
scan shift                 SCAN PASS, 18 chains in 36 chain runs, 139,365 bits shifted
four-state after reset     XPROP PASS on the patched RTL, the tile RTL and both netlists
block views                PASS, within 7.6 ps at SS, 6.8 ps at TT, 5.6 ps at FF
hand-off                   PASS, ``build/handoff-1.1`` read, linked and placed at SS, TT and FF
========================== ==========================================================================

Release 1.0's own checks in the same run gave the figures of its release
(``runs/release-1.0.rst``), with the same single failure on the aspect.

Release run
-----------

``make signoff`` then ``make handoff`` ran in a fresh clone of 46c2a78 with an
empty build folder and an empty HOME, four sign-off jobs and four threads a
layout session, in 80 min of wall time (01:46 to 03:06 on this machine):

======================================== =============================
Phase                                    Wall time
======================================== =============================
synthesis and layout of 1.0, ECO, views  5 min
tile sign-off                            15 min
1.0 top and ECO sign-off, side by side   23 min
own checks of 1.0, then of 1.1           59 min, beside the sign-off
======================================== =============================

The top's and the ECO's sign-off read the tile's run, so they follow it,
and run beside each other and beside the own checks. ``make signoff`` exits
with an error because ``check-utilization`` fails at both releases, the one
miss in ``signoff/pending``. The ECO's final DEF has the same SHA-256 as the
development build's (``3f3849b3...``).

Release 1.0 unchanged
---------------------

The release run rebuilt release 1.0 from its unchanged sources and scripts
before the ECO. ``make check-release-1.0`` compared its final DEFs with
``eco/release-1.0.sha256``::

   build/tile/final/assens_tile.def: OK
   build/top/final/assens_tx.def: OK

The digests in that file are those of this machine's rebuild at 013d3ea,
whose sources, constraints and scripts are those of 59d92d3. The tile's
(``689f1d6b...``) is the one recorded in ``runs/eco-stage.rst`` before
release 1.0, and the release-1.0 run found its DEFs equal to those of the
run at 2008d05; the top's digest was not written down in 1.0's records, so
that it is the release-1.0 run's rests on that equality and on the flow
repeating exactly, as the recorded rebuilds have shown. 1.0's top signed
off again in the same run with the figures of its release.

Documents
---------

``doc/interface.rst`` gives ``REVISION`` in the register table and states
that release 1.0 refuses every access to 0x02C. The change touches no case of
the design review's table, which keeps its rows. ``doc/integration.rst``
gives both releases and their hand-off folders, states which part of the
block's power is the assumed SRAM power that the chip team can replace, and
says that current density is not checked because the kit's technology LEF
has no current-density rules, with the highest current per M9 pin shape
from the sign-off's current tables. The sign-off excerpts in
``runs/signoff/`` now hold the worst setup path at SS and the worst hold
path at FF of each mode for each level, and for the top the worst
``dsp_clk`` to ``dsp_clk`` path apart from the crossings that
``set_max_delay`` bounds.

Failed or unchecked
-------------------

* ``check-utilization`` fails on the block's aspect of 2.52:1, as in 1.0.
* The bench's random mutant draw placed no mutant in the new lines. Sixteen
  mutants of the new logic made by hand (value bits, the read-only term, a
  writable REVISION, each address bit of the decode left out, the decode
  stuck at 1) were all caught, in a run that is not kept.
* With the synchroniser model of ``make check-sync``, three runs of the
  patched bench fail the bench's own bound on ``round_busy`` (116 edges
  after the round ended, bound 100), because one more APB access moves the
  model's random misses. The 1.0 bench with one more ``ID`` read fails the
  same way. ``make check-sync`` runs on 1.0 only.
* The unknown-state check's bench does not read REVISION.


CI
--

``.ci/run`` passed from clean clones of 46c2a78 (6 min 51 s) and of b2ebdbc,
the first commit of these records (6 min 53 s), each with an empty HOME.
