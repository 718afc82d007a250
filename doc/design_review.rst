Design review
=============

The plan was reviewed before design work by reading concrete cases through it:
areas and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
reading of the plan added cases 8 to 13, and the review of release 1.3, which
puts revision 1.2 into release 1.2's routed top as a metal-only change, added
R13-1 to R13-5. The rest of revision 1.2 is covered by the bench tests
``auto_adopt`` and ``auto_resets`` and by the mutants in
``tests/mutants/auto_adopt``. Each row gives the failing case, its
severity, the fix that the plan adopted (or the reason for none) and the
testbench run or flow run that covers it. Bench runs are named by their
``+test=`` argument (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An adopt passes two synchroniser stages, a broadcast register, the tile's
       input register and its coefficient register, so the tiles load five or six
       cycles after the APB access, against a limit of three.
     - high
     - The shadow set feeds every tile's coefficient input continuously. The
       synchronised strobe drives the enable of each tile's coefficient clock
       gate through buffers only.
     - ``workload`` (``FIGURE adopt_cycles``), ``adopt_update``
   * - 2
     - Cosine and sine of one position cross in separate handshakes, so a
       retune from m = 1 to m = 3 runs position 1 at (49, 49) for a while and
       the positions carry a mix of shifts.
     - medium
     - Cosines and sines are staged on the APB side and one ``APPLY`` moves them
       all on one ``dsp_clk`` edge.
     - ``retune``
   * - 3
     - Hold on the one-cycle hop between abutted tiles fails at FF by 10 to 20 ps
       once the top's tile-pin skew is added, with no place at the top to pad.
     - high
     - The tile's ``ctx_in`` minimum input delay is the neighbour's FF
       clock-to-output less 10% of the tile's FF insertion less the tile-pin skew,
       so the tile pads its own inputs. The same rule sets the other input
       budgets.
     - tile constraints (``doc/budgets.rst``), ``make check-flat-timing`` (hold at FF on every hop, +65 ps at least)
   * - 4
     - 52% cannot hold as the top's own cells over its free area in a 3:1 block
       (21% at best).
     - high
     - The top's utilization counts its own cells and SRAMs over the core less
       the tiles.
     - ``flow/check/check_layout.tcl`` at placement
   * - 5
     - The SRAMs need 50 ps of hold on 772 inputs, so hold buffers would exceed
       8% of the top's cell area.
     - medium
     - The SRAM clock pins hang on the register tree at an early tap, and the
       tiles pad their own inputs.
     - ``make check-cells`` after routing (tile 4.75%, top 6.75%)
   * - 6
     - Counted from the end of the error capture, the update figure hides a slow
       monitor, a large skip and a short stream that never ends.
     - medium
     - The count starts at the ``CAPTURE`` command, the correlation runs behind the
       error capture, the monitor's rate and skip are stated, and a round times
       out.
     - ``slow_errors`` (one beat in four with skip 1,000, and 1,023 beats that time out)
   * - 7
     - The locked ceiling of 54,000 cells lets a tile twice the estimate pass.
     - medium
     - The ceiling is now 22,000 cells, twice the corrected tile of about 10,800
       cells, and the limits add a ceiling on the die area of each level (3,024
       um2 for the tile, 40,910 um2 for the block).
     - tile and top sign-off (``size``, ``goals``), ``runs/first-synthesis.rst``
   * - 8
     - The correlation reads a capture SRAM (one port) while the capture is
       still writing it, when the monitor answers early.
     - high
     - The correlation starts only after the last capture row is written.
     - ``workload`` with skip 0 and an early monitor
   * - 9
     - No port tells the monitor which 4,096 samples were captured, and the
       command's crossing moves the window by a cycle.
     - high
     - ``err_ready`` stays low between rounds. Its rise is the marker, and the
       window starts a fixed 16 cycles after it.
     - ``workload``, ``slow_errors`` (window found from ``err_ready`` only)
   * - 10
     - Resetting one domain alone makes the adopt synchroniser see a change and
       load an unaccepted set.
     - high
     - The adopt is a level request with a rising-edge detector whose stored
       value follows the synchroniser and is never reset, masked while either
       reset is active.
     - ``resets``, ``reset_cmd``, ``reset_adopt``
   * - 11
     - An adopt during an update waits (breaking the limit) or loads a mixed
       set, since the update writes coefficients one by one.
     - high
     - The update writes all coefficients on one edge, the set reaches every
       tile through equal stages, and the adopt never waits.
     - ``adopt_update``
   * - 12
     - The synchroniser can take one more edge than in simulation, so the adopt
       takes four edges after the APB access.
     - medium
     - The request is launched at the end of the APB setup phase, 10 ns before
       the access completes, so even four edges end first. The synchroniser
       wrapper has a simulation model in which a first stage settles late at
       pseudo-random input changes.
     - ``workload`` (``adopt_cycles``), ``adopt_update`` with random clock phases,
       ``make check-sync`` (all runs with the model; adopts load on the 3rd and
       the 4th edge, ``adopt_cycles`` stays 0)
   * - 13
     - Turning nine SRAMs by 90 degrees puts their transistors across the
       standard cells' in a FinFET process.
     - high
     - Only R0, R180, MX and MY are allowed. The strip height and block outline
       come from the unturned sizes.
     - ``flow/check/check_layout.tcl`` (macro orientation)
   * - R13-1
     - An APB reset during a round with ``auto_adopt`` leaves the automatic
       load armed, so the tiles change their coefficients under an APB reset.
     - high
     - An APB reset clears the round's copy of ``auto_adopt`` too. The round
       goes on with its own ``mu``, updates the shadow set and ends without an
       automatic load.
     - ``auto_resets`` (in an ``auto_adopt`` round, APB resets that fall before
       the update edge and end before, across or after it leave the tiles'
       set, and later ones leave the load at ``U + 3``), mutants in
       ``tests/mutants/auto_adopt``
   * - R13-2
     - The constraints and the crossing entries cannot name the new flops as
       they name ``mu``, because the used spare flops keep their instance
       names and the released constraints must not change.
     - high
     - Release 1.3 has functional and shift constraints of its own, which name
       the used spare flops in the bound on held data, and its crossing
       entries name them too.
     - sdc, constrained and crossings checks of the 1.3 top
       (``signoff/assens_tx_metal.toml``), released configurations unchanged
   * - R13-3
     - The plan read ``layers`` in the ``[frozen]`` table the wrong way round,
       as the layers that the change may touch.
     - medium
     - ``layers`` lists the held layers. The spares used and the layers
       changed go into the record.
     - frozen check of the 1.3 top
   * - R13-4
     - Nets that are rerouted from the patch let the router move their
       neighbours as well (release 1.1 changed 2,271 nets for 688 with changed
       pins).
     - medium
     - Every other wire is held by a method that the router cannot undo. The
       held nets are made special, and the changed nets' wiring is spliced into
       the patched DEF. The count takes in clock and tie nets.
     - ``nets_rerouted`` within its goal, held layers unchanged
   * - R13-5
     - The done line and the fallback of the plan disagree on a release with
       a listed miss.
     - low
     - The sign-off command gives the 1.3 top SIGNOFF PASS, because
       ``check-utilization`` is an own script outside it. The README, Release
       1.3 status, says that release 1.3 is not signed off and names the open
       target, the block aspect.
     - the 1.3 top's SIGNOFF PASS and the failing ``check-utilization`` in the
       release run
