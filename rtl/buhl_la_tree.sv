// =============================================================================
// buhl_la_tree.sv : lane reduction with subchannel split
// =============================================================================
module buhl_la_tree #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic [LANES*16-1:0]    lane_value,
  input  logic [LANES/4-1:0]     word_valid,
  input  logic [1:0]             stage_load,
  input  logic [1:0]             split,
  output logic [19:0]            sum_all,
  output logic [19:0]            sum_low,
  output logic [19:0]            sum_high
);

  localparam int W = LANES / 4;

  // ---------------------------------------------------------------------------
  // Stage 1: word sums
  // ---------------------------------------------------------------------------
  // A word that lies past the end of the run is forced to zero here, so its
  // stale lane values never reach the accumulators.
  logic [17:0] word_sum [W];
  logic [1:0]  split_s1;

  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      for (int i = 0; i < W; i++) begin
        if (word_valid[i]) begin
          word_sum[i] <= 18'(lane_value[64*i +: 16])
                       + 18'(lane_value[64*i+16 +: 16])
                       + 18'(lane_value[64*i+32 +: 16])
                       + 18'(lane_value[64*i+48 +: 16]);
        end else begin
          word_sum[i] <= 18'd0;
        end
      end
      split_s1 <= split;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: group sums either side of the split
  // ---------------------------------------------------------------------------
  logic [19:0] all_next;
  logic [19:0] low_next;
  logic [19:0] high_next;

  always_comb begin
    all_next  = 20'd0;
    low_next  = 20'd0;
    high_next = 20'd0;
    for (int i = 0; i < W; i++) begin
      all_next = all_next + 20'(word_sum[i]);
      if (i < 32'(split_s1)) begin
        low_next = low_next + 20'(word_sum[i]);
      end else begin
        high_next = high_next + 20'(word_sum[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      sum_all  <= all_next;
      sum_low  <= low_next;
      sum_high <= high_next;
    end
  end

endmodule
