// =============================================================================
// buhl_la_offset_ram.sv : offset macro with its own clock gate
// =============================================================================
module buhl_la_offset_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic gclk;

  buhl_la_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram7_64x21 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
