// =============================================================================
// buhl_la_crossbar.sv : plane read words to lane groups
// =============================================================================
module buhl_la_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  load,
  input  logic                  bank,
  input  logic [1:0]            rotation,
  input  logic [6*64-1:0]       read_word,
  output logic [LANES*16-1:0]   lane_sinr
);

  localparam int W = LANES / 4;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  logic [63:0] bank_word [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      bank_word[j] = bank ? read_word[64*(3+j) +: 64] : read_word[64*j +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation and output registers
  // ---------------------------------------------------------------------------
  // Word i of a cycle has index g + i and so sits in macro (g + i) mod 3,
  // where rotation is g mod 3.
  logic [63:0] routed [W];

  always_comb begin
    for (int i = 0; i < W; i++) begin
      case ((32'(rotation) + i) % 3)
        0:       routed[i] = bank_word[0];
        1:       routed[i] = bank_word[1];
        default: routed[i] = bank_word[2];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < W; i++) begin
        lane_sinr[64*i +: 64] <= routed[i];
      end
    end
  end

endmodule
