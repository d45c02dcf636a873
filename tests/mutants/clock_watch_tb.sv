// =============================================================================
// clock_watch_tb.sv : gated clocks and SINR read registers, white box
// =============================================================================
`timescale 1ns/1ps

module clock_watch_tb;

  buhl_la_tb bench ();

  int failures = 0;
  bit armed = 1'b0;

  function automatic void violation(string text);
    failures++;
    if (failures <= 12) $display("ERROR %.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Branch clocks in the idle window
  // ===========================================================================
  localparam int BRANCHES = 6;

  string             branch_name [BRANCHES] = '{"front", "search", "rating", "feedback", "table", "bank write"};
  logic [BRANCHES-1:0] branch_clock;
  int                idle_edges [BRANCHES];

  assign branch_clock = {bench.dut.u_search.u_banks.write_clk,
                         bench.dut.gclk_table,
                         bench.dut.gclk_feedback,
                         bench.dut.gclk_rating,
                         bench.dut.gclk_search,
                         bench.dut.gclk_front};

  function automatic bit in_idle_window();
    return bench.env.idle_from_ns > 0.0 && $realtime >= bench.env.idle_from_ns &&
           (bench.env.idle_to_ns == 0.0 || $realtime <= bench.env.idle_to_ns);
  endfunction

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    initial idle_edges[b] = 0;

    always @(posedge branch_clock[b]) begin
      if (in_idle_window()) idle_edges[b]++;
    end
  end

  // ===========================================================================
  // Macro clocks against their enables
  // ===========================================================================
  // Every enable is a register output, so its value at the falling edge is the
  // one that the clock gate latches for the next rising edge.
  localparam int PINS = 11;

  string          pin_name [PINS] = '{"sinr 0", "sinr 1", "sinr 2", "sinr 3", "sinr 4", "sinr 5",
                                      "psum 1 read", "psum 1 write", "psum 2 read", "psum 2 write", "offset"};
  logic [PINS-1:0] macro_clock;
  logic [PINS-1:0] macro_enable;
  logic [PINS-1:0] open_next;
  longint         macro_edges = 0;

  for (genvar m = 0; m < 6; m++) begin : g_sinr
    assign macro_clock[m]  = bench.dut.u_search.u_banks.g_macro[m].u_ram.u_macro.clk;
    assign macro_enable[m] = bench.dut.u_search.u_banks.g_macro[m].u_ram.u_macro.ce_in;
  end

  assign macro_clock[6]   = bench.dut.u_search.u_psum1.u_macro.rclk;
  assign macro_enable[6]  = bench.dut.u_search.u_psum1.u_macro.ren_in;
  assign macro_clock[7]   = bench.dut.u_search.u_psum1.u_macro.wclk;
  assign macro_enable[7]  = bench.dut.u_search.u_psum1.u_macro.wen_in;
  assign macro_clock[8]   = bench.dut.u_search.u_psum2.u_macro.rclk;
  assign macro_enable[8]  = bench.dut.u_search.u_psum2.u_macro.ren_in;
  assign macro_clock[9]   = bench.dut.u_search.u_psum2.u_macro.wclk;
  assign macro_enable[9]  = bench.dut.u_search.u_psum2.u_macro.wen_in;
  assign macro_clock[10]  = bench.dut.u_offsets.u_ram.u_macro.clk;
  assign macro_enable[10] = bench.dut.u_offsets.u_ram.u_macro.ce_in;

  for (genvar m = 0; m < PINS; m++) begin : g_pin
    always @(posedge macro_clock[m]) begin
      macro_edges++;
      if (armed && !open_next[m])
        violation($sformatf("%s macro clock pulsed with its enable low", pin_name[m]));
    end
  end

  // ===========================================================================
  // SINR read registers
  // ===========================================================================
  // A read register may change only at the edge after its macro was read.
  logic [6*64-1:0] word_before;
  logic [5:0]      done_before;

  always @(negedge bench.clk) begin
    if (bench.dut.rst) armed = 1'b1;
    open_next = macro_enable | {PINS{bench.dut.rst | bench.scan_en}};

    if (armed) begin
      for (int m = 0; m < 6; m++) begin
        if (bench.dut.u_search.u_banks.read_word[64*m +: 64] != word_before[64*m +: 64] && !done_before[m])
          violation($sformatf("sinr %0d read register loaded without a read", m));
      end
    end
    word_before = bench.dut.u_search.u_banks.read_word;
    done_before = bench.dut.u_search.u_banks.read_done;
  end

  // ===========================================================================
  // Search enables
  // ===========================================================================
  // Each enable below saves loads that nothing reads, so an enable stuck at 1
  // changes no port. The lane and tree stages load only with a valid word,
  // the lane calibration copies only after a launch, and the table turns
  // only in set-up and in the cycles that a launch opens.
  localparam int       TABLE_CYCLES = 4;
  localparam bit [2:0] SEARCH_SETUP = 3'd3;
  localparam bit [2:0] SEARCH_RUN   = 3'd4;
  // New table values stand six edges after a launch.
  localparam int       TABLE_SETTLE = 7;

  logic [8:1] search_valid;
  logic       launched;
  int         since_launch = 1000;
  logic [1:0] table_phase_before;
  logic [2047:0] table_inputs;
  logic [2047:0] table_inputs_before;
  logic       running_before;
  logic       setup_before;
  longint     enable_cycles = 0;

  logic [3:0] lane_load [12];

  assign search_valid = bench.dut.u_search.u_search.valid_line[8:1];

  // Everything that the table reads, which may change in set-up or a run
  // only at a launch edge
  assign table_inputs = {bench.dut.u_search.u_search.tbl_cal, bench.dut.u_search.u_search.tbl_thr,
                         bench.dut.u_search.u_search.offset, bench.dut.u_search.u_search.stream,
                         bench.dut.u_search.u_search.mcs, bench.dut.u_search.u_search.two_stream_ready,
                         bench.dut.u_search.u_search.start1, bench.dut.u_search.u_search.start2};

  for (genvar l = 0; l < 12; l++) begin : g_lane_load
    assign lane_load[l] = bench.dut.u_search.g_lane[l].u_lane.stage_load;
  end

  always @(negedge bench.clk) begin
    if (armed && !bench.dut.rst) begin
      enable_cycles++;
      if (bench.dut.u_search.cal_load && !launched)
        violation("lane calibration copy enabled without a launch");
      for (int l = 0; l < 12; l++) begin
        if (lane_load[l] != search_valid[6:3])
          violation($sformatf("lane %0d stage enables %b with valid words %b", l, lane_load[l], search_valid[6:3]));
      end
      if (bench.dut.u_search.u_tree.stage_load != search_valid[8:7])
        violation($sformatf("tree stage enables %b with valid words %b",
                            bench.dut.u_search.u_tree.stage_load, search_valid[8:7]));
      if (bench.dut.u_search.u_search.u_table.phase != table_phase_before && !setup_before &&
          since_launch > TABLE_CYCLES + 1)
        violation($sformatf("search table turned %0d cycles after a launch", since_launch));
      if (table_inputs != table_inputs_before && running_before && !launched)
        violation("search table inputs changed without a launch");
      if (bench.dut.u_search.u_search.launch && since_launch < TABLE_SETTLE)
        violation($sformatf("launch %0d cycles after the previous one", since_launch));
    end
    launched           = bench.dut.u_search.u_search.launch;
    since_launch       = launched ? 1 : since_launch + 1;
    table_phase_before = bench.dut.u_search.u_search.u_table.phase;
    setup_before       = bench.dut.u_search.u_search.state == SEARCH_SETUP;
    running_before     = setup_before || bench.dut.u_search.u_search.state == SEARCH_RUN;
    table_inputs_before = table_inputs;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  final begin
    if (bench.env.idle_to_ns == 0.0) begin
      violation("the run ended before its idle window");
    end else begin
      $display("idle window %.1f to %.1f ns, %0d macro clock edges and %0d cycles of search enables checked",
               bench.env.idle_from_ns, bench.env.idle_to_ns, macro_edges, enable_cycles);
    end
    for (int b = 0; b < BRANCHES; b++) begin
      if (idle_edges[b] != 0) violation($sformatf("%s branch clock ran %0d edges in the idle window", branch_name[b], idle_edges[b]));
    end
    $display(failures == 0 ? "CLOCKS PASS" : $sformatf("CLOCKS FAIL %0d", failures));
  end

endmodule
