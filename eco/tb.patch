--- a/tb/assens_tx_tb.sv
+++ b/tb/assens_tx_tb.sv
@@ -41,6 +41,7 @@
   localparam int BLOCKS = 2048;
   localparam int SATURATE_BLOCKS = 64;
   localparam logic [31:0] ID_VALUE = 32'h41535458;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
   localparam real APB_PERIOD = 10.0;
   localparam real RESET_NS = 80.0;
 
@@ -56,6 +57,7 @@
   localparam logic [11:0] REG_STORE_WDATA1 = 12'h020;
   localparam logic [11:0] REG_STORE_RDATA0 = 12'h024;
   localparam logic [11:0] REG_STORE_RDATA1 = 12'h028;
+  localparam logic [11:0] REG_REVISION = 12'h02C;
   localparam logic [11:0] REG_SHADOW = 12'h040;
   localparam logic [11:0] REG_COS = 12'h080;
   localparam logic [11:0] REG_SIN = 12'h0C0;
@@ -1217,6 +1219,7 @@
       fail($sformatf("STATUS 0x%02h after reset, expected only status_valid", status[7:0]));
     expect_read(REG_ROUND_CYCLES, 0, "ROUND_CYCLES after reset");
     check_apb_registers_reset("after reset");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after reset");
   endtask
 
   // Read every APB register that an APB reset clears.
@@ -1322,6 +1325,7 @@
     note("capture round: skip 1000, one beat every 4 cycles, mu 13");
     plan_errors(1000, 3, 3, -1, 40);
     start_round(1000, 13, lms_result, "workload round");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION in the workload round");
     finish_round(1, "workload round", update_cycles, QUARTER_RATE_CYCLES);
     updated = lms_result;
     if (update_cycles > UPDATE_LIMIT)
@@ -1411,6 +1415,7 @@
                      status[7:0]));
     settle_status(1, "APB reset in a round");
     check_apb_registers_reset("after the APB reset");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after the APB reset in a round");
     apb_write(REG_CTRL, {11'd0, 13'd7, 3'd0, 5'd3});
     expect_read(REG_CTRL, {11'd0, 13'd7, 3'd0, 5'd3}, "CTRL written after the APB reset");
 
@@ -1467,6 +1472,7 @@
       expect_read(REG_COS, 32'h55, "COS_0 written in the DSP reset");
       apb_write(REG_COS, {24'd0, config_line(CONFIG_A, 0) & 8'hFF});
       expect_read(REG_CTRL, {11'd0, 13'd16, 3'd0, 5'd12}, "CTRL in the DSP reset");
+      expect_read(REG_REVISION, REVISION_VALUE, "REVISION in the DSP reset");
     end
     @(negedge dsp_clk);
     dsp_rst_n = 1;
@@ -1478,6 +1484,7 @@
     first_access(1, REG_CMD, CMD_APPLY, data, "APPLY after the DSP reset");
     wait_flag(CMD_BUSY, 0, 20, 0, "APPLY in the first access after the DSP reset");
     settle_status(0, "DSP reset in a round");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after the DSP reset");
     wait_switch(LATENCY + 120, "APPLY after the DSP reset");
     for (int p = 0; p < 16; p++) begin
       expect_read(REG_COS + 12'(4 * p), {24'd0, config_line(CONFIG_A, p) & 8'hFF}, $sformatf("COS_%0d after the DSP reset", p));
@@ -1577,6 +1584,7 @@
     if (status[ADOPT_BUSY:DSP_IN_RESET] !== 0)
       fail($sformatf("%s: STATUS 0x%02h after the reset, dsp_in_reset, cmd_busy or adopt_busy set", what, status[7:0]));
     settle_status(0, what);
+    expect_read(REG_REVISION, REVISION_VALUE, {what, ": REVISION after the reset"});
 
     // outcome
     if (dsp) begin
@@ -1938,13 +1946,16 @@
     logic [45:0] word;
     int cycles;
     int update_cycles;
-    logic [11:0] unmapped [10];
-    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h180, 12'h444, 12'h808, 12'hFFC};
+    logic [11:0] unmapped [14];
+
+    // REVISION took 0x02C. The list keeps the holes beside it and the unmapped addresses one bit away from it.
+    unmapped = '{12'h030, 12'h03C, 12'h060, 12'h06C, 12'h07C, 12'h100, 12'h12C, 12'h180, 12'h22C, 12'h42C, 12'h444,
+                 12'h808, 12'h82C, 12'hFFC};
     power_on();
     configure_a(set_wa);
 
     note("unmapped addresses");
-    for (int k = 0; k < 10; k++) begin
+    for (int k = 0; k < $size(unmapped); k++) begin
       apb_read(unmapped[k], data, 1);
       if (data !== 0)
         fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[k], data));
@@ -1953,6 +1964,7 @@
     expect_read(REG_COS, {24'd0, config_line(CONFIG_A, 0) & 8'hFF}, "COS_0 after writes to unmapped addresses");
     expect_read(REG_SHADOW + 12'd4, {22'd0, set_wa[19:10]}, "SHADOW_1 after writes to unmapped addresses");
     expect_read(REG_ID + 12'd3, ID_VALUE, "ID at byte offset 3");
+    expect_read(REG_REVISION + 12'd3, REVISION_VALUE, "REVISION at byte offset 3");
 
     note("read-only and write-only registers");
     apb_write(REG_ID, 0, 1);
@@ -1960,9 +1972,11 @@
     apb_write(REG_ROUND_CYCLES, 32'h3FFF, 1);
     apb_write(REG_STORE_RDATA0, 32'hFFFF_FFFF, 1);
     apb_write(REG_STORE_RDATA1, 32'h3FFF, 1);
+    apb_write(REG_REVISION, 0, 1);
     apb_read(REG_CMD, data, 1);
     apb_read(REG_ADOPT, data, 1);
     expect_read(REG_ID, ID_VALUE, "ID after a write");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after a write");
     read_status(status);
     if (status[6:0] !== 0)
       fail($sformatf("STATUS 0x%02h after refused accesses", status[7:0]));
@@ -2009,6 +2023,10 @@
     apb_write(REG_STORE_WDATA1, 32'h0000_2ABC);
     apb_write(REG_CMD, CMD_STORE_WRITE);
     apb_write(REG_CMD, CMD_STORE_READ, 1);
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION while STORE_WRITE runs");
+    read_status(status);
+    if (status[CMD_BUSY] !== 1'b1)
+      fail("bench: STORE_WRITE ended before the REVISION read");
     wait_flag(CMD_BUSY, 0, 20, 0, "STORE_WRITE");
     apb_write(REG_CMD, CMD_STORE_WRITE);
     apb_write(REG_STORE_WDATA0, 32'hDEAD_BEEF, 1);
@@ -2063,6 +2081,9 @@
     apb_write(REG_CMD, CMD_STORE_LOAD, 1);
     command(CMD_STORE_READ, "STORE_READ in a round");
     check_shadow(set_wa, "SHADOW_READ in a round");
+    expect_read(REG_REVISION, REVISION_VALUE, "REVISION in a round");
+    if (!round_running)
+      fail("bench: the round ended before the REVISION read");
     finish_round(1, "round with refused commands", update_cycles);
     if (beats_taken != 100 + KEPT_BEATS)
       fail($sformatf("%0d beats taken, expected %0d", beats_taken, 100 + KEPT_BEATS));
