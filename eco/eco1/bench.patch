--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -301,6 +301,12 @@
   int          last_read_epoch[int];
   int          hwm_floor;
 
+  // counter preset, answered only where an extra bench binds the preset module in
+  int                         counter_preset_request;
+  int                         counter_preset_acknowledge;
+  logic [NUM_SLICES*4*32-1:0] counter_preset_values;
+  bit [31:0]                  counter_expected[NUM_SLICES][4];
+
   // REPORTING
 
   function automatic void fail(string message);
@@ -2448,6 +2454,200 @@
     check_registers_settled();
   endtask
 
+  // COUNTER SATURATION
+  // No traffic reaches the top of a 32-bit count, so each phase first asks
+  // for start values near 0xFFFFFFFF. The counter preset module answers the
+  // request. It is bound into eca_tb by an extra bench and writes the core's
+  // counter registers by hierarchical reference, so this test runs on RTL
+  // alone. The main bench has no preset, and the test fails there.
+
+  typedef struct {
+    int failed;                           // sectors reported failed in the DONE
+    bit framing;
+  } done_plan_t;
+
+  string counter_names[4] = '{"CHUNKS", "CRC_ERRORS", "CONFLICTS", "FRAMING_ERRORS"};
+
+  // The preset lies outside the model's bounds, so these reads skip check_read.
+  task automatic read_counter(int s, int k, output bit [31:0] value);
+    ahb_transfer t = ahb_new(1'b0, 12'(12'h010 + 16 * s + 4 * k));
+    t.check = 1'b0;
+    ahb_issue(t, 1'b1);
+    value = t.rdata;
+  endtask
+
+  task automatic preset_counters(bit [31:0] values[NUM_SLICES][4], output bit taken);
+    bit [31:0] value;
+    string     message = "";
+    int        waited = 0;
+    wait_quiet();
+    foreach (values[s, k])
+      counter_preset_values[128 * s + 32 * k +: 32] = values[s][k];
+    counter_preset_request++;
+    while (counter_preset_acknowledge != counter_preset_request && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (counter_preset_acknowledge != counter_preset_request)
+      message = "no answer to the preset request";
+
+    #(SNAPSHOT_AGE + 10.0);
+    for (int s = 0; s < NUM_SLICES; s++)
+      for (int k = 0; k < 4; k++) begin
+        read_counter(s, k, value);
+        counter_expected[s][k] = value;
+        if (value != values[s][k] && message == "")
+          message = $sformatf("%s of slice %0d reads %h after a preset of %h", counter_names[k], s, value,
+                              values[s][k]);
+      end
+    taken = message == "";
+    if (!taken)
+      fail($sformatf("saturation needs the counter preset module bound into eca_tb to start the counters near 0xFFFFFFFF: %s",
+                     message));
+  endtask
+
+  // Sectors of the mask fail their CRC as planned. A late sec_last gives the
+  // framing flag without a further failure, and an early one on the first
+  // beat fails all eight sectors with it.
+  function automatic eca_item error_item(int s, done_plan_t plan);
+    bit [7:0] mask = 8'hFF;
+    bit [7:0] corrupt = 8'h00;
+    int       need = plan.failed > 0 ? plan.failed : int'(plan.framing);
+    if (plan.failed == SECTORS && plan.framing && chance(50))
+      return make_item(s, fresh_key(), 8'hFF, 8'h00, 1);
+    if (need < SECTORS)
+      do
+        mask = 8'($urandom);
+      while ($countones(mask) < need);
+    while ($countones(corrupt) < plan.failed)
+      corrupt |= mask & (8'h01 << $urandom_range(SECTORS - 1));
+    return make_item(s, fresh_key(), mask, corrupt,
+                     plan.framing ? packet_beats($countones(mask)) + $urandom_range(1, 3) : -1);
+  endfunction
+
+  // The same DONEs and conflicts on every slice, then every counter must
+  // read its start plus the events, CHUNKS and CONFLICTS modulo 2^32 and
+  // the error counters stopped at 0xFFFFFFFF.
+  task automatic saturation_step(string name, done_plan_t plan[], int conflicts);
+    eca_item holder[NUM_SLICES];
+    eca_item deferred[$];
+    eca_item planned[NUM_SLICES][$];
+    int      done_count[NUM_SLICES];
+    longint  failed = 0;
+    int      framing = 0;
+    longint  sum;
+    bit [31:0] value;
+
+    foreach (plan[i]) begin
+      failed += plan[i].failed;
+      framing += plan[i].framing;
+    end
+
+    // conflicts behind a held descriptor, whose key stays BUSY until released
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      key_t key = fresh_key();
+      done_count[s] = 0;
+      if (conflicts == 0)
+        continue;
+      holder[s] = make_item(s, key, 8'h00, 8'h00, -1, 1'b1);
+      send(holder[s]);
+      done_count[s]++;
+      for (int n = 0; n < conflicts; n++) begin
+        eca_item item = make_item(s, key, 8'($urandom));
+        send(item);
+        deferred.push_back(item);
+        done_count[s]++;
+      end
+    end
+    foreach (deferred[i])
+      while (deferred[i].t_accept < 0)
+        @(posedge clk);
+    cycles(32);
+    if (conflicts > 0)
+      for (int s = 0; s < NUM_SLICES; s++)
+        holder[s].hold = 1'b0;
+
+    for (int s = 0; s < NUM_SLICES; s++)
+      foreach (plan[i]) begin
+        eca_item item = error_item(s, plan[i]);
+        send(item);
+        planned[s].push_back(item);
+        done_count[s]++;
+      end
+    wait_quiet();
+
+    // A status other than the planned one is a fault of the plan, not of the design.
+    for (int s = 0; s < NUM_SLICES; s++)
+      foreach (planned[s][i])
+        if ($countones(planned[s][i].model.status[7:0]) != plan[i].failed
+            || planned[s][i].model.status[STATUS_FRAMING] != plan[i].framing)
+          fail($sformatf("saturation step %s: tag %h has model status %h, planned %0d failed sectors and framing %b",
+                         name, planned[s][i].tag, planned[s][i].model.status, plan[i].failed, plan[i].framing));
+
+    #(SNAPSHOT_AGE + 10.0);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      counter_expected[s][0] += 32'(done_count[s]);
+      sum = longint'(counter_expected[s][1]) + failed;
+      counter_expected[s][1] = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
+      counter_expected[s][2] += 32'(conflicts);
+      sum = longint'(counter_expected[s][3]) + framing;
+      counter_expected[s][3] = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
+      for (int k = 0; k < 4; k++) begin
+        read_counter(s, k, value);
+        if (value != counter_expected[s][k])
+          fail($sformatf("saturation step %s: %s of slice %0d reads %h, expected %h", name, counter_names[k], s,
+                         value, counter_expected[s][k]));
+      end
+      note($sformatf("saturation step %s slice %0d: CHUNKS %h CRC_ERRORS %h CONFLICTS %h FRAMING_ERRORS %h", name, s,
+                     counter_expected[s][0], counter_expected[s][1], counter_expected[s][2], counter_expected[s][3]));
+    end
+  endtask
+
+  task automatic test_saturation();
+    bit [31:0] start[NUM_SLICES][4];
+    bit        taken;
+    dma_delay = 8;
+
+    // below the top, then landing on it, then past it
+    for (int s = 0; s < NUM_SLICES; s++)
+      start[s] = '{32'hFFFF_FFFE - s, 32'hFFFF_FFF0, 32'hFFFF_FFFF - s, 32'hFFFF_FFFC};
+    preset_counters(start, taken);
+    if (!taken)
+      return;
+    saturation_step("below", '{'{1, 1'b0}, '{0, 1'b1}, '{3, 1'b0}, '{0, 1'b0}}, 2);
+    saturation_step("land", '{'{3, 1'b0}, '{8, 1'b1}, '{0, 1'b1}}, 1);
+    saturation_step("past", '{'{1, 1'b1}, '{8, 1'b0}, '{0, 1'b0}, '{5, 1'b1}, '{2, 1'b0}}, 1);
+
+    // single failed sectors onto the top and past it
+    for (int s = 0; s < NUM_SLICES; s++)
+      start[s] = '{32'hFFFF_FFFF - 2 * s, 32'hFFFF_FFFD, 32'hFFFF_FFFE - s, 32'hFFFF_FFFE};
+    preset_counters(start, taken);
+    if (!taken)
+      return;
+    saturation_step("single", '{'{1, 1'b0}, '{1, 1'b1}}, 0);
+    saturation_step("single_past", '{'{1, 1'b1}, '{1, 1'b0}}, 1);
+
+    // eight failed sectors from below the top, where a wrapping count would
+    // read 5, 0, 2 and 6
+    start[0] = '{32'hFFFF_FFFF, 32'hFFFF_FFFD, 32'hFFFF_FFFD, 32'hFFFF_FFFF};
+    start[1] = '{32'hFFFF_FFFE, 32'hFFFF_FFF8, 32'hFFFF_FFFE, 32'hFFFF_FFFE};
+    start[2] = '{32'hFFFF_FFFD, 32'hFFFF_FFFA, 32'hFFFF_FFFF, 32'hFFFF_FFFD};
+    start[3] = '{32'hFFFF_FFFC, 32'hFFFF_FFFE, 32'hFFFF_FFFC, 32'hFFFF_FFFF};
+    preset_counters(start, taken);
+    if (!taken)
+      return;
+    saturation_step("eight", '{'{8, 1'b1}}, 2);
+    saturation_step("eight_past", '{'{8, 1'b0}, '{7, 1'b1}}, 0);
+
+    // across bit 31, where no counter may stop
+    for (int s = 0; s < NUM_SLICES; s++)
+      start[s] = '{32'h7FFF_FFFF - s, 32'h7FFF_FFFC - s, 32'h7FFF_FFFF - s, 32'h7FFF_FFFF - s};
+    preset_counters(start, taken);
+    if (!taken)
+      return;
+    saturation_step("middle", '{'{8, 1'b1}, '{1, 1'b0}}, 1);
+  endtask
+
   // FIGURES AND END OF RUN
 
   task automatic report_figures(bit workload);
@@ -2534,6 +2734,7 @@
     next_id      = 0;
     next_tag     = 16'h1000 + $urandom_range(16'h4000);
     accepted_count = 0;
+    counter_preset_request = 0;
     max_latency  = 0;
     latency_count = 0;
     core_in_reset = 1'b0;
@@ -2634,6 +2835,7 @@
       "sector_retry": test_sector_retry();
       "done_credit":  test_done_credit();
       "ahb_alone":    test_ahb_alone();
+      "saturation":   test_saturation();
       default:        fail($sformatf("no test named %s", name));
     endcase
   endtask
