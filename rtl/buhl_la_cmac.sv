// =============================================================================
// buhl_la_cmac.sv : complex multiply-accumulate for one entry of H V
// =============================================================================
module buhl_la_cmac (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [11:0] h_re,
  input  logic signed [11:0] h_im,
  input  logic signed [9:0]  v_re,
  input  logic signed [9:0]  v_im,
  output logic signed [15:0] heff_re,
  output logic signed [15:0] heff_im
);

  // ---------------------------------------------------------------------------
  // Stage 1: real products
  // ---------------------------------------------------------------------------
  logic signed [21:0] product_rr;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_ri;
  logic signed [21:0] product_ir;
  logic               valid_s1;
  logic               first_s1;
  logic               last_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      first_s1 <= 1'b0;
      last_s1  <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      first_s1 <= in_valid & in_first;
      last_s1  <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_rr <= h_re * v_re;
      product_ii <= h_im * v_im;
      product_ri <= h_re * v_im;
      product_ir <= h_im * v_re;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: accumulate and round
  // ---------------------------------------------------------------------------
  // The accumulator starts from 256, so the last sum is already rounded
  // half-up and its bits [24:9] are the result.
  logic signed [24:0] acc_re;
  logic signed [24:0] acc_im;
  logic signed [24:0] next_re;
  logic signed [24:0] next_im;

  assign next_re = (first_s1 ? 25'sd256 : acc_re) + 25'(product_rr) - 25'(product_ii);
  assign next_im = (first_s1 ? 25'sd256 : acc_im) + 25'(product_ri) + 25'(product_ir);

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
    if (last_s1) begin
      heff_re <= next_re[24:9];
      heff_im <= next_im[24:9];
    end
  end

endmodule
