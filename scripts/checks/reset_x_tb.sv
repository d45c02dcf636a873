// =============================================================================
// reset_x_tb.sv : control outputs known after reset, four states
// =============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HIGH_NS      = 0.444;
  localparam real CORE_LOW_NS       = 0.445;
  localparam real RING_HALF_NS      = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES     = 4;
  localparam int  CHECK_CYCLES      = 1200;
  localparam int  REPORT_LIMIT      = 10;

  // Data inputs stay x throughout, so an output that depends on data
  // without a valid shows up as unknown. dec_tready stays low, so a record
  // valid that survives the reset stays visible.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         chan_tvalid = 1'b0;
  logic         chan_tready;
  logic [127:0] chan_tdata = 'x;
  logic         chan_tlast = 1'bx;
  logic         dec_tvalid;
  logic         dec_tready = 1'b0;
  logic [255:0] dec_tdata;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [31:0]  fb_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  buhl_la dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================
  always begin
    #(CORE_LOW_NS) clk = 1'b1;
    #(CORE_HIGH_NS) clk = 1'b0;
  end

  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // ===========================================================================
  // Resets at their minimum lengths
  // ===========================================================================
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_LOW_NS / 2) rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_HALF_NS / 2) ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // ===========================================================================
  // Checks in each domain
  // ===========================================================================
  // The digests fold every checked value, so runs from different start
  // states can be compared after the reset.
  int          core_checked = 0;
  int          ring_checked = 0;
  int          unknown = 0;
  logic [31:0] core_digest = '0;
  logic [31:0] ring_digest = '0;

  function automatic void judge(string name, logic [7:0] value);
    if (!$isunknown(value)) return;
    unknown++;
    if (unknown <= REPORT_LIMIT)
      $error("%s unknown at %.3f ns", name, $realtime);
  endfunction

  function automatic logic [31:0] fold(logic [31:0] digest, logic [15:0] value);
    return {digest[26:0], digest[31:27]} ^ {16'd0, value};
  endfunction

  // scan_out is left out: once the chains are stitched it shows the last
  // flop of each chain, a data register without reset, while scan_en is low.
  initial begin
    wait (core_released && ring_released);
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      judge("chan_tready", chan_tready);
      judge("dec_tvalid", dec_tvalid);
      judge("fb_ready", fb_ready);
      core_digest = fold(core_digest, {13'd0, chan_tready, dec_tvalid, fb_ready});
      core_checked++;
    end
  end

  initial begin
    wait (core_released && ring_released);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      judge("ring_in_ready", ring_in_ready);
      judge("ring_out_valid", ring_out_valid);
      ring_digest = fold(ring_digest, {14'd0, ring_in_ready, ring_out_valid});
      ring_checked++;
    end
  end

  // ===========================================================================
  // Status read and commit over the ring
  // ===========================================================================
  // The staged table is left unwritten: its data must never reach a control
  // output, and the commit makes chan_tready and fb_ready rise.
  localparam logic [7:0] COMMIT_ADDRESS = 8'h48;
  localparam logic [7:0] STATUS_ADDRESS = 8'h49;
  localparam int         COMMIT_TRIES   = 8;

  bit committed = 1'b0;
  bit core_ready_seen = 1'b0;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [63:0] answer);
    @(negedge ring_clk);
    ring_in_data = {17'd0, 3'd0, 1'b0, 2'd0, write, address, data};
    ring_in_valid = 1'b1;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    #(RING_HALF_NS / 2);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    do @(posedge ring_clk); while (ring_out_valid !== 1'b1);
    answer = ring_out_data;
  endtask

  initial begin
    logic [63:0] answer;
    wait (core_released && ring_released);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_access(1'b0, STATUS_ADDRESS, 32'd0, answer);
    for (int attempt = 0; attempt < COMMIT_TRIES && !committed; attempt++) begin
      ring_access(1'b1, COMMIT_ADDRESS, 32'd1, answer);
      committed = answer[42:41] == 2'd0;
      repeat (SETTLE_CYCLES) @(posedge ring_clk);
    end
  end

  always @(negedge clk) begin
    if (chan_tready === 1'b1 && fb_ready === 1'b1) core_ready_seen = 1'b1;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  initial begin
    wait (core_released && ring_released);
    wait (core_checked == CHECK_CYCLES);
    if (ring_checked == 0)
      $error("no ring cycle was checked");
    if (!committed)
      $error("the commit was refused %0d times", COMMIT_TRIES);
    if (!core_ready_seen)
      $error("chan_tready and fb_ready never rose after the commit");
    $display("reset_x: %0d core and %0d ring cycles checked, %0d unknown outputs",
             core_checked, ring_checked, unknown);
    $display("reset_x digest %h %h", core_digest, ring_digest);
    if (unknown == 0 && ring_checked > 0 && committed && core_ready_seen)
      $display("RESET X PASS");
    $finish;
  end

endmodule
