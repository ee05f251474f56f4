--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -13,6 +13,8 @@
   localparam int        ERROR_PRINTS  = 40;
   localparam bit [31:0] ID_VALUE      = 32'h4543_4132;        // "ECA2" from release 1.3
   localparam real       SNAPSHOT_AGE  = 40.0;        // ns
+  localparam real       RESET_STALE   = 20.0;        // ns after rst_n falls, last snapshot still readable
+  localparam int        READ_WAITS    = 16;          // wait states of a status read in or after a core reset
   localparam real       CONFIG_DELAY  = 30.0;        // ns
   localparam real       RESEND_DELAY  = 100.0;       // ns, CONFIG again after a reset
   localparam int        FOREVER       = 32'h3FFF_FFFF;
@@ -1143,12 +1145,15 @@
   endfunction
 
   // Registers as the model allows them under the snapshot rule. A read that
-  // began before a core reset ended may see a snapshot from either side of
-  // it; one that began after must wait for a fresh snapshot.
+  // began before a core reset, or in its first 20 ns, may see a snapshot from
+  // either side of it. One that began later in the reset reads 0 at once,
+  // which the emptied epoch gives, and one that began after must wait for a
+  // fresh snapshot. Up to release 1.5 a read in a core reset was held until
+  // that fresh snapshot, which gives 0 as well.
   function automatic void check_read(ahb_transfer t);
     int          snap = core_cycle_at(ahb_data_start - SNAPSHOT_AGE) - 1;
     int          last = cycle;
-    bit          either = core_reset_fall > 0.0 && core_reset_fall >= ahb_data_start - SNAPSHOT_AGE - 5.0
+    bit          either = core_reset_fall > 0.0 && ahb_data_start < core_reset_fall + RESET_STALE
                           && (!rst_n || core_reset_rise < core_reset_fall || ahb_data_start < core_reset_rise + 2.0);
     bit [31:0]   value = t.rdata;
     longint      low;
@@ -2446,6 +2451,221 @@
     wait_quiet();
   endtask
 
