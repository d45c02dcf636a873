// =============================================================================
// buhl_la_sinr.sv : Gram matrix, MMSE terms and log2 SINR
// =============================================================================
module buhl_la_sinr (
  input  logic               clk,
  input  logic               rst,
  output logic               busy,
  input  logic               start,
  input  logic signed [15:0] heff_re [4],
  input  logic signed [15:0] heff_im [4],
  input  logic [15:0]        noise,
  input  logic [1:0]         tag_q,
  input  logic               tag_first,
  input  logic               tag_bank,
  input  logic [2:0]         tag_scode,

  output logic               bank_wr_valid,
  output logic               bank_wr_bank,
  output logic [1:0]         bank_wr_macro,
  output logic [6:0]         bank_wr_addr,
  output logic [63:0]        bank_wr_data
);

  // ===========================================================================
  // Group timing
  // ===========================================================================
  // step[n] is high n cycles after Heff became valid. Every register below
  // loads only on its own steps.
  localparam int LAST = 18;

  logic [LAST:0] step;
  logic [LAST:1] delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= '0;
    end else begin
      delay <= {delay[LAST-1:1], start};
    end
  end

  assign step = {delay, start};

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  logic [22:0] tag_in;
  logic [22:0] tag_gram;
  logic [22:0] tag_wide;
  logic [6:0]  tag_low;
  logic [6:0]  tag_high;
  logic [15:0] noise_wide;

  assign tag_in     = {noise, tag_q, tag_first, tag_bank, tag_scode};
  assign noise_wide = tag_wide[22:7];

  always_ff @(posedge clk) begin
    if (step[3]) begin
      tag_gram <= tag_in;
    end
    if (step[6]) begin
      tag_wide <= tag_gram;
    end
    if (step[10]) begin
      tag_low <= tag_wide[6:0];
    end
    if (step[14]) begin
      tag_high <= tag_low;
    end
  end

  // ===========================================================================
  // Gram matrix
  // ===========================================================================
  // Multiplier 0 forms g11, 1 forms g22, 2 and 3 the real and imaginary parts
  // of g12, one term a cycle. Heff entry 2r+c holds Heff[r][c].
  logic signed [16:0] gram_a [4];
  logic signed [16:0] gram_b [4];
  logic signed [33:0] gram_product [4];
  logic signed [31:0] gram_acc [4];
  logic signed [31:0] gram_term [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      gram_a[j] = '0;
      gram_b[j] = '0;
    end
    if (step[0]) begin
      gram_a[0] = 17'(heff_re[0]);
      gram_b[0] = 17'(heff_re[0]);
      gram_a[1] = 17'(heff_re[1]);
      gram_b[1] = 17'(heff_re[1]);
      gram_a[2] = 17'(heff_re[0]);
      gram_b[2] = 17'(heff_re[1]);
      gram_a[3] = 17'(heff_re[0]);
      gram_b[3] = 17'(heff_im[1]);
    end
    if (step[1]) begin
      gram_a[0] = 17'(heff_im[0]);
      gram_b[0] = 17'(heff_im[0]);
      gram_a[1] = 17'(heff_im[1]);
      gram_b[1] = 17'(heff_im[1]);
      gram_a[2] = 17'(heff_im[0]);
      gram_b[2] = 17'(heff_im[1]);
      gram_a[3] = 17'(heff_im[0]);
      gram_b[3] = 17'(heff_re[1]);
    end
    if (step[2]) begin
      gram_a[0] = 17'(heff_re[2]);
      gram_b[0] = 17'(heff_re[2]);
      gram_a[1] = 17'(heff_re[3]);
      gram_b[1] = 17'(heff_re[3]);
      gram_a[2] = 17'(heff_re[2]);
      gram_b[2] = 17'(heff_re[3]);
      gram_a[3] = 17'(heff_re[2]);
      gram_b[3] = 17'(heff_im[3]);
    end
    if (step[3]) begin
      gram_a[0] = 17'(heff_im[2]);
      gram_b[0] = 17'(heff_im[2]);
      gram_a[1] = 17'(heff_im[3]);
      gram_b[1] = 17'(heff_im[3]);
      gram_a[2] = 17'(heff_im[2]);
      gram_b[2] = 17'(heff_im[3]);
      gram_a[3] = 17'(heff_im[2]);
      gram_b[3] = 17'(heff_re[3]);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_gram
    buhl_la_front_mul u_mul (
      .clk      (clk),
      .in_valid (|step[3:0]),
      .a        (gram_a[j]),
      .b        (gram_b[j]),
      .product  (gram_product[j])
    );
  end

  // The imaginary part of g12 subtracts its second and fourth terms.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      gram_term[j] = 32'(gram_product[j]);
    end
    if (step[3] || step[5]) begin
      gram_term[3] = -32'(gram_product[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (|step[5:2]) begin
      for (int j = 0; j < 4; j++) begin
        gram_acc[j] <= (step[2] ? 32'sd0 : gram_acc[j]) + gram_term[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gram hold
  // ---------------------------------------------------------------------------
  logic [30:0] g11;
  logic [30:0] g22;
  logic [30:0] g12_re;
  logic [30:0] g12_im;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      g11    <= gram_acc[0][30:0];
      g22    <= gram_acc[1][30:0];
      g12_re <= 31'(gram_acc[2][31] ? -gram_acc[2] : gram_acc[2]);
      g12_im <= 31'(gram_acc[3][31] ? -gram_acc[3] : gram_acc[3]);
    end
  end

  // ===========================================================================
  // Wide products
  // ===========================================================================
  // Each 31-bit value splits into a 15-bit high and a 16-bit low part.
  // Multiplier 0 forms g11 g22, 1 and 2 the squares of g12's parts, and 3
  // forms N g11 in its first two cycles and N g22 in the last two.
  logic [15:0]        wide_a [4];
  logic [15:0]        wide_b [4];
  logic signed [33:0] wide_product [4];
  logic [60:0]        wide_acc [3];
  logic [46:0]        noise_acc;
  logic [46:0]        noise_g11;
  logic [46:0]        noise_g22;
  logic [60:0]        det;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wide_a[j] = '0;
      wide_b[j] = '0;
    end
    if (step[7]) begin
      wide_a[0] = 16'(g11[30:16]);
      wide_b[0] = 16'(g22[30:16]);
      wide_a[1] = 16'(g12_re[30:16]);
      wide_b[1] = 16'(g12_re[30:16]);
      wide_a[2] = 16'(g12_im[30:16]);
      wide_b[2] = 16'(g12_im[30:16]);
      wide_a[3] = noise_wide;
      wide_b[3] = 16'(g11[30:16]);
    end
    if (step[8]) begin
      wide_a[0] = 16'(g11[30:16]);
      wide_b[0] = g22[15:0];
      wide_a[1] = 16'(g12_re[30:16]);
      wide_b[1] = g12_re[15:0];
      wide_a[2] = 16'(g12_im[30:16]);
      wide_b[2] = g12_im[15:0];
      wide_a[3] = noise_wide;
      wide_b[3] = g11[15:0];
    end
    if (step[9]) begin
      wide_a[0] = g11[15:0];
      wide_b[0] = 16'(g22[30:16]);
      wide_a[1] = g12_re[15:0];
      wide_b[1] = g12_re[15:0];
      wide_a[2] = g12_im[15:0];
      wide_b[2] = g12_im[15:0];
      wide_a[3] = noise_wide;
      wide_b[3] = 16'(g22[30:16]);
    end
    if (step[10]) begin
      wide_a[0] = g11[15:0];
      wide_b[0] = g22[15:0];
      wide_a[3] = noise_wide;
      wide_b[3] = g22[15:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_wide
    buhl_la_front_mul u_mul (
      .clk      (clk),
      .in_valid (|step[10:7]),
      .a        ({1'b0, wide_a[j]}),
      .b        ({1'b0, wide_b[j]}),
      .product  (wide_product[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Wide accumulation
  // ---------------------------------------------------------------------------
  logic [31:0] wide_low [4];
  logic [60:0] wide_term [3];
  logic [46:0] noise_term;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wide_low[j] = wide_product[j][31:0];
    end
    wide_term[0] = 61'(wide_low[0]);
    wide_term[1] = 61'(wide_low[1]);
    wide_term[2] = 61'(wide_low[2]);
    noise_term   = 47'(wide_low[3]);
    if (step[9]) begin
      wide_term[0] = 61'(wide_low[0]) << 32;
      wide_term[1] = 61'(wide_low[1]) << 32;
      wide_term[2] = 61'(wide_low[2]) << 32;
      noise_term   = 47'(wide_low[3]) << 16;
    end
    if (step[10]) begin
      wide_term[0] = 61'(wide_low[0]) << 16;
      wide_term[1] = 61'(wide_low[1]) << 17;
      wide_term[2] = 61'(wide_low[2]) << 17;
    end
    if (step[11]) begin
      wide_term[0] = 61'(wide_low[0]) << 16;
      noise_term   = 47'(wide_low[3]) << 16;
    end
  end

  always_ff @(posedge clk) begin
    if (|step[12:9]) begin
      wide_acc[0] <= (step[9] ? 61'd0 : wide_acc[0]) + wide_term[0];
    end
    if (|step[11:9]) begin
      wide_acc[1] <= (step[9] ? 61'd0 : wide_acc[1]) + wide_term[1];
      wide_acc[2] <= (step[9] ? 61'd0 : wide_acc[2]) + wide_term[2];
    end
    if (|step[12:9]) begin
      noise_acc <= ((step[9] || step[11]) ? 47'd0 : noise_acc) + noise_term;
    end
    if (step[11]) begin
      noise_g11 <= noise_acc;
    end
    if (step[13]) begin
      noise_g22 <= noise_acc;
      det       <= wide_acc[0] - wide_acc[1] - wide_acc[2];
    end
  end

  // ===========================================================================
  // Logarithms
  // ===========================================================================
  // The narrow unit takes N, g11, N + g22 and N + g11 of a group on four
  // cycles, the wide unit N g11 + D and N g22 + D on two.
  logic [31:0] narrow_in;
  logic [13:0] narrow_log;
  logic [60:0] wide_in;
  logic [13:0] wide_log;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      narrow_in <= 32'(noise_wide);
    end
    if (step[8]) begin
      narrow_in <= 32'(g11);
    end
    if (step[9]) begin
      narrow_in <= 32'(noise_wide) + 32'(g22);
    end
    if (step[10]) begin
      narrow_in <= 32'(noise_wide) + 32'(g11);
    end
    if (step[14]) begin
      wide_in <= det + 61'(noise_g11);
    end
    if (step[15]) begin
      wide_in <= det + 61'(noise_g22);
    end
  end

  buhl_la_log2 #(
    .WIDTH (32)
  ) u_log_narrow (
    .clk      (clk),
    .in_valid (|step[11:8]),
    .value    (narrow_in),
    .result   (narrow_log)
  );

  buhl_la_log2 #(
    .WIDTH (61)
  ) u_log_wide (
    .clk      (clk),
    .in_valid (step[15] | step[16]),
    .value    (wide_in),
    .result   (wide_log)
  );

  // ---------------------------------------------------------------------------
  // Differences
  // ---------------------------------------------------------------------------
  logic [13:0]        log_noise;
  logic [14:0]        denom_1;
  logic [14:0]        denom_2;
  logic [14:0]        denom_1_hold;
  logic [14:0]        denom_2_hold;
  logic signed [15:0] sinr_0;
  logic signed [15:0] sinr_1;
  logic signed [15:0] sinr_2;

  always_ff @(posedge clk) begin
    if (step[10]) begin
      log_noise <= narrow_log;
    end
    if (step[12]) begin
      denom_1 <= 15'(log_noise) + 15'(narrow_log);
    end
    if (step[13]) begin
      denom_2 <= 15'(log_noise) + 15'(narrow_log);
    end
    if (step[16]) begin
      denom_1_hold <= denom_1;
    end
    if (step[17]) begin
      denom_2_hold <= denom_2;
    end
  end

  assign sinr_0 = 16'(narrow_log) - 16'(log_noise);
  assign sinr_1 = 16'(wide_log) - 16'(denom_1_hold);
  assign sinr_2 = 16'(wide_log) - 16'(denom_2_hold);

  // ===========================================================================
  // Bank writes
  // ===========================================================================
  logic pack_busy;

  buhl_la_front_pack u_pack (
    .clk           (clk),
    .rst           (rst),
    .busy          (pack_busy),
    .value_valid   ({step[18], step[17], step[11]}),
    .value         ({sinr_2, sinr_1, sinr_0}),
    .tag_low       (tag_low),
    .tag_high      (tag_high),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_bank  (bank_wr_bank),
    .bank_wr_macro (bank_wr_macro),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data)
  );

  assign busy = (|step) | pack_busy;

endmodule
