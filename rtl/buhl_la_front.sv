// =============================================================================
// buhl_la_front.sv : front end, stream to SINR bank writes
// =============================================================================
module buhl_la_front (
  input  logic         clk,
  input  logic         gclk_front,
  input  logic         rst,
  output logic         front_wake,

  input  logic         chan_tvalid,
  input  logic [127:0] chan_tdata,
  input  logic         chan_tlast,
  output logic         chan_tready,
  input  logic         accept_enable,

  output logic         bank_wr_valid,
  output logic         bank_wr_bank,
  output logic [1:0]   bank_wr_macro,
  output logic [6:0]   bank_wr_addr,
  output logic [63:0]  bank_wr_data,

  output logic         user_done_valid,
  output logic         user_done_bank,
  output logic [5:0]   user_done_user,
  output logic [2:0]   user_done_scode,
  output logic         user_done_error,
  input  logic [1:0]   bank_free
);

  // ===========================================================================
  // Ingest
  // ===========================================================================
  logic         ingest_busy;
  logic         group_start;
  logic [351:0] group_data;
  logic [15:0]  group_noise;
  logic [1:0]   group_q;
  logic         group_first;
  logic         group_bank;
  logic [2:0]   group_scode;

  buhl_la_ingest u_ingest (
    .clk             (clk),
    .gclk            (gclk_front),
    .rst             (rst),
    .busy            (ingest_busy),
    .chan_tvalid     (chan_tvalid),
    .chan_tdata      (chan_tdata),
    .chan_tlast      (chan_tlast),
    .chan_tready     (chan_tready),
    .accept_enable   (accept_enable),
    .bank_free       (bank_free),
    .group_start     (group_start),
    .group_data      (group_data),
    .group_noise     (group_noise),
    .group_q         (group_q),
    .group_first     (group_first),
    .group_bank      (group_bank),
    .group_scode     (group_scode),
    .user_done_valid (user_done_valid),
    .user_done_bank  (user_done_bank),
    .user_done_user  (user_done_user),
    .user_done_scode (user_done_scode),
    .user_done_error (user_done_error)
  );

  // ===========================================================================
  // Group timing
  // ===========================================================================
  // step[n] is high n cycles after a group's operands were loaded. Groups are
  // at least four cycles apart, so each stage sees one group at a time.
  logic [6:1] step;
  logic [6:0] phase;

  always_ff @(posedge gclk_front) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[5:1], group_start};
    end
  end

  assign phase = {step, group_start};

  // ===========================================================================
  // MAC operands
  // ===========================================================================
  // Product k takes H[r][k] and V[k][c] in cycle k of the group.
  logic [23:0] select_h [2];
  logic [19:0] select_v [2];
  logic [23:0] operand_h [2];
  logic [19:0] operand_v [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      select_h[r] = '0;
      select_v[r] = '0;
      for (int k = 0; k < 4; k++) begin
        if (phase[k]) begin
          select_h[r] = group_data[24*(4*r+k) +: 24];
          select_v[r] = group_data[192+20*(2*k+r) +: 20];
        end
      end
    end
  end

  always_ff @(posedge gclk_front) begin
    if (|phase[3:0]) begin
      operand_h <= select_h;
      operand_v <= select_v;
    end
  end

  // ===========================================================================
  // Complex MACs
  // ===========================================================================
  logic signed [15:0] heff_re [4];
  logic signed [15:0] heff_im [4];

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_col
      buhl_la_cmac u_cmac (
        .clk      (gclk_front),
        .rst      (rst),
        .in_valid (|phase[4:1]),
        .in_first (phase[1]),
        .in_last  (phase[4]),
        .h_re     (operand_h[r][11:0]),
        .h_im     (operand_h[r][23:12]),
        .v_re     (operand_v[c][9:0]),
        .v_im     (operand_v[c][19:10]),
        .heff_re  (heff_re[2*r+c]),
        .heff_im  (heff_im[2*r+c])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Group tags
  // ---------------------------------------------------------------------------
  // Two copies carry a group's tags to the cycles in which its Heff is valid.
  logic [22:0] tag_mid;
  logic [22:0] tag_heff;

  always_ff @(posedge gclk_front) begin
    if (phase[3]) begin
      tag_mid <= {group_noise, group_q, group_first, group_bank, group_scode};
    end
    if (phase[5]) begin
      tag_heff <= tag_mid;
    end
  end

  // ===========================================================================
  // SINR unit
  // ===========================================================================
  logic sinr_busy;

  buhl_la_sinr u_sinr (
    .clk           (gclk_front),
    .rst           (rst),
    .busy          (sinr_busy),
    .start         (phase[6]),
    .heff_re       (heff_re),
    .heff_im       (heff_im),
    .noise         (tag_heff[22:7]),
    .tag_q         (tag_heff[6:5]),
    .tag_first     (tag_heff[4]),
    .tag_bank      (tag_heff[3]),
    .tag_scode     (tag_heff[2:0]),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_bank  (bank_wr_bank),
    .bank_wr_macro (bank_wr_macro),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data)
  );

  // ===========================================================================
  // Wake
  // ===========================================================================
  assign front_wake = ingest_busy | (|step) | sinr_busy;

endmodule