+  // READS IN A LONG CORE RESET
+  // rst_n alone is held low for 20 us. Before it, traffic moves every counter
+  // and DEFER_HWM, and a held key keeps STATUS above 0. From 250 ns into the
+  // reset every register is read once, and each read must answer OKAY within
+  // READ_WAITS wait states, the status words and counters with 0. Up to
+  // release 1.5 those reads were held until the first snapshot after the
+  // reset. The reset ends with a read of a status word in its first hclk
+  // cycle, and short resets follow, each with such a read one cycle later
+  // than the one before. Every one must read 0 within the same bound.
+
+  // A core reset at the minimum length, released in step with hclk. The
+  // address phase of t comes in the hclk cycle that begins delay cycles
+  // after the release.
+  task automatic core_reset_read(int delay, ahb_transfer t);
+    @(posedge clk);
+    #(clk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) @(posedge clk);
+    @(posedge hclk);
+    #(hclk_period * 0.3);
+    rst_n = 1'b1;
+    repeat (delay) begin
+      @(posedge hclk);
+      #(hclk_period * 0.3);
+    end
+    first_access(t);
+  endtask
+
+  task automatic test_reset_core_reads();
+    localparam real RESET_LENGTH = 20000.0;   // ns
+    localparam real READ_START   = 250.0;     // ns after rst_n falls
+    bit [31:0]   value;
+    bit [11:0]   words[$];
+    ahb_transfer t;
+    ahb_transfer first;
+    eca_item     holder[NUM_SLICES];
+    eca_item     item;
+    eca_item     hit;
+    real         fall;
+    bit          placed;
+    string       when;
+    int          slowest;
+    int          usual[2];                    // wait states of ID and CONFIG before the reset
+    int          fewest = FOREVER;
+    int          most = 0;
+    int          missed = 0;
+    dma_delay = 8;
+
+    for (int a = 0; a <= 12'h04C; a += 4)
+      words.push_back(12'(a));
+
+    // a conflict, CRC failures and a late packet end on every slice
+    ahb_write(12'h004, 32'hF);
+    #(CONFIG_DELAY + 10.0);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      holder[s] = make_item(s, fresh_key(), 8'h81, 8'h00, -1, 1'b1);
+      send(holder[s]);
+    end
+    foreach (holder[s])
+      wait_issued(holder[s]);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      send(make_item(s, holder[s].key, 8'($urandom)));
+      send(make_item(s, fresh_key(), 8'hFF, 8'h24));
+      send(make_item(s, fresh_key(), 8'h0F, 8'h00, packet_beats(4) + 2));
+    end
+    cycles(LOOKUP_WINDOW + 20);
+    foreach (holder[s])
+      holder[s].hold = 1'b0;
+    wait_quiet();
+    #(SNAPSHOT_AGE + 10.0);
+    for (int a = 12'h00C; a <= 12'h04C; a += 4) begin
+      ahb_read(12'(a), value);
+      if (value == 0)
+        fail($sformatf("%s is still 0 after the traffic, so a read of 0 in the core reset proves nothing",
+                       register_name(12'(a))));
+    end
+
+    // a held key and a hit on it, still in flight when the reset begins
+    item = make_item(0, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
+    send(item);
+    wait_issued(item);
+    hit = make_item(0, item.key, 8'h01);
+    send(hit);
+    while (hit.t_accept < 0)
+      @(posedge clk);
+    cycles(LOOKUP_WINDOW + 8);
+    #(SNAPSHOT_AGE + 10.0);
+    ahb_read(12'h008, value);
+    if (value[5:0] == 0 || value[24:16] == 0)
+      fail($sformatf("STATUS reads %h with a key held and a hit on it, so a read of 0 in the core reset proves nothing",
+                     value));
+    for (int i = 0; i < 2; i++) begin
+      t = ahb_new(1'b0, words[i]);
+      ahb_issue(t, 1'b1);
+      usual[i] = t.waits;
+    end
+
+    // The reset ends in step with hclk, so that a read can be placed in the
+    // first cycle after it. It ends on time even while a read is held.
+    @(posedge clk);
+    #(clk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
+    rst_n = 1'b0;
+    fall = $realtime;
+    fork
+      begin
+        #(RESET_LENGTH);
+        @(posedge hclk);
+        #(hclk_period * 0.3);
+        rst_n = 1'b1;
+      end
+    join_none
+
+    // every register, read alone, well into the reset
+    #(READ_START);
+    foreach (words[i]) begin
+      bit [31:0] expected = words[i] == 12'h000 ? ID_VALUE : words[i] == 12'h004 ? 32'(config_ahb) : 32'h0;
+      string     what = $sformatf("read of %s (%h) in the core reset", register_name(words[i]), words[i]);
+      if (rst_n) begin
+        missed++;
+        continue;
+      end
+      t = ahb_new(1'b0, words[i]);
+      ahb_issue(t, 1'b1);
+      check_okay_cycles(t, what);
+      if (t.waits > READ_WAITS)
+        fail($sformatf("%s took %0d wait states, expected at most %0d", what, t.waits, READ_WAITS));
+      if (t.rdata !== expected)
+        fail($sformatf("%s returned %h, expected %h", what, t.rdata, expected));
+      if (i < 2 && t.waits != usual[i])
+        fail($sformatf("%s took %0d wait states, %0d before the reset", what, t.waits, usual[i]));
+      if (t.waits < fewest)
+        fewest = t.waits;
+      if (t.waits > most)
+        most = t.waits;
+    end
+    if (missed > 0)
+      fail($sformatf("the core reset ended before %0d of its %0d reads were made", missed, words.size()));
+    note($sformatf("%0d reads from %0.0f ns into the core reset took %0d to %0d wait states",
+                   words.size() - missed, READ_START, fewest, most));
+
+    // the first cycle after the reset, then every register again
+    first = ahb_new(1'b0, 12'h008 + 12'(4 * $urandom_range(17)));
+    placed = !rst_n;
+    if (placed) begin
+      @(posedge rst_n);
+      first_access(first);
+      when = "in the first hclk cycle after it";
+    end else begin
+      ahb_issue(first, 1'b1);
+      when = "once the bus was free";
+    end
+    check_okay_cycles(first, $sformatf("read of %s (%h) after the core reset", register_name(first.address),
+                                       first.address));
+    note($sformatf("rst_n low for %0.1f ns, read of %s %s took %0d wait states", core_reset_rise - fall,
+                   register_name(first.address), when, first.waits));
+    if (first.waits > READ_WAITS)
+      fail($sformatf("read of %s (%h) in the first cycle after the core reset took %0d wait states, expected at most %0d",
+                     register_name(first.address), first.address, first.waits, READ_WAITS));
+    if (first.rdata !== 32'h0)
+      fail($sformatf("read of %s (%h) in the first cycle after the core reset returned %h, expected 0",
+                     register_name(first.address), first.address, first.rdata));
+    fewest = FOREVER;
+    most = 0;
+    foreach (words[i]) begin
+      t = ahb_new(1'b0, words[i]);
+      ahb_issue(t, 1'b1);
+      check_okay_cycles(t, $sformatf("read of %s (%h) after the core reset", register_name(words[i]), words[i]));
+      if (t.waits < fewest)
+        fewest = t.waits;
+      if (t.waits > most)
+        most = t.waits;
+      if (t.waits > READ_WAITS)
+        fail($sformatf("read of %s (%h) after the core reset took %0d wait states, expected at most %0d",
+                       register_name(words[i]), words[i], t.waits, READ_WAITS));
+      if (words[i] >= 12'h008 && t.rdata !== 32'h0)
+        fail($sformatf("read of %s (%h) after the core reset returned %h with no traffic since, expected 0",
+                       register_name(words[i]), words[i], t.rdata));
+    end
+    note($sformatf("reads of every register after the core reset took %0d to %0d wait states", fewest, most));
+
+    // a read 0 to READ_WAITS - 1 hclk cycles after a short core reset
+    most = 0;
+    slowest = 0;
+    for (int delay = 0; delay < READ_WAITS; delay++) begin
+      t = ahb_new(1'b0, 12'h008 + 12'(4 * $urandom_range(17)));
+      core_reset_read(delay, t);
+      check_okay_cycles(t, $sformatf("read of %s (%h) %0d hclk cycles after a core reset", register_name(t.address),
+                                     t.address, delay));
+      if (t.waits > READ_WAITS)
+        fail($sformatf("read of %s (%h) %0d hclk cycles after a core reset took %0d wait states, expected at most %0d",
+                       register_name(t.address), t.address, delay, t.waits, READ_WAITS));
+      if (t.rdata !== 32'h0)
+        fail($sformatf("read of %s (%h) %0d hclk cycles after a core reset returned %h, expected 0",
+                       register_name(t.address), t.address, delay, t.rdata));
+      if (t.waits > most) begin
+        most = t.waits;
+        slowest = delay;
+      end
+      #(RESEND_DELAY);
+    end
+    note($sformatf("reads 0 to %0d hclk cycles after a short core reset took at most %0d wait states, at %0d cycles",
+                   READ_WAITS - 1, most, slowest));
+
+    // traffic after the reset
+    check_config_agreement();
+    queue_traffic(3);
+    wait_quiet();
+    check_registers_settled();
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      ahb_read(12'h010 + 12'(16 * s), value);
+      if (value == 0)
+        fail($sformatf("CHUNKS of slice %0d is 0 after traffic that followed the core reset", s));
+    end
+  endtask
+
   task automatic test_reset_ahb();
     bit [31:0]   value;
     ahb_transfer t;
@@ -3073,26 +3293,29 @@
     finish_run();
   end
 
+  // Each test runs in a process of its own, which keeps the simulator's C++
+  // for the calling process small enough to compile in minutes.
   task automatic run_test(string name);
     case (name)
-      "workload":     test_workload();
-      "masks":        test_masks();
-      "errors":       test_errors();
-      "conflicts":    test_conflicts();
-      "limits":       test_limits();
-      "backpressure": test_backpressure();
-      "ahb":          test_ahb();
-      "reset_core":   test_reset_core();
-      "reset_ahb":    test_reset_ahb();
-      "reset_both":   test_reset_both();
-      "start":        test_start();
-      "random":       test_random();
-      "pacing":       test_pacing();
-      "sector_retry": test_sector_retry();
-      "done_credit":  test_done_credit();
-      "ahb_alone":    test_ahb_alone();
-      "registers":    test_registers();
-      "saturation":   test_saturation();
+      "workload":     fork test_workload(); join
+      "masks":        fork test_masks(); join
+      "errors":       fork test_errors(); join
+      "conflicts":    fork test_conflicts(); join
+      "limits":       fork test_limits(); join
+      "backpressure": fork test_backpressure(); join
+      "ahb":          fork test_ahb(); join
+      "reset_core":   fork test_reset_core(); join
+      "reset_core_reads": fork test_reset_core_reads(); join
+      "reset_ahb":    fork test_reset_ahb(); join
+      "reset_both":   fork test_reset_both(); join
+      "start":        fork test_start(); join
+      "random":       fork test_random(); join
+      "pacing":       fork test_pacing(); join
+      "sector_retry": fork test_sector_retry(); join
+      "done_credit":  fork test_done_credit(); join
+      "ahb_alone":    fork test_ahb_alone(); join
+      "registers":    fork test_registers(); join
+      "saturation":   fork test_saturation(); join
       default:        fail($sformatf("no test named %s", name));
     endcase
   endtask
