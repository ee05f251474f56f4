--- a/rtl/top/eca_ahb_slave.sv
+++ b/rtl/top/eca_ahb_slave.sv
@@ -36,7 +36,7 @@
   output logic                       ahb_up
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4543_4131;
+  localparam logic [31:0] BLOCK_ID = 32'h4543_4132;
   localparam int WORDS = 4 + NUM_SLICES * 4;
   localparam logic [4:0] WORD_ID = 5'd0;
   localparam logic [4:0] WORD_CONFIG = 5'd1;
@@ -93,7 +93,9 @@
   // The pending flag is dropped only after three reset cycles with no address phase, which only a
   // genuine reset gives, because a master in reset drives IDLE.
   assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign address_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || ahb_haddr[11:2] >= 10'(WORDS);
+  // Only CONFIG takes writes. A write to any other word answers ERROR, as an unmapped address does.
+  assign address_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || ahb_haddr[11:2] >= 10'(WORDS)
+                         || (ahb_hwrite && ahb_haddr[11:2] != 10'(WORD_CONFIG));
   assign stale = in_reset && reset_age[1];
   assign pending_next = address_phase || (pending && !perform && !stale);
 
