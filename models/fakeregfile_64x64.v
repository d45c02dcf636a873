// =============================================================================
// fakeregfile_64x64.v : behavioural model, 64x64 two-port register file
// =============================================================================
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, old word on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
