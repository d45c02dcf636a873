// =============================================================================
// buhl_la_psum_ram.sv : partial-sum macro with gated port clocks
// =============================================================================
module buhl_la_psum_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // ---------------------------------------------------------------------------
  // Port clock gates
  // ---------------------------------------------------------------------------
  logic write_clk;
  logic read_clk;

  buhl_la_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  buhl_la_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren | rst),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (read_clk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (write_clk),
    .wmask_in  (wmask)
  );

endmodule
