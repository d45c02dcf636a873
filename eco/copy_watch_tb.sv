// =============================================================================
// copy_watch_tb.sv : commit copy against search state, white box
// =============================================================================
`timescale 1ns/1ps

module copy_watch_tb;

  buhl_la_tb bench ();

  localparam logic [2:0] BOUNDARY = 3'd0;

  int     failures = 0;
  bit     armed = 1'b0;
  longint copies = 0;
  longint copies_stalled = 0;
  longint copies_in_reset = 0;
  longint handoffs = 0;
  longint boundary_cycles = 0;
  int     reset_cycles = 0;

  // Violation kinds
  localparam int BOUNDARY_RULE       = 0;
  localparam int HANDOFF_AT_COPY     = 1;
  localparam int HANDOFF_AT_BOUNDARY = 2;
  localparam int RESET_RULE          = 3;
  localparam int OTHER_CHECK         = 4;

  int kind_count [5] = '{default: 0};

  function automatic void violation(int kind, string text);
    failures++;
    kind_count[kind]++;
    if (failures <= 12) $display("ERROR %.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Signals under watch
  // ===========================================================================
  logic       rst;
  logic       copy;
  logic [2:0] state;
  logic       search_boundary;
  logic       take;
  logic       next_error;
  logic       hand_valid;
  logic       hand_ready;
  logic       hand_error;
  logic       queue_full;
  logic       port_stalled;

  assign rst             = bench.dut.rst;
  assign copy            = bench.dut.u_commit_core.copy;
  assign state           = bench.dut.u_search.u_search.state;
  assign search_boundary = bench.dut.u_search.u_search.search_boundary;
  assign take            = bench.dut.u_search.u_search.take;
  assign next_error      = bench.dut.u_search.u_search.next_error;
  assign hand_valid      = bench.dut.u_search.u_search.hand_valid;
  assign hand_ready      = bench.dut.u_search.u_search.hand_ready;
  assign hand_error      = bench.dut.u_search.u_search.hand_error;
  assign queue_full      = bench.dut.u_search.u_queue.valid_reg && bench.dut.u_search.u_queue.held_valid;
  assign port_stalled    = bench.dec_tvalid && !bench.dec_tready;

  // ===========================================================================
  // Users between start and hand-off
  // ===========================================================================
  // One entry per user that left the boundary, oldest first, holding its
  // error flag. Every start ends in exactly one hand-off, in order.
  bit in_flight [$];

  function automatic int searched_in_flight();
    int count = 0;
    foreach (in_flight[i]) if (!in_flight[i]) count++;
    return count;
  endfunction

  // ===========================================================================
  // Rules at each rising edge
  // ===========================================================================
  function automatic void edge_check();
    bit at_boundary;
    int searched;

    // The reset is asserted asynchronously and the request's synchronizer
    // clears at the first edge inside it, so a copy can fall in that edge's
    // cycle. The flag's reset wins there, and later reset cycles copy nothing.
    if (rst) begin
      reset_cycles++;
      if (copy) begin
        copies++;
        copies_in_reset++;
        if (reset_cycles > 1)
          violation(RESET_RULE, $sformatf("reset rule: copy in cycle %0d of a core reset (request %b, ack %b)",
                              reset_cycles, bench.dut.u_commit_core.request, bench.dut.u_commit_core.ack));
      end
      if (reset_cycles > 1 && bench.dut.u_search.table_new_flag !== 1'b0)
        violation(RESET_RULE, $sformatf("reset rule: flag %b in cycle %0d of a core reset",
                            bench.dut.u_search.table_new_flag, reset_cycles));
      in_flight.delete();
      return;
    end
    reset_cycles = 0;

    at_boundary = state == BOUNDARY;
    searched    = searched_in_flight();

    if (at_boundary != search_boundary)
      violation(BOUNDARY_RULE, $sformatf("boundary rule: search state %0d with search_boundary %b", state, search_boundary));

    if (copy) begin
      copies++;
      if (port_stalled || queue_full) copies_stalled++;
      if (!at_boundary || !search_boundary)
        violation(BOUNDARY_RULE, $sformatf("boundary rule: copy with search state %0d and search_boundary %b", state, search_boundary));
      if (hand_valid)
        violation(HANDOFF_AT_COPY, $sformatf("hand-off rule: copy with a hand-off pending (hand_ready %b)", hand_ready));
      if (searched != 0)
        violation(HANDOFF_AT_COPY, $sformatf("hand-off rule: copy with %0d searched users started and not handed off", searched));
    end else if (at_boundary) begin
      // Checked in every boundary cycle, not only at copies, because a
      // request can arrive in any of them.
      boundary_cycles++;
      if (hand_valid)
        violation(HANDOFF_AT_BOUNDARY, $sformatf("hand-off rule: boundary with a hand-off pending (hand_ready %b)", hand_ready));
      if (searched != 0)
        violation(HANDOFF_AT_BOUNDARY, $sformatf("hand-off rule: boundary with %0d searched users started and not handed off", searched));
    end

    if (hand_valid && hand_ready) begin
      handoffs++;
      if (in_flight.size() == 0)
        violation(OTHER_CHECK, "hand-off of a user that never left the boundary");
      else if (in_flight.pop_front() != hand_error)
        violation(OTHER_CHECK, $sformatf("hand-off with hand_error %b out of the order of starts", hand_error));
    end

    if (take) in_flight.push_back(next_error);
  endfunction

  // The values are read shortly before each rising edge, after the bench has
  // driven its inputs on the falling edge. Reading them on the edge itself
  // would race the flops on the gated clocks.
  always @(negedge bench.clk) begin
    #(bench.env.clk_low_ns - bench.env.core_lead_ns / 2.0);
    if (armed) edge_check();
    if (rst) armed = 1'b1;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  final begin
    if (copies == 0) violation(OTHER_CHECK, "no copy in the run, so no rule was checked");
    $display("boundary cycles checked without a copy: %0d", boundary_cycles);
    $display("violations: boundary rule %0d, hand-off rule %0d at copies and %0d at the boundary, reset rule %0d, other %0d",
             kind_count[BOUNDARY_RULE], kind_count[HANDOFF_AT_COPY], kind_count[HANDOFF_AT_BOUNDARY],
             kind_count[RESET_RULE], kind_count[OTHER_CHECK]);
    $display("COPIES %0d (%0d with the record queue full, %0d in a reset's first cycle), HANDOFFS %0d",
             copies, copies_stalled, copies_in_reset, handoffs);
    if (failures == 0) $display("WATCH PASS");
    else $display("WATCH FAIL");
  end

endmodule
