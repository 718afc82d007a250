diff -Naru a/rtl/top/assens_adopt.sv b/rtl/top/assens_adopt.sv
--- a/rtl/top/assens_adopt.sv
+++ b/rtl/top/assens_adopt.sv
@@ -5,6 +5,8 @@
   input  logic dsp_reset,
   input  logic apb_reset_seen,
   input  logic adopt_req,
+  input  logic round_update,
+  input  logic round_auto,
   output logic adopt_ack,
   output logic coef_load
 );
@@ -12,6 +14,7 @@
   logic adopt_seen;
   logic adopt_previous;
   logic adopt_mask;
+  logic [2:0] auto_load;
 
   // Synchronise the request (placed at mid-row)
   assens_sync u_adopt_sync (
@@ -27,8 +30,16 @@
     adopt_mask <= dsp_reset | apb_reset_seen;
   end
 
-  // Strobe the tiles on the rising edge only
-  assign coef_load = adopt_seen & ~adopt_previous & ~adopt_mask;
+  // Carry an update of a round with auto_adopt to the third edge after the
+  // update edge, the first at which the tiles' inputs hold the new set. The
+  // stages have no reset: the round's flag is cleared in either reset, and
+  // the mask covers the stages until they are flushed.
+  always_ff @(posedge dsp_clk) begin
+    auto_load <= {auto_load[1:0], round_update & round_auto};
+  end
+
+  // Strobe the tiles on the rising edge of the request, or for the automatic load
+  assign coef_load = ((adopt_seen & ~adopt_previous) | auto_load[2]) & ~adopt_mask;
 
   // Return the request
   always_ff @(posedge dsp_clk) begin
diff -Naru a/rtl/top/assens_apb_regs.sv b/rtl/top/assens_apb_regs.sv
--- a/rtl/top/assens_apb_regs.sv
+++ b/rtl/top/assens_apb_regs.sv
@@ -33,6 +33,7 @@
   input  logic [17:0]           status_word,
 
   output logic [4:0]            ctrl_mu,
+  output logic                  ctrl_auto_adopt,
   output logic [12:0]           ctrl_skip,
   output logic [4:0]            store_bin,
   output logic                  store_word,
@@ -46,7 +47,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h41535458;
-  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -182,7 +183,7 @@
       read_value = ID_VALUE;
     end
     if (hit_ctrl) begin
-      read_value = {11'd0, ctrl_skip, 3'd0, ctrl_mu};
+      read_value = {7'd0, ctrl_auto_adopt, 3'd0, ctrl_skip, 3'd0, ctrl_mu};
     end
     if (hit_status) begin
       read_value = {24'd0, status_value};
@@ -376,9 +377,11 @@
     if (apb_reset) begin
       ctrl_mu <= '0;
       ctrl_skip <= '0;
+      ctrl_auto_adopt <= 1'b0;
     end else if (write_accept && hit_ctrl) begin
       ctrl_mu <= apb_pwdata[4:0];
       ctrl_skip <= apb_pwdata[20:8];
+      ctrl_auto_adopt <= apb_pwdata[24];
     end
   end
 
diff -Naru a/rtl/top/assens_command.sv b/rtl/top/assens_command.sv
--- a/rtl/top/assens_command.sv
+++ b/rtl/top/assens_command.sv
@@ -18,6 +18,7 @@
 
   input  logic [4:0]   ctrl_mu,
   input  logic [12:0]  ctrl_skip,
+  input  logic         ctrl_auto_adopt,
   input  logic [127:0] cos_staged,
   input  logic [127:0] sin_staged,
 
@@ -32,7 +33,8 @@
   output logic [127:0] cfg_sin,
   output logic         round_start,
   output logic [12:0]  round_skip,
-  output logic [4:0]   round_mu
+  output logic [4:0]   round_mu,
+  output logic         round_auto
 );
 
   logic       cmd_seen;
@@ -118,4 +120,11 @@
     end
   end
 
+  // Hold auto_adopt for the round from its capture. It has no reset of its
+  // own: either reset clears it on the next edge, so that an APB reset also
+  // cancels the automatic load of a running round.
+  always_ff @(posedge dsp_clk) begin
+    round_auto <= ~(dsp_reset | apb_reset_seen) & (capture_go ? ctrl_auto_adopt : round_auto);
+  end
+
 endmodule
diff -Naru a/rtl/top/assens_control.sv b/rtl/top/assens_control.sv
--- a/rtl/top/assens_control.sv
+++ b/rtl/top/assens_control.sv
@@ -60,6 +60,8 @@
   logic [17:0]           status_word;
 
   logic [4:0]            ctrl_mu;
+  logic                  ctrl_auto_adopt;
+  logic                  round_auto;
   logic [12:0]           ctrl_skip;
   logic [4:0]            store_bin;
   logic                  store_word;
@@ -142,6 +144,7 @@
     .status_ack(status_ack),
     .status_word(status_word),
     .ctrl_mu(ctrl_mu),
+    .ctrl_auto_adopt(ctrl_auto_adopt),
     .ctrl_skip(ctrl_skip),
     .store_bin(store_bin),
     .store_word(store_word),
@@ -160,6 +163,8 @@
     .dsp_reset(dsp_reset),
     .apb_reset_seen(apb_reset_seen),
     .adopt_req(adopt_req),
+    .round_update(round_update),
+    .round_auto(round_auto),
     .adopt_ack(adopt_ack),
     .coef_load(coef_load)
   );
@@ -181,6 +186,7 @@
     .cmd_ack(cmd_ack),
     .ctrl_mu(ctrl_mu),
     .ctrl_skip(ctrl_skip),
+    .ctrl_auto_adopt(ctrl_auto_adopt),
     .cos_staged(cos_staged),
     .sin_staged(sin_staged),
     .shadow_write_go(shadow_write_go),
@@ -193,7 +199,8 @@
     .cfg_sin(cfg_sin),
     .round_start(round_start),
     .round_skip(round_skip),
-    .round_mu(round_mu)
+    .round_mu(round_mu),
+    .round_auto(round_auto)
   );
 
   // Shadow set and its distribution to the tiles
