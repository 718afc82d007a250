diff -Naru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,6 +68,8 @@
 quarter-rate update 8,127   ``ROUND_CYCLES`` with skip 1,000 and one beat in four from ``R + 4``
 update limit        8,192   ``update_cycles`` for skip 1,000 and one beat in four
 adopt limit         3       ``adopt_cycles``
+AUTO_LOAD_EDGES     3       update edge ``U`` (``R + ROUND_CYCLES``) to the load of a round with
+                            ``auto_adopt``, exactly, and the limit of ``auto_adopt_cycles``
 served edge         4       first ``apb_clk`` edge after a reset release that may end a setup
                             phase of an access that is served (5 with the synchroniser model)
 refused completion  5       edge after the release at which an access whose setup phase ended
@@ -105,7 +107,7 @@
 for the two reset sweeps). ``+fail_limit=N`` prints more than the first 40
 failures.
 
-The ten runs take about 5 s together in the simulator, of which the two reset
+The twelve runs take about 9 s together in the simulator, of which the two reset
 sweeps take about 2 s each. The build takes about 130 s on four threads.
 
 ``tb/models`` holds models of the two memories and of the kit's clock-gate
@@ -197,6 +199,14 @@
      - ``STORE_WRITE`` and ``STORE_READ`` of all 64 words, ``STORE_SAVE`` and ``STORE_LOAD``, a parity error in each of the eight coefficients in turn (the parity bit of even ones, a coefficient bit of odd ones) and a word with valid 0.
      - Read-back, saved words with parity and valid, the loaded set adopted, ``parity_error`` in the ``STATUS`` read that first shows ``cmd_busy`` clear after each ``STORE_LOAD`` (set after a bad word, cleared by a good load), and the shadow set unchanged after a bad load.
      - Arithmetic (Coefficient word), Interface (Registers)
