--- a/design.json
+++ b/design.json
@@ -31,7 +31,7 @@
     "top": "kalyke_ifs_tb",
     "files": ["tb/ifs_tb_model.sv", "tb/ifs_tb_stimulus.sv", "tb/kalyke_ifs_tb.sv"],
     "inc": [],
-    "data": ["tests/cases/ifs_vectors.hex", "tests/cases/ifs_workload.hex"],
+    "data": ["tests/cases/ifs_vectors.hex", "tests/cases/ifs_vectors_b.hex", "tests/cases/ifs_workload.hex"],
     "seconds": 40,
     "plusargs": [
       "+test=workload +seed=1",
--- a/tb/kalyke_ifs_tb.sv
+++ b/tb/kalyke_ifs_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_COMMIT = 12'h008;
   localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
   localparam logic [11:0] ADDR_RATE0 = 12'h010;
+  localparam logic [31:0] ID_VALUE = 32'h4B49_0200 + 32'(`IFS_LANES);
 
   localparam int CORE_RESET_STRETCH = 128;
   // ready may rise at the 135th clk edge after rst_n rises, four edges after the stretch ends
@@ -152,6 +153,7 @@
   class expect_c;
     int tag;
     bit malformed;
+    bit source_newer;
     longint ssd [9];
     int unsigned window_first_cycle;
     int unsigned last_beat_cycle;
@@ -338,6 +340,7 @@
         e = new;
         e.tag = w.tag;
         e.malformed = 1'b1;
+        e.source_newer = 1'b1;
         e.window_first_cycle = w.first_cycle;
         e.latency_valid = 1'b0;
         expect_queue.push_back(e);
@@ -432,15 +435,19 @@
     end
     e = expect_queue.pop_front();
     results_seen++;
-    if (data[46:36] != 0) fail($sformatf("result %016h: bits 46:36 not zero", data));
+    if (data[45:36] != 0) fail($sformatf("result %016h: bits 45:36 not zero", data));
     if (tag != e.tag) begin
       fail($sformatf("result %016h: tag %04h, expected %04h (window order)", data, tag, e.tag));
       return;
     end
+    if (data[46] !== e.source_newer) begin
+      fail($sformatf("result %016h for tag %04h: bit 46 (tag_mismatch) %b, expected %b", data, tag, data[46], e.source_newer));
+    end
     if (e.malformed) begin
       malformed_seen++;
       if (data[47] !== 1'b1 || data[35:32] !== 4'd0 || data[31:0] !== 32'hFFFF_FFFF) begin
-        fail($sformatf("result %016h for tag %04h: expected malformed answer %04h_8000_0_FFFFFFFF", data, tag, tag));
+        fail($sformatf("result %016h for tag %04h: expected malformed answer %04h_%s_0_FFFFFFFF", data, tag, tag,
+                       e.source_newer ? "C000" : "8000"));
       end
       return;
     end
@@ -794,7 +801,7 @@
   endfunction
 
   function automatic logic [31:0] reg_expect(input logic [11:0] addr);
-    if (addr == ADDR_ID) return 32'h4B49_0100 + 32'(lanes);
+    if (addr == ADDR_ID) return ID_VALUE;
     if (addr == ADDR_LAMBDA) return 32'(reg_model.lambda);
     for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
       if (addr == ADDR_RATE0 + 12'(4 * n)) return 32'(reg_model.rate[n]);
@@ -1189,7 +1196,7 @@
     logic [31:0] id;
     apb_read(ADDR_ID, id);
     lanes = id[7:0];
-    if (id[31:8] !== 24'h4B4901) fail($sformatf("ID %08h, expected 4B4901xx", id));
+    if (id !== ID_VALUE) fail($sformatf("ID %08h, expected %08h", id, ID_VALUE));
     if (lanes != `IFS_LANES) fail($sformatf("ID lane count %0d, expected %0d", lanes, `IFS_LANES));
   endtask
 
@@ -2131,7 +2138,7 @@
 
   task automatic run_vectors();
     vectors_active = 1'b1;
-    run_vector_file("tests/cases/ifs_vectors.hex");
+    run_vector_file("tests/cases/ifs_vectors_b.hex");
     if (!(sticky_ref && sticky_src && sticky_tag)) fail("vectors: the bench model does not flag all three sticky events");
     check_status_quiet();
     run_vector_file("tests/cases/ifs_workload.hex");
