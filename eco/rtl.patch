--- a/rtl/top/assens_apb_regs.sv
+++ b/rtl/top/assens_apb_regs.sv
@@ -46,6 +46,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h41535458;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -59,6 +60,7 @@
   localparam logic [9:0] ADDRESS_STORE_WDATA1 = 10'h008;
   localparam logic [9:0] ADDRESS_STORE_RDATA0 = 10'h009;
   localparam logic [9:0] ADDRESS_STORE_RDATA1 = 10'h00A;
+  localparam logic [9:0] ADDRESS_REVISION = 10'h00B;
 
   // Command codes
   localparam logic [3:0] CODE_APPLY = 4'd1;
@@ -82,6 +84,7 @@
   logic        hit_store_wdata1;
   logic        hit_store_rdata0;
   logic        hit_store_rdata1;
+  logic        hit_revision;
   logic        hit_shadow;
   logic        hit_cos;
   logic        hit_sin;
@@ -138,12 +141,13 @@
   assign hit_store_wdata1 = word_address == ADDRESS_STORE_WDATA1;
   assign hit_store_rdata0 = word_address == ADDRESS_STORE_RDATA0;
   assign hit_store_rdata1 = word_address == ADDRESS_STORE_RDATA1;
+  assign hit_revision = word_address == ADDRESS_REVISION;
   assign hit_shadow = word_address[9:3] == 7'h02;
   assign hit_cos = word_address[9:4] == 6'h02;
   assign hit_sin = word_address[9:4] == 6'h03;
   assign hit_store_staging = hit_store_addr | hit_store_wdata0 | hit_store_wdata1;
 
-  assign read_only = hit_id | hit_status | hit_round_cycles | hit_store_rdata0 | hit_store_rdata1;
+  assign read_only = hit_id | hit_status | hit_round_cycles | hit_store_rdata0 | hit_store_rdata1 | hit_revision;
   assign write_only = hit_cmd | hit_adopt;
   assign mapped = read_only | write_only | hit_ctrl | hit_store_staging | hit_shadow | hit_cos | hit_sin;
 
@@ -201,6 +205,9 @@
     if (hit_store_rdata1) begin
       read_value = {18'd0, store_rdata[45:32]};
     end
+    if (hit_revision) begin
+      read_value = REVISION_VALUE;
+    end
     if (hit_shadow) begin
       read_value = {22'd0, shadow_value[word_address[2:0]]};
     end
