// =============================================================================
// buhl_la_lanes_tb.sv : testbench top for other lane counts
// =============================================================================
module buhl_la_lanes_tb #(
  parameter int LANES = 8
);

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         chan_tvalid;
  logic         chan_tready;
  logic [127:0] chan_tdata;
  logic         chan_tlast;
  logic         dec_tvalid;
  logic         dec_tready;
  logic [255:0] dec_tdata;
  logic         fb_valid;
  logic         fb_ready;
  logic [31:0]  fb_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  buhl_la #(.LANES(LANES)) dut (.*);

  buhl_la_env env (.*);

endmodule
