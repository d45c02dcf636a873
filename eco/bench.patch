--- a/tb/buhl_la_model.sv
+++ b/tb/buhl_la_model.sv
@@ -310,6 +310,7 @@
     int sequence_number;
     int rating [16];
     int total_1ss;
+    bit table_new;
     int total_2ss;
     int level [16];
   } la_record;
@@ -336,6 +337,7 @@
       d[160 + 6 * i +: 6] = r.level[i][5:0];
     end
     d[120:96]  = r.total_1ss[24:0];
+    d[121]     = r.table_new;
     d[153:128] = r.total_2ss[25:0];
     return d;
   endfunction
@@ -357,6 +359,7 @@
     r.offset = 0;
     r.sequence_number = 0;
     r.total_1ss = 0;
+    r.table_new = 1'b0;
     r.total_2ss = 0;
     for (int i = 0; i < 16; i++) begin
       r.rating[i] = 0;
@@ -383,9 +386,9 @@
     string text;
     names = '{"user", "scode", "error", "mcs_valid", "streams", "mcs", "mcs_1ss", "pass_1ss",
               "mcs_2ss", "pass_2ss", "cand_1ss", "cand_2ss", "offset", "sequence",
-              "total_1ss", "reserved[127:121]", "total_2ss", "reserved[159:154]"};
-    lsbs   = '{0, 6, 9, 10, 11, 12, 16, 20, 21, 25, 26, 30, 34, 47, 96, 121, 128, 154};
-    widths = '{6, 3, 1, 1, 1, 4, 4, 1, 4, 1, 4, 4, 13, 17, 25, 7, 26, 6};
+              "total_1ss", "table_new", "reserved[127:122]", "total_2ss", "reserved[159:154]"};
+    lsbs   = '{0, 6, 9, 10, 11, 12, 16, 20, 21, 25, 26, 30, 34, 47, 96, 121, 122, 128, 154};
+    widths = '{6, 3, 1, 1, 1, 4, 4, 1, 4, 1, 4, 4, 13, 17, 25, 1, 6, 26, 6};
     for (int i = 0; i < 16; i++) begin
       names.push_back($sformatf("rating[%0d]", i));
       lsbs.push_back(64 + 2 * i);
--- a/tb/buhl_la_env.sv
+++ b/tb/buhl_la_env.sv
@@ -67,6 +67,7 @@
   localparam int  WATCHDOG_CYCLES     = 40000;
   localparam int  CORE_RESET_MIN      = 16;
   localparam int  RING_RESET_MIN      = 8;
+  localparam int  CORE_WAITS_RING     = 4;
   localparam int  READY_AFTER_RELEASE = 67;
 
   // ===========================================================================
@@ -144,8 +145,15 @@
   bit         staged_known [128];
   la_table    tables [$];
   int         table_state [$];
-  int         table_floor = 0;
   int         table_definite = 0;
+
+  // Tables that the last searched record may have used. A record with
+  // table_new set moves to a newer one, and the first searched record after
+  // a core reset must carry it.
+  int         table_current [$];
+  bit         table_change_due = 1'b0;
+  bit         record_marks [$];
+
   int         offset_of [64];
   int         start_1ss_of [64];
   int         start_2ss_of [64];
@@ -221,6 +229,10 @@
   int records_invalid = 0;
   int records_two = 0;
   int records_new_table = 0;
+  int records_place_choices = 0;
+  int table_new_cases = 0;
+  int cut_commits_copied = 0;
+  int cut_commits_dropped = 0;
   int records_full_search = 0;
   int record_window_choices = 0;
   int ratings [3] = '{0, 0, 0};
@@ -274,6 +286,47 @@
   endtask
 
   // ===========================================================================
