diff --git a/rtl/top/assens_apb_regs.sv b/rtl/top/assens_apb_regs.sv
index fe8435d..ce22f09 100644
--- a/rtl/top/assens_apb_regs.sv
+++ b/rtl/top/assens_apb_regs.sv
@@ -367,7 +367,9 @@ module assens_apb_regs
     end
   end
 
-  assign round_busy = ~dsp_in_reset & (~status_valid | capture_pending | mirror[0]);
+  // Drop the capture flag from round_busy on the edge that loads the round's end, not one
+  // edge later when the register clears, so that the status costs no more than the handshake.
+  assign round_busy = ~dsp_in_reset & (~status_valid | (capture_pending & (mirror[1] == capture_sequence)) | mirror[0]);
 
   // Write the settings
   always_ff @(posedge apb_clk) begin
