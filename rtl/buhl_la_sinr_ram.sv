// =============================================================================
// buhl_la_sinr_ram.sv : SINR bank macro with its own clock gate
// =============================================================================
module buhl_la_sinr_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  buhl_la_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
