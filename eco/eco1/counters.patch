--- a/rtl/top/eca_core_regs.sv
+++ b/rtl/top/eca_core_regs.sv
@@ -89,6 +89,8 @@
     logic [31:0] crc_errors;
     logic [31:0] conflicts;
     logic [31:0] framing_errors;
+    logic [32:0] crc_errors_sum;
+    logic [32:0] framing_errors_sum;
 
     eca_clock_gate u_done_gate (
       .clk         (clk),
@@ -104,6 +106,11 @@
       .gated_clk   (conflict_clk[s])
     );
 
+    // The error counters stop at all ones, so that a persistent fault never
+    // reads back as a small count. CHUNKS and CONFLICTS wrap.
+    assign crc_errors_sum = {1'b0, crc_errors} + 33'(failed_sectors[s]);
+    assign framing_errors_sum = {1'b0, framing_errors} + 33'(framing_q[s]);
+
     always_ff @(posedge done_clk[s]) begin
       if (reset) begin
         chunks <= '0;
@@ -111,8 +118,8 @@
         framing_errors <= '0;
       end else begin
         chunks <= chunks + 32'd1;
-        crc_errors <= crc_errors + 32'(failed_sectors[s]);
-        framing_errors <= framing_errors + 32'(framing_q[s]);
+        crc_errors <= crc_errors_sum[32] ? '1 : crc_errors_sum[31:0];
+        framing_errors <= framing_errors_sum[32] ? '1 : framing_errors_sum[31:0];
       end
     end
 