+   * - ``+test=auto_adopt +seed=11``
+     - ``CTRL`` writes of bit 24 alone and with every other bit. Rounds with ``auto_adopt`` 1 (``mu`` 10, and ``mu`` 8 at one beat in five from a shadow set unlike the tiles' set) and 0 (``mu`` 12). A ``CTRL`` write that sets ``auto_adopt`` in a round, a ``CAPTURE`` with that value, a ``CTRL`` write in its handshake and one that clears ``auto_adopt`` in the round, and a last ``CAPTURE``. Then six rounds at one beat in five, each with an ``ADOPT`` planned to load on an edge from U to U + 4 around the update edge U, while the tiles hold a set unlike the round's shadow set.
+     - ``CTRL`` reads back bit 24 and 0 in its reserved bits. With ``auto_adopt`` 1 at the ``CAPTURE`` the tiles load the update on edge U + 3 exactly, and with 0 they keep their set until an ``ADOPT`` brings it. A ``CTRL`` write in a round acts from the next ``CAPTURE`` and one in the handshake is refused. An ``ADOPT`` that loads by U + 2 shows the old set whole from the 3rd or 4th edge after its launch, and the update follows on U + 3. One that loads later shows no old set. ``adopt_busy`` is 1 after the write and a second ``ADOPT`` is refused. Prints ``auto_adopt_cycles``.
+     - Interface (Registers, Adoption, Capture round, Collisions)
+   * - ``+test=auto_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12``
+     - A random start state. A round with ``auto_adopt`` 1 that ends by its timeout, one cut by ``dsp_rst_n`` 300 cycles after R and one with the ``CTRL`` kept through that reset. Eight full-rate rounds with ``auto_adopt`` 1, each with ``apb_rst_n`` low for 80.5 ns from a fall before edge U - 400, U - 40, U - 2 to U + 2, or U + 20.
+     - No load after the timeout or the DSP reset, with a shadow set unlike the tiles' set in both. The DSP reset drops the round and keeps ``CTRL``. An APB reset whose pin falls before U cancels the load, one that falls after U leaves it on U + 3, and otherwise the tiles keep their set. ``CTRL`` reads 0 after each APB reset, the round updates with its own ``mu``, and an ``ADOPT`` then brings the update. ``err_ready``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are known for 400 cycles after each release, and the DAC ports from ``LATENCY`` + 10 cycles on. Prints ``auto_adopt_cycles``.
+     - Interface (Clocks and resets, Capture round)
 
 Figures
 -------
@@ -217,6 +227,14 @@
    load edge, the first block with the new set less ``COEF_TO_DAC``, 0 when the
    load comes first.
 
+``auto_adopt_cycles``
+   ``dsp_clk`` edges from the update edge ``R + ROUND_CYCLES`` of a round with
+   ``auto_adopt`` to the edge at which the tiles load the update, found at the
+   DAC ports as for ``adopt_cycles``. It must be 3. ``auto_adopt`` and
+   ``auto_resets`` print it for every such round and print their largest last,
+   because the sign-off keeps the last value of a run, so that
+   ``bench_max_auto_adopt_cycles`` is the largest of all rounds.
+
 Reading of the specification
 ----------------------------
 
@@ -255,6 +273,14 @@
   either set and only asserts that the set is whole and the load edge is the
   third or fourth after the launch.
 * The capture window is found from the rise of ``err_ready`` only.
+* An ``ADOPT`` that meets the automatic load may land on the 3rd or 4th edge
+  after its launch, so ``auto_adopt`` requires the old set only when the 3rd
+  edge (the 4th with the synchroniser model) is U + 2 or earlier. In
+  ``auto_resets`` a fall of ``apb_rst_n`` in the last cycle before U may leave
+  the load or not with the synchroniser model, and must cancel it without.
+* A DSP reset puts the identity set in both the shadow set and the tiles, so
+  ``auto_resets`` writes another shadow set after it and watches past the edge
+  at which the dropped round's load would have fallen.
 
 Release 1.1
 -----------
@@ -270,7 +296,8 @@
 ``designs/assens_tx.json`` (``make bench-1.0``) read those copies. Release 1.1's
 bench differs from this one by the ``round_busy`` bound of 100 edges and by
 running at 1.0 ns only. This bench adds the reads of ``REVISION`` below, and
-each must return 0x00000101 with ``apb_pslverr`` low.
+each must return 0x00000102 (0x00000101 before release 1.3) with
+``apb_pslverr`` low.
 
 =============================== ==================================================================
 Run                             Reads of ``REVISION``
@@ -302,10 +329,28 @@
 run on each and requires each mutant to fail and the clean sources to pass. All
 sixteen fail, five of them first on a ``REVISION`` access and the rest on the
 register or address that the mutant aliases. The four-state bench reads
-``REVISION`` after reset and requires exactly 0x00000101, and
+``REVISION`` after reset and requires exactly 0x00000102, and
 ``make check-xprop-revision-bad`` shows it failing on an unknown bit and on a
 wrong value.
 
+Release 1.3
+-----------
+
+Release 1.3 carries revision 1.2 of the function, which adds ``auto_adopt`` in
+``CTRL[24]``. The tiles then load the update of a round started with it on the
+3rd ``dsp_clk`` edge after the update edge, with no ``ADOPT``, and ``REVISION``
+reads 0x00000102. Its bench is ``tb/`` with ``eco/tb-1.3.patch``, rebuilt with
+the RTL of ``eco/rtl-1.3.patch`` in ``build/release-1.3/src``, and
+``designs/assens_tx_metal.json`` runs it with the ``auto_adopt`` and
+``auto_resets`` runs added (``make bench-1.3``). The other ten runs are
+unchanged apart from the ``REVISION`` value.
+
+To follow an adopt of the old set and the automatic load right after it, the
+DAC checker can chain a second switch behind the first of two armed states.
+Sixteen hand-made mutants of the new logic are kept in
+``tests/mutants/auto_adopt`` (``tests/mutants/README.rst``), and
+``make check-auto-adopt-mutants`` requires each to fail a run.
+
 Mutants and coverage
 --------------------
 
diff -Naru a/tb/assens_tx_tb.sv b/tb/assens_tx_tb.sv
--- a/tb/assens_tx_tb.sv
+++ b/tb/assens_tx_tb.sv
@@ -13,6 +13,7 @@
   localparam int TIMEOUT = 8160;
   localparam int UPDATE_LIMIT = 8192;
   localparam int ADOPT_LIMIT = 3;
+  localparam int AUTO_LOAD_EDGES = 3;
   localparam int FULL_RATE_CYCLES = 4379;
   localparam int QUARTER_RATE_CYCLES = 8127;
   localparam int STATUS_SETTLE_EDGES = 10;
@@ -45,7 +46,7 @@
   localparam int BLOCKS = 2048;
   localparam int SATURATE_BLOCKS = 64;
   localparam logic [31:0] ID_VALUE = 32'h41535458;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   localparam real APB_PERIOD = 10.0;
   localparam real RESET_NS = 80.0;
 
@@ -292,6 +293,9 @@
   longint checked_samples;
   int checked_blocks;
   int unchecked_blocks;
+  bit chain_armed;
+  expect_t expect_chain;
+  int chain_edge;
 
   function automatic logic [255:0] expected_block(expect_t expectation, int block, int previous);
     case (expectation.kind)
@@ -424,8 +428,10 @@
         checked_samples += 16;
       end
     end
-    if (matched)
+    if (matched) begin
+      follow_chain();
       return;
+    end
     if (next_count > 0 && next_via_switch && seen === retune_switch[block]) begin
       switch_edge = output_edge;
       switch_choice = 0;
@@ -444,10 +450,24 @@
     report_mismatch(output_edge, block, expect_now, expected_block(expect_now, block, previous), seen);
   endfunction
 
+  // After a switch to the first of two armed states, arm the chained state at once, because it can
+  // follow on the next block.
+  function automatic void follow_chain();
+    if (!chain_armed || switch_choice != 0)
+      return;
+    chain_armed = 0;
+    chain_edge = switch_edge;
+    expect_next[0] = expect_chain;
+    next_count = 1;
+    next_gap = 0;
+    next_via_switch = 0;
+  endfunction
+
   function automatic void expect_state(expect_t expectation);
     expect_now = expectation;
     next_count = 0;
     in_transition = 0;
+    chain_armed = 0;
   endfunction
 
   function automatic void arm_switch(expect_t target, bit gap, bit via_switch);
@@ -996,6 +1016,7 @@
   endtask
 
   int round_capture_edge;
+  int round_update_edge;
   int round_busy_rounds;
   int round_busy_worst;
   int round_busy_worst_bound;
@@ -1003,14 +1024,23 @@
   int round_busy_untimed;
 
   // Write CTRL, issue CAPTURE and return once err_ready has risen.
-  task automatic start_round(input int skip, input int mu, input coef_set_t shadow, input string what);
-    apb_write(REG_CTRL, {11'd0, 13'(skip), 3'd0, 5'(mu)});
+  task automatic start_round(input int skip, input int mu, input coef_set_t shadow, input string what,
+                             input bit auto_adopt = 0);
+    apb_write(REG_CTRL, {7'd0, auto_adopt, 3'd0, 13'(skip), 3'd0, 5'(mu)});
+    capture(mu, shadow, what);
+  endtask
+
+  // Issue CAPTURE with the CTRL value already written. A CTRL write placed right after it must be refused.
+  task automatic capture(input int mu, input coef_set_t shadow, input string what, input bit try_ctrl = 0,
+                         input logic [31:0] ctrl_value = 0);
     lms_shadow = shadow;
     lms_mu = mu;
     lms_ready = 0;
     round_armed = 1;
     apb_write(REG_CMD, CMD_CAPTURE);
     round_capture_edge = apb_done_edge;
+    if (try_ctrl)
+      apb_write(REG_CTRL, ctrl_value, 1);
     while (!round_running && dsp_edges < round_capture_edge + 40)
       @(negedge dsp_clk);
     if (!round_running) begin
@@ -1077,6 +1107,7 @@
     // that setup edge in dsp_clk cycles, rounded up as the bound is. The figure holds only when a read showing 1
     // came just before it. A round whose first poll already reads 0 was polled too late to be timed.
     end_edge = round_r + round_cycles;
+    round_update_edge = end_edge;
     if (clear_edge >= 0 && clear_edge <= end_edge)
       fail($sformatf("%s: round_busy read 0 at edge %0d, before the round ended at edge %0d", what, clear_edge, end_edge));
     if (clear_edge >= 0 && busy_reads == 0) begin
@@ -2137,6 +2168,400 @@
   endtask
 
   // --------------------------------------------------------------------
+  // automatic adoption
+
+  int auto_rounds;
+  int auto_worst;
+
+  function automatic logic [31:0] ctrl_word(int skip, int mu, bit auto_adopt);
+    return {7'd0, auto_adopt, 3'd0, 13'(skip), 3'd0, 5'(mu)};
+  endfunction
+
+  // Wait for the round's expected update and arm the DAC checker for its automatic load.
+  task automatic arm_auto_load(input string what);
+    while (!lms_ready && round_running)
+      @(negedge dsp_clk);
+    if (!lms_ready) begin
+      fail($sformatf("%s: no update expectation", what));
+      return;
+    end
+    if (lms_result == expect_now.set)
+      fail($sformatf("%s: the bench expects an update equal to the tiles' set, which the DAC cannot show", what));
+    arm_switch(mixer_a(lms_result), 0, 0);
+  endtask
+
+  // Time the load of the update as adopt_cycles is timed, from the update edge R + ROUND_CYCLES.
+  task automatic time_auto_load(input int update_edge, input string what);
+    int load_edge;
+    int cycles;
+    wait_switch(LATENCY + 40, {what, ": automatic load"});
+    if (switch_edge < 0)
+      return;
+    load_edge = switch_edge - COEF_TO_DAC;
+    cycles = load_edge - update_edge;
+    note($sformatf("%s: update at edge %0d, tiles loaded the update at edge %0d, auto_adopt_cycles %0d",
+                   what, update_edge, load_edge, cycles));
+    $display("FIGURE auto_adopt_cycles %0d", cycles);
+    if (cycles != AUTO_LOAD_EDGES)
+      fail($sformatf("%s: the tiles loaded the update on edge %0d after the update edge, expected edge %0d",
+                     what, cycles, AUTO_LOAD_EDGES));
+    if (auto_rounds == 0 || cycles > auto_worst)
+      auto_worst = cycles;
+    auto_rounds++;
+  endtask
+
+  task automatic finish_auto_round(input string what, input int expected_cycles = -1);
+    int update_cycles;
+    finish_round(1, what, update_cycles, expected_cycles);
+    time_auto_load(round_update_edge, what);
+  endtask
+
+  // The tiles keep their set after a round with auto_adopt 0, and an ADOPT then brings the update.
+  task automatic finish_manual_round(input string what, input int expected_cycles = -1);
+    int update_cycles;
+    int cycles;
+    coef_set_t updated;
+    finish_round(1, what, update_cycles, expected_cycles);
+    updated = lms_result;
+    if (updated == expect_now.set)
+      fail($sformatf("%s: the bench expects an update equal to the tiles' set, which the DAC cannot show", what));
+    while (dsp_edges < round_update_edge + 200)
+      @(negedge dsp_clk);
+    note($sformatf("%s: the tiles kept their set for 200 cycles after the update edge %0d", what, round_update_edge));
+    adopt(updated, cycles, {what, ": ADOPT of the update"});
+  endtask
+
+  // Print the worst load last, because the sign-off takes the last figure of a run and the largest over the runs
+  // as bench_max_auto_adopt_cycles.
+  task automatic report_auto_worst();
+    if (auto_rounds == 0) begin
+      fail("no automatic load was timed");
+      return;
+    end
+    note($sformatf("%0d automatic loads timed, worst %0d edges after the update edge", auto_rounds, auto_worst));
+    $display("FIGURE auto_adopt_cycles %0d", auto_worst);
+    if (auto_worst > ADOPT_LIMIT)
+      fail($sformatf("auto_adopt_cycles %0d over %0d", auto_worst, ADOPT_LIMIT));
+  endtask
+
+  // An ADOPT at every edge around the automatic load. Rounds run at one beat in five, so that the last beat sets
+  // the update edge, and the tiles hold a set unlike the round's shadow set, so that a load of either shows.
+  task automatic sweep_auto_collisions();
+    int targets [6];
+    bit reached [-1:4];
+    coef_set_t old_sets [3];
+    coef_set_t old_shadow;
+    logic [31:0] status;
+    int beat_to_update;
+    int apb_cycle_edges;
+    int launch_apb_edge;
+    int launch_count;
+    int delay;
+    int launch;
+    int old_load;
+    int update_edge;
+    int update_cycles;
+    string what;
+    targets = '{3, 2, 3, 1, 4, 0};
+    old_sets[0] = make_set('{200, 30, -20, 300, 10, 0, 0, -15});
+    old_sets[1] = make_set('{300, -40, 25, 210, -5, 12, 8, 0});
+    old_sets[2] = set_wb;
+    for (int offset = -1; offset <= 4; offset++)
+      reached[offset] = 0;
+    beat_to_update = 31;
+    apb_cycle_edges = int'($ceil(APB_PERIOD / dsp_period - 1.0e-6));
+
+    for (int index = 0; index < 6; index++) begin
+      what = $sformatf("ADOPT round %0d", index);
+      old_shadow = old_sets[index % 3];
+      if (old_shadow == expect_now.set)
+        old_shadow = set_wa;
+      write_shadow(old_shadow);
+
+      // Place the update edge so that the adopt's 3rd edge after its launch is the target edge after it.
+      plan_errors(0, 4, -1, -1, 40);
+      start_round(0, 12, old_shadow, what, 1);
+      launch_apb_edge = apb_edges + 3;
+      launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
+      while (launch_count + 3 - targets[index] - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update) < 2) begin
+        launch_apb_edge += 1;
+        launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
+      end
+      delay = launch_count + 3 - targets[index] - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
+      while (delay >= 2 + apb_cycle_edges) begin
+        launch_apb_edge -= 1;
+        launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
+        delay = launch_count + 3 - targets[index] - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
+      end
+      errors_start_edge = round_r + 1 + delay;
+
+      // Accept the old set from the adopt and then the update, or the update alone.
+      while (!lms_ready && round_running)
+        @(negedge dsp_clk);
+      if (!lms_ready) begin
+        fail($sformatf("%s: no update expectation", what));
+        break;
+      end
+      arm_either(mixer_a(old_shadow), mixer_a(lms_result));
+      expect_chain = mixer_a(lms_result);
+      chain_armed = 1;
+      chain_edge = -1;
+      @(negedge apb_clk);
+      while (apb_edges < launch_apb_edge - 2)
+        @(negedge apb_clk);
+
+      // ADOPT with its usual handshake: busy at once, a second write refused
+      apb_write(REG_ADOPT, 1);
+      launch = apb_launch_edge;
+      read_status(status);
+      if (status[ADOPT_BUSY] !== 1'b1)
+        fail($sformatf("%s: STATUS 0x%02h right after the ADOPT write, adopt_busy clear", what, status[7:0]));
+      apb_write(REG_ADOPT, 1, 1);
+      wait_switch(LATENCY + 60, what);
+      chain_armed = 0;
+      wait_flag(ADOPT_BUSY, 0, 20, 0, what);
+      finish_round(1, what, update_cycles);
+      update_edge = round_update_edge;
+      beat_to_update = update_edge - last_beat_edge;
+      if (launch + 3 - update_edge >= -1 && launch + 3 - update_edge <= 4)
+        reached[launch + 3 - update_edge] = 1;
+
+      // An adopt that loads by edge U + 2 takes the old set, and the update follows on edge U + 3.
+      if (chain_edge >= 0) begin
+        old_load = chain_edge - COEF_TO_DAC;
+        note($sformatf("%s: ADOPT launched after edge %0d loaded the old set at edge U + %0d", what, launch,
+                       old_load - update_edge));
+        if (old_load - launch < 3 || old_load - launch > 4)
+          fail($sformatf("%s: tiles loaded on edge %0d after the launch, expected the 3rd or 4th", what, old_load - launch));
+        if (old_load > update_edge + 2)
+          fail($sformatf("%s: the old set was loaded at edge U + %0d, after the tiles' inputs took the update",
+                         what, old_load - update_edge));
+      end else begin
+        note($sformatf("%s: ADOPT launched after edge %0d (3rd edge U + %0d) showed no old set", what, launch,
+                       launch + 3 - update_edge));
+        if (launch + 3 + SYNC_SLIP <= update_edge + 2)
+          fail($sformatf("%s: an ADOPT loading by edge U + %0d showed no old set", what, launch + 3 + SYNC_SLIP - update_edge));
+      end
+      time_auto_load(update_edge, what);
+    end
+    if (!reached[2] || !reached[3])
+      fail("bench: no ADOPT was placed on edge U + 2 or none on U + 3");
+  endtask
+
+  task automatic run_auto_adopt();
+    coef_set_t set_p;
+    power_on();
+    configure_a(set_wa);
+
+    note("CTRL read-back with auto_adopt");
+    apb_write(REG_CTRL, 32'h0100_0000);
+    expect_read(REG_CTRL, 32'h0100_0000, "CTRL with auto_adopt alone");
+    apb_write(REG_CTRL, 32'hFEFF_FFFF);
+    expect_read(REG_CTRL, 32'h001F_FF1F, "CTRL with every bit but auto_adopt");
+    apb_write(REG_CTRL, 32'hFFFF_FFFF);
+    expect_read(REG_CTRL, 32'h011F_FF1F, "CTRL with every bit");
+    apb_write(REG_CTRL, 0);
+    expect_read(REG_CTRL, 0, "CTRL cleared");
+
+    note("round with auto_adopt 1: skip 0, a beat every cycle, mu 10");
+    plan_errors(0, 0, 0, -1, 20);
+    start_round(0, 10, set_wa, "first auto round", 1);
+    expect_read(REG_CTRL, ctrl_word(0, 10, 1), "CTRL in the first auto round");
+    arm_auto_load("first auto round");
+    finish_auto_round("first auto round", FULL_RATE_CYCLES);
+
+    note("round with auto_adopt 0: skip 0, a beat every cycle, mu 12");
+    plan_errors(0, 0, 0, -1, 40);
+    start_round(0, 12, lms_result, "manual round");
+    finish_manual_round("manual round", FULL_RATE_CYCLES);
+
+    note("round with auto_adopt 1 from a shadow set unlike the tiles' set: skip 16, one beat in five, mu 8");
+    set_p = make_set('{220, -35, 18, 280, -12, 6, 0, 9});
+    write_shadow(set_p);
+    plan_errors(16, 4, 0, -1, 40);
+    start_round(16, 8, set_p, "auto round from a new shadow set", 1);
+    arm_auto_load("auto round from a new shadow set");
+    finish_auto_round("auto round from a new shadow set");
+
+    // CTRL written in a round counts from the next CAPTURE, and a write during CAPTURE's handshake is refused.
+    note("auto_adopt set during a round with auto_adopt 0, mu 9");
+    plan_errors(0, 0, 0, -1, 40);
+    start_round(0, 9, lms_result, "round with auto_adopt set in it");
+    wait_flag(CMD_BUSY, 0, 20, 0, "CAPTURE");
+    apb_write(REG_CTRL, ctrl_word(0, 14, 1));
+    expect_read(REG_CTRL, ctrl_word(0, 14, 1), "CTRL written in a round");
+    finish_manual_round("round with auto_adopt set in it", FULL_RATE_CYCLES);
+
+    note("CAPTURE with that CTRL, mu 14, a CTRL write in its handshake, auto_adopt cleared during the round");
+    plan_errors(0, 0, 0, -1, 40);
+    capture(14, lms_result, "round with auto_adopt cleared in it", 1, ctrl_word(0, 14, 0));
+    expect_read(REG_CTRL, ctrl_word(0, 14, 1), "CTRL after a write refused during CAPTURE");
+    wait_flag(CMD_BUSY, 0, 20, 0, "CAPTURE");
+    apb_write(REG_CTRL, ctrl_word(0, 11, 0));
+    expect_read(REG_CTRL, ctrl_word(0, 11, 0), "CTRL cleared in a round");
+    arm_auto_load("round with auto_adopt cleared in it");
+    finish_auto_round("round with auto_adopt cleared in it", FULL_RATE_CYCLES);
+
+    note("CAPTURE with auto_adopt 0, mu 11");
+    plan_errors(0, 0, 0, -1, 40);
+    capture(11, lms_result, "round after auto_adopt was cleared");
+    finish_manual_round("round after auto_adopt was cleared", FULL_RATE_CYCLES);
+
+    note("ADOPT writes around the automatic load");
+    sweep_auto_collisions();
+    report_auto_worst();
+  endtask
+
+  // Check that the control outputs are known after a reset, and the DAC ports once the datapath is flushed.
+  task automatic watch_known(input int cycles, input string what);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(negedge dsp_clk);
+      if ($isunknown({err_ready, apb_pready, apb_pslverr, apb_prdata})) begin
+        fail($sformatf("%s: %0d cycles after the release err_ready %b, apb_pready %b, apb_pslverr %b, apb_prdata %h",
+                       what, cycle, err_ready, apb_pready, apb_pslverr, apb_prdata));
+        return;
+      end
+      if (cycle >= LATENCY + 10 && $isunknown({dac_i, dac_q})) begin
+        fail($sformatf("%s: DAC ports unknown %0d cycles after the release", what, cycle));
+        return;
+      end
+    end
+  endtask
+
+  coef_set_t reset_sets [2];
+
+  // A round with auto_adopt 1 and an APB reset of the minimum length whose pin falls before edge U + offset,
+  // U being the update edge R + 4379 of a full-rate round. A fall before U cancels the automatic load and one
+  // after U leaves it on U + 3. With the synchroniser model a fall in the last cycle before U may do either.
+  task automatic apb_reset_round(input int offset);
+    coef_set_t old_shadow;
+    logic [31:0] status;
+    int update_edge;
+    int update_cycles;
+    int cycles;
+    bit load_expected;
+    bit load_free;
+    bit running;
+    string what;
+    what = offset == 0 ? "APB reset falling before edge U" :
+           $sformatf("APB reset falling before edge U %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    old_shadow = reset_sets[0] == expect_now.set ? reset_sets[1] : reset_sets[0];
+    write_shadow(old_shadow);
+    plan_errors(0, 0, 0, -1, 40);
+    start_round(0, 12, old_shadow, what, 1);
+    update_edge = round_r + FULL_RATE_CYCLES;
+    load_expected = offset > 0;
+    load_free = SYNC_SLIP > 0 && offset == 0;
+    while (!lms_ready && round_running)
+      @(negedge dsp_clk);
+    if (!lms_ready) begin
+      fail($sformatf("%s: no update expectation", what));
+      return;
+    end
+    if (load_expected || load_free)
+      arm_switch(mixer_a(lms_result), 0, 0);
+
+    while (dsp_edges < update_edge + offset - 1)
+      @(negedge dsp_clk);
+    note($sformatf("%s: apb_rst_n falls for %0.1f ns, tiles {%s}, shadow set {%s}", what, RESET_NS + 0.5,
+                   set_text(expect_now.set), set_text(old_shadow)));
+    apb_rst_n = 0;
+    #(RESET_NS + 0.5);
+    apb_rst_n = 1;
+    mark_release();
+    adopts_since_apb_reset = 0;
+    running = dsp_edges < update_edge;
+    fork
+      watch_known(400, what);
+    join_none
+    first_access(0, REG_STATUS, 0, status, what);
+    check_status_rules(status);
+    if (status[ADOPT_BUSY:CMD_BUSY] !== 0)
+      fail($sformatf("%s: STATUS 0x%02h after the APB reset, cmd_busy or adopt_busy set", what, status[7:0]));
+    settle_status(running, what);
+    expect_read(REG_CTRL, 0, {what, ": CTRL after the APB reset"});
+    finish_round(1, what, update_cycles, FULL_RATE_CYCLES);
+    while (dsp_edges < update_edge + 100)
+      @(negedge dsp_clk);
+
+    // outcome at the DAC
+    if (load_free && next_count > 0) begin
+      next_count = 0;
+      note($sformatf("%s: no automatic load", what));
+    end else if (load_expected || load_free) begin
+      time_auto_load(update_edge, what);
+    end else begin
+      note($sformatf("%s: no automatic load, the tiles kept their set", what));
+      adopt(lms_result, cycles, {what, ": ADOPT of the update"});
+    end
+  endtask
+
+  task automatic run_auto_resets();
+    logic [31:0] status;
+    int update_cycles;
+    int offsets [8];
+    reset_sets[0] = make_set('{200, 30, -20, 300, 10, 0, 0, -15});
+    reset_sets[1] = make_set('{300, -40, 25, 210, -5, 12, 8, 0});
+    power_on();
+    configure_a(set_wa);
+
+    // A load of the shadow set would show at the DAC, which keeps expecting WA.
+    note("round with auto_adopt 1 that ends by its timeout, shadow set unlike the tiles' set");
+    write_shadow(reset_sets[0]);
+    plan_errors(5, 0, 0, 5 + KEPT_BEATS - 1, 40);
+    start_round(5, 12, reset_sets[0], "timeout round", 1);
+    finish_round(0, "timeout round", update_cycles);
+    wait_dsp(100);
+    note("timeout round: no automatic load");
+
+    note("round with auto_adopt 1 across a DSP reset");
+    plan_errors(0, 0, 0, -1, 40);
+    start_round(0, 12, reset_sets[0], "round across the DSP reset", 1);
+    while (dsp_edges < round_r + 300)
+      @(negedge dsp_clk);
+    round_abort_allowed = 1;
+    check_enabled = 0;
+    dsp_rst_n = 0;
+    #(RESET_NS + 0.5);
+    dsp_rst_n = 1;
+    mark_release();
+    fork
+      watch_known(400, "DSP reset in an auto round");
+    join_none
+    resume_checking(expect_of(EXPECT_ZERO), dsp_edges + LATENCY + 10);
+    first_access(0, REG_STATUS, 0, status, "DSP reset in an auto round");
+    check_status_rules(status);
+    settle_status(0, "DSP reset in an auto round");
+    round_abort_allowed = 0;
+    if (!round_aborted)
+      fail("the auto round was not ended by the DSP reset");
+    read_status(status);
+    if (status[6:0] !== 0)
+      fail($sformatf("STATUS 0x%02h after the DSP reset, expected only status_valid", status[7:0]));
+    expect_read(REG_CTRL, ctrl_word(0, 12, 1), "CTRL after the DSP reset");
+
+    // A load from the dropped round would bring the new shadow set to the tiles, which hold the identity.
+    apply(mixer_a(set_identity), 0, "APPLY after the DSP reset");
+    write_shadow(reset_sets[1]);
+    while (dsp_edges < round_r + FULL_RATE_CYCLES + AUTO_LOAD_EDGES + COEF_TO_DAC + 100)
+      @(negedge dsp_clk);
+    check_shadow(reset_sets[1], "shadow set after the dropped round");
+    note("DSP reset in an auto round: no automatic load");
+
+    note("round with the CTRL kept through the DSP reset");
+    plan_errors(0, 0, 0, -1, 40);
+    capture(12, reset_sets[1], "auto round after the DSP reset");
+    arm_auto_load("auto round after the DSP reset");
+    finish_auto_round("auto round after the DSP reset", FULL_RATE_CYCLES);
+
+    // pins falling before, across and after the update edge, and on the edges around it
+    offsets = '{-400, -40, -2, -1, 0, 1, 2, 20};
+    foreach (offsets[k])
+      apb_reset_round(offsets[k]);
+    report_auto_worst();
+  endtask
+
+  // --------------------------------------------------------------------
   // main
 
   initial begin
@@ -2176,6 +2601,8 @@
     checked_samples = 0;
     checked_blocks = 0;
     unchecked_blocks = 0;
+    chain_armed = 0;
+    chain_edge = -1;
     errors_on = 0;
     presenting = 0;
     gap_left = 0;
@@ -2200,6 +2627,8 @@
     lms_ready = 0;
     adopt_worst = 0;
     figure_adopt = 0;
+    auto_rounds = 0;
+    auto_worst = 0;
     round_busy_rounds = 0;
     round_busy_worst = 0;
     round_busy_worst_bound = 0;
@@ -2298,6 +2727,8 @@
       "saturate": run_saturate();
       "store": run_store();
       "collisions": run_collisions();
+      "auto_adopt": run_auto_adopt();
+      "auto_resets": run_auto_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -Naru a/tb/xprop/README.rst b/tb/xprop/README.rst
--- a/tb/xprop/README.rst
+++ b/tb/xprop/README.rst
@@ -59,7 +59,7 @@
 cos/sin registers took their reset values, because no adopt or ``APPLY`` is
 made. No tile control output reaches a top port. During the check the
 testbench reads ID (which must return 0x41535458), ``REVISION`` (which must
-return exactly 0x00000101 with ``apb_pslverr`` low), STATUS and an unmapped
+return exactly 0x00000102 with ``apb_pslverr`` low), STATUS and an unmapped
 address (which must set ``apb_pslverr``).
 
 Tile testbench
diff -Naru a/tb/xprop/xprop_top_tb.sv b/tb/xprop/xprop_top_tb.sv
--- a/tb/xprop/xprop_top_tb.sv
+++ b/tb/xprop/xprop_top_tb.sv
@@ -10,7 +10,7 @@
   localparam int LATENCY = 29;
   localparam int DAC_FLUSH = LATENCY + 10;
   localparam logic [31:0] ID_VALUE = 32'h4153_5458;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   logic          dsp_clk = 0;
   logic          apb_clk = 0;
