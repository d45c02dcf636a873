// =============================================================================
// buhl_la_front_mul.sv : two-stage signed 17x17 multiplier
// =============================================================================
module buhl_la_front_mul (
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  // ---------------------------------------------------------------------------
  // Stage 1: two partial products
  // ---------------------------------------------------------------------------
  logic signed [25:0] part_low;
  logic signed [25:0] part_high;
  logic               valid_s1;

  always_ff @(posedge clk) begin
    valid_s1 <= in_valid;
    if (in_valid) begin
      part_low  <= a * $signed({1'b0, b[7:0]});
      part_high <= a * $signed(b[16:8]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (valid_s1) begin
      product <= (34'(part_high) <<< 8) + 34'(part_low);
    end
  end

endmodule
