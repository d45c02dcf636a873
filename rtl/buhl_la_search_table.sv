// =============================================================================
// buhl_la_search_table.sv : next-candidate table values
// =============================================================================
module buhl_la_search_table (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic [28*16-1:0]    tbl_cal,
  input  logic [28*26-1:0]    tbl_thr,
  input  logic                stream,
  input  logic [3:0]          mcs,
  input  logic                start_stream,
  input  logic [3:0]          start_mcs,
  input  logic signed [12:0]  offset,

  output logic signed [16:0]  up_cal,
  output logic [25:0]         up_thr,
  output logic signed [16:0]  down_cal,
  output logic [25:0]         down_thr,
  output logic signed [16:0]  start_cal,
  output logic [25:0]         start_thr
);

  localparam logic [1:0] SLOT_UP   = 2'd0;
  localparam logic [1:0] SLOT_DOWN = 2'd1;

  // ---------------------------------------------------------------------------
  // Sweep over the three slots
  // ---------------------------------------------------------------------------
  // The candidate after the running one is MCS m + 1, m - 1 or the start of
  // the two-stream search, so all three are kept ready and the decision only
  // picks one. Each slot is refreshed every three cycles and is current six
  // cycles after m changes.
  logic [1:0] phase;
  logic [4:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else if (enable) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  always_comb begin
    case (phase)
      SLOT_UP:   index = (stream ? 5'd14 : 5'd0) + 5'(mcs) + 5'd1;
      SLOT_DOWN: index = (stream ? 5'd14 : 5'd0) + 5'(mcs) - 5'd1;
      default:   index = (start_stream ? 5'd14 : 5'd0) + 5'(start_mcs);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Stage 0: index decode
  // ---------------------------------------------------------------------------
  // Indexes past the table (m + 1 at 13, m - 1 at 0) decode to no entry and
  // select zero. Those slots are never launched.
  logic        valid_s0;
  logic [1:0]  slot_s0;
  logic [27:0] entry_s0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      slot_s0 <= phase;
      for (int i = 0; i < 28; i++) begin
        entry_s0[i] <= (index == 5'(i));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: table select
  // ---------------------------------------------------------------------------
  logic        valid_s1;
  logic [1:0]  slot_s1;
  logic [15:0] cal_s1;
  logic [25:0] thr_s1;
  logic [15:0] cal_selected;
  logic [25:0] thr_selected;

  always_comb begin
    cal_selected = 16'd0;
    thr_selected = 26'd0;
    for (int i = 0; i < 28; i++) begin
      cal_selected = cal_selected | (tbl_cal[16*i +: 16] & {16{entry_s0[i]}});
      thr_selected = thr_selected | (tbl_thr[26*i +: 26] & {26{entry_s0[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid_s0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s0) begin
      slot_s1 <= slot_s0;
      cal_s1  <= cal_selected;
      thr_s1  <= thr_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: c' - 3072 before saturation
  // ---------------------------------------------------------------------------
  // The lanes want c' - 3072. Saturating c' to 16 bits and then subtracting
  // 3072 equals subtracting first and clamping to [-35840, 29695].
  logic               valid_s2;
  logic [1:0]         slot_s2;
  logic signed [17:0] cal_s2;
  logic [25:0]        thr_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      slot_s2 <= slot_s1;
      cal_s2  <= 18'(signed'(cal_s1)) - 18'(offset) - 18'sd3072;
      thr_s2  <= thr_s1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: clamp into the slot
  // ---------------------------------------------------------------------------
  logic signed [16:0] cal_clamped;

  always_comb begin
    if (cal_s2 < -18'sd35840) begin
      cal_clamped = -17'sd35840;
    end else if (cal_s2 > 18'sd29695) begin
      cal_clamped = 17'sd29695;
    end else begin
      cal_clamped = cal_s2[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      case (slot_s2)
        SLOT_UP: begin
          up_cal <= cal_clamped;
          up_thr <= thr_s2;
        end
        SLOT_DOWN: begin
          down_cal <= cal_clamped;
          down_thr <= thr_s2;
        end
        default: begin
          start_cal <= cal_clamped;
          start_thr <= thr_s2;
        end
      endcase
    end
  end

endmodule
