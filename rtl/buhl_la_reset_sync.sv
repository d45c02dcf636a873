// =============================================================================
// buhl_la_reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================
module buhl_la_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The only asynchronous flops of the design. Both preset while rst_n is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule
