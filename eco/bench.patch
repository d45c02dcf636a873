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
@@ -144,8 +144,15 @@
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
@@ -221,6 +228,10 @@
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
@@ -297,11 +308,13 @@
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
@@ -490,20 +503,63 @@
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
@@ -540,25 +596,46 @@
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
     end
-    if (matched < 0) begin
-      fail($sformatf("record of user %0d, scode %0d, sequence %0d, start %0d/%0d, tables %0d to %0d:%s",
-                     entry.number, entry.scode, sequence_number, start_1ss_of[entry.number],
-                     start_2ss_of[entry.number], first, tables.size() - 1, difference));
+    table_choices(mark, entry.min_table, choices);
+    if (choices.size() == 0 && mark) begin
+      fail($sformatf("record of user %0d (sequence %0d) carries table_new, but no commit was taken after table %0d of the records before it",
+                     entry.number, sequence_number, table_current[0]));
       return;
     end
-    if (matched > table_floor) records_new_table++;
-    table_floor = matched;
+    if (choices.size() == 0) begin
+      fail($sformatf("record of user %0d (sequence %0d) carries table_new 0, but table %0d was committed before its first beat and no record has carried table_new since",
+                     entry.number, sequence_number, entry.min_table));
+      return;
+    end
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
@@ -584,6 +661,10 @@
     pending_state = 0;
     unlocked_known = 1'b0;
     ring_hold_armed = 1'b0;
+
+    // A commit not yet seen complete may have been cut before its copy.
+    for (int k = table_definite + 1; k < tables.size(); k++)
+      if (table_state[k] == TABLE_CONFIRMED) table_state[k] = TABLE_POSSIBLE;
   endfunction
 
   function automatic bit is_commit_write(logic [63:0] word);
@@ -1779,6 +1860,217 @@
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
 
@@ -1839,6 +2131,7 @@
       "resets":       test_resets();
       "workload":     test_workload();
       "offsets":      test_offsets();
+      "table_new":    test_table_new();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1846,9 +2139,10 @@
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
