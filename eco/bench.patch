--- a/tb/buhl_la_model.sv
+++ b/tb/buhl_la_model.sv
@@ -37,8 +37,8 @@
     6, 12, 18, 24, 36, 48, 54, 60, 72, 80, 90, 100, 108, 120
   };
 
-  localparam int OFFSET_MIN = -4096;
-  localparam int OFFSET_MAX = 4095;
+  localparam int OFFSET_MIN = -2048;
+  localparam int OFFSET_MAX = 2047;
   localparam int MCS_TOP    = 13;
 
   // ===========================================================================
@@ -223,7 +223,7 @@
     case (op)
       0: return saturate_offset(offset - int'(active.step_down));
       1: return saturate_offset(offset + int'(active.step_up));
-      2: return signed13(value);
+      2: return saturate_offset(signed13(value));
       default: return offset;
     endcase
   endfunction
--- a/tb/buhl_la_env.sv
+++ b/tb/buhl_la_env.sv
@@ -152,6 +152,7 @@
   la_expected expected [$];
   int         record_count = 0;
   la_record   last_record;
+  int         last_offset = 0;
 
   // channel driver
   // Flags track the user on the port rather than a null test of chan_user,
@@ -527,6 +528,7 @@
 
     // offset from the allowed set, then the rest of the record
     offset = signed13(int'(got[46:34]));
+    last_offset = offset;
     allowed = 1'b0;
     foreach (entry.offsets[i]) if (entry.offsets[i] == offset) allowed = 1'b1;
     if (!allowed) begin
@@ -1281,7 +1283,7 @@
         roll = random_range(0, 99);
         if (roll < 35) send_report(number, 1, random_word());
         else if (roll < 70) send_report(number, 0, random_word());
-        else if (roll < 85) send_report(number, 2, chance(50) ? 4095 - random_range(0, 300) : -4096 + random_range(0, 300));
+        else if (roll < 85) send_report(number, 2, chance(50) ? 2047 - random_range(0, 300) : -2048 + random_range(0, 300));
         else send_report(number, 2, random_range(-1500, 1500));
       end
     end
@@ -1524,7 +1526,7 @@
     wait_mid_traffic(20);
     repeat (20) ring_queue.push_back(chance(50) ? passing_word() : ring_word(0, 1'b0, 1'b0, random_range(0, 'h4f), 0));
     core_reset_now(CORE_RESET_MIN);
-    send_report(44, 2, -2222);
+    send_report(44, 2, -2022);
     wait_resets_released();
     ring_wait_idle();
     wait_core(150);
@@ -1534,7 +1536,7 @@
     wait_records(200000);
     for (int u = 40; u < 45; u++) chan_queue.push_back(make_user(u, 0, 0));
     wait_records(200000);
-    if (last_record.offset != -2222) fail("the report offered in the first cycle after a core reset was not applied");
+    if (last_record.offset != -2022) fail("the report offered in the first cycle after a core reset was not applied");
 
     // core resets in the cycles between a user's last beat and its hand-over
     // to the search, after which that user must leave no record
@@ -1644,6 +1646,139 @@
   endtask
 
   // ===========================================================================
+  // Offset limits
+  // ===========================================================================
+
+  task automatic set_steps(int up, int down);
+    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_STEP, (down << 8) | up));
+    commit_table();
+  endtask
+
+  task automatic send_reports(int number, int op, int count);
+    repeat (count) send_report(number, op, random_word());
+    wait_reports();
+  endtask
+
+  // A short user reads the stored offset back through its record.
+  task automatic expect_offset(int number, int want, string step);
+    if (offset_of[number] != want)
+      fail($sformatf("%s: the model holds offset %0d for user %0d, expected %0d", step, offset_of[number], number, want));
+    chan_queue.push_back(make_user(number, 0, 0));
+    wait_records(200000);
+    if (last_offset != want)
+      fail($sformatf("%s: record of user %0d carries offset %0d, expected %0d", step, number, last_offset, want));
+  endtask
+
+  task automatic set_and_expect(int number, int value, int want);
+    send_report(number, 2, value);
+    wait_reports();
+    expect_offset(number, want, $sformatf("set offset %0d", value));
+  endtask
+
+  // The user searches from MCS 0 against open thresholds, so its 28 candidates
+  // keep the search read and the write-back about 2,000 cycles apart. Two
+  // reports are taken in between, the first one at the bound.
+  task automatic reports_in_search(int number, int bound, int first_op, int want_after);
+    longint marker;
+    longint taken;
+    longint gap;
+    send_report(number, 2, bound);
+    send_report(number, 3, 0);
+    wait_reports();
+    marker = last_beat_cycle;
+    chan_queue.push_back(make_user(number, 4, 0));
+    while (last_beat_cycle == marker) wait_core(1);
+    wait_core(300);
+    send_report(number, first_op, random_word());
+    send_report(number, 1 - first_op, random_word());
+    wait_reports();
+    taken = core_cycle;
+    wait_records(200000);
+    gap = record_cycles[record_cycles.size() - 1] - taken;
+    $display("reports at offset %0d taken %0d cycles before the record of user %0d", bound, gap, number);
+    if (last_offset != bound)
+      fail($sformatf("record of user %0d carries offset %0d, the offset read before the reports was %0d",
+                     number, last_offset, bound));
+    if (gap < 500)
+      fail($sformatf("record of user %0d left %0d cycles after the reports, too soon to show a later write-back",
+                     number, gap));
+    expect_offset(number, want_after, "write-back after reports at a bound");
+  endtask
+
+  task automatic test_offsets();
+    la_table table_value;
+    table_value = make_table();
+    for (int s = 0; s < 2; s++) for (int m = 0; m < 14; m++) table_value.threshold[s][m] = 'h3ff_ffff;
+    table_value.step_up = 255;
+    table_value.step_down = 255;
+    start_up(table_value);
+
+    // largest steps, from zero into each bound and past it
+    send_reports(5, 1, 8);
+    expect_offset(5, 2040, "eight ACKs of 255");
+    send_reports(5, 1, 1);
+    expect_offset(5, 2047, "ACK of 255 past 2047");
+    send_reports(5, 1, 2);
+    expect_offset(5, 2047, "ACKs of 255 at 2047");
+    send_reports(5, 0, 16);
+    expect_offset(5, -2033, "sixteen NACKs of 255");
+    send_reports(5, 0, 2);
+    expect_offset(5, -2048, "NACKs of 255 past -2048");
+
+    // largest steps landing exactly on each bound
+    send_report(6, 2, 1792);
+    send_reports(6, 1, 1);
+    expect_offset(6, 2047, "ACK of 255 onto 2047");
+    send_report(6, 2, -1793);
+    send_reports(6, 0, 1);
+    expect_offset(6, -2048, "NACK of 255 onto -2048");
+
+    // step 1
+    set_steps(1, 1);
+    send_report(7, 2, 2045);
+    send_reports(7, 1, 1);
+    expect_offset(7, 2046, "ACK of 1 below 2047");
+    send_reports(7, 1, 1);
+    expect_offset(7, 2047, "ACK of 1 onto 2047");
+    send_reports(7, 1, 2);
+    expect_offset(7, 2047, "ACKs of 1 at 2047");
+    send_report(7, 2, -2046);
+    send_reports(7, 0, 1);
+    expect_offset(7, -2047, "NACK of 1 above -2048");
+    send_reports(7, 0, 1);
+    expect_offset(7, -2048, "NACK of 1 onto -2048");
+    send_reports(7, 0, 2);
+    expect_offset(7, -2048, "NACKs of 1 at -2048");
+
+    // step 0 at each bound
+    set_steps(0, 0);
+    send_reports(7, 0, 1);
+    send_reports(7, 1, 1);
+    expect_offset(7, -2048, "ACK and NACK of 0 at -2048");
+    send_report(7, 2, 2047);
+    send_reports(7, 1, 1);
+    send_reports(7, 0, 1);
+    expect_offset(7, 2047, "ACK and NACK of 0 at 2047");
+
+    // set offset beyond, at and just inside each bound
+    set_and_expect(8, 2048, 2047);
+    set_and_expect(8, 2046, 2046);
+    set_and_expect(8, 3000, 2047);
+    set_and_expect(8, 4095, 2047);
+    set_and_expect(8, 2047, 2047);
+    set_and_expect(8, -2049, -2048);
+    set_and_expect(8, -2047, -2047);
+    set_and_expect(8, -2222, -2048);
+    set_and_expect(8, -4096, -2048);
+    set_and_expect(8, -2048, -2048);
+
+    // reports between the search read and the write-back
+    set_steps(255, 255);
+    reports_in_search(12, 2047, 1, 1792);
+    reports_in_search(13, -2048, 0, -1793);
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -1703,6 +1838,7 @@
       "ring":         test_ring();
       "resets":       test_resets();
       "workload":     test_workload();
+      "offsets":      test_offsets();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=feedback +seed=4",
       "+test=ring +seed=5",
       "+test=resets +seed=6",
-      "+test=workload +seed=7 +lanes=12"
+      "+test=workload +seed=7 +lanes=12",
+      "+test=offsets +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
