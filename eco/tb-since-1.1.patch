diff --git a/tb/assens_tx_tb.sv b/tb/assens_tx_tb.sv
index cc79e30..bc88048 100644
--- a/tb/assens_tx_tb.sv
+++ b/tb/assens_tx_tb.sv
@@ -13,7 +13,6 @@ module assens_tx_tb;
   localparam int TIMEOUT = 8160;
   localparam int UPDATE_LIMIT = 8192;
   localparam int ADOPT_LIMIT = 3;
-  localparam int ROUND_BUSY_BOUND = 100;
   localparam int FULL_RATE_CYCLES = 4379;
   localparam int QUARTER_RATE_CYCLES = 8127;
   localparam int STATUS_SETTLE_EDGES = 10;
@@ -36,6 +35,11 @@ module assens_tx_tb;
   localparam int CMD_BUSY_LATE = CMD_BUSY_EDGES + 2 * SYNC_SLIP;
   localparam int SERVED_LATE = SERVED_EDGE + SYNC_SLIP;
   localparam int EARLY_DONE_LATE = EARLY_DONE_EDGE + SYNC_SLIP;
+
+  // The status handshake crosses three times into apb_clk and twice into
+  // dsp_clk before a STATUS read shows round_busy 0 (Interface, Status).
+  localparam int ROUND_BUSY_APB_CYCLES = 11 + 3 * SYNC_SLIP;
+  localparam int ROUND_BUSY_DSP_CYCLES = 6 + 2 * SYNC_SLIP;
   localparam int KEPT_BEATS = 1024;
   localparam int WINDOW = 4096;
   localparam int BLOCKS = 2048;
@@ -216,6 +220,7 @@ module assens_tx_tb;
   // clocks
 
   real dsp_period;
+  real dsp_half;
   real apb_phase;
   int dsp_edges;
   int apb_edges;
@@ -226,9 +231,17 @@ module assens_tx_tb;
   always @(posedge apb_clk)
     apb_edges <= apb_edges + 1;
 
-  // dsp_clk edges at or before a time
+  // dsp_clk edges at or before a time, the first at dsp_half
   function automatic int dsp_edges_at(real time_ns);
-    return int'($floor(time_ns / dsp_period + 0.5));
+    return int'($floor((time_ns - dsp_half) / dsp_period + 1.0e-6)) + 1;
+  endfunction
+
+  // Bound the dsp_clk cycles from a round's last edge to the setup edge of the first STATUS read that shows
+  // round_busy 0, at the periods of this run. After a timeout the status changes one edge after the round's last edge.
+  function automatic int round_busy_bound(bit timed_out);
+    real bound_ns;
+    bound_ns = ROUND_BUSY_APB_CYCLES * APB_PERIOD + (ROUND_BUSY_DSP_CYCLES + (timed_out ? 1 : 0)) * dsp_period;
+    return int'($ceil(bound_ns / dsp_period - 1.0e-6));
   endfunction
 
   function automatic real apb_edge_time(int edge_number);
@@ -983,6 +996,11 @@ module assens_tx_tb;
   endtask
 
   int round_capture_edge;
+  int round_busy_rounds;
+  int round_busy_worst;
+  int round_busy_worst_bound;
+  int round_busy_margin;
+  int round_busy_untimed;
 
   // Write CTRL, issue CAPTURE and return once err_ready has risen.
   task automatic start_round(input int skip, input int mu, input coef_set_t shadow, input string what);
@@ -1010,8 +1028,10 @@ module assens_tx_tb;
     logic [31:0] data;
     int round_cycles;
     int end_edge;
-    int last_busy_edge;
     int clear_edge;
+    int busy_reads;
+    int latency;
+    int bound;
     coef_set_t set;
     update_cycles = -1;
     while (round_running && dsp_edges < round_r + TIMEOUT + 20)
@@ -1020,14 +1040,14 @@ module assens_tx_tb;
     errors_on = 0;
 
     // Poll back to back to place the fall of round_busy within one access.