+  // Reset pins falling between edges
+  // ===========================================================================
+  // The handshake outputs of a domain hold from the fall of its reset pin to
+  // the next rising edge of its clock, in every run.
+  bit         core_fall_open = 1'b0;
+  logic [2:0] core_fall_held;
+  bit         ring_fall_open = 1'b0;
+  logic [1:0] ring_fall_held;
+  int         core_falls = 0;
+  int         ring_falls = 0;
+  int         high_at_fall [5] = '{0, 0, 0, 0, 0};
+
+  always @(negedge rst_n) begin
+    core_fall_held = {chan_tready, fb_ready, dec_tvalid};
+    core_fall_open = 1'b1;
+    core_falls++;
+    for (int i = 0; i < 3; i++) if (core_fall_held[2 - i] === 1'b1) high_at_fall[i]++;
+  end
+
+  always @(posedge clk) core_fall_open = 1'b0;
+
+  always @(chan_tready or fb_ready or dec_tvalid)
+    if (core_fall_open && {chan_tready, fb_ready, dec_tvalid} !== core_fall_held)
+      fail($sformatf("chan_tready/fb_ready/dec_tvalid changed from %b to %b after rst_n fell, before the next clk edge",
+                     core_fall_held, {chan_tready, fb_ready, dec_tvalid}));
+
+  always @(negedge ring_rst_n) begin
+    ring_fall_held = {ring_in_ready, ring_out_valid};
+    ring_fall_open = 1'b1;
+    ring_falls++;
+    for (int i = 0; i < 2; i++) if (ring_fall_held[1 - i] === 1'b1) high_at_fall[3 + i]++;
+  end
+
+  always @(posedge ring_clk) ring_fall_open = 1'b0;
+
+  always @(ring_in_ready or ring_out_valid)
+    if (ring_fall_open && {ring_in_ready, ring_out_valid} !== ring_fall_held)
+      fail($sformatf("ring_in_ready/ring_out_valid changed from %b to %b after ring_rst_n fell, before the next ring_clk edge",
+                     ring_fall_held, {ring_in_ready, ring_out_valid}));
+
+  // ===========================================================================
   // Core side sampling and driving
   // ===========================================================================
 
@@ -282,8 +335,8 @@
            || ring_flights.size() > 0 || ring_queue.size() > 0;
   endfunction
 
-  // Resets are asserted asynchronously, so no ready or valid may be high from
-  // the first edge of a reset.
+  // A reset rises on the first edge after its pin falls, so a transfer can
+  // still be made on that edge, and no ready or valid may be high after it.
   function automatic void core_reset_acted();
     bit commit_maybe;
     core_checks = 1'b1;
@@ -297,11 +350,13 @@
       start_2ss_of[u] = 0;
     end
     // only the staged table can become active after a core reset
+    table_current.delete();
+    table_current.push_back(tables.size() - 1);
+    table_change_due = 1'b1;
     if (tables.size() > 0) begin
       tables.push_back(staged.copy());
       table_state.push_back(TABLE_CONFIRMED);
-      table_floor = tables.size() - 1;
-      table_definite = table_floor;
+      table_definite = tables.size() - 1;
     end
     commit_maybe = pending_state != 0;
     foreach (ring_flights[i])
@@ -314,7 +369,7 @@
 
   function automatic void check_core_transfer(string port);
     progress_cycle = core_cycle;
-    if (core_reset_edges >= 1) fail($sformatf("%s transfer while the core is in reset", port));
+    if (core_reset_edges >= 2) fail($sformatf("%s transfer while the core is in reset", port));
     if (core_gate_closed) fail($sformatf("%s transfer after a core reset before any commit was requested", port));
   endfunction
 
@@ -332,9 +387,9 @@
 
     if ($isunknown({chan_tready, dec_tvalid, fb_ready}))
       fail($sformatf("core handshake unknown: chan_tready %b dec_tvalid %b fb_ready %b", chan_tready, dec_tvalid, fb_ready));
-    if (core_reset_edges >= 1 && (chan_tready || fb_ready))
+    if (core_reset_edges >= 2 && (chan_tready || fb_ready))
       fail($sformatf("core port ready in reset: chan_tready %b fb_ready %b", chan_tready, fb_ready));
-    if (core_reset_edges >= 1 && dec_tvalid) fail("dec_tvalid high in core reset");
+    if (core_reset_edges >= 2 && dec_tvalid) fail("dec_tvalid high in core reset");
 
     // Counting the first edge with rst_n high as edge 0, edges 0 and 1 release
     // the synchronizer and edges 2 to 65 make the 64 walk writes. A ready can
@@ -362,7 +417,7 @@
     dec_last_data = dec_tdata;
     if (dec_tvalid && dec_tready) begin
       progress_cycle = core_cycle;
-      if (core_reset_edges >= 1) fail("decision record leaves in reset");
+      if (core_reset_edges >= 2) fail("decision record leaves in reset");
       if ($isunknown(dec_tdata)) fail($sformatf("decision record with unknown bits: %h", dec_tdata));
       record_received(dec_tdata);
     end
@@ -382,8 +437,11 @@
     end
   endfunction
 
+  // With ring_rst_n low too, rst_n is held until the ring side has had
+  // CORE_WAITS_RING edges of its reset. Sample N + 1 follows edge N.
   function automatic void core_drive();
-    if (!rst_n && core_reset_hold && core_reset_edges >= core_reset_length) begin
+    if (!rst_n && core_reset_hold && core_reset_edges >= core_reset_length
+        && (ring_rst_n || ring_reset_edges > CORE_WAITS_RING)) begin
       rst_n = 1'b1;
       core_reset_hold = 1'b0;
       core_rise_ring = ring_cycle;
@@ -490,20 +548,63 @@
         expected[i].offsets.push_back(offset_of[number]);
   endfunction
 
+  // tables of a list whose decision gives the record, the first one's outcome
+  function automatic void tables_giving(la_expected entry, logic [255:0] got, int offset, int sequence_number,
+                                        int choices [$], ref int places [$], ref la_outcome found,
+                                        ref string difference);
+    la_outcome    outcome;
+    logic [255:0] want;
+    places.delete();
+    difference = "";
+    foreach (choices[i]) begin
+      outcome = decide(entry.user, tables[choices[i]], offset, start_1ss_of[entry.number], start_2ss_of[entry.number],
+                       sequence_number);
+      outcome.record.table_new = got[121];
+      want = pack_record(outcome.record);
+      if (got === want) begin
+        if (places.size() == 0) found = outcome;
+        places.push_back(choices[i]);
+      end else if (difference == "") begin
+        difference = $sformatf(" (table %0d)%s", choices[i], record_difference(got, want));
+      end
+    end
+  endfunction
+
+  // tables that a record may use: newer ones with table_new, else the last ones
+  function automatic void table_choices(bit mark, int min_table, ref int choices [$]);
+    int lowest;
+    choices.delete();
+    if (!mark) begin
+      foreach (table_current[i]) if (table_current[i] >= min_table) choices.push_back(table_current[i]);
+      return;
+    end
+    lowest = tables.size();
+    foreach (table_current[i]) if (table_current[i] < lowest) lowest = table_current[i];
+    for (int k = lowest + 1; k < tables.size(); k++)
+      if (table_state[k] != TABLE_VOID && k >= min_table) choices.push_back(k);
+  endfunction
+
   function automatic void record_received(logic [255:0] got);
     la_expected entry;
     la_outcome  outcome;
+    la_outcome  other;
     logic [255:0] want;
     int         sequence_number;
     int         offset;
-    int         first;
-    int         matched;
+    int         choices [$];
+    int         others [$];
+    int         places [$];
+    int         moved [$];
+    bit         mark;
     bit         allowed;
     string      difference;
+    string      unused;
 
     records_total++;
     record_cycles.push_back(core_cycle);
     record_times.push_back($realtime);
+    mark = got[121];
+    record_marks.push_back(mark);
     if (expected.size() == 0) begin
       fail($sformatf("record with no user outstanding: %h", got));
       return;
@@ -540,25 +641,46 @@
     end
     if (entry.offsets.size() > 1) record_window_choices++;
 
-    first = table_floor > entry.min_table ? table_floor : entry.min_table;
-    matched = -1;
-    difference = "";
-    for (int k = first; k < tables.size() && matched < 0; k++) begin
-      if (table_state[k] == TABLE_VOID) continue;
-      outcome = decide(entry.user, tables[k], offset, start_1ss_of[entry.number], start_2ss_of[entry.number],
-                       sequence_number);
-      want = pack_record(outcome.record);
-      if (got === want) matched = k;
-      else if (difference == "") difference = $sformatf(" (table %0d)%s", k, record_difference(got, want));
+    // table_new places the copy
+    if (!mark && table_change_due) begin
+      fail($sformatf("first searched record after a core reset (user %0d, sequence %0d) carries table_new 0",
+                     entry.number, sequence_number));
+      return;
+    end
+    table_choices(mark, entry.min_table, choices);
+    if (choices.size() == 0 && mark) begin
+      fail($sformatf("record of user %0d (sequence %0d) carries table_new, but no commit was taken after table %0d of the records before it",
+                     entry.number, sequence_number, table_current[0]));
+      return;
     end
-    if (matched < 0) begin
-      fail($sformatf("record of user %0d, scode %0d, sequence %0d, start %0d/%0d, tables %0d to %0d:%s",
-                     entry.number, entry.scode, sequence_number, start_1ss_of[entry.number],
-                     start_2ss_of[entry.number], first, tables.size() - 1, difference));
+    if (choices.size() == 0) begin
+      fail($sformatf("record of user %0d (sequence %0d) carries table_new 0, but table %0d was committed before its first beat and no record has carried table_new since",
+                     entry.number, sequence_number, entry.min_table));
       return;
     end
-    if (matched > table_floor) records_new_table++;
-    table_floor = matched;
+
+    // Every table that gives the record stays possible for the next one.
+    tables_giving(entry, got, offset, sequence_number, choices, places, outcome, difference);
+    if (places.size() == 0) begin
+      // the other value of the bit, to tell a misplaced bit from a wrong record
+      table_choices(!mark, entry.min_table, others);
+      got[121] = !mark;
+      tables_giving(entry, got, offset, sequence_number, others, moved, other, unused);
+      if (moved.size() > 0)
+        fail($sformatf("record of user %0d (sequence %0d) carries table_new %0d, but it was decided on table %0d, which needs table_new %0d",
+                       entry.number, sequence_number, mark, moved[0], !mark));
+      else
+        fail($sformatf("record of user %0d, scode %0d, sequence %0d, start %0d/%0d, table_new %0d, tables %0d to %0d:%s",
+                       entry.number, entry.scode, sequence_number, start_1ss_of[entry.number],
+                       start_2ss_of[entry.number], mark, choices[0], choices[choices.size() - 1], difference));
+      return;
+    end
+    if (mark) begin
+      records_new_table++;
+      table_change_due = 1'b0;
+    end
+    if (places.size() > 1) records_place_choices++;
+    table_current = places;
     start_1ss_of[entry.number] = outcome.start_1ss;
     start_2ss_of[entry.number] = outcome.start_2ss;
     last_record = outcome.record;
@@ -584,6 +706,10 @@
     pending_state = 0;
     unlocked_known = 1'b0;
     ring_hold_armed = 1'b0;
+
+    // A commit not yet seen complete may have been cut before its copy.
+    for (int k = table_definite + 1; k < tables.size(); k++)
+      if (table_state[k] == TABLE_CONFIRMED) table_state[k] = TABLE_POSSIBLE;
   endfunction
 
   function automatic bit is_commit_write(logic [63:0] word);
@@ -605,8 +731,8 @@
 
     if ($isunknown({ring_in_ready, ring_out_valid}))
       fail($sformatf("ring handshake unknown: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
-    if (ring_reset_edges >= 1 && ring_in_ready) fail("ring_in_ready high in ring reset");
-    if (ring_reset_edges >= 1 && ring_out_valid) fail("ring_out_valid high in ring reset");
+    if (ring_reset_edges >= 2 && ring_in_ready) fail("ring_in_ready high in ring reset");
+    if (ring_reset_edges >= 2 && ring_out_valid) fail("ring_out_valid high in ring reset");
 
     // The first two edges after the release belong to the synchronizer.
     if (ring_reset_edges == 0 && ring_cycle - ring_release_cycle < 2 && ring_in_ready)
@@ -1494,6 +1620,60 @@
     end
   endtask
 
+  // Each reset pin falls inside a clock phase while every handshake output of
+  // its domain is high: a record held by dec_tready with both readies up, an
+  // empty station, and a station holding a word with ring_out_ready low.
+  task automatic reset_between_edges();
+    logic [31:0] status;
+    longint      limit;
+    int          high_before [5];
+
+    high_before = high_at_fall;
+    dec_stall = 1'b1;
+    chan_queue.push_back(make_user(random_range(0, 63), 0, 0));
+    limit = core_cycle + 20000;
+    while (!(dec_tvalid && chan_tready && fb_ready && !chan_active)) begin
+      @(negedge clk);
+      if (core_cycle > limit) fail("no record held with chan_tready and fb_ready high");
+    end
+    @(negedge clk);
+    #(clk_low_ns / 2.0);
+    rst_n = 1'b0;
+    core_reset_length = CORE_RESET_MIN;
+    core_reset_hold = 1'b1;
+    core_resets++;
+    core_fall_ring = ring_cycle;
+    dec_stall = 1'b0;
+    wait_resets_released();
+    ring_settle(status);
+    commit_table();
+
+    ring_wait_idle();
+    @(negedge ring_clk);
+    #(2.0 + 0.1 * random_range(0, 18));
+    ring_reset_now(RING_RESET_MIN);
+    wait_resets_released();
+    ring_settle(status);
+
+    ring_ready_percent = 0;
+    ring_queue.push_back(passing_word());
+    limit = ring_cycle + 100;
+    while (!ring_out_valid) begin
+      @(negedge ring_clk);
+      if (ring_cycle > limit) fail("no ring word held at ring_out");
+    end
+    @(negedge ring_clk);
+    #(2.0 + 0.1 * random_range(0, 18));
+    ring_reset_now(RING_RESET_MIN);
+    ring_ready_percent = 100;
+    wait_resets_released();
+    ring_settle(status);
+
+    for (int i = 0; i < 5; i++)
+      if (high_at_fall[i] == high_before[i])
+        fail($sformatf("handshake output %0d was not high when its reset pin fell", i));
+  endtask
+
   task automatic test_resets();
     la_table     table_value;
     logic [31:0] status;
@@ -1509,6 +1689,7 @@
     start_up(table_value);
     wait_records(200000);
     $display("ring word taken %0d ring cycles after the ring reset ended", ring_release_latency);
+    reset_between_edges();
 
     // stored words that a core reset must clear
     for (int u = 40; u < 44; u++) begin
@@ -1779,6 +1960,217 @@
   endtask
 
   // ===========================================================================
+  // Record bit table_new
+  // ===========================================================================
+
+  // table_new of the records from one on, as 0, 1 or ? for either
+  task automatic expect_marks(int first, string want, string step);
+    string got;
+    bit    same;
+    got = "";
+    for (int i = first; i < record_marks.size(); i++) got = {got, record_marks[i] ? "1" : "0"};
+    same = got.len() == want.len();
+    for (int i = 0; i < want.len() && same; i++)
+      if (want.getc(i) != "?" && want.getc(i) != got.getc(i)) same = 1'b0;
+    if (!same) fail($sformatf("%s: table_new of the records from record %0d on is %s, expected %s", step, first, got, want));
+    table_new_cases++;
+  endtask
+
+  function automatic la_table open_table();
+    la_table table_value;
+    table_value = make_table();
+    for (int s = 0; s < 2; s++) for (int m = 0; m < 14; m++) table_value.threshold[s][m] = 'h3ff_ffff;
+    return table_value;
+  endfunction
+
+  // COMMIT that must be taken, without waiting for the copy
+  task automatic commit_request();
+    logic [63:0] answer;
+    bit          lost;
+    ring_access(1'b1, ADDRESS_COMMIT, 1, answer, lost);
+    if (lost || answer[42:41] != 2'd0) fail($sformatf("COMMIT answered %h with no commit pending", answer));
+  endtask
+
+  task automatic commit_done();
+    logic [31:0] status;
+    ring_settle(status);
+    if (!status[1]) fail("the active table is not valid after a commit completed");
+  endtask
+
+  // New one-stream calibrations, so that a record shows whether a copy took them.
+  task automatic stage_calibrations();
+    int base;
+    base = random_range(-2500, 2500);
+    for (int m = 0; m < 14; m++)
+      ring_queue.push_back(ring_word(0, 1'b0, 1'b1, m, 32'(saturate16(base + 150 * m + random_range(-60, 60)))));
+    ring_wait_idle();
+  endtask
+
+  task automatic core_reset_released();
+    core_reset_now(CORE_RESET_MIN);
+    wait_resets_released();
+    wait_core(150);
+  endtask
+
+  task automatic test_table_new();
+    logic [31:0] status;
+    logic [63:0] answer;
+    bit          lost;
+    int          first;
+    int          span;
+    bit          recommit;
+
+    start_up(make_table());
+    first = record_marks.size();
+    chan_queue.push_back(make_user(0, 1, 0));
+    chan_queue.push_back(make_user(1, 1, 0));
+    wait_records(200000);
+    expect_marks(first, "10", "first users after power-up");
+
+    // Back-to-back users of 16 subchannels search 28 candidates each. The
+    // COMMIT is taken early in the second one's search, so the third carries
+    // the bit.
+    load_table(open_table());
+    commit_table();
+    load_table(open_table());
+    first = record_marks.size();
+    for (int u = 20; u < 24; u++) chan_queue.push_back(make_user(u, 4, 0));
+    while (record_marks.size() == first || chan_queue.size() > 1) wait_core(1);
+    wait_core(200);
+    commit_request();
+    commit_done();
+    wait_records(200000);
+    expect_marks(first, "1010", "commit between two users under full traffic");
+
+    // Two records queued, one held by the rating and one user waiting for its
+    // hand-off keep the search off the boundary until dec_tready rises.
+    load_table(make_table());
+    dec_stall = 1'b1;
+    first = record_marks.size();
+    for (int u = 30; u < 36; u++) chan_queue.push_back(make_user(u, 0, 0));
+    while (chan_queue.size() > 0 || chan_active) wait_core(16);
+    wait_core(3000);
+    commit_request();
+    repeat (40) @(negedge ring_clk);
+    ring_access(1'b0, ADDRESS_STATUS, 0, answer, lost);
+    if (lost || !answer[0]) fail($sformatf("a commit completed behind a full record queue: STATUS %h", answer[31:0]));
+    dec_stall = 1'b0;
+    commit_done();
+    wait_records(200000);
+    expect_marks(first, "000010", "commit while the record queue is full and dec_tready is low");
+
+    // error users between a copy and the next searched user
+    load_table(make_table());
+    commit_table();
+    first = record_marks.size();
+    chan_queue.push_back(make_malformed(40, 1));
+    chan_queue.push_back(make_malformed(41, 3));
+    chan_queue.push_back(make_user(42, 1, 0));
+    chan_queue.push_back(make_malformed(43, 2));
+    chan_queue.push_back(make_user(44, 1, 0));
+    wait_records(200000);
+    expect_marks(first, "00100", "commit before two error users and a searched user");
+
+    // two copies before one searched user
+    load_table(make_table());
+    commit_table();
+    load_table(make_table());
+    commit_table();
+    first = record_marks.size();
+    chan_queue.push_back(make_user(45, 2, 0));
+    chan_queue.push_back(make_user(46, 2, 0));
+    wait_records(200000);
+    expect_marks(first, "10", "two commits before one searched user");
+
+    // core reset after a copy, before any record and in mid-user
+    load_table(make_table());
+    commit_table();
+    core_reset_released();
+    load_table(make_table());
+    first = record_marks.size();
+    commit_table();
+    chan_queue.push_back(make_user(47, 1, 0));
+    chan_queue.push_back(make_user(48, 1, 0));
+    wait_records(200000);
+    expect_marks(first, "10", "core reset after a copy and before any record");
+
+    load_table(make_table());
+    commit_table();
+    chan_queue.push_back(make_user(49, 4, 0));
+    while (!chan_active || chan_beat < 300) wait_core(1);
+    core_reset_released();
+    first = record_marks.size();
+    commit_table();
+    chan_queue.push_back(make_malformed(50, 1));
+    chan_queue.push_back(make_user(51, 1, 0));
+    chan_queue.push_back(make_user(52, 1, 0));
+    wait_records(200000);
+    expect_marks(first, "010", "first searched user after a core reset in mid-user and its commit");
+
+    // COMMIT pending at a core reset, a user offered from the first cycle after it
+    load_table(make_table());
+    commit_accept_core = -1;
+    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
+    while (commit_accept_core < 0) @(negedge clk);
+    core_reset_now(CORE_RESET_MIN);
+    first = record_marks.size();
+    chan_queue.push_back(make_user(53, 1, 0));
+    chan_queue.push_back(make_user(54, 1, 0));
+    wait_resets_released();
+    wait_records(200000);
+    commit_done();
+    expect_marks(first, "10", "commit pending at a core reset, user in the first cycle after it");
+
+    // COMMIT in the first ring cycle after a ring reset, refused or taken
+    load_table(make_table());
+    ring_reset_now(RING_RESET_MIN);
+    ring_access(1'b1, ADDRESS_COMMIT, 1, answer, lost);
+    if (lost || answer[42:41] != 2'd0) commit_table();
+    commit_done();
+    first = record_marks.size();
+    chan_queue.push_back(make_user(55, 1, 0));
+    chan_queue.push_back(make_user(56, 1, 0));
+    wait_records(200000);
+    expect_marks(first, "10", "COMMIT in the first ring cycle after a ring reset");
+
+    // ring reset in each core cycle of a commit handshake, recommitted or not
+    ring_settle(status);
+    commit_accept_core = -1;
+    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
+    while (commit_accept_core < 0) @(negedge clk);
+    span = core_cycle;
+    commit_done();
+    span = int'(core_cycle - span) + 24;
+    first = record_marks.size();
+    chan_queue.push_back(make_user(57, 0, 0));
+    wait_records(200000);
+    expect_marks(first, "1", "commit before the ring reset sweep");
+    $display("ring reset sweep over %0d core cycles of a commit handshake", span);
+    for (int delay = 0; delay <= span; delay += sweep_step) begin
+      recommit = delay % 2 == 1;
+      ring_settle(status);
+      stage_calibrations();
+      commit_accept_core = -1;
+      ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
+      while (commit_accept_core < 0) @(negedge clk);
+      while (core_cycle < commit_accept_core + delay) @(negedge clk);
+      ring_reset_now(RING_RESET_MIN);
+      wait_resets_released();
+      ring_settle(status);
+      if (recommit) commit_table();
+      first = record_marks.size();
+      chan_queue.push_back(make_user(random_range(0, 63), 0, 0));
+      wait_records(200000);
+      expect_marks(first, recommit ? "1" : "?", $sformatf("ring reset %0d core cycles into a commit handshake", delay));
+      if (!recommit && record_marks[first]) cut_commits_copied++;
+      if (!recommit && !record_marks[first]) cut_commits_dropped++;
+    end
+    $display("commits cut by a ring reset: %0d copied, %0d dropped", cut_commits_copied, cut_commits_dropped);
+    if (cut_commits_copied == 0 || cut_commits_dropped == 0)
+      fail("the ring reset sweep did not cut a commit both before and after its copy");
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -1839,6 +2231,7 @@
       "resets":       test_resets();
       "workload":     test_workload();
       "offsets":      test_offsets();
+      "table_new":    test_table_new();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1846,15 +2239,18 @@
     wait_core(100);
     if (expected.size() != 0) fail($sformatf("%0d records never arrived", expected.size()));
     if (finished) $finish;
-    $display("records %0d: %0d errors, %0d without MCS, %0d two-stream, %0d full searches, %0d on a newer table, %0d with a choice of offset",
-             records_total, records_error, records_invalid, records_two, records_full_search, records_new_table,
-             record_window_choices);
+    $display("records %0d: %0d errors, %0d without MCS, %0d two-stream, %0d full searches, %0d with a choice of offset",
+             records_total, records_error, records_invalid, records_two, records_full_search, record_window_choices);
+    $display("table_new: %0d records carry it, %0d fit more than one table, %0d cases checked by position",
+             records_new_table, records_place_choices, table_new_cases);
     $display("ratings 0/1/2: %0d/%0d/%0d (%0d met MCS 0 without an MCS), reports %0d, ring words %0d (%0d refused), unlisted status 0/2: %0d/%0d",
              ratings[0], ratings[1], ratings[2], ratings_without_mcs, reports_total, ring_words_total, ring_refused,
              ring_unlisted_status[0], ring_unlisted_status[2]);
     $display("resets acted: core %0d, ring %0d; STATUS read in a core reset %0d; offsets saturated %0d; %0d core cycles",
              core_reset_total, ring_reset_total, status_in_reset, offset_saturated, core_cycle);
     $display("first ready after a core reset: %0d cycles at the soonest", ready_latency_least);
+    $display("reset pins watched to the next edge: rst_n %0d, ring_rst_n %0d; high at the fall: chan_tready %0d fb_ready %0d dec_tvalid %0d ring_in_ready %0d ring_out_valid %0d",
+             core_falls, ring_falls, high_at_fall[0], high_at_fall[1], high_at_fall[2], high_at_fall[3], high_at_fall[4]);
     finished = 1'b1;
     $display("BENCH PASS");
     $finish;
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=ring +seed=5 +period_ns=0.8",
       "+test=resets +seed=6 +period_ns=0.8",
       "+test=workload +seed=7 +lanes=12 +period_ns=0.8",
-      "+test=offsets +seed=9 +period_ns=0.8"
+      "+test=offsets +seed=9 +period_ns=0.8",
+      "+test=table_new +seed=10 +period_ns=0.8"
     ]
   },
   "spec": "doc/specification.rst",
