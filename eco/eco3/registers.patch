--- a/rtl/top/eca_ahb_slave.sv
+++ b/rtl/top/eca_ahb_slave.sv
@@ -55,6 +55,7 @@
   logic                       error_q;
   logic                       write_q;
   logic [4:0]                 word_q;
+  logic                       status_ready;
   logic                       perform;
   logic                       read_perform;
   logic                       config_write;
@@ -62,6 +63,7 @@
   logic [NUM_SLICES-1:0]      slice_enable;
   logic                       read_clk;
   logic [31:0]                read_word;
+  logic                       status_zero;
   logic [3:0]                 counter_index;
   logic                       core_up_sync;
   logic                       config_acknowledge_sync;
@@ -119,7 +121,10 @@
   end
 
   // An error answers at once. Other transfers wait for the registers, and status reads for a snapshot.
-  assign perform = pending && (error_q || (!registers_reset && (write_q || word_q < WORD_STATUS || snapshot_valid)));
+  // A status read in a core reset does not wait, because the core has no snapshot to send until the
+  // reset ends, and it reads 0.
+  assign status_ready = snapshot_valid || !core_up_sync;
+  assign perform = pending && (error_q || (!registers_reset && (write_q || word_q < WORD_STATUS || status_ready)));
   assign read_perform = perform && !error_q && !write_q;
   assign config_write = perform && !error_q && write_q && word_q == WORD_CONFIG;
 
@@ -162,8 +167,10 @@
     .gated_clk   (read_clk)
   );
 
+  assign status_zero = word_q >= WORD_STATUS && !snapshot_valid;
+
   always_ff @(posedge read_clk) begin
-    ahb_hrdata <= read_word;
+    ahb_hrdata <= status_zero ? 32'd0 : read_word;
   end
 
   // CONFIG SOURCE
