// =============================================================================
// buhl_la_env.sv : clocks, stimulus and checking around the predictor
// =============================================================================
module buhl_la_env
  import buhl_la_model_pkg::*;
(
  output logic         clk,
  output logic         rst_n,
  output logic         ring_clk,
  output logic         ring_rst_n,
  output logic         chan_tvalid,
  input  logic         chan_tready,
  output logic [127:0] chan_tdata,
  output logic         chan_tlast,
  input  logic         dec_tvalid,
  output logic         dec_tready,
  input  logic [255:0] dec_tdata,
  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [31:0]  fb_data,
  output logic         ring_in_valid,
  input  logic         ring_in_ready,
  output logic [63:0]  ring_in_data,
  input  logic         ring_out_valid,
  output logic         ring_out_ready,
  input  logic [63:0]  ring_out_data,
  output logic         scan_en,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out
);

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  // user between its first beat and its record
  class la_expected;
    la_user user;
    int     number;
    int     scode;
    bit     error;
    bit     window_open;
    int     offsets [$];
    int     min_table;
  endclass

  // ring word between ring_in and ring_out
  class la_flight;
    logic [63:0] word;
    longint      accepted;
    int          core_resets;
    int          table_index;
  endclass

  // A COMMIT in flight may or may not take effect, so its table snapshot stays
  // possible until the answer confirms or voids it.
  localparam int TABLE_POSSIBLE  = 0;
  localparam int TABLE_CONFIRMED = 1;
  localparam int TABLE_VOID      = 2;

  localparam int ADDRESS_STEP   = 'h40;
  localparam int ADDRESS_COMMIT = 'h48;
  localparam int ADDRESS_STATUS = 'h49;

  localparam real RING_HALF_NS        = 5.0;
  localparam real RING_LEAD_NS        = 1.0;
  localparam int  WATCHDOG_CYCLES     = 40000;
  localparam int  CORE_RESET_MIN      = 16;
  localparam int  RING_RESET_MIN      = 8;
  localparam int  READY_AFTER_RELEASE = 67;

  // ===========================================================================
  // Settings and random numbers
  // ===========================================================================

  string  test_name = "random";
  int     seed = 1;
  real    period_ns = 0.889;
  int     lanes = 0;
  int     user_total = 0;
  int     sweep_step = 1;
  longint cycle_limit = 4000000;
  real    clk_high_ns = 0.444;
  real    clk_low_ns = 0.445;
  real    core_lead_ns = 0.1;
  bit     finished = 1'b0;

  // idle window of the workload, zero until each bound is known
  real    idle_from_ns = 0.0;
  real    idle_to_ns = 0.0;

  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < 32'(percent);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic int random_signed(int bits);
    return int'(random_word() & ((32'd1 << bits) - 1)) - (1 << (bits - 1));
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    finished = 1'b1;
    $display("ERROR at %.3f ns (test %s, seed %0d): %s", $realtime, test_name, seed, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  // core side
  longint core_cycle = 0;
  int     core_reset_edges = 0;
  bit     core_reset_hold = 1'b1;
  int     core_reset_length = CORE_RESET_MIN;
  longint core_release_cycle = -100000;
  bit     core_ready_seen = 1'b1;
  int     ready_latency_least = 0;
  int     core_resets = 0;
  bit     core_checks = 1'b0;
  bit     core_gate_closed = 1'b1;
  longint progress_cycle = 0;

  // reference state
  la_table    staged;
  bit         staged_known [128];
  la_table    tables [$];
  int         table_state [$];
  int         table_floor = 0;
  int         table_definite = 0;
  int         offset_of [64];
  int         start_1ss_of [64];
  int         start_2ss_of [64];
  la_expected expected [$];
  int         record_count = 0;
  la_record   last_record;
  int         last_offset = 0;

  // channel driver
  // Flags track the user on the port rather than a null test of chan_user,
  // because Verilator 5.046 drops that test when it instruments line coverage.
  la_user     chan_queue [$];
  la_user     chan_user;
  la_expected chan_entry;
  bit         chan_active = 1'b0;
  bit         chan_entry_open = 1'b0;
  int         chan_beat = 0;
  bit         chan_taken = 1'b0;
  int         chan_gap_percent = 0;
  bit         chan_pause = 1'b0;

  // decision monitor
  int           dec_ready_percent = 100;
  bit           dec_stall = 1'b0;
  bit           dec_hold_armed = 1'b0;
  logic [255:0] dec_last_data = '0;
  longint       record_cycles [$];
  real          record_times [$];
  real          last_beat_time = 0.0;
  longint       last_beat_cycle = 0;

  // feedback driver
  logic [31:0] fb_queue [$];
  bit          fb_taken = 1'b0;
  int          fb_gap_percent = 0;

  // ring side
  longint      ring_cycle = 0;
  int          ring_reset_edges = 0;
  bit          ring_reset_hold = 1'b1;
  int          ring_reset_length = RING_RESET_MIN;
  bit          ring_checks = 1'b0;
  bit          ring_window = 1'b0;
  logic [63:0] ring_queue [$];
  bit          ring_taken = 1'b0;
  int          ring_gap_percent = 0;
  int          ring_ready_percent = 100;
  la_flight    ring_flights [$];
  logic [63:0] ring_answers [int];
  bit          ring_lost [int];
  int          ring_tag = 1;
  bit          ring_hold_armed = 1'b0;
  logic [63:0] ring_last_out = '0;
  longint      ring_accept_deadline = -1;
  longint      ring_release_cycle = 0;
  int          ring_release_latency = 0;
  longint      commit_accept_core = -1;

  // what the ring side is known to hold
  // A commit is certainly pending only up to three ring cycles after its
  // COMMIT write, since the handshake cannot finish sooner. After that only a
  // STATUS or COMMIT read settles it.
  int          pending_state = 0;
  longint      pending_sure_until = -1;
  bit          unlocked_known = 1'b0;
  bit          valid_known = 1'b0;
  longint      core_fall_ring = -1000;
  longint      core_rise_ring = -1000;

  // counts for the summary
  int records_total = 0;
  int records_error = 0;
  int records_invalid = 0;
  int records_two = 0;
  int records_new_table = 0;
  int records_full_search = 0;
  int record_window_choices = 0;
  int ratings [3] = '{0, 0, 0};
  int ratings_without_mcs = 0;
  int reports_total = 0;
  int ring_words_total = 0;
  int ring_refused = 0;
  int ring_unlisted_status [4] = '{0, 0, 0, 0};
  int core_reset_total = 0;
  int ring_reset_total = 0;
  int offset_saturated = 0;
  int status_in_reset = 0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Outputs are sampled a quarter period before the rising edge and inputs
  // change on the falling edge, so no bench action shares a time step with an
  // edge the design samples.
  task automatic core_clock_loop();
    #(clk_low_ns - core_lead_ns - 0.1);
    forever begin
      core_sample();
      #(core_lead_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      core_drive();
      #(clk_low_ns - core_lead_ns);
    end
  endtask

  // The window flag stays up 50 ps past the edge, so a reset asserted from the
  // core side never lands between a ring sample and the edge it describes.
  task automatic ring_clock_loop();
    #(1.37);

    forever begin
      ring_drive();
      #(RING_HALF_NS - RING_LEAD_NS);
      ring_sample();
      ring_window = 1'b1;
      #(RING_LEAD_NS);
      ring_clk = 1'b1;
      #(0.05);
      ring_window = 1'b0;
      #(RING_HALF_NS - 0.05);
      ring_clk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Core side sampling and driving
  // ===========================================================================

  function automatic bit core_busy();
    return expected.size() > 0 || chan_queue.size() > 0 || chan_active || fb_queue.size() > 0
           || ring_flights.size() > 0 || ring_queue.size() > 0;
  endfunction

  // Resets are asserted asynchronously, so no ready or valid may be high from
  // the first edge of a reset.
  function automatic void core_reset_acted();
    bit commit_maybe;
    core_checks = 1'b1;
    core_reset_total++;
    expected.delete();
    chan_entry_open = 1'b0;
    record_count = 0;
    for (int u = 0; u < 64; u++) begin
      offset_of[u] = 0;
      start_1ss_of[u] = 0;
      start_2ss_of[u] = 0;
    end
    // only the staged table can become active after a core reset
    if (tables.size() > 0) begin
      tables.push_back(staged.copy());
      table_state.push_back(TABLE_CONFIRMED);
      table_floor = tables.size() - 1;
      table_definite = table_floor;
    end
    commit_maybe = pending_state != 0;
    foreach (ring_flights[i])
      if (ring_flights[i].word[43] == 1'b0 && ring_flights[i].word[46:44] == 3'd0
          && ring_flights[i].word[40] && ring_flights[i].word[39:32] == 8'(ADDRESS_COMMIT))
        commit_maybe = 1'b1;
    core_gate_closed = !commit_maybe;
    valid_known = 1'b0;
  endfunction

  function automatic void check_core_transfer(string port);
    progress_cycle = core_cycle;
    if (core_reset_edges >= 1) fail($sformatf("%s transfer while the core is in reset", port));
    if (core_gate_closed) fail($sformatf("%s transfer after a core reset before any commit was requested", port));
  endfunction

  function automatic void core_sample();
    core_cycle++;
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 2) core_reset_acted();
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      core_release_cycle = core_cycle;
      core_ready_seen = 1'b0;
    end
    if (!core_checks || finished) return;

    if ($isunknown({chan_tready, dec_tvalid, fb_ready}))
      fail($sformatf("core handshake unknown: chan_tready %b dec_tvalid %b fb_ready %b", chan_tready, dec_tvalid, fb_ready));
    if (core_reset_edges >= 1 && (chan_tready || fb_ready))
      fail($sformatf("core port ready in reset: chan_tready %b fb_ready %b", chan_tready, fb_ready));
    if (core_reset_edges >= 1 && dec_tvalid) fail("dec_tvalid high in core reset");

    // Counting the first edge with rst_n high as edge 0, edges 0 and 1 release
    // the synchronizer and edges 2 to 65 make the 64 walk writes. A ready can
    // rise on edge 66 at the soonest, which is seen from sample 67.
    if (core_reset_edges == 0 && core_cycle - core_release_cycle < READY_AFTER_RELEASE && (chan_tready || fb_ready))
      fail($sformatf("chan_tready %b fb_ready %b only %0d cycles after the core reset ended", chan_tready, fb_ready,
                     core_cycle - core_release_cycle));
    if (core_reset_edges == 0 && !core_ready_seen && (chan_tready || fb_ready)) begin
      core_ready_seen = 1'b1;
      if (ready_latency_least == 0 || core_cycle - core_release_cycle < ready_latency_least)
        ready_latency_least = int'(core_cycle - core_release_cycle);
    end

    // channel beat
    if (chan_tvalid && chan_tready) begin
      check_core_transfer("channel");
      chan_taken = 1'b1;
      if (core_reset_edges == 0) chan_beat_taken();
    end

    // decision record
    if (dec_hold_armed && rst_n && (dec_tvalid !== 1'b1 || dec_tdata !== dec_last_data))
      fail("a decision record changed or was withdrawn before it was taken");
    dec_hold_armed = dec_tvalid && !dec_tready && rst_n && core_reset_edges == 0;
    dec_last_data = dec_tdata;
    if (dec_tvalid && dec_tready) begin
      progress_cycle = core_cycle;
      if (core_reset_edges >= 1) fail("decision record leaves in reset");
      if ($isunknown(dec_tdata)) fail($sformatf("decision record with unknown bits: %h", dec_tdata));
      record_received(dec_tdata);
    end

    // feedback report
    if (fb_valid && fb_ready) begin
      check_core_transfer("feedback");
      fb_taken = 1'b1;
      if (core_reset_edges == 0) report_taken(fb_data);
    end

    // watchdog
    if ((core_cycle & 1023) == 0) begin
      if (core_busy() && core_cycle - progress_cycle > WATCHDOG_CYCLES)
        fail($sformatf("no transfer on any port for %0d cycles with work outstanding", core_cycle - progress_cycle));
      if (core_cycle > cycle_limit) fail("the test ran past its cycle limit");
    end
  endfunction

  function automatic void core_drive();
    if (!rst_n && core_reset_hold && core_reset_edges >= core_reset_length) begin
      rst_n = 1'b1;
      core_reset_hold = 1'b0;
      core_rise_ring = ring_cycle;
    end

    // channel
    if (!rst_n) begin
      chan_active = 1'b0;
      chan_entry_open = 1'b0;
      chan_tvalid = 1'b0;
      chan_taken = 1'b0;
    end else begin
      if (chan_taken) begin
        chan_taken = 1'b0;
        chan_tvalid = 1'b0;
        chan_beat++;
        if (chan_beat >= chan_user.beat_data.size()) begin
          chan_active = 1'b0;
          chan_entry_open = 1'b0;
        end
      end
      if (!chan_tvalid) begin
        if (!chan_active && !chan_pause && chan_queue.size() > 0) begin
          chan_user = chan_queue.pop_front();
          chan_active = 1'b1;
          chan_beat = 0;
        end
        if (chan_active && (chan_gap_percent == 0 || !chance(chan_gap_percent))) begin
          chan_tvalid = 1'b1;
          chan_tdata = chan_user.beat_data[chan_beat];
          chan_tlast = chan_user.beat_last[chan_beat];
        end else if (chan_gap_percent != 0) begin
          chan_tdata = random_beat();
          chan_tlast = chance(50);
        end
      end
    end

    // decision ready
    dec_tready = dec_stall ? 1'b0 : dec_ready_percent >= 100 ? 1'b1 : chance(dec_ready_percent);

    // feedback, with a report cut off by a reset offered again after it
    if (!rst_n) begin
      if (fb_valid && !fb_taken) fb_queue.push_front(fb_data);
      fb_valid = 1'b0;
      fb_taken = 1'b0;
    end else begin
      if (fb_taken) begin
        fb_taken = 1'b0;
        fb_valid = 1'b0;
      end
      if (!fb_valid && fb_queue.size() > 0 && (fb_gap_percent == 0 || !chance(fb_gap_percent))) begin
        fb_data = fb_queue.pop_front();
        fb_valid = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Channel, record and report checking
  // ===========================================================================

  function automatic void chan_beat_taken();
    if (chan_beat == 0) begin
      chan_entry = new();
      chan_entry.user = chan_user;
      chan_entry.number = chan_user.beat_data[0][5:0];
      chan_entry.scode = chan_user.beat_data[0][8:6];
      chan_entry.error = chan_user.malformed;
      chan_entry.window_open = 1'b0;
      chan_entry.min_table = table_definite;
      expected.push_back(chan_entry);
      chan_entry_open = 1'b1;
    end
    if (chan_entry_open && !chan_user.malformed && chan_beat == chan_user.beat_data.size() - 1) begin
      chan_entry.window_open = 1'b1;
      chan_entry.offsets.push_back(offset_of[chan_entry.number]);
      last_beat_time = $realtime;
      last_beat_cycle = core_cycle;
    end
  endfunction

  function automatic la_table newest_table();
    for (int k = tables.size() - 1; k >= 0; k--)
      if (table_state[k] != TABLE_VOID) return tables[k];
    return staged;
  endfunction

  function automatic void report_taken(logic [31:0] data);
    int number;
    int op;
    number = data[5:0];
    op = data[7:6];
    reports_total++;
    if (op == 3) begin
      start_1ss_of[number] = data[11:8];
      start_2ss_of[number] = data[15:12];
      return;
    end
    offset_of[number] = report_offset(offset_of[number], op, int'(data[20:8]), newest_table());
    if (op < 2 && (offset_of[number] == OFFSET_MAX || offset_of[number] == OFFSET_MIN)) offset_saturated++;
    foreach (expected[i])
      if (expected[i].number == number && expected[i].window_open)
        expected[i].offsets.push_back(offset_of[number]);
  endfunction

  function automatic void record_received(logic [255:0] got);
    la_expected entry;
    la_outcome  outcome;
    logic [255:0] want;
    int         sequence_number;
    int         offset;
    int         first;
    int         matched;
    bit         allowed;
    string      difference;

    records_total++;
    record_cycles.push_back(core_cycle);
    record_times.push_back($realtime);
    if (expected.size() == 0) begin
      fail($sformatf("record with no user outstanding: %h", got));
      return;
    end
    entry = expected.pop_front();
    sequence_number = record_count & 'h1ffff;
    record_count++;

    if (entry.error) begin
      want = pack_record(error_record(entry.number, entry.scode, sequence_number));
      if (got !== want)
        fail($sformatf("error record of user %0d:%s", entry.number, record_difference(got, want)));
      records_error++;
      return;
    end

    if (!entry.window_open) begin
      fail($sformatf("record for user %0d (sequence %0d) arrived before its last beat was taken: %h",
                     entry.number, sequence_number, got));
      return;
    end

    // offset from the allowed set, then the rest of the record
    offset = signed13(int'(got[46:34]));
    last_offset = offset;
    allowed = 1'b0;
    foreach (entry.offsets[i]) if (entry.offsets[i] == offset) allowed = 1'b1;
    if (!allowed) begin
      string values = "";
      foreach (entry.offsets[i]) values = {values, $sformatf(" %0d", entry.offsets[i])};
      fail($sformatf("record of user %0d (sequence %0d) carries offset %0d, allowed:%s",
                     entry.number, sequence_number, offset, values));
      return;
    end
    if (entry.offsets.size() > 1) record_window_choices++;

    first = table_floor > entry.min_table ? table_floor : entry.min_table;
    matched = -1;
    difference = "";
    for (int k = first; k < tables.size() && matched < 0; k++) begin
      if (table_state[k] == TABLE_VOID) continue;
      outcome = decide(entry.user, tables[k], offset, start_1ss_of[entry.number], start_2ss_of[entry.number],
                       sequence_number);
      want = pack_record(outcome.record);
      if (got === want) matched = k;
      else if (difference == "") difference = $sformatf(" (table %0d)%s", k, record_difference(got, want));
    end
    if (matched < 0) begin
      fail($sformatf("record of user %0d, scode %0d, sequence %0d, start %0d/%0d, tables %0d to %0d:%s",
                     entry.number, entry.scode, sequence_number, start_1ss_of[entry.number],
                     start_2ss_of[entry.number], first, tables.size() - 1, difference));
      return;
    end
    if (matched > table_floor) records_new_table++;
    table_floor = matched;
    start_1ss_of[entry.number] = outcome.start_1ss;
    start_2ss_of[entry.number] = outcome.start_2ss;
    last_record = outcome.record;

    if (!outcome.record.mcs_valid) records_invalid++;
    if (outcome.record.streams) records_two++;
    if (outcome.record.cand_1ss == 14 && outcome.record.cand_2ss == 14) records_full_search++;
    for (int i = 0; i < entry.user.subchannels; i++) begin
      ratings[outcome.record.rating[i]]++;
      if (!outcome.record.mcs_valid && outcome.record.rating[i] == 1) ratings_without_mcs++;
    end
  endfunction

  // ===========================================================================
  // Ring sampling and driving
  // ===========================================================================

  function automatic void ring_reset_acted();
    ring_checks = 1'b1;
    ring_reset_total++;
    foreach (ring_flights[i]) ring_lost[int'(ring_flights[i].word[63:47])] = 1'b1;
    ring_flights.delete();
    pending_state = 0;
    unlocked_known = 1'b0;
    ring_hold_armed = 1'b0;
  endfunction

  function automatic bit is_commit_write(logic [63:0] word);
    return !word[43] && word[46:44] == 3'd0 && word[40] && word[39:32] == 8'(ADDRESS_COMMIT);
  endfunction

  function automatic void ring_sample();
    la_flight flight;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 2) ring_reset_acted();
    end else if (ring_reset_edges > 0) begin
      ring_reset_edges = 0;
      ring_release_cycle = ring_cycle;
      if (ring_in_valid) ring_accept_deadline = ring_cycle + 4;
    end
    if (!ring_checks || finished) return;

    if ($isunknown({ring_in_ready, ring_out_valid}))
      fail($sformatf("ring handshake unknown: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    if (ring_reset_edges >= 1 && ring_in_ready) fail("ring_in_ready high in ring reset");
    if (ring_reset_edges >= 1 && ring_out_valid) fail("ring_out_valid high in ring reset");

    // The first two edges after the release belong to the synchronizer.
    if (ring_reset_edges == 0 && ring_cycle - ring_release_cycle < 2 && ring_in_ready)
      fail($sformatf("ring_in_ready high %0d ring cycles after the ring reset ended", ring_cycle - ring_release_cycle));

    // outgoing word
    if (ring_hold_armed && (ring_out_valid !== 1'b1 || ring_out_data !== ring_last_out))
      fail("a ring word changed or was withdrawn before the next station took it");
    ring_hold_armed = ring_out_valid && !ring_out_ready && ring_rst_n && ring_reset_edges == 0;
    ring_last_out = ring_out_data;
    if (ring_out_valid && ring_out_ready) begin
      progress_cycle = core_cycle;
      if ($isunknown(ring_out_data[63:32])) fail($sformatf("ring word with unknown bits: %h", ring_out_data));
      if (ring_flights.size() == 0) begin
        fail($sformatf("ring word %h out with none in flight", ring_out_data));
        return;
      end
      flight = ring_flights.pop_front();
      ring_check(flight, ring_out_data);
      ring_answers[int'(flight.word[63:47])] = ring_out_data;
    end

    // incoming word
    if (ring_in_valid && ring_in_ready) begin
      progress_cycle = core_cycle;
      ring_taken = 1'b1;
      if (ring_accept_deadline >= 0) ring_release_latency = int'(ring_cycle - ring_release_cycle) + 1;
      ring_accept_deadline = -1;
      ring_words_total++;
      flight = new();
      flight.word = ring_in_data;
      flight.accepted = ring_cycle;
      flight.core_resets = core_resets;
      flight.table_index = -1;
      if (is_commit_write(ring_in_data)) begin
        tables.push_back(staged.copy());
        table_state.push_back(TABLE_POSSIBLE);
        flight.table_index = tables.size() - 1;
        commit_accept_core = core_cycle;
        core_gate_closed = 1'b0;
      end
      ring_flights.push_back(flight);
    end
    if (ring_accept_deadline >= 0 && ring_cycle > ring_accept_deadline)
      fail("ring_in_ready did not rise within 4 ring cycles after the ring reset ended");
  endfunction

  function automatic void ring_drive();
    if (!ring_rst_n && ring_reset_hold && ring_reset_edges >= ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_reset_hold = 1'b0;
    end
    ring_out_ready = ring_ready_percent >= 100 ? 1'b1 : chance(ring_ready_percent);
    if (ring_taken) begin
      ring_taken = 1'b0;
      ring_in_valid = 1'b0;
    end
    if (!ring_in_valid && ring_queue.size() > 0 && (ring_gap_percent == 0 || !chance(ring_gap_percent))) begin
      ring_in_data = ring_queue.pop_front();
      ring_in_valid = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Ring answers
  // ===========================================================================

  function automatic bit pending_sure(la_flight flight);
    return pending_state != 0 && flight.accepted <= pending_sure_until;
  endfunction

  function automatic void check_pending_flag(la_flight flight, bit value, string name);
    if (pending_state == 0 && value) fail($sformatf("%s shows a commit pending with none requested", name));
    if (pending_sure(flight) && !value) fail($sformatf("%s shows no commit pending right after a COMMIT write", name));
    if (!value) pending_state = 0;
  endfunction

  function automatic void check_write_status(la_flight flight, int status, string name);
    if (status > 1) fail($sformatf("write to %s answered status %0d", name, status));
    if (pending_sure(flight) && status != 1) fail($sformatf("write to %s taken while a commit was pending", name));
    if (pending_state == 0 && unlocked_known && status != 0)
      fail($sformatf("write to %s refused with no commit pending and writes unlocked", name));
    if (status == 1) ring_refused++;
  endfunction

  // rst_n low for long enough that the ring side must see the core in reset
  function automatic bit core_held_in_reset(la_flight flight);
    return !rst_n && core_fall_ring + 4 <= flight.accepted;
  endfunction

  function automatic bit core_long_out_of_reset(la_flight flight);
    return rst_n && core_rise_ring + 8 <= flight.accepted;
  endfunction

  function automatic void ring_check(la_flight flight, logic [63:0] got);
    logic [63:0] request;
    logic [63:0] want;
    int          address;
    int          status;
    bit          write;
    logic [31:0] data;
    string       name;

    request = flight.word;
    if ($isunknown(got[31:0]) && !(staged.holds(int'(request[39:32])) && !staged_known[request[39:32]]
                                   && request[46:43] == 4'd0 && !request[40]))
      fail($sformatf("ring word with unknown data: %h", got));
    if (request[43]) begin
      if (got !== request) fail($sformatf("answered ring word %h left as %h", request, got));
      return;
    end
    if (request[46:44] != 3'd0) begin
      want = request;
      want[46:44] = request[46:44] - 3'd1;
      if (got !== want) fail($sformatf("passing ring word %h left as %h, expected %h", request, got, want));
      return;
    end

    // taken by this station
    want = request;
    want[43] = 1'b1;
    want[42:41] = got[42:41];
    want[31:0] = got[31:0];
    if (got !== want) fail($sformatf("ring answer %h to request %h changed its header", got, request));
    address = request[39:32];
    write = request[40];
    status = got[42:41];
    data = got[31:0];
    name = $sformatf("register %02h", address);

    if (staged.holds(address)) begin
      if (!write) begin
        if (status != 0) fail($sformatf("read of %s answered status %0d", name, status));
        if (staged_known[address] && data !== staged.read(address))
          fail($sformatf("read of %s gave %h, the staged table holds %h", name, data, staged.read(address)));
        return;
      end
      if (data !== request[31:0]) fail($sformatf("write answer of %s carries data %h, sent %h", name, data, request[31:0]));
      check_write_status(flight, status, name);
      if (status == 0) begin
        staged.write(address, request[31:0]);
        staged_known[address] = 1'b1;
      end
      return;
    end

    if (address == ADDRESS_COMMIT) begin
      if (!write) begin
        if (status != 0 || data[31:1] != 0) fail($sformatf("read of COMMIT answered status %0d data %h", status, data));
        check_pending_flag(flight, data[0], "COMMIT");
        return;
      end
      if (data !== request[31:0]) fail($sformatf("COMMIT write answer carries data %h, sent %h", data, request[31:0]));
      check_write_status(flight, status, "COMMIT");
      if (status == 0) begin
        pending_state = 1;
        pending_sure_until = flight.accepted + 3;
        table_state[flight.table_index] = TABLE_CONFIRMED;
      end else begin
        table_state[flight.table_index] = TABLE_VOID;
      end
      return;
    end

    if (address == ADDRESS_STATUS) begin
      if (write) begin
        if (status != 2 || (data != 0 && data !== request[31:0]))
          fail($sformatf("write to STATUS answered status %0d data %h", status, data));
        return;
      end
      if (status != 0 || data[31:4] != 0) fail($sformatf("read of STATUS answered status %0d data %h", status, data));
      check_pending_flag(flight, data[0], "STATUS");
      if (valid_known && !data[1]) fail("STATUS shows the active table invalid after a completed commit");
      if (core_held_in_reset(flight) && data[1]) fail("STATUS shows the active table valid during a core reset");
      if (core_held_in_reset(flight) && !data[2]) fail("STATUS does not show the core in reset");
      if (core_held_in_reset(flight)) status_in_reset++;
      if (core_long_out_of_reset(flight) && data[2]) fail("STATUS shows the core in reset long after the reset ended");
      if (unlocked_known && data[3]) fail("STATUS shows staged writes locked with no ring reset since they were unlocked");
      if (!data[3]) unlocked_known = 1'b1;
      if (!data[0] && data[1] && !data[2] && rst_n && flight.core_resets == core_resets
          && flight.accepted >= core_fall_ring + 6) begin
        valid_known = 1'b1;
        for (int k = tables.size() - 1; k >= 0; k--)
          if (table_state[k] == TABLE_CONFIRMED) begin
            if (k > table_definite) table_definite = k;
            break;
          end
      end
      return;
    end

    // The register list names neither 41h to 47h nor their answer, so status 2
    // or a plain answer with zero read data is taken for them.
    if (address > ADDRESS_STEP && address < ADDRESS_COMMIT) begin
      ring_unlisted_status[status]++;
      if (status == 2 && data == 0) return;
      if (status == 0 && data == (write ? request[31:0] : 32'd0)) return;
      fail($sformatf("%s answered status %0d data %h", name, status, data));
      return;
    end
    if (status != 2 || data != 0) fail($sformatf("%s answered status %0d data %h, expected status 2 and zero data", name, status, data));
  endfunction

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] ring_word(int hop, bit answered, bit write, int address, int unsigned data);
    logic [63:0] word;
    word[31:0]  = data;
    word[39:32] = address[7:0];
    word[40]    = write;
    word[42:41] = 2'(random_word());
    word[43]    = answered;
    word[46:44] = hop[2:0];
    word[63:47] = ring_tag[16:0];
    ring_tag = (ring_tag + 1) & 'h1ffff;
    return word;
  endfunction

  // a word for another station, or one already answered
  function automatic logic [63:0] passing_word();
    if (chance(50)) return ring_word(random_range(1, 7), 1'b0, chance(50), random_range(0, 255), random_word());
    return ring_word(random_range(0, 7), 1'b1, chance(50), random_range(0, 255), random_word());
  endfunction

  task automatic ring_wait_idle();
    longint limit;
    limit = ring_cycle + 5000;
    while (ring_queue.size() > 0 || ring_flights.size() > 0 || ring_in_valid) begin
      @(negedge ring_clk);
      if (ring_cycle > limit) fail("ring words still outstanding after 5000 ring cycles");
    end
  endtask

  task automatic ring_access(bit write, int address, int unsigned data, output logic [63:0] answer, output bit lost);
    logic [63:0] word;
    int          tag;
    longint      limit;
    word = ring_word(0, 1'b0, write, address, data);
    tag = word[63:47];
    ring_queue.push_back(word);
    limit = ring_cycle + 5000;
    while (!ring_answers.exists(tag) && !ring_lost.exists(tag)) begin
      @(negedge ring_clk);
      if (ring_cycle > limit) fail($sformatf("no answer to ring word %h", word));
    end
    lost = ring_lost.exists(tag);
    answer = lost ? 64'd0 : ring_answers[tag];
    if (ring_answers.exists(tag)) ring_answers.delete(tag);
    if (ring_lost.exists(tag)) ring_lost.delete(tag);
  endtask

  // STATUS until no commit is pending and staged writes are unlocked
  task automatic ring_settle(output logic [31:0] status);
    logic [63:0] answer;
    bit          lost;
    longint      limit;
    limit = ring_cycle + 20000;
    forever begin
      ring_access(1'b0, ADDRESS_STATUS, random_word(), answer, lost);
      if (!lost && !answer[0] && !answer[3]) break;
      if (ring_cycle > limit) fail($sformatf("STATUS still %h after 20000 ring cycles", answer[31:0]));
      repeat (2) @(negedge ring_clk);
    end
    status = answer[31:0];
  endtask

  task automatic load_table(la_table table_value);
    for (int address = 0; address <= ADDRESS_STEP; address++)
      if (staged.holds(address)) ring_queue.push_back(ring_word(0, 1'b0, 1'b1, address, table_value.read(address)));
    ring_wait_idle();
  endtask

  // COMMIT, then STATUS until the copy has completed
  task automatic commit_table();
    logic [63:0] answer;
    logic [31:0] status;
    bit          lost;
    longint      limit;
    limit = ring_cycle + 40000;
    ring_wait_idle();
    forever begin
      ring_access(1'b1, ADDRESS_COMMIT, 1, answer, lost);
      if (!lost && answer[42:41] == 2'd0) break;
      ring_settle(status);
      if (ring_cycle > limit) fail("COMMIT refused for 40000 ring cycles");
    end
    forever begin
      ring_settle(status);
      if (status[1]) break;
      if (ring_cycle > limit) fail("the active table did not become valid after a commit");
    end
  endtask

  task automatic send_report(int number, int op, int value);
    logic [31:0] data;
    data = random_word();
    data[5:0] = number[5:0];
    data[7:6] = op[1:0];
    data[20:8] = value[12:0];
    fb_queue.push_back(data);
  endtask

  task automatic wait_reports();
    while (fb_queue.size() > 0 || fb_valid) @(negedge clk);
  endtask

  task automatic wait_records(longint limit_cycles);
    longint limit;
    limit = core_cycle + limit_cycles;
    while (chan_queue.size() > 0 || chan_active || expected.size() > 0) begin
      @(negedge clk);
      if (core_cycle > limit) fail($sformatf("%0d records still outstanding", expected.size() + chan_queue.size()));
    end
  endtask

  function automatic bit number_busy(int number);
    foreach (expected[i]) if (expected[i].number == number) return 1'b1;
    foreach (chan_queue[i]) if (chan_queue[i].number == number) return 1'b1;
    if (chan_active && chan_user.number == number) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_scode(int largest);
    int roll;
    roll = random_range(0, 99);
    if (largest >= 4 && roll < 12) return 4;
    if (largest >= 3 && roll < 30) return 3;
    if (largest >= 2 && roll < 50) return 2;
    if (largest >= 1 && roll < 75) return 1;
    return 0;
  endfunction

  // profile 0 plain, 1 every subchannel jammed, 2 some jammed
  function automatic la_user make_user(int number, int scode, int profile);
    la_user       user;
    int           h_bits;
    int           v_bits;
    int           bits;
    bit           jammed [16];
    logic [383:0] word;

    user = new(number, scode);
    h_bits = random_range(5, 12);
    v_bits = random_range(4, 10);
    for (int i = 0; i < 16; i++) begin
      jammed[i] = profile == 1 || (profile == 2 && chance(40));
      user.noise[i] = jammed[i] ? 65535 - random_range(0, 3) : random_word() & ((32'd1 << random_range(0, 14)) - 1);
    end
    for (int t = 0; t < 32 * user.subchannels; t++) begin
      word = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(),
              random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      bits = jammed[t >> 5] ? 3 : h_bits;
      for (int i = 0; i < 8; i++) begin
        word[24 * i +: 12] = 12'(random_signed(bits));
        word[24 * i + 12 +: 12] = 12'(random_signed(bits));
      end
      for (int i = 0; i < 8; i++) begin
        word[192 + 20 * i +: 10] = 10'(random_signed(v_bits));
        word[192 + 20 * i + 10 +: 10] = 10'(random_signed(v_bits));
      end
      user.tones[t] = word;
    end
    user.compute();
    user.fill_beats(random_beat());
    return user;
  endfunction

  // kind 1 early chan_tlast, 2 late, 3 bad scode, 4 bad scode in one beat,
  // 5 chan_tlast on the first beat of a user of 16 subchannels
  function automatic la_user make_malformed(int number, int kind);
    la_user user;
    int     cut;
    int     extra;
    if (kind == 3 || kind == 4) begin
      user = new(number, random_range(5, 7));
      user.beat_data.push_back(random_beat());
      user.beat_data[0][5:0] = number[5:0];
      user.beat_data[0][8:6] = 3'(user.scode);
      extra = kind == 4 ? 0 : random_range(1, 40);
      for (int i = 0; i < extra; i++) user.beat_data.push_back(random_beat());
      foreach (user.beat_data[i]) user.beat_last.push_back(i == user.beat_data.size() - 1);
      return user;
    end
    user = make_user(number, kind == 5 ? 4 : random_range(0, 2), 0);
    user.malformed = 1'b1;
    if (kind == 1 || kind == 5) begin
      cut = kind == 5 ? 0 : random_range(0, user.beat_data.size() - 2);
      while (user.beat_data.size() > cut + 1) begin
        void'(user.beat_data.pop_back());
        void'(user.beat_last.pop_back());
      end
      user.beat_last[cut] = 1'b1;
    end else begin
      // chan_tlast missing, found some beats later
      user.beat_last[user.beat_last.size() - 1] = 1'b0;
      extra = random_range(1, 8);
      for (int i = 0; i < extra; i++) begin
        user.beat_data.push_back(random_beat());
        user.beat_last.push_back(i == extra - 1);
      end
    end
    return user;
  endfunction

  // style 0 random, 1 two streams pass at MCS 0 only, 2 one stream never passes
  function automatic la_table make_table(int style = 0);
    la_table table_value;
    int      base;
    int      step;
    int      level;
    table_value = new();
    base = random_range(-2500, 2500);
    step = random_range(20, 300);
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 14; m++) begin
        table_value.calibration[s][m] = saturate16(base + m * step + s * random_range(-200, 400) + random_range(-60, 60));
        level = random_range(1000, 62000);
        table_value.threshold[s][m] = level * (s == 0 ? 512 : 1024);
        if (table_value.threshold[s][m] > 'h3ff_ffff) table_value.threshold[s][m] = 'h3ff_ffff;
        if (chance(4)) table_value.threshold[s][m] = chance(50) ? 0 : 'h3ff_ffff;
      end
    end
    for (int m = 0; m < 14; m++) begin
      if (style == 1) table_value.threshold[1][m] = m == 0 ? 'h3ff_ffff : 0;
      if (style == 2) table_value.threshold[0][m] = 0;
    end
    table_value.step_up = random_range(0, 255);
    table_value.step_down = random_range(0, 255);
    return table_value;
  endfunction

  // traffic in the background
  bit feeding = 1'b0;

  task automatic feed_users(int count, int number_low, int number_high, int largest_scode, int jam_percent,
                            int error_percent = 0);
    int profile;
    feeding = 1'b1;
    for (int i = 0; i < count && !finished; i++) begin
      while (chan_queue.size() >= 2) wait_core(16);
      if (error_percent > 0 && chance(error_percent)) begin
        chan_queue.push_back(make_malformed(random_range(number_low, number_high), random_range(1, 5)));
        continue;
      end
      profile = chance(jam_percent) ? (chance(50) ? 1 : 2) : 0;
      chan_queue.push_back(make_user(random_range(number_low, number_high), pick_scode(largest_scode), profile));
    end
    feeding = 1'b0;
  endtask

  task automatic wait_mid_traffic(int beat);
    longint limit;
    limit = core_cycle + 400000;
    while (!chan_active || chan_beat < beat || expected.size() < 2) begin
      wait_core(1);
      if (core_cycle > limit) fail("traffic never reached the point chosen for a reset");
    end
  endtask

  task automatic wait_feeding();
    while (feeding) wait_core(64);
  endtask

  task automatic start_up(la_table table_value);
    logic [31:0] status;
    while (!(rst_n && ring_rst_n)) @(negedge clk);
    ring_settle(status);
    load_table(table_value);
    commit_table();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_random();
    la_table table_value;
    int      count;
    int      number;
    int      profile;
    count = user_total > 0 ? user_total : 60;
    table_value = make_table();
    start_up(table_value);
    chan_gap_percent = 8;
    dec_ready_percent = 90;
    for (int i = 0; i < count; i++) begin
      if (i == count / 3 || i == 2 * count / 3) begin
        wait_records(2000000);
        table_value = make_table(i == count / 3 ? 1 : 2);
        load_table(table_value);
        commit_table();
      end
      number = chance(50) ? random_range(0, 7) : random_range(0, 63);
      if (chance(35) && !number_busy(number)) begin
        send_report(number, 2, chance(20) ? random_range(-4096, 4095) : random_range(-1200, 1200));
        if (chance(60)) send_report(number, 3, random_range(0, 255));
        wait_reports();
      end
      profile = chance(15) ? (chance(50) ? 1 : 2) : 0;
      while (chan_queue.size() >= 2) wait_core(16);
      chan_queue.push_back(make_user(number, i < 5 ? i : pick_scode(4), profile));
    end
    boundary_users(6);
  endtask

  // Thresholds set from the model's own totals, so that candidates pass at
  // exactly their threshold, the next MCS fails by one, or a subchannel sum
  // equals its subchannel threshold.
  task automatic boundary_users(int count);
    la_table     table_value;
    la_user      user;
    int          number;
    int          offset;
    int          target;
    int          start;
    int          scode;
    int          shift;
    int          lowest;
    longint      total;
    longint      threshold;
    int          sums [16];
    for (int k = 0; k < count; k++) begin
      wait_records(2000000);
      scode = k % 2 == 0 ? 4 : random_range(0, 3);
      shift = 4 - scode;
      number = random_range(0, 63);
      offset = random_range(-300, 300);
      target = random_range(0, 12);
      start = random_range(0, target);
      send_report(number, 2, offset);
      send_report(number, 3, start | (start << 4));
      wait_reports();
      user = make_user(number, scode, 0);
      table_value = staged.copy();
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 14; m++) begin
          total = candidate_sums(user, s + 1, saturate16(table_value.calibration[s][m] - offset), sums);
          threshold = 0;
          if (m <= target) begin
            threshold = (total << shift) | longint'(random_range(0, (1 << shift) - 1));
          end else if (m == target + 1 && k % 3 != 1) begin
            if (total > 0) threshold = ((total - 1) << shift) | longint'(random_range(0, (1 << shift) - 1));
          end else if (m == target + 1) begin
            lowest = sums[0];
            for (int i = 1; i < user.subchannels; i++) if (sums[i] < lowest) lowest = sums[i];
            threshold = (longint'(lowest) << 4) | longint'(random_range(0, 15));
            if ((threshold >> shift) >= total) threshold = 0;
          end
          if (threshold > 'h3ff_ffff) threshold = 'h3ff_ffff;
          table_value.threshold[s][m] = int'(threshold);
          if (s == 1 && k % 3 == 2) table_value.threshold[s][m] = 0;
        end
      end
      load_table(table_value);
      commit_table();
      chan_queue.push_back(user);
    end
    wait_records(2000000);
  endtask

  task automatic test_malformed();
    la_table table_value;
    int      count;
    int      kind;
    count = user_total > 0 ? user_total : 50;
    table_value = make_table();
    start_up(table_value);

    // Error users share numbers with good ones, whose stored start MCS would
    // show a write-back that an error user must not make.
    for (int u = 0; u < 8; u++) begin
      send_report(u, 2, random_range(-1000, 1000));
      send_report(u, 3, random_range(0, 255));
    end
    wait_reports();
    chan_gap_percent = 15;
    for (int i = 0; i < count; i++) begin
      kind = i < 8 ? i % 4 : random_range(0, 4);
      while (chan_queue.size() >= 3) wait_core(16);
      if (kind == 0 || kind == 4) chan_queue.push_back(make_user(random_range(0, 7), pick_scode(2), 0));
      else chan_queue.push_back(make_malformed(random_range(0, 7), kind));

      // single-beat users, bad scode and early chan_tlast, right behind another user
      if (i % 10 == 5) begin
        chan_queue.push_back(make_malformed(random_range(0, 7), 4));
        chan_queue.push_back(make_malformed(random_range(0, 7), 5));
      end
    end
    wait_records(2000000);
  endtask

  bit patterns_on = 1'b0;

  task automatic vary_handshakes();
    while (patterns_on && !finished) begin
      case (random_range(0, 3))
        0: begin
          dec_stall = 1'b1;
          wait_core(random_range(500, 6000));
          dec_stall = 1'b0;
        end
        1: begin
          dec_ready_percent = random_range(3, 40);
          chan_gap_percent = random_range(0, 80);
          wait_core(random_range(200, 3000));
        end
        default: begin
          dec_ready_percent = random_range(40, 100);
          chan_gap_percent = random_range(0, 40);
          wait_core(random_range(200, 3000));
        end
      endcase
    end
    dec_stall = 1'b0;
    dec_ready_percent = 100;
  endtask

  // Short users and error users pile up behind a stalled decision port until
  // one user waits in a bank while the next completes in the other.
  task automatic stalled_pile(int count);
    dec_stall = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 1) chan_queue.push_back(make_malformed(random_range(0, 15), random_range(1, 5)));
      else chan_queue.push_back(make_user(random_range(0, 15), 0, 0));
    end
    wait_core(6000);
    dec_stall = 1'b0;
    wait_records(200000);
  endtask

  task automatic test_backpressure();
    la_table table_value;
    int      count;
    count = user_total > 0 ? user_total : 30;
    table_value = make_table();
    start_up(table_value);

    // An odd first count puts the second pile-up in the other bank.
    stalled_pile(9);
    stalled_pile(8);

    patterns_on = 1'b1;
    fork
      vary_handshakes();
    join_none
    for (int style = 0; style < 3; style++) begin
      if (style > 0) begin
        load_table(make_table(style));
        commit_table();
      end
      feed_users(count / 3, 0, 15, 4, 10, 20);
    end
    wait_records(3000000);
    patterns_on = 1'b0;
  endtask

  bit reporting = 1'b0;

  // reports for the users being searched, in bursts, with saturation
  task automatic report_bursts(int number_high);
    int number;
    int roll;
    while (reporting && !finished) begin
      wait_core(random_range(0, 60));
      if (!reporting) break;
      repeat (random_range(1, 4)) begin
        number = random_range(0, number_high);
        roll = random_range(0, 99);
        if (roll < 35) send_report(number, 1, random_word());
        else if (roll < 70) send_report(number, 0, random_word());
        else if (roll < 85) send_report(number, 2, chance(50) ? 2047 - random_range(0, 300) : -2048 + random_range(0, 300));
        else send_report(number, 2, random_range(-1500, 1500));
      end
    end
  endtask

  task automatic test_feedback();
    la_table table_value;
    la_table stepped;
    int      count;
    int      number;
    int      target;
    count = user_total > 0 ? user_total : 36;

    // reports waiting before the first commit must stay untaken
    for (int number_early = 0; number_early < 4; number_early++) send_report(number_early, 2, random_range(-800, 800));
    send_report(1, 1, 0);
    send_report(2, 0, 0);
    fb_gap_percent = 0;
    while (!(rst_n && ring_rst_n)) @(negedge clk);
    wait_core(300);
    table_value = make_table();
    table_value.step_up = random_range(100, 255);
    table_value.step_down = random_range(1, 255);
    start_up(table_value);
    wait_reports();

    // users 0 to 3 collide with the reports, users 8 to 11 take set operations
    chan_gap_percent = 5;
    reporting = 1'b1;
    fork
      report_bursts(3);
    join_none
    for (int i = 0; i < count; i++) begin
      // new steps are staged while reports flow, and take effect only at the commit
      if (i == count / 3) begin
        stepped = newest_table().copy();
        stepped.step_up = random_range(0, 255);
        stepped.step_down = random_range(100, 255);
        ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_STEP, stepped.read(ADDRESS_STEP)));
      end
      if (i == 2 * count / 3) begin
        reporting = 1'b0;
        wait_core(70);
        wait_reports();
        wait_core(50);
        commit_table();
        reporting = 1'b1;
        fork
          report_bursts(3);
        join_none
      end
      if (chance(25)) begin
        number = random_range(8, 11);
        if (!number_busy(number)) begin
          send_report(number, 3, random_range(0, 255));
          target = reports_total + fb_queue.size() + (fb_valid ? 1 : 0);
          while (reports_total < target) wait_core(1);
        end
        while (chan_queue.size() >= 2) wait_core(16);
        chan_queue.push_back(make_user(number, pick_scode(2), 0));
      end else begin
        while (chan_queue.size() >= 2) wait_core(16);
        chan_queue.push_back(make_user(random_range(0, 3), pick_scode(2), chance(10) ? 1 : 0));
      end
    end
    wait_records(2000000);
    reporting = 1'b0;
    wait_core(70);
    wait_reports();
    wait_core(50);

    // stored words, read back through one more user each
    for (int u = 0; u < 4; u++) chan_queue.push_back(make_user(u, 0, 0));
    for (int u = 8; u < 12; u++) chan_queue.push_back(make_user(u, 0, 0));
    wait_records(500000);
  endtask

  task automatic commit_under_traffic();
    la_table     table_value;
    logic [31:0] status;
    table_value = make_table();
    table_value.step_up = staged.step_up;
    table_value.step_down = staged.step_down;
    load_table(table_value);

    // COMMIT, then words that meet the pending commit
    ring_gap_percent = 0;
    ring_ready_percent = 100;
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, random_range(0, 13), random_word()));
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
    ring_queue.push_back(ring_word(0, 1'b0, 1'b0, ADDRESS_STATUS, 0));
    ring_queue.push_back(passing_word());
    ring_queue.push_back(ring_word(0, 1'b0, 1'b0, ADDRESS_COMMIT, 0));
    ring_wait_idle();
    do begin
      ring_settle(status);
      for (int i = 0; i < 3; i++) ring_queue.push_back(chance(50) ? passing_word() : ring_word(0, 1'b0, 1'b0, random_range(0, 'h4f), 0));
      ring_wait_idle();
    end while (!status[1]);
  endtask

  task automatic test_ring();
    la_table     table_value;
    logic [31:0] status;
    int          count;
    count = user_total > 0 ? user_total : 30;
    while (!(rst_n && ring_rst_n)) @(negedge ring_clk);
    ring_settle(status);

    // every address, before and after the table is written
    ring_gap_percent = 20;
    ring_ready_percent = 60;
    for (int address = 0; address < 'h50; address++) ring_queue.push_back(ring_word(0, 1'b0, 1'b0, address, random_word()));
    repeat (12) ring_queue.push_back(ring_word(0, 1'b0, 1'b0, random_range('h50, 'hff), random_word()));
    ring_wait_idle();
    table_value = make_table();
    load_table(table_value);
    for (int address = 0; address < 'h50; address++) begin
      ring_queue.push_back(ring_word(0, 1'b0, 1'b0, address, random_word()));
      if (chance(40)) ring_queue.push_back(passing_word());
    end
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_STATUS, random_word()));
    for (int address = 'h41; address < 'h48; address++) ring_queue.push_back(ring_word(0, 1'b0, 1'b1, address, random_word()));
    repeat (8) ring_queue.push_back(ring_word(0, 1'b0, 1'b1, chance(50) ? random_range('h4a, 'hff) : 'h0e + 16 * random_range(0, 3) + random_range(0, 1), random_word()));
    repeat (40) ring_queue.push_back(passing_word());
    ring_wait_idle();
    ring_gap_percent = 0;
    ring_ready_percent = 100;
    commit_table();

    // commits in back-to-back traffic
    chan_gap_percent = 0;
    fork
      feed_users(count, 0, 63, 3, 10);
    join_none
    for (int i = 0; i < 5; i++) begin
      wait_core(random_range(200, 2500));
      commit_under_traffic();
      ring_gap_percent = 10;
      ring_ready_percent = 80;
      for (int address = 0; address < 'h50; address++) if (chance(25)) ring_queue.push_back(ring_word(0, 1'b0, 1'b0, address, 0));
      repeat (10) ring_queue.push_back(passing_word());
      ring_wait_idle();
    end
    wait_feeding();
    wait_records(2000000);
  endtask

  task automatic core_reset_now(int length);
    @(negedge clk);
    core_reset_length = length;
    core_reset_hold = 1'b1;
    rst_n = 1'b0;
    core_resets++;
    core_fall_ring = ring_cycle;
  endtask

  task automatic ring_reset_now(int length);
    if (ring_window) #(RING_LEAD_NS + 0.1);
    ring_reset_length = length;
    ring_reset_hold = 1'b1;
    ring_rst_n = 1'b0;
  endtask

  task automatic wait_resets_released();
    while (!(rst_n && ring_rst_n)) @(negedge clk);
  endtask

  // core reset or ring reset at a given cycle of a commit handshake
  task automatic reset_in_handshake(bit ring_side, int delay, bit with_user);
    logic [63:0] answer;
    logic [31:0] status;
    bit          lost;
    int          address;

    ring_settle(status);
    address = random_range(0, 13);
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, address, random_word()));
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, 'h30 + random_range(0, 13), random_word()));
    ring_wait_idle();
    commit_accept_core = -1;
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
    while (commit_accept_core < 0) @(negedge clk);
    while (core_cycle < commit_accept_core + delay) @(negedge clk);
    if (ring_side) begin
      ring_reset_now(RING_RESET_MIN);
    end else begin
      rst_n = 1'b0;
      core_reset_length = CORE_RESET_MIN;
      core_reset_hold = 1'b1;
      core_resets++;
      core_fall_ring = ring_cycle;
    end

    // a STATUS read waits at ring_in for the first cycle after the reset
    ring_access(1'b0, ADDRESS_STATUS, 0, answer, lost);
    wait_resets_released();
    repeat (8) @(negedge ring_clk);
    ring_access(1'b0, ADDRESS_STATUS, 0, answer, lost);
    ring_settle(status);
    if (!ring_side && !lost && answer[0] && !status[1])
      fail("a commit pending at a core reset did not complete after the reset");
    if (ring_side || !status[1]) commit_table();
    if (with_user) begin
      chan_queue.push_back(make_user(random_range(0, 63), random_range(0, 1), 0));
      wait_records(200000);
    end
  endtask

  task automatic test_resets();
    la_table     table_value;
    logic [31:0] status;
    logic [63:0] answer;
    bit          lost;
    int          span;

    // power-up: both resets at minimum length, with every port offered a transfer
    ring_queue.push_back(ring_word(0, 1'b0, 1'b0, ADDRESS_STATUS, 0));
    send_report(50, 2, 1234);
    chan_queue.push_back(make_user(51, 0, 0));
    table_value = make_table();
    start_up(table_value);
    wait_records(200000);
    $display("ring word taken %0d ring cycles after the ring reset ended", ring_release_latency);

    // stored words that a core reset must clear
    for (int u = 40; u < 44; u++) begin
      send_report(u, 2, random_range(-3000, 3000));
      send_report(u, 3, random_range(17, 255));
    end
    wait_reports();
    for (int u = 40; u < 42; u++) chan_queue.push_back(make_user(u, 0, 0));
    wait_records(200000);

    // core reset alone in mid-traffic, with the ring kept busy
    fork
      feed_users(6, 0, 15, 2, 0);
    join_none
    wait_mid_traffic(20);
    repeat (20) ring_queue.push_back(chance(50) ? passing_word() : ring_word(0, 1'b0, 1'b0, random_range(0, 'h4f), 0));
    core_reset_now(CORE_RESET_MIN);
    send_report(44, 2, -2022);
    wait_resets_released();
    ring_wait_idle();
    wait_core(150);
    commit_table();
    wait_feeding();
    chan_queue.push_back(make_user(45, 1, 0));
    wait_records(200000);
    for (int u = 40; u < 45; u++) chan_queue.push_back(make_user(u, 0, 0));
    wait_records(200000);
    if (last_record.offset != -2022) fail("the report offered in the first cycle after a core reset was not applied");

    // core resets in the cycles between a user's last beat and its hand-over
    // to the search, after which that user must leave no record
    for (int delay = 0; delay < 8; delay += 2) begin
      longint marker;
      marker = last_beat_cycle;
      chan_queue.push_back(make_user(random_range(0, 15), 0, 0));
      while (last_beat_cycle == marker) wait_core(1);
      wait_core(delay);
      core_reset_now(CORE_RESET_MIN);
      wait_resets_released();
      wait_core(150);
      commit_table();
      chan_queue.push_back(make_user(random_range(16, 31), 0, 0));
      wait_records(200000);
    end

    // long core reset, watched from the ring
    core_reset_now(200);
    repeat (6) begin
      ring_access(1'b0, ADDRESS_STATUS, 0, answer, lost);
      repeat (3) @(negedge ring_clk);
    end
    wait_resets_released();
    ring_settle(status);
    commit_table();

    // ring reset alone in mid-traffic, with ring words in flight
    fork
      feed_users(6, 0, 15, 2, 0);
    join_none
    wait_mid_traffic(30);
    ring_ready_percent = 50;
    repeat (12) ring_queue.push_back(chance(50) ? passing_word() : ring_word(0, 1'b0, 1'b0, random_range(0, 'h4f), 0));
    repeat (6) @(negedge ring_clk);
    ring_reset_now(RING_RESET_MIN);
    ring_ready_percent = 100;
    wait_resets_released();
    ring_settle(status);
    for (int address = 0; address <= ADDRESS_STEP; address++) ring_queue.push_back(ring_word(0, 1'b0, 1'b0, address, 0));
    ring_wait_idle();
    wait_feeding();
    wait_records(400000);
    $display("ring word taken %0d ring cycles after the ring reset ended", ring_release_latency);

    // both resets together in mid-traffic
    fork
      feed_users(5, 0, 15, 2, 0);
    join_none
    wait_mid_traffic(30);
    repeat (8) ring_queue.push_back(ring_word(0, 1'b0, 1'b0, random_range(0, 'h4f), 0));
    core_reset_now(CORE_RESET_MIN);
    ring_reset_now(RING_RESET_MIN);
    wait_resets_released();
    ring_settle(status);
    commit_table();
    wait_feeding();
    wait_records(400000);

    // resets across a commit handshake, one core cycle apart
    ring_settle(status);
    commit_accept_core = -1;
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_COMMIT, 1));
    while (commit_accept_core < 0) @(negedge clk);
    span = core_cycle;
    ring_settle(status);
    span = int'(core_cycle - span) + 24;
    $display("commit handshake sweep over %0d core cycles", span);
    for (int side = 0; side < 2; side++)
      for (int delay = 0; delay <= span; delay += sweep_step)
        reset_in_handshake(side == 1, delay, delay % 8 == 0);
    for (int u = 0; u < 3; u++) chan_queue.push_back(make_user(u, 2, 0));
    wait_records(200000);
  endtask

  task automatic test_workload();
    la_table     table_value;
    int          count;
    longint      span;
    int          user_cycles;
    int          limit;
    real         idle_from;
    count = user_total > 3 ? user_total : 8;
    table_value = make_table();
    for (int s = 0; s < 2; s++) for (int m = 0; m < 14; m++) table_value.threshold[s][m] = 'h3ff_ffff;
    start_up(table_value);
    for (int u = 0; u < count; u++) chan_queue.push_back(make_user(u, 4, 0));
    wait_records(100000 * count);
    if (records_full_search != count) fail($sformatf("only %0d of %0d workload users took 14 candidates for both stream counts",
                                                     records_full_search, count));
    span = record_cycles[count - 1] - record_cycles[2];
    user_cycles = int'((span + count - 4) / (count - 3));
    idle_from = $realtime + 500 * period_ns;
    idle_from_ns = idle_from;
    wait_core(3500);
    $display("FIGURE user_cycles %0d", user_cycles);
    $display("FIGURE full_from_ns %.1f", record_times[1]);
    $display("FIGURE full_to_ns %.1f", last_beat_time);
    $display("FIGURE idle_from_ns %.1f", idle_from);
    $display("FIGURE idle_to_ns %.1f", $realtime);
    idle_to_ns = $realtime;
    if (lanes > 0) begin
      limit = 21500 / lanes + 600;
      if (user_cycles > limit) fail($sformatf("%0d cycles per user at %0d lanes, limit %0d", user_cycles, lanes, limit));
      $display("%0d cycles per user at %0d lanes, limit %0d", user_cycles, lanes, limit);
    end
  endtask

  // ===========================================================================
  // Offset limits
  // ===========================================================================

  task automatic set_steps(int up, int down);
    ring_queue.push_back(ring_word(0, 1'b0, 1'b1, ADDRESS_STEP, (down << 8) | up));
    commit_table();
  endtask

  task automatic send_reports(int number, int op, int count);
    repeat (count) send_report(number, op, random_word());
    wait_reports();
  endtask

  // A short user reads the stored offset back through its record.
  task automatic expect_offset(int number, int want, string step);
    if (offset_of[number] != want)
      fail($sformatf("%s: the model holds offset %0d for user %0d, expected %0d", step, offset_of[number], number, want));
    chan_queue.push_back(make_user(number, 0, 0));
    wait_records(200000);
    if (last_offset != want)
      fail($sformatf("%s: record of user %0d carries offset %0d, expected %0d", step, number, last_offset, want));
  endtask

  task automatic set_and_expect(int number, int value, int want);
    send_report(number, 2, value);
    wait_reports();
    expect_offset(number, want, $sformatf("set offset %0d", value));
  endtask

  // The user searches from MCS 0 against open thresholds, so its 28 candidates
  // keep the search read and the write-back about 2,000 cycles apart. Two
  // reports are taken in between, the first one at the bound.
  task automatic reports_in_search(int number, int bound, int first_op, int want_after);
    longint marker;
    longint taken;
    longint gap;
    send_report(number, 2, bound);
    send_report(number, 3, 0);
    wait_reports();
    marker = last_beat_cycle;
    chan_queue.push_back(make_user(number, 4, 0));
    while (last_beat_cycle == marker) wait_core(1);
    wait_core(300);
    send_report(number, first_op, random_word());
    send_report(number, 1 - first_op, random_word());
    wait_reports();
    taken = core_cycle;
    wait_records(200000);
    gap = record_cycles[record_cycles.size() - 1] - taken;
    $display("reports at offset %0d taken %0d cycles before the record of user %0d", bound, gap, number);
    if (last_offset != bound)
      fail($sformatf("record of user %0d carries offset %0d, the offset read before the reports was %0d",
                     number, last_offset, bound));
    if (gap < 500)
      fail($sformatf("record of user %0d left %0d cycles after the reports, too soon to show a later write-back",
                     number, gap));
    expect_offset(number, want_after, "write-back after reports at a bound");
  endtask

  task automatic test_offsets();
    la_table table_value;
    table_value = make_table();
    for (int s = 0; s < 2; s++) for (int m = 0; m < 14; m++) table_value.threshold[s][m] = 'h3ff_ffff;
    table_value.step_up = 255;
    table_value.step_down = 255;
    start_up(table_value);

    // largest steps, from zero into each bound and past it
    send_reports(5, 1, 8);
    expect_offset(5, 2040, "eight ACKs of 255");
    send_reports(5, 1, 1);
    expect_offset(5, 2047, "ACK of 255 past 2047");
    send_reports(5, 1, 2);
    expect_offset(5, 2047, "ACKs of 255 at 2047");
    send_reports(5, 0, 16);
    expect_offset(5, -2033, "sixteen NACKs of 255");
    send_reports(5, 0, 2);
    expect_offset(5, -2048, "NACKs of 255 past -2048");

    // largest steps landing exactly on each bound
    send_report(6, 2, 1792);
    send_reports(6, 1, 1);
    expect_offset(6, 2047, "ACK of 255 onto 2047");
    send_report(6, 2, -1793);
    send_reports(6, 0, 1);
    expect_offset(6, -2048, "NACK of 255 onto -2048");

    // step 1
    set_steps(1, 1);
    send_report(7, 2, 2045);
    send_reports(7, 1, 1);
    expect_offset(7, 2046, "ACK of 1 below 2047");
    send_reports(7, 1, 1);
    expect_offset(7, 2047, "ACK of 1 onto 2047");
    send_reports(7, 1, 2);
    expect_offset(7, 2047, "ACKs of 1 at 2047");
    send_report(7, 2, -2046);
    send_reports(7, 0, 1);
    expect_offset(7, -2047, "NACK of 1 above -2048");
    send_reports(7, 0, 1);
    expect_offset(7, -2048, "NACK of 1 onto -2048");
    send_reports(7, 0, 2);
    expect_offset(7, -2048, "NACKs of 1 at -2048");

    // step 0 at each bound
    set_steps(0, 0);
    send_reports(7, 0, 1);
    send_reports(7, 1, 1);
    expect_offset(7, -2048, "ACK and NACK of 0 at -2048");
    send_report(7, 2, 2047);
    send_reports(7, 1, 1);
    send_reports(7, 0, 1);
    expect_offset(7, 2047, "ACK and NACK of 0 at 2047");

    // set offset beyond, at and just inside each bound
    set_and_expect(8, 2048, 2047);
    set_and_expect(8, 2046, 2046);
    set_and_expect(8, 3000, 2047);
    set_and_expect(8, 4095, 2047);
    set_and_expect(8, 2047, 2047);
    set_and_expect(8, -2049, -2048);
    set_and_expect(8, -2047, -2047);
    set_and_expect(8, -2222, -2048);
    set_and_expect(8, -4096, -2048);
    set_and_expect(8, -2048, -2048);

    // reports between the search read and the write-back
    set_steps(255, 255);
    reports_in_search(12, 2047, 1, 1792);
    reports_in_search(13, -2048, 0, -1793);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    chan_tvalid = 1'b0;
    chan_tdata = '0;
    chan_tlast = 1'b0;
    dec_tready = 1'b0;
    fb_valid = 1'b0;
    fb_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int u = 0; u < 64; u++) begin
      offset_of[u] = 0;
      start_1ss_of[u] = 0;
      start_2ss_of[u] = 0;
    end
    foreach (staged_known[i]) staged_known[i] = 1'b0;
    staged = new();
    last_record = blank_record();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("users=%d", user_total));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0) random_state = 1;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    core_lead_ns = clk_low_ns / 4.0;

    // Both resets fall just after time zero, so their synchronizers see an
    // edge from any start state.
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      core_clock_loop();
      ring_clock_loop();
    join_none

    case (test_name)
      "random":       test_random();
      "malformed":    test_malformed();
      "backpressure": test_backpressure();
      "feedback":     test_feedback();
      "ring":         test_ring();
      "resets":       test_resets();
      "workload":     test_workload();
      "offsets":      test_offsets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    ring_wait_idle();
    wait_core(100);
    if (expected.size() != 0) fail($sformatf("%0d records never arrived", expected.size()));
    if (finished) $finish;
    $display("records %0d: %0d errors, %0d without MCS, %0d two-stream, %0d full searches, %0d on a newer table, %0d with a choice of offset",
             records_total, records_error, records_invalid, records_two, records_full_search, records_new_table,
             record_window_choices);
    $display("ratings 0/1/2: %0d/%0d/%0d (%0d met MCS 0 without an MCS), reports %0d, ring words %0d (%0d refused), unlisted status 0/2: %0d/%0d",
             ratings[0], ratings[1], ratings[2], ratings_without_mcs, reports_total, ring_words_total, ring_refused,
             ring_unlisted_status[0], ring_unlisted_status[2]);
    $display("resets acted: core %0d, ring %0d; STATUS read in a core reset %0d; offsets saturated %0d; %0d core cycles",
             core_reset_total, ring_reset_total, status_in_reset, offset_saturated, core_cycle);
    $display("first ready after a core reset: %0d cycles at the soonest", ready_latency_least);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
