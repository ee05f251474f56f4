--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -11,7 +11,7 @@
   localparam int        WATCHDOG      = 6000;        // core cycles without a transfer
   localparam int        CYCLE_LIMIT   = 150000;
   localparam int        ERROR_PRINTS  = 40;
-  localparam bit [31:0] ID_VALUE      = 32'h4543_4131;
+  localparam bit [31:0] ID_VALUE      = 32'h4543_4132;        // "ECA2" from release 1.3
   localparam real       SNAPSHOT_AGE  = 40.0;        // ns
   localparam real       CONFIG_DELAY  = 30.0;        // ns
   localparam real       RESEND_DELAY  = 100.0;       // ns, CONFIG again after a reset
@@ -185,6 +185,7 @@
     int        idle_before;
     int        waits;
     real       t_done;
+    bit [1:0]  response[$];               // hreadyout and hresp in each data-phase cycle
   endclass
 
   // RUN STATE
@@ -1011,12 +1012,10 @@
     end
   end
 
+  // Count the hclk edges that see hresetn low since one last saw it high, so
+  // that a reset held from time 0, which has no negedge, counts from zero too.
   always @(posedge hclk)
-    if (!hresetn)
-      ahb_reset_edges++;
-
-  always @(negedge hresetn)
-    ahb_reset_edges = 0;
+    ahb_reset_edges = hresetn ? 0 : ahb_reset_edges + 1;
 
   function automatic void drive_ahb();
     hready_force = 1'b0;
@@ -1049,8 +1048,11 @@
         abort_ahb();
         config_ahb = 4'hF;
       end