-    last_busy_edge = -1;
     clear_edge = -1;
+    busy_reads = 0;
     for (int poll = 0; poll < 600 && clear_edge < 0; poll++) begin
       read_status(status);
-      if (status[ROUND_BUSY] === 1'b1)
-        last_busy_edge = apb_launch_edge;
-      else
+      if (status[ROUND_BUSY] !== 1'b1)
         clear_edge = apb_launch_edge;
+      else
+        busy_reads++;
     end
     if (clear_edge < 0)
       fail($sformatf("%s: round_busy still set 600 reads after err_ready fell", what));
@@ -1052,13 +1072,33 @@ module assens_tx_tb;
     if (expected_cycles >= 0 && round_cycles != expected_cycles)
       fail($sformatf("%s: ROUND_CYCLES %0d, expected %0d for this monitor", what, round_cycles, expected_cycles));
 
-    // check round_busy against the round's last edge
+    // Check round_busy against the round's last edge. The first read showing 0 ended its setup phase after
+    // edge clear_edge and no later than edge clear_edge + 1, so latency is the time from the round's last edge to
+    // that setup edge in dsp_clk cycles, rounded up as the bound is. The figure holds only when a read showing 1
+    // came just before it. A round whose first poll already reads 0 was polled too late to be timed.
     end_edge = round_r + round_cycles;
     if (clear_edge >= 0 && clear_edge <= end_edge)
       fail($sformatf("%s: round_busy read 0 at edge %0d, before the round ended at edge %0d", what, clear_edge, end_edge));
-    if (last_busy_edge > end_edge + ROUND_BUSY_BOUND)
-      fail($sformatf("%s: round_busy still read 1 at edge %0d, %0d edges after the round ended (bound %0d)",
-                     what, last_busy_edge, last_busy_edge - end_edge, ROUND_BUSY_BOUND));
+    if (clear_edge >= 0 && busy_reads == 0) begin
+      note($sformatf("%s: round_busy already 0 at the first poll, %0d dsp_clk cycles after the round's last edge %0d, not timed",
+                     what, clear_edge + 1 - end_edge, end_edge));
+      round_busy_untimed++;
+    end
+    if (clear_edge >= 0 && busy_reads > 0) begin
+      latency = clear_edge + 1 - end_edge;
+      bound = round_busy_bound(!expect_update);
+      note($sformatf("%s: round_busy first read 0 %0d dsp_clk cycles after the round's last edge %0d (bound %0d)",
+                     what, latency, end_edge, bound));
+      if (latency > bound)
+        fail($sformatf("%s: round_busy first read 0 %0d dsp_clk cycles after the round's last edge %0d, over the bound of %0d",
+                       what, latency, end_edge, bound));
+      if (bound - latency < round_busy_margin) begin
+        round_busy_margin = bound - latency;
+        round_busy_worst = latency;
+        round_busy_worst_bound = bound;
+      end
+      round_busy_rounds++;
+    end
     if (expect_update) begin
       if (round_cycles <= last_beat_edge - round_r)
         fail($sformatf("%s: ROUND_CYCLES %0d ends before the last beat (R + %0d)", what, round_cycles, last_beat_edge - round_r));
@@ -1630,6 +1670,7 @@ module assens_tx_tb;
   task automatic run_reset_sweep(input bit adopt_transfer);
     coef_set_t shadow;
     int set_index;
+    int steps;
     real offset;
     sweep_sets[0] = set_wa;
     sweep_sets[1] = set_wb;
@@ -1641,10 +1682,11 @@ module assens_tx_tb;
     shadow = set_wa;
     set_index = 0;
 
-    // one point in every dsp_clk cycle from the setup edge to the end of the handshake
+    // one point in every dsp_clk cycle from the setup edge to the end of the handshake, over 90 ns
+    steps = int'($ceil(90.0 / dsp_period - 1.0e-6));
     for (int kind = 0; kind < 3; kind++) begin
-      for (int step = 0; step < 90; step++) begin
-        offset = -10.0 + real'(step);
+      for (int step = 0; step < steps; step++) begin
+        offset = -10.0 + real'(step) * dsp_period;
         sweep_point(adopt_transfer, kind != 1, kind != 0, offset, step % 2 == 1, shadow, set_index);
       end
     end
@@ -1708,6 +1750,7 @@ module assens_tx_tb;
     int delay;
     int cycles;
     int launch_count;
+    int apb_cycle_edges;
     logic [31:0] data;
     coef_set_t shadow_sets [6];
     coef_set_t old_shadow;
@@ -1725,6 +1768,9 @@ module assens_tx_tb;
     configure_a(set_wa);
     beat_to_update = 25;
 
+    // Keep the window of start delays one apb_clk cycle wide, so that one launch edge falls in it.
+    apb_cycle_edges = int'($ceil(APB_PERIOD / dsp_period - 1.0e-6));
+
     for (int round_index = 0; round_index < 6; round_index++) begin
       old_shadow = shadow_sets[round_index];
       if (old_shadow == expect_now.set)
@@ -1743,7 +1789,7 @@ module assens_tx_tb;
         launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
       end
       delay = launch_count + 3 - target - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
-      while (delay >= 12) begin
+      while (delay >= 2 + apb_cycle_edges) begin
         launch_apb_edge -= 1;
         launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
         delay = launch_count + 3 - target - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
@@ -2094,7 +2140,8 @@ module assens_tx_tb;
   // main
 
   initial begin
-    int watchdog_ns;
+    int watchdog_cycles;
+    real watchdog_ns;
     failures = 0;
     dac_failures = 0;
     dsp_clk = 0;
@@ -2153,6 +2200,11 @@ module assens_tx_tb;
     lms_ready = 0;
     adopt_worst = 0;
     figure_adopt = 0;
+    round_busy_rounds = 0;
+    round_busy_worst = 0;
+    round_busy_worst_bound = 0;
+    round_busy_margin = 32'h7fffffff;
+    round_busy_untimed = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2162,16 +2214,22 @@ module assens_tx_tb;
     void'($value$plusargs("fail_limit=%d", fail_limit));
     dsp_period = 1.0;
     void'($value$plusargs("period_ns=%f", dsp_period));
+
+    // Round the half period to whole picoseconds in multiples of 5 ps. The
+    // apb_clk edges then lie 2 ps past a multiple of 10 ps and never meet a
+    // dsp_clk edge, and dsp_period is the period that the clock runs at.
+    dsp_half = 0.005 * $floor(dsp_period * 100.0 + 0.5 + 1.0e-6);
+    dsp_period = 2.0 * dsp_half;
     random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
     if (random_state == 0)
       random_state = 1;
     apb_phase = 0.1 * real'(next_random() % 100) + 0.0123;
-    $display("test %s, seed %0d, dsp_clk %0.3f ns, apb_clk 10 ns at phase %0.4f ns, LATENCY %0d",
-             test_name, seed, dsp_period, apb_phase, LATENCY);
+    $display("test %s, seed %0d, dsp_clk %0.3f ns, apb_clk %0.1f ns at phase %0.4f ns, LATENCY %0d",
+             test_name, seed, dsp_period, APB_PERIOD, apb_phase, LATENCY);
 
     fork
       forever begin
-        #(dsp_period / 2.0);
+        #(dsp_half);
         dsp_clk = ~dsp_clk;
       end
       begin
@@ -2216,14 +2274,15 @@ module assens_tx_tb;
       fail($sformatf("assens_pkg gives LATENCY %0d, the specification %0d", assens_pkg::LATENCY, LATENCY));
     check_vectors();
 
-    // watchdog
+    // Scale the watchdog with both clocks, because a run spends its time in rounds and in APB accesses.
     watch_ready = 0;
-    watchdog_ns = (test_name == "reset_cmd" || test_name == "reset_adopt") ? 1000000 : 200000;
+    watchdog_cycles = (test_name == "reset_cmd" || test_name == "reset_adopt") ? 500000 : 100000;
+    watchdog_ns = watchdog_cycles * dsp_period + (watchdog_cycles / 10) * APB_PERIOD;
     fork
       begin
-        #(real'(watchdog_ns));
+        #(watchdog_ns);
         failures++;
-        $display("[%0.1f ns] FAIL %s: watchdog, the run did not end within %0d ns", $realtime, test_name, watchdog_ns);
+        $display("[%0.1f ns] FAIL %s: watchdog, the run did not end within %0.0f ns", $realtime, test_name, watchdog_ns);
         finish_run();
       end
     join_none
@@ -2243,6 +2302,11 @@ module assens_tx_tb;
     endcase
 
     wait_dsp(2);
+    if (round_busy_rounds > 0)
+      note($sformatf("round_busy: %0d rounds, worst against its bound %0d of %0d dsp_clk cycles, %0d rounds not timed",
+                     round_busy_rounds, round_busy_worst, round_busy_worst_bound, round_busy_untimed));
+    else if (round_busy_untimed > 0)
+      note($sformatf("round_busy: no round timed, %0d rounds polled too late", round_busy_untimed));
     note($sformatf("%0d APB accesses, %0d DAC blocks checked, %0d cycles", apb_accesses, checked_blocks, dsp_edges));
     finish_run();
   end
diff --git a/tb/scan/scan_tile_tb.sv b/tb/scan/scan_tile_tb.sv
index 2f6cc5f..7b43ce5 100644
--- a/tb/scan/scan_tile_tb.sv
+++ b/tb/scan/scan_tile_tb.sv
@@ -36,6 +36,7 @@ module scan_tile_tb;
   int expected [CHAINS];
   int failures = 0;
   int cycles;
+  real dsp_period = 1.0;
   logic sent [CHAINS][$];
   logic seen [CHAINS][$];
 
@@ -51,19 +52,20 @@ module scan_tile_tb;
       end
       if (expected[k] > longest) longest = expected[k];
     end
+    void'($value$plusargs("period_ns=%f", dsp_period));
     cycles = longest + 2 * MIN_COMPARED + 28;
-    $display("scan: tile, %0d chains, shifting %0d bits into each", CHAINS, cycles);
+    $display("scan: tile, %0d chains, dsp_clk %0.3f ns, shifting %0d bits into each", CHAINS, dsp_period, cycles);
 
-    // Shift with the clock at 10 ns, inputs driven while it is low
+    // Shift at the dsp_clk period, inputs driven and outputs sampled while it is low
     for (int t = 0; t < cycles; t++) begin
-      #1;
+      #(0.1 * dsp_period);
       for (int k = 0; k < CHAINS; k++) begin
         seen[k].push_back(scan_out[k]);
         sent[k].push_back(pattern_bit(0, k, t));
         scan_in[k] = sent[k][t];
       end
-      #4 dsp_clk = 1;
-      #5 dsp_clk = 0;
+      #(0.4 * dsp_period) dsp_clk = 1;
+      #(0.5 * dsp_period) dsp_clk = 0;
       if (t % 500 == 499) $display("scan: %0d cycles shifted", t + 1);
     end
 
diff --git a/tb/scan/scan_top_tb.sv b/tb/scan/scan_top_tb.sv
index 13d36a7..df757c0 100644
--- a/tb/scan/scan_top_tb.sv
+++ b/tb/scan/scan_top_tb.sv
@@ -5,6 +5,7 @@ module scan_top_tb;
 
   localparam int CHAINS = 18;
   localparam int APB_CHAIN = 17;
+  localparam real APB_PERIOD = 10.0;
 
   logic          dsp_clk = 0;
   logic          apb_clk = 0;
@@ -48,49 +49,68 @@ module scan_top_tb;
   int checked = 0;
   int total_cycles = 0;
   int total_bits = 0;
+  real dsp_period = 1.0;
   logic sent [CHAINS][$];
   logic seen [CHAINS][$];
 
+  // Shift the chains of one clock at its own period, driving the inputs and
+  // sampling the outputs while that clock is low
+  task automatic shift_chains(input int phase, input bit apb, input real period, input int cycles);
+    for (int t = 0; t < cycles; t++) begin
+      #(0.1 * period);
+      for (int k = 0; k < CHAINS; k++) begin
+        if ((k == APB_CHAIN) != apb) continue;
+        seen[k].push_back(scan_out[k]);
+        sent[k].push_back(pattern_bit(phase, k, t));
+        scan_in[k] = sent[k][t];
+      end
+      #(0.4 * period);
+      if (apb) apb_clk = 1;
+      else dsp_clk = 1;
+      #(0.5 * period);
+      if (apb) apb_clk = 0;
+      else dsp_clk = 0;
+      if (t % 1000 == 999) $display("scan: %s, %0d cycles shifted", apb ? "apb_clk" : "dsp_clk", t + 1);
+    end
+  endtask
+
   // Shift every chain on the clocks given and check those that both reach.
   // A chain that holds a flop of the stopped clock cannot repeat its input.
   task automatic shift_phase(input int phase, input bit dsp_on, input bit apb_on);
-    int longest;
-    int cycles;
+    int dsp_longest;
+    int apb_longest;
+    int dsp_cycles;
+    int apb_cycles;
     string clocks;
     clocks = dsp_on && apb_on ? "dsp_clk and apb_clk" : dsp_on ? "dsp_clk only" : "apb_clk only";
-    longest = 0;
+    dsp_longest = 0;
+    apb_longest = 0;
     for (int k = 0; k < CHAINS; k++) begin
       sent[k].delete();
       seen[k].delete();
-      if (((k == APB_CHAIN) ? apb_on : dsp_on) && expected[k] > longest) longest = expected[k];
+      if (k == APB_CHAIN && expected[k] > apb_longest) apb_longest = expected[k];
+      if (k != APB_CHAIN && expected[k] > dsp_longest) dsp_longest = expected[k];
     end
-    cycles = longest + 2 * MIN_COMPARED + 28;
-    $display("scan: phase %0d, %s at 10 ns, %0d cycles", phase, clocks, cycles);
+    dsp_cycles = dsp_on ? dsp_longest + 2 * MIN_COMPARED + 28 : 0;
+    apb_cycles = apb_on ? apb_longest + 2 * MIN_COMPARED + 28 : 0;
+    $display("scan: phase %0d, %s, %0d dsp_clk cycles at %0.3f ns, %0d apb_clk cycles at %0.1f ns",
+             phase, clocks, dsp_cycles, dsp_period, apb_cycles, APB_PERIOD);
 
-    // Drive inputs and sample outputs with the clocks low
-    for (int t = 0; t < cycles; t++) begin
-      #1;
-      for (int k = 0; k < CHAINS; k++) begin
-        seen[k].push_back(scan_out[k]);
-        sent[k].push_back(pattern_bit(phase, k, t));
-        scan_in[k] = sent[k][t];
-      end
-      #4;
-      dsp_clk = dsp_on;
-      apb_clk = apb_on;
-      #5;
-      dsp_clk = 0;
-      apb_clk = 0;
-      if (t % 1000 == 999) $display("scan: %0d cycles shifted", t + 1);
-    end
-    total_cycles += cycles;
+    // Run both clocks side by side
+    fork
+      shift_chains(phase, 0, dsp_period, dsp_cycles);
+      shift_chains(phase, 1, APB_PERIOD, apb_cycles);
+    join
+    total_cycles += dsp_cycles + apb_cycles;
 
     // Compare the chains of the running clocks
     for (int k = 0; k < CHAINS; k++) begin
       bit inverted;
       int delay;
+      int cycles;
       string polarity;
       if (!((k == APB_CHAIN) ? apb_on : dsp_on)) continue;
+      cycles = (k == APB_CHAIN) ? apb_cycles : dsp_cycles;
       delay = find_delay(sent[k], seen[k], inverted);
       polarity = inverted ? "inverted" : "true";
       checked++;
@@ -119,6 +139,7 @@ module scan_top_tb;
         $finish;
       end
     end
+    void'($value$plusargs("period_ns=%f", dsp_period));
     $display("scan: top, %0d chains, chain %0d on apb_clk, the others on dsp_clk", CHAINS, APB_CHAIN);
 
     shift_phase(0, 1, 1);
diff --git a/tb/xprop/xprop_tile_tb.sv b/tb/xprop/xprop_tile_tb.sv
index 987ed7e..6f9e3bd 100644
--- a/tb/xprop/xprop_tile_tb.sv
+++ b/tb/xprop/xprop_tile_tb.sv
@@ -33,6 +33,7 @@ module xprop_tile_tb;
   int checked_cycles = 0;
   int scan_cycles = 0;
   int chain_length;
+  real dsp_period = 1.0;
 
   // Count unknown port values and print the first ten
   task automatic unknown(input string port, input string value, input int cycle);
@@ -53,13 +54,14 @@ module xprop_tile_tb;
 
   initial begin
     if (!$value$plusargs("chain_length=%d", chain_length)) chain_length = 0;
+    void'($value$plusargs("period_ns=%f", dsp_period));
+    fork
+      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
+    join_none
 
     // Hold the reset from an unknown state, coefficients unknown at the port
-    $display("xprop: tile reset asserted for %0.1f ns from an unknown state, coef_data unknown throughout", RESET_NS);
-    forever #0.5 dsp_clk = ~dsp_clk;
-  end
-
-  initial begin
+    $display("xprop: dsp_clk %0.3f ns, tile reset asserted for %0.1f ns from an unknown state, coef_data unknown throughout",
+             dsp_period, RESET_NS);
     #(RESET_NS);
     dsp_rst_n = 1;
     coef_load = 0;
@@ -96,4 +98,13 @@ module xprop_tile_tb;
     $finish;
   end
 
+  // Stop a run that outlasts its cycles ten times over. Wait out the reset
+  // first, so that the bound uses the period and chain length of the plusargs.
+  initial begin
+    #(RESET_NS);
+    #(10.0 * real'(FLUSH_CYCLES + CHECK_CYCLES + chain_length + SCAN_MARGIN) * dsp_period);
+    $error("watchdog: the check did not end");
+    $finish;
+  end
+
 endmodule
diff --git a/tb/xprop/xprop_top_tb.sv b/tb/xprop/xprop_top_tb.sv
index 3411f4f..4491c2e 100644
--- a/tb/xprop/xprop_top_tb.sv
+++ b/tb/xprop/xprop_top_tb.sv
@@ -5,10 +5,12 @@
 module xprop_top_tb;
 
   localparam real RESET_NS = 80.0;
-  localparam int CHECK_CYCLES = 400;
+  localparam real APB_PERIOD = 10.0;
+  localparam int CHECK_APB_CYCLES = 40;
   localparam int LATENCY = 29;
   localparam int DAC_FLUSH = LATENCY + 10;
   localparam logic [31:0] ID_VALUE = 32'h4153_5458;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   logic          dsp_clk = 0;
   logic          apb_clk = 0;
@@ -35,8 +37,8 @@ module xprop_top_tb;
 
   assens_tx dut (.*);
 
-  always #0.5 dsp_clk = ~dsp_clk;
-  always #5 apb_clk = ~apb_clk;
+  real dsp_period = 1.0;
+  int check_cycles = 0;
 
   int failures = 0;
   int checked_cycles = 0;
@@ -54,7 +56,7 @@ module xprop_top_tb;
 
   // Check the control ports at every dsp_clk cycle once the resets are released
   always @(negedge dsp_clk) begin
-    if (released && checked_cycles < CHECK_CYCLES) begin
+    if (released && checked_cycles < check_cycles) begin
       if ($isunknown(err_ready)) unknown("err_ready", $sformatf("%h", err_ready), checked_cycles);
       if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%h", apb_pready), checked_cycles);
       if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%h", apb_pslverr), checked_cycles);
@@ -95,10 +97,32 @@ module xprop_top_tb;
     reads++;
   endtask
 
+  // Read a constant register and require its value with no error
+  task automatic expect_read(input logic [11:0] address, input string name, input logic [31:0] expected);
+    logic [31:0] data;
+    logic error;
+    apb_read(address, data, error);
+    $display("xprop: %s read %h, error %b", name, data, error);
+    if (data !== expected || error !== 1'b0) begin
+      $display("xprop: wrong %s read %h with error %b, expected %h", name, data, error, expected);
+      failures++;
+    end
+  endtask
+
   initial begin
     logic [31:0] data;
     logic error;
-    $display("xprop: both resets asserted for %0.1f ns from an unknown state", RESET_NS);
+
+    // Take the dsp_clk period before the clocks start. The check window is a
+    // number of apb_clk cycles, so its length in dsp_clk cycles follows the ratio.
+    void'($value$plusargs("period_ns=%f", dsp_period));
+    check_cycles = int'($ceil(real'(CHECK_APB_CYCLES) * APB_PERIOD / dsp_period));
+    fork
+      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
+      forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
+    join_none
+    $display("xprop: dsp_clk %0.3f ns, apb_clk %0.1f ns, both resets asserted for %0.1f ns from an unknown state",
+             dsp_period, APB_PERIOD, RESET_NS);
     #(RESET_NS);
     dsp_rst_n = 1;
     apb_rst_n = 1;
@@ -107,20 +131,16 @@ module xprop_top_tb;
     apb_pwrite = 0;
     err_valid = 0;
     $display("xprop: resets released at %0.1f ns, checking %0d dsp_clk cycles, DAC ports after %0d", $realtime,
-             CHECK_CYCLES, DAC_FLUSH);
+             check_cycles, DAC_FLUSH);
 
     // Start the checks at the next falling edge, clear of the release
