Runs
====

Each row is a run that decided something. Slack is at SS for setup and at FF
for hold, from the flow's own reports with one corner a session unless the
row says otherwise. Area is standard-cell area (the top's own cells only).
The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 8 8 8 8 10 22

   * - Level, run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile, first synthesis
     - synthesis
     - +2.5 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,647.4
     - ``first-synthesis.rst``
   * - top, first synthesis
     - synthesis
     - +0.5 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 2,238.8
     - ``first-synthesis.rst``
   * - tile, first placement
     - detailed placement
     - +14.8
     - 0
     - -15.5
     - 0 (trial route)
     - n/a
     - 1,924 (68%)
     - ``tile-backend.rst``
   * - top, first placement
     - detailed placement
     - +69.7
     - 0
     - n/a
     - 0.099 (placement estimate)
     - n/a
     - 3,260.3
     - ``top-placement.rst``
   * - tile, first back end
     - GDS and views
     - +16.5
     - 0
     - +8.3
     - 0
     - 0
     - 2,036.8
     - ``tile-backend.rst``
   * - top, first back end
     - GDS
     - +91.2
     - 0
     - +9.0
     - 0
     - 0
     - 3,550.8
     - ``top-backend.rst``
   * - top, scan check
     - scan shift on the final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-scan-chain.rst``
   * - both, rebuild at 1e1eca0
     - GDS and views
     - tile +24.1, top +95.4
     - 0
     - tile +5.5, top +7.3
     - 0
     - 0
     - tile 2,039.5, top 3,713.4
     - ``rebuild.rst``
   * - testbench, first run
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-first.rst``
   * - top, grid and abutted nets
     - GDS, sign-off parts
     - +77.5 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 14 edges short of tracks
     - 0
     - 3,537.5
     - ``top-backend.rst``
   * - both, full sign-off at 5cef927
     - sign-off
     - tile +33.7, top +77.5
     - 0
     - tile +5.3, top +7.1
     - 0 (tile), 14 edges short of tracks (top)
     - 0
     - tile 2,039.5, top 3,537.5
     - ``signoff/assens_tile.txt``, ``signoff/assens_tx.txt``
   * - both, ``make signoff`` from a clean checkout
     - sign-off and own checks
     - as above
     - 0
     - as above
     - as above
     - 0
     - as above
     - ``make-signoff.rst``
   * - both, rebuild on content stamps and shared flow steps
     - GDS and views
     - tile +24.1, top +68.1
     - 0
     - tile +5.5, top +6.9
     - as at 5cef927
     - as at 5cef927
     - tile 2,039.5, top 3,537.5
     - ``flow-cleanup.rst``
   * - top, bench with the synchroniser model
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sync-model.rst``
   * - both, ``make signoff`` at ad832e0 on a new machine
     - sign-off and own checks
     - tile +33.7, top +77.5
     - 0
     - tile +5.3, top +7.1
     - as at 5cef927
     - 0
     - tile 2,039.5, top 3,537.5
     - ``make-signoff.rst``, ``signoff/assens_tile.txt``, ``signoff/assens_tx.txt``
   * - both, own checks on bad inputs
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``own-checks-bad.rst``
   * - both, ECO stage with no change and on faulty tile and top copies
     - ECO stage
     - tile +24.1, top +68.1 (copies +15.2, +14.3)
     - 0
     - tile +5.1, top +6.9 (copies +9.7, +10.3)
     - n/a
     - 0
     - tile 2,039.5, top 3,537.5
     - ``eco-stage.rst``
   * - both, ``make handoff`` and the hand-off checks
     - hand-off views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as at ad832e0
     - ``handoff.rst``
   * - top, outline trials A, D, B, E to global route
     - global route (B and E to GDS)
     - E +51.6 at detailed route
     - 0
     - E +8.3
     - A, D overflow; B, E none
     - B, E 0
     - E 3,529.3
     - ``outline-trials.rst``
   * - top, full sign-off on outline E (commit c060d58's layout)
     - sign-off
     - +61.2
     - 0
     - +8.4
     - n/a
     - 0
     - 3,529.3
     - ``outline-trials.rst``
   * - both, ``make signoff`` at 2008d05 from a clean checkout
     - sign-off, hand-off
     - tile +33.7, top +61.2
     - 0
     - tile +5.3, top +8.4
     - n/a
     - 0
     - tile 2,039.5, top 3,529.3
     - ``make-signoff.rst``
   * - both, release 1.0: ``make signoff`` at 59d92d3 from a clean checkout
     - sign-off, hand-off
     - tile +33.7, top +61.2
     - 0
     - tile +5.3, top +8.4
     - n/a
     - 0
     - tile 2,039.5, top 3,529.3
     - ``release-1.0.rst``
   * - top, release 1.1 ECO, tries with the router's overflow passes or repair
       after the route
     - detailed route
     - n/a
     - n/a
     - n/a
     - 314 to 723 (incremental)
     - 41 to 874, or one slew miss left
     - n/a
     - ``eco-1.1.rst``
   * - top, release 1.1 ECO as kept, on 1.0's routed top
     - sign-off, hand-off
     - +61.2
     - 0
     - +8.4
     - n/a
     - 0
     - 3,581.8
     - ``eco-1.1.rst``
   * - all, release 1.1: ``make signoff`` at 46c2a78 from a clean checkout
     - sign-off, hand-off
     - tile +33.7, 1.0 top +61.2, 1.1 top +61.2
     - 0
     - tile +5.3, tops +8.4
     - n/a
     - 0
     - tile 2,039.5, tops 3,529.3 and 3,581.8
     - ``eco-1.1.rst``
   * - top bench, the ``round_busy`` bound and ``+period_ns`` 0.909 and 1.0, with
       and without the synchroniser model
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-period.rst``
   * - all, revision 1.1 in ``rtl/`` and ``tb/``: ``make signoff`` at caded2f from a
       clean checkout, each release on its own rebuilt sources
     - sign-off, hand-off
     - tile +33.7, 1.0 top +61.2, 1.1 top +61.2
     - 0
     - tile +5.3, tops +8.4
     - n/a
     - 0
     - tile 2,039.5, tops 3,529.3 and 3,581.8
     - ``sources-1.1.rst``
   * - both, layout pictures and the congestion map
     - pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``pictures.rst``
   * - tile, release 1.0's netlist at 0.909 ns
     - global route
     - +12.4
     - 0
     - +7.8
     - 1 track
     - n/a
     - 2,058 (72%), SLVT 15.3%
     - ``grade-1100.rst``
   * - tile, synthesized for 0.909 ns at medium effort
     - global route
     - +2.1
     - 0
     - +7.0
     - 3 tracks
     - n/a
     - 2,098 (73%), SLVT 12.5%
     - ``grade-1100.rst``
   * - tile, synthesized for 0.909 ns with SLVT cells
     - global route
     - +7.4
     - 0
     - +6.7
     - 1 track
     - n/a
     - 2,058 (72%), SLVT 18.8%
     - ``grade-1100.rst``
   * - tile, synthesized for 0.909 ns at high effort
     - GDS and views
     - +11.0
     - 0
     - +6.3
     - 7 tracks at global route
     - 0
     - 2,078 (72%), SLVT 9.2%
     - ``grade-1100.rst``
   * - top, first on the 0.909 ns tile, scan budget 500 ps
     - global route
     - -3.3
     - -3.3
     - +8.2
     - 9,822 tracks
     - n/a
     - 3,527.3
     - ``grade-1100.rst``
   * - tile, release 1.2 with spares
     - GDS and views
     - +23.2
     - 0
     - +5.2
     - 2 tracks at global route
     - 0
     - 2,093 (73%)
     - ``grade-1100.rst``
   * - top, release 1.2 with spares, before the clock balance
     - GDS and views
     - +54.9
     - 0
     - +9.0
     - 39 edges short at global route
     - 0
     - 3,570.1
     - ``grade-1100.rst``
   * - top, three more routed tops for the clock offset
     - GDS
     - +26.2 to +54.2
     - 0
     - +8.6 to +9.1
     - 10 to 27 edges short at global route
     - 0
     - n/a
     - ``grade-1100.rst``
   * - top, release 1.2 with the tile clock balance
     - GDS and views
     - +55.3
     - 0
     - +9.0
     - 39 edges short at global route
     - 0
     - 3,570.8
     - ``grade-1100.rst``
   * - both, release 1.2 sign-off (development runs)
     - sign-off
     - tile +23.9, top +63.8
     - 0
     - tile +3.3, top +7.5
     - n/a
     - 0
     - tile 2,072.4, top 3,570.8
     - ``grade-1100.rst``
   * - top, release 1.3, nine trial routes of the patch
     - routing copy
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 to 15 between nets, besides the held wiring's
     - n/a
     - ``metal-1.3.rst``
   * - top, release 1.3, first sign-off run
     - sign-off
     - +54.5 (flow)
     - 0
     - +8.2 (flow)
     - n/a
     - 0
     - 3,570.8 and 19 spares
     - ``metal-1.3.rst``
   * - top, release 1.3, second sign-off run
     - sign-off
     - +54.5 (flow)
     - 0
     - +8.2 (flow)
     - n/a
     - 0
     - 3,570.8 and 23 spares
     - ``metal-1.3.rst``
   * - top, release 1.3, third and fourth sign-off runs
     - sign-off
     - +63.8
     - 0
     - +7.3
     - n/a
     - 0
     - 3,570.8 and 23 spares
     - ``metal-1.3.rst``
   * - all levels, rehearsal of make signoff from a clean clone of bf42041
     - sign-off
     - as above
     - 0
     - as above
     - n/a
     - 0
     - n/a
     - ``release-1.3.rst``
   * - all levels, release 1.3: ``make signoff`` at 5901130 from a clean checkout
     - sign-off, hand-off
     - 1.3 top +63.8
     - 0
     - 1.3 top +7.3
     - n/a
     - 0
     - 3,570.8 and 23 spares
     - ``release-1.3.rst``
   * - top, release 1.3, finish stage on a spliced copy with one new wire moved half a track
     - finish stage, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 markers
     - n/a
     - ``metal-1.3.rst``
   * - all levels, release 1.3 run again: ``make signoff`` at 83143d7 from a clean checkout
     - sign-off, hand-off
     - 1.3 top +63.8
     - 0
     - 1.3 top +7.3
     - n/a
     - 0 (finish stage and sampled windows)
     - 3,570.8 and 23 spares
     - ``release-1.3.rst``