-      if (ahb_reset_edges >= (test_mode ? 0 : 2) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
-        fail($sformatf("AHB reset: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
+      // A transfer left in the slave by the reset or by power-up may hold
+      // hreadyout low up to the fourth edge (the second in test mode).
+      if (ahb_reset_edges >= (test_mode ? 3 : 5) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+        fail($sformatf("AHB reset: hreadyout %b hresp %b at hclk edge %0d of the reset, expected 1 and 0",
+                       ahb_hreadyout, ahb_hresp, ahb_reset_edges));
       return;
     end
     if (ahb_in_reset) begin
@@ -1060,6 +1062,7 @@
     end
 
     if (ahb_data_phase != null) begin
+      ahb_data_phase.response.push_back({ahb_hreadyout, ahb_hresp});
       if (ahb_hready)
         finish_data_phase();
       else begin
@@ -1099,8 +1102,9 @@
     ahb_data_phase = null;
   endfunction
 
+  // From release 1.3 a write to any register but CONFIG is refused as well.
   function automatic bit ahb_bad(ahb_transfer t);
-    return t.size != 3'd2 || t.address[1:0] != 2'b00 || t.address > 12'h04C;
+    return t.size != 3'd2 || t.address[1:0] != 2'b00 || t.address > 12'h04C || (t.write && t.address != 12'h004);
   endfunction
 
   function automatic void finish_data_phase();
@@ -1162,7 +1166,7 @@
     case (t.address)
       12'h000: begin
         if (value !== ID_VALUE)
-          fail($sformatf("ID reads %h", value));
+          fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
         return;
       end
       12'h004: begin
@@ -2141,6 +2145,258 @@
     note($sformatf("%0d register reads while traffic ran", poll_count));
   endtask
 
+  // READ-ONLY REGISTERS
+  // Every word but CONFIG is read-only from release 1.3, and a write to one
+  // must get the two-cycle ERROR and change nothing. The words are written
+  // with the core quiet, at their reset values and again after traffic that
+  // moves every counter and DEFER_HWM, and each is read back exactly.
+
+  function automatic string register_name(bit [11:0] address);
+    case (address)
+      12'h000: return "ID";
+      12'h004: return "CONFIG";
+      12'h008: return "STATUS";
+      12'h00C: return "DEFER_HWM";
+      default: ;
+    endcase
+    if (address >= 12'h010 && address <= 12'h04C && address[1:0] == 2'b00)
+      return $sformatf("%s of slice %0d", counter_names[address[3:2]], (address - 12'h010) >> 4);
+    return "unmapped";
+  endfunction
+
+  // hreadyout and hresp of each data-phase cycle, "01 11" for an ERROR
+  function automatic string response_text(bit [1:0] response[$]);
+    string text = "";
+    foreach (response[i])
+      text = {text, i > 0 ? " " : "", $sformatf("%b", response[i])};
+    return text;
+  endfunction
+
+  // After an AHB reset the slave may hold hreadyout low with OKAY before it
+  // answers, so those leading cycles are dropped when leaving_reset is set.
+  function automatic void check_error_cycles(ahb_transfer t, string what, bit leaving_reset = 1'b0);
+    bit [1:0] response[$] = t.response;
+    bit       okay = 1'b1;
+    foreach (response[i])
+      if (response[i][0])
+        okay = 1'b0;
+    while (leaving_reset && response.size() > 2 && response[0] == 2'b00)
+      void'(response.pop_front());
+    if (!t.done)
+      fail($sformatf("%s was not answered", what));
+    else if (okay)
+      fail($sformatf("%s answered OKAY (%s), expected ERROR", what, response_text(t.response)));
+    else if (response_text(response) != "01 11")
+      fail($sformatf("%s answered %s (hreadyout and hresp per cycle), expected ERROR as 01 11", what,
+                     response_text(t.response)));
+  endfunction
+
+  function automatic void check_okay_cycles(ahb_transfer t, string what);
+    bit okay = t.response.size() > 0 && t.response[$] == 2'b10;
+    foreach (t.response[i])
+      if (t.response[i][0])
+        okay = 1'b0;
+    if (!t.done)
+      fail($sformatf("%s was not answered", what));
+    else if (!okay)
+      fail($sformatf("%s answered %s (hreadyout and hresp per cycle), expected OKAY", what,
+                     response_text(t.response)));
+  endfunction
+
+  function automatic void check_cycles(ahb_transfer t);
+    string what = $sformatf("%s of %s (%h) size %0d", t.write ? "write" : "read", register_name(t.address),
+                            t.address, t.size);
+    if (ahb_bad(t))
+      check_error_cycles(t, what);
+    else
+      check_okay_cycles(t, what);
+  endfunction
+
+  task automatic ahb_checked(bit write, bit [11:0] address, bit [31:0] wdata = 0, bit [2:0] size = 3'd2);
+    ahb_transfer t = ahb_new(write, address, wdata, size);
+    ahb_issue(t, 1'b1);
+    check_cycles(t);
+  endtask
+
+  // Four values to every read-only word, each followed by a read of it, and
+  // CONFIG read after each word.
+  task automatic read_only_writes(string when);
+    bit [31:0]   saved[int];
+    bit [31:0]   value;
+    bit [31:0]   patterns[4];
+    int          words[$];
+    ahb_transfer t;
+    #(SNAPSHOT_AGE + 10.0);
+    for (int a = 0; a <= 12'h04C; a += 4) begin
+      ahb_read(12'(a), value);
+      saved[a] = value;
+      if (a != 4)
+        words.push_back(a);
+    end
+    words.shuffle();
+
+    foreach (words[i]) begin
+      bit [11:0] address = 12'(words[i]);
+      patterns = '{~saved[address], saved[address] + 1, 32'h0000_0000, $urandom};
+      foreach (patterns[p]) begin
+        t = ahb_new(1'b1, address, patterns[p]);
+        ahb_issue(t, 1'b1);
+        check_error_cycles(t, $sformatf("write of %h to %s (%h) %s", patterns[p], register_name(address), address,
+                                        when));
+        ahb_read(address, value);
+        if (value !== saved[address])
+          fail($sformatf("%s reads %h after a write of %h %s, expected %h unchanged", register_name(address), value,
+                         patterns[p], when, saved[address]));
+      end
+      ahb_read(12'h004, value);
+      if (value !== saved[4])
+        fail($sformatf("CONFIG reads %h after writes to %s %s, expected %h", value, register_name(address), when,
+                       saved[4]));
+    end
+  endtask
+
+  task automatic test_registers();
+    bit [31:0]   value;
+    ahb_transfer t;
+    ahb_transfer chain[$];
+    eca_item     holder;
+    eca_item     blocked[$];
+    bit [11:0]   first_words[] = '{12'h000, 12'h00C, 12'h03C};
+    key_t        key;
+    dma_delay = 8;
+
+    ahb_read(12'h000, value);
+    read_only_writes("at reset");
+
+    // conflicts behind a held chunk on every slice, CRC failures and late packet ends
+    key = fresh_key();
+    holder = make_item(0, key, 8'h01, 8'h00, -1, 1'b1);
+    send(holder);
+    wait_issued(holder);
+    for (int s = 0; s < NUM_SLICES; s++)
+      for (int n = 0; n < 3; n++) begin
+        bit [7:0] mask = 8'($urandom) | 8'h01;
+        send(make_item(s, n == 0 ? key : fresh_key(), mask, n == 1 ? mask & 8'h0F : 8'h00,
+                       n == 2 ? packet_beats($countones(mask)) + 2 : -1));
+      end
+    cycles(80);
+    holder.hold = 1'b0;
+    wait_quiet();
+    #(SNAPSHOT_AGE + 10.0);
+    for (int a = 12'h00C; a <= 12'h04C; a += 4) begin
+      ahb_read(12'(a), value);
+      if (value == 0)
+        fail($sformatf("%s is still 0 after the traffic, so the writes below miss their case", register_name(12'(a))));
+    end
+    read_only_writes("after traffic");
+
+    // CONFIG answers OKAY and reaches the ports, and writes of 0xF to the
+    // read-only words leave ports 1 and 3 closed
+    t = ahb_new(1'b1, 12'h004, 32'hFFFF_FFF5);
+    ahb_issue(t, 1'b1);
+    check_okay_cycles(t, "write of CONFIG");
+    ahb_read(12'h004, value);
+    #(CONFIG_DELAY + 10.0);
+    for (int s = 1; s < NUM_SLICES; s += 2) begin
+      blocked.push_back(make_item(s, fresh_key(), 8'h81));
+      send(blocked[$]);
+    end
+    for (int a = 0; a <= 12'h04C; a += 4)
+      if (a != 4)
+        ahb_checked(1'b1, 12'(a), 32'hF);
+    ahb_read(12'h004, value);
+    check_config_agreement();
+    foreach (blocked[i])
+      if (blocked[i].t_accept >= 0)
+        fail($sformatf("port %0d took a descriptor under CONFIG 0x5 after writes of 0xF to the read-only words",
+                       blocked[i].port));
+    t = ahb_new(1'b1, 12'h004, 32'h0000_000F);
+    ahb_issue(t, 1'b1);
+    check_okay_cycles(t, "write of CONFIG");
+    #(CONFIG_DELAY + 3.0 * clk_period);
+    foreach (blocked[i])
+      if (blocked[i].t_accept < 0)
+        fail($sformatf("port %0d took no descriptor within 30 ns of the CONFIG write that enabled it",
+                       blocked[i].port));
+    wait_quiet();
+
+    // size, alignment and unmapped addresses still answer ERROR
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        ahb_checked(1'b1, 12'h004, 32'h0, 3'(size));
+        ahb_checked(1'b0, 12'h008, 32'h0, 3'(size));
+      end
+    ahb_checked(1'b1, 12'h005, 32'h0);
+    ahb_checked(1'b1, 12'h006, 32'h0);
+    ahb_checked(1'b1, 12'h007, 32'h0);
+    ahb_checked(1'b1, 12'h001, 32'h0);
+    ahb_checked(1'b0, 12'h00A);
+    ahb_checked(1'b0, 12'h04F);
+    for (int a = 12'h050; a <= 12'h058; a += 4) begin
+      ahb_checked(1'b1, 12'(a), 32'h0);
+      ahb_checked(1'b0, 12'(a));
+    end
+    ahb_checked(1'b1, 12'h404, 32'h0);
+    ahb_checked(1'b1, 12'h804, 32'h0);
+    ahb_checked(1'b1, 12'hFFC, 32'h0);
+    ahb_checked(1'b0, 12'h100);
+    ahb_checked(1'b0, 12'hFFC);
+    ahb_read(12'h004, value);
+
+    // writes to read-only words that are not for this slave, IDLE and BUSY
+    t = ahb_new(1'b1, 12'h000, 32'h0, 3'd2, 1'b0);
+    ahb_issue(t, 1'b1);
+    t = ahb_new(1'b1, 12'h008, 32'h0, 3'd2, 1'b1, 2'b00);
+    ahb_issue(t, 1'b1);
+    t = ahb_new(1'b1, 12'h010, 32'h0, 3'd2, 1'b1, 2'b01);
+    ahb_issue(t, 1'b1);
+
+    // back to back, each address phase in the last cycle of the one before
+    chain = '{ahb_new(1'b1, 12'h000, 32'h0), ahb_new(1'b0, 12'h000), ahb_new(1'b1, 12'h004, 32'h3),
+              ahb_new(1'b1, 12'h008, 32'hC), ahb_new(1'b0, 12'h004), ahb_new(1'b1, 12'h040, 32'h0),
+              ahb_new(1'b0, 12'h040), ahb_new(1'b1, 12'h050, 32'h0), ahb_new(1'b1, 12'h004, 32'hF),
+              ahb_new(1'b1, 12'h04C, 32'h0), ahb_new(1'b1, 12'h00C, 32'h0), ahb_new(1'b0, 12'h004)};
+    foreach (chain[i])
+      ahb_issue(chain[i], 1'b0);
+    foreach (chain[i]) begin
+      while (!chain[i].done)
+        @(posedge hclk);
+      check_cycles(chain[i]);
+    end
+
+    // read-only writes among reads while traffic runs, against the model
+    poll_on = 1'b1;
+    fork
+      while (poll_on) begin
+        bit [11:0] address = 12'(4 * $urandom_range(19));
+        if (address != 12'h004)
+          ahb_checked(1'b1, address, $urandom);
+        ahb_read(address, value);
+      end
+    join_none
+    queue_traffic(3);
+    wait_quiet();
+    poll_on = 1'b0;
+    cycles(100);
+    check_registers_settled();
+
+    // a read-only write in the first cycle after an AHB reset
+    foreach (first_words[i]) begin
+      @(posedge hclk);
+      #(hclk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
+      hresetn = 1'b0;
+      repeat (RESET_CYCLES) @(posedge hclk);
+      #(hclk_period * random_phase());
+      hresetn = 1'b1;
+      t = ahb_new(1'b1, first_words[i], 32'h0000_000A);
+      first_access(t);
+      check_error_cycles(t, $sformatf("write of %s (%h) in the first cycle after hresetn", register_name(first_words[i]),
+                                      first_words[i]), 1'b1);
+      check_config_agreement();
+    end
+    check_registers_settled();
+  endtask
+
   // Traffic that is left running while a test resets one side.
   task automatic queue_traffic(int per_port);
     key_t shared = fresh_key();
@@ -2835,6 +3091,7 @@
       "sector_retry": test_sector_retry();
       "done_credit":  test_done_credit();
       "ahb_alone":    test_ahb_alone();
+      "registers":    test_registers();
       "saturation":   test_saturation();
       default:        fail($sformatf("no test named %s", name));
     endcase
