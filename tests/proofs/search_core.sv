// =============================================================================
// search_core.sv : search control, crossbar, lanes and tree, for proofs
// =============================================================================
// The search's own ports and the read words stand at the ports, and the
// units between them are wired as in the search unit.
module buhl_la_search_core #(
  parameter int LANES = 12
) (
  input  logic                        clk,
  input  logic                        rst,
  output logic                        active,
  input  logic                        next_full,
  input  logic                        next_bank,
  input  logic [5:0]                  next_user,
  input  logic [2:0]                  next_scode,
  input  logic                        next_error,
  output logic                        take,
  output logic                        release_bank,
  input  logic [28*16-1:0]            tbl_cal,
  input  logic [28*26-1:0]            tbl_thr,
  input  logic                        commit_hold,
  output logic                        search_boundary,
  output logic                        off_rd_valid,
  input  logic                        off_rd_ready,
  output logic [5:0]                  off_rd_user,
  input  logic                        off_rsp_valid,
  input  logic [20:0]                 off_rsp_word,
  output logic                        off_wb_valid,
  input  logic                        off_wb_ready,
  output logic [5:0]                  off_wb_user,
  output logic [3:0]                  off_wb_start1,
  output logic [3:0]                  off_wb_start2,
  output logic                        read_bank,
  output logic [2:0]                  read_enable,
  output logic [3*7-1:0]              read_addr,
  output logic [1:0]                  psum_wen,
  output logic [5:0]                  psum_waddr,
  output logic [63:0]                 psum_wdata,
  output logic [63:0]                 psum_wmask,
  output logic                        hand_valid,
  input  logic                        hand_ready,
  output logic [5:0]                  hand_user,
  output logic [2:0]                  hand_scode,
  output logic                        hand_error,
  output logic                        hand_buffer,
  output logic signed [12:0]          hand_offset,
  output logic                        hand_pass1,
  output logic [3:0]                  hand_mcs1,
  output logic [3:0]                  hand_cand1,
  output logic [24:0]                 hand_total1,
  output logic [21:0]                 hand_thr1_m,
  output logic [21:0]                 hand_thr1_m1,
  output logic                        hand_pass2,
  output logic [3:0]                  hand_mcs2,
  output logic [3:0]                  hand_cand2,
  output logic [25:0]                 hand_total2,
  output logic [21:0]                 hand_thr2_m,
  output logic [21:0]                 hand_thr2_m1,
  input  logic [6*64-1:0]             read_word
);

  localparam int W = LANES / 4;

  logic                     crossbar_load;
  logic                     crossbar_bank;
  logic [1:0]               crossbar_rotation;
  logic [LANES*16-1:0]      lane_sinr;
  logic [LANES*16-1:0]      lane_value;
  logic signed [16:0]       cal_shifted;
  logic [W-1:0]             tree_word_valid;
  logic [1:0]               tree_split;
  logic [19:0]              tree_sum_all;
  logic [19:0]              tree_sum_low;
  logic [19:0]              tree_sum_high;
  logic                     cal_load;
  logic [3:0]               lane_load;
  logic [1:0]               tree_load;

  buhl_la_search #(
    .LANES (LANES)
  ) u_search (
    .clk               (clk),
    .rst               (rst),
    .active            (active),
    .next_full         (next_full),
    .next_bank         (next_bank),
    .next_user         (next_user),
    .next_scode        (next_scode),
    .next_error        (next_error),
    .take              (take),
    .release_bank      (release_bank),
    .tbl_cal           (tbl_cal),
    .tbl_thr           (tbl_thr),
    .commit_hold       (commit_hold),
    .search_boundary   (search_boundary),
    .off_rd_valid      (off_rd_valid),
    .off_rd_ready      (off_rd_ready),
    .off_rd_user       (off_rd_user),
    .off_rsp_valid     (off_rsp_valid),
    .off_rsp_word      (off_rsp_word),
    .off_wb_valid      (off_wb_valid),
    .off_wb_ready      (off_wb_ready),
    .off_wb_user       (off_wb_user),
    .off_wb_start1     (off_wb_start1),
    .off_wb_start2     (off_wb_start2),
    .read_bank         (read_bank),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .psum_wen          (psum_wen),
    .psum_waddr        (psum_waddr),
    .psum_wdata        (psum_wdata),
    .psum_wmask        (psum_wmask),
    .hand_valid        (hand_valid),
    .hand_ready        (hand_ready),
    .hand_user         (hand_user),
    .hand_scode        (hand_scode),
    .hand_error        (hand_error),
    .hand_buffer       (hand_buffer),
    .hand_offset       (hand_offset),
    .hand_pass1        (hand_pass1),
    .hand_mcs1         (hand_mcs1),
    .hand_cand1        (hand_cand1),
    .hand_total1       (hand_total1),
    .hand_thr1_m       (hand_thr1_m),
    .hand_thr1_m1      (hand_thr1_m1),
    .hand_pass2        (hand_pass2),
    .hand_mcs2         (hand_mcs2),
    .hand_cand2        (hand_cand2),
    .hand_total2       (hand_total2),
    .hand_thr2_m       (hand_thr2_m),
    .hand_thr2_m1      (hand_thr2_m1),
    .crossbar_load     (crossbar_load),
    .crossbar_bank     (crossbar_bank),
    .crossbar_rotation (crossbar_rotation),
    .cal_shifted       (cal_shifted),
    .cal_load          (cal_load),
    .lane_load         (lane_load),
    .tree_load         (tree_load),
    .tree_word_valid   (tree_word_valid),
    .tree_split        (tree_split),
    .tree_sum_all      (tree_sum_all),
    .tree_sum_low      (tree_sum_low),
    .tree_sum_high     (tree_sum_high)
  );

  buhl_la_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk       (clk),
    .load      (crossbar_load),
    .bank      (crossbar_bank),
    .rotation  (crossbar_rotation),
    .read_word (read_word),
    .lane_sinr (lane_sinr)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    buhl_la_lane u_lane (
      .clk         (clk),
      .cal_load    (cal_load),
      .stage_load  (lane_load),
      .sinr        (lane_sinr[16*l +: 16]),
      .cal_shifted (cal_shifted),
      .value       (lane_value[16*l +: 16])
    );
  end

  buhl_la_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk        (clk),
    .lane_value (lane_value),
    .word_valid (tree_word_valid),
    .stage_load (tree_load),
    .split      (tree_split),
    .sum_all    (tree_sum_all),
    .sum_low    (tree_sum_low),
    .sum_high   (tree_sum_high)
  );

endmodule
