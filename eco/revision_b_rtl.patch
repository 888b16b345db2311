--- a/rtl/ifs_apb_regs.sv
+++ b/rtl/ifs_apb_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
   localparam logic [11:0] ADDR_RATE0 = 12'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B49_0100 + 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h4B49_0200 + 32'(LANES);
   localparam logic [LAMBDA_W-1:0] LAMBDA_RESET = '0;
   localparam logic [RATE_W-1:0] RATE_RESET = '0;
 
--- a/rtl/ifs_search_ctrl.sv
+++ b/rtl/ifs_search_ctrl.sv
@@ -88,6 +88,8 @@
   logic [1:0] cfg_tail_q;
   logic [1:0] cfg_tail_d;
   logic mismatch_q;
+  logic newer_q;
+  logic answer_newer;
   logic [1:0] win_release_q;
   logic [1:0] src_release_q;
   logic [1:0] src_release_d;
@@ -363,14 +365,24 @@
   assign src_release = src_release_q;
   assign tag_mismatch_event = mismatch_q;
 
+  // Revision B: result bit 46 marks a window answered because its source
+  // block is newer. mismatch_q is high in the first ANSWER cycle after such a
+  // pairing, and newer_q holds it until the answer is written. newer_q needs
+  // no reset, because the PAIR state that a reset forces clears it.
+  assign answer_newer = mismatch_q || newer_q;
+
+  always_ff @(posedge clk) begin
+    newer_q <= answer_newer && (state_q == ANSWER);
+  end
+
   // result FIFO
   assign fifo_push = final_valid || answer_go;
 
   always_comb begin
     if (final_valid) begin
-      fifo_entry = {win_tag[final_slot*TAG_W +: TAG_W], 1'b0, 11'b0, final_pair, final_cost};
+      fifo_entry = {win_tag[final_slot*TAG_W +: TAG_W], 1'b0, 1'b0, 10'b0, final_pair, final_cost};
     end else begin
-      fifo_entry = {window_tag, 1'b1, 11'b0, 4'd0, {COST_W{1'b1}}};
+      fifo_entry = {window_tag, 1'b1, answer_newer, 10'b0, 4'd0, {COST_W{1'b1}}};
     end
   end
 