-    #0.25;
+    #(dsp_period / 4.0);
     released = 1;
 
-    // Read ID, STATUS and an unmapped address once the synchronisers have settled
+    // Read ID, REVISION, STATUS and an unmapped address once the synchronisers have settled
     repeat (6) @(posedge apb_clk);
-    apb_read(12'h000, data, error);
-    $display("xprop: ID read %h, error %b", data, error);
-    if (data !== ID_VALUE || error !== 1'b0) begin
-      $display("xprop: wrong ID read %h with error %b, expected %h", data, error, ID_VALUE);
-      failures++;
-    end
+    expect_read(12'h000, "ID", ID_VALUE);
+    expect_read(12'h02C, "REVISION", REVISION_VALUE);
     apb_read(12'h010, data, error);
     $display("xprop: STATUS read %h, error %b", data, error);
     apb_read(12'hFFC, data, error);
@@ -130,15 +150,16 @@ module xprop_top_tb;
       failures++;
     end
 
-    wait (checked_cycles == CHECK_CYCLES);
+    wait (checked_cycles == check_cycles);
     $display("XPROP RESULT cycles=%0d dac_cycles=%0d reads=%0d failures=%0d", checked_cycles, checked_dac_cycles,
              reads, failures);
-    if (failures > 0) $error("unknown values after reset");
+    if (failures > 0) $error("unknown or wrong values after reset");
     $finish;
   end
 
+  // Stop a run that outlasts ten check windows
   initial begin
-    #10000;
+    #(RESET_NS + 10.0 * real'(CHECK_APB_CYCLES) * APB_PERIOD);
     $error("watchdog: the check did not end");
     $finish;
   end
