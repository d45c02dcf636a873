// =============================================================================
// buhl_la_log2.sv : truncating log2 with 8 fraction bits
// =============================================================================
module buhl_la_log2 #(
  parameter int WIDTH = 61
) (
  input  logic             clk,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] value,
  output logic [13:0]      result
);

  localparam int PW = $clog2(WIDTH);

  // ---------------------------------------------------------------------------
  // Stage 1: leading one
  // ---------------------------------------------------------------------------
  logic [PW-1:0]    lead;
  logic [PW-1:0]    lead_s1;
  logic [WIDTH-1:0] value_s1;
  logic             small_s1;
  logic             valid_s1;

  always_comb begin
    lead = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = PW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_s1 <= in_valid;
    if (in_valid) begin
      lead_s1  <= lead;
      value_s1 <= value;
      small_s1 <= (value[WIDTH-1:1] == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: mantissa and correction
  // ---------------------------------------------------------------------------
  // Eight zeros below the value give the zero fill when fewer than 8 bits
  // follow the leading one.
  logic [7:0]  fraction;
  logic [13:0] sum;

  assign fraction = 8'({value_s1, 8'd0} >> lead_s1);
  assign sum      = 14'({lead_s1, fraction}) + 14'(buhl_la_pkg::LOG_CORR[fraction[7:4]]);

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      result <= small_s1 ? 14'd0 : sum;
    end
  end

endmodule
