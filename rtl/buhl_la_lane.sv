// =============================================================================
// buhl_la_lane.sv : compression lane, exponential by table
// =============================================================================
module buhl_la_lane
  import buhl_la_pkg::*;
(
  input  logic               clk,
  input  logic               cal_load,
  input  logic        [3:0]  stage_load,
  input  logic signed [15:0] sinr,
  input  logic signed [16:0] cal_shifted,
  output logic        [15:0] value
);

  // ---------------------------------------------------------------------------
  // Broadcast copy
  // ---------------------------------------------------------------------------
  // cal_shifted is c' - 3072, so one subtraction gives the table position
  // x + 3072 directly.
  logic signed [16:0] cal_local;

  // cal_shifted changes only at a candidate launch and cal_load follows each
  // launch by one cycle, so the copy holds what loading every cycle gives.
  always_ff @(posedge clk) begin
    if (cal_load) begin
      cal_local <= cal_shifted;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: subtract and saturate
  // ---------------------------------------------------------------------------
  logic signed [17:0] position_raw;
  logic        [11:0] position_sat;
  logic        [11:0] position;

  assign position_raw = 18'(sinr) - 18'(cal_local);

  always_comb begin
    if (position_raw < 0) begin
      position_sat = 12'd0;
    end else if (position_raw > 18'sd4095) begin
      position_sat = 12'd4095;
    end else begin
      position_sat = position_raw[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      position <= position_sat;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: segment lookup
  // ---------------------------------------------------------------------------
  logic [5:0]  segment;
  logic [15:0] base_s2;
  logic [12:0] slope_s2;
  logic [5:0]  frac_s2;

  assign segment = position[11:6];

  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      base_s2  <= EXP_BASE[segment];
      slope_s2 <= EXP_SLOPE[segment][12:0];
      frac_s2  <= position[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: slope times fraction
  // ---------------------------------------------------------------------------
  logic [15:0] base_s3;
  logic [12:0] step_s3;

  always_ff @(posedge clk) begin
    if (stage_load[2]) begin
      base_s3 <= base_s2;
      step_s3 <= 13'((19'(slope_s2) * 19'(frac_s2)) >> 6);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: interpolate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (stage_load[3]) begin
      value <= base_s3 - 16'(step_s3);
    end
  end

endmodule
