// =============================================================================
// buhl_la_search_unit.sv : SINR banks, MCS search, rating and record
// =============================================================================
module buhl_la_search_unit #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               gclk_search,
  input  logic               gclk_rating,
  input  logic               rst,
  input  logic               scan_en,
  output logic               search_wake,
  output logic               rating_wake,

  // front end
  input  logic               bank_wr_valid,
  input  logic               bank_wr_bank,
  input  logic [1:0]         bank_wr_macro,
  input  logic [6:0]         bank_wr_addr,
  input  logic [63:0]        bank_wr_data,
  input  logic               user_done_valid,
  input  logic               user_done_bank,
  input  logic [5:0]         user_done_user,
  input  logic [2:0]         user_done_scode,
  input  logic               user_done_error,
  output logic [1:0]         bank_free,

  // active table
  input  logic [28*16-1:0]   tbl_cal,
  input  logic [28*26-1:0]   tbl_thr,
  input  logic               commit_hold,
  output logic               search_boundary,

  // offset macro
  output logic               off_rd_valid,
  input  logic               off_rd_ready,
  output logic [5:0]         off_rd_user,
  input  logic               off_rsp_valid,
  input  logic [20:0]        off_rsp_word,
  output logic               off_wb_valid,
  input  logic               off_wb_ready,
  output logic [5:0]         off_wb_user,
  output logic [3:0]         off_wb_start1,
  output logic [3:0]         off_wb_start2,

  // decision port
  output logic               dec_tvalid,
  input  logic               dec_tready,
  output logic [255:0]       dec_tdata
);

  localparam int W = LANES / 4;

  // ---------------------------------------------------------------------------
  // Branch wakes
  // ---------------------------------------------------------------------------
  logic search_active;
  logic rating_busy;
  logic queue_busy;
  logic hand_valid;

  assign search_wake = user_done_valid | search_active;
  assign rating_wake = hand_valid | rating_busy | queue_busy;

  // ---------------------------------------------------------------------------
  // SINR banks
  // ---------------------------------------------------------------------------
  logic             take;
  logic             release_bank;
  logic             next_full;
  logic             next_bank;
  logic [5:0]       next_user;
  logic [2:0]       next_scode;
  logic             next_error;
  logic             read_bank;
  logic [2:0]       read_enable;
  logic [3*7-1:0]   read_addr;
  logic [6*64-1:0]  read_word;

  buhl_la_sinr_banks u_banks (
    .clk             (clk),
    .gclk            (gclk_search),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_bank    (bank_wr_bank),
    .bank_wr_macro   (bank_wr_macro),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .user_done_valid (user_done_valid),
    .user_done_bank  (user_done_bank),
    .user_done_user  (user_done_user),
    .user_done_scode (user_done_scode),
    .user_done_error (user_done_error),
    .bank_free       (bank_free),
    .take            (take),
    .release_bank    (release_bank),
    .next_full       (next_full),
    .next_bank       (next_bank),
    .next_user       (next_user),
    .next_scode      (next_scode),
    .next_error      (next_error),
    .read_bank       (read_bank),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .read_word       (read_word)
  );

  // ---------------------------------------------------------------------------
  // Crossbar, lanes and tree
  // ---------------------------------------------------------------------------
  logic                     crossbar_load;
  logic                     crossbar_bank;
  logic [1:0]               crossbar_rotation;
  logic [LANES*16-1:0]      lane_sinr;
  logic [LANES*16-1:0]      lane_value;
  logic signed [16:0]       cal_shifted;
  logic                     cal_load;
  logic [3:0]               lane_load;
  logic [1:0]               tree_load;
  logic [W-1:0]             tree_word_valid;
  logic [1:0]               tree_split;
  logic [19:0]              tree_sum_all;
  logic [19:0]              tree_sum_low;
  logic [19:0]              tree_sum_high;

  buhl_la_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk       (gclk_search),
    .load      (crossbar_load),
    .bank      (crossbar_bank),
    .rotation  (crossbar_rotation),
    .read_word (read_word),
    .lane_sinr (lane_sinr)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    buhl_la_lane u_lane (
      .clk         (gclk_search),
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
    .clk        (gclk_search),
    .lane_value (lane_value),
    .word_valid (tree_word_valid),
    .stage_load (tree_load),
    .split      (tree_split),
    .sum_all    (tree_sum_all),
    .sum_low    (tree_sum_low),
    .sum_high   (tree_sum_high)
  );

  // ---------------------------------------------------------------------------
  // Search control
  // ---------------------------------------------------------------------------
  logic [1:0]         psum_wen;
  logic [5:0]         psum_waddr;
  logic [63:0]        psum_wdata;
  logic [63:0]        psum_wmask;
  logic               hand_ready;
  logic [5:0]         hand_user;
  logic [2:0]         hand_scode;
  logic               hand_error;
  logic               hand_buffer;
  logic signed [12:0] hand_offset;
  logic               hand_pass1;
  logic [3:0]         hand_mcs1;
  logic [3:0]         hand_cand1;
  logic [24:0]        hand_total1;
  logic [21:0]        hand_thr1_m;
  logic [21:0]        hand_thr1_m1;
  logic               hand_pass2;
  logic [3:0]         hand_mcs2;
  logic [3:0]         hand_cand2;
  logic [25:0]        hand_total2;
  logic [21:0]        hand_thr2_m;
  logic [21:0]        hand_thr2_m1;

  buhl_la_search #(
    .LANES (LANES)
  ) u_search (
    .clk               (gclk_search),
    .rst               (rst),
    .active            (search_active),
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
    .tree_sum_high     (tree_sum_high),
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
    .hand_thr2_m1      (hand_thr2_m1)
  );

  // ---------------------------------------------------------------------------
  // Partial-sum macros
  // ---------------------------------------------------------------------------
  logic [1:0]  psum_ren;
  logic [5:0]  psum_raddr;
  logic [63:0] psum_rdata1;
  logic [63:0] psum_rdata2;

  buhl_la_psum_ram u_psum1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wen     (psum_wen[0]),
    .waddr   (psum_waddr),
    .wdata   (psum_wdata),
    .wmask   (psum_wmask),
    .ren     (psum_ren[0]),
    .raddr   (psum_raddr),
    .rdata   (psum_rdata1)
  );

  buhl_la_psum_ram u_psum2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wen     (psum_wen[1]),
    .waddr   (psum_waddr),
    .wdata   (psum_wdata),
    .wmask   (psum_wmask),
    .ren     (psum_ren[1]),
    .raddr   (psum_raddr),
    .rdata   (psum_rdata2)
  );

  // ---------------------------------------------------------------------------
  // Rating and record queue
  // ---------------------------------------------------------------------------
  logic         record_valid;
  logic         record_ready;
  logic [255:0] record_data;

  buhl_la_rating u_rating (
    .clk          (gclk_rating),
    .rst          (rst),
    .busy         (rating_busy),
    .hand_valid   (hand_valid),
    .hand_ready   (hand_ready),
    .hand_user    (hand_user),
    .hand_scode   (hand_scode),
    .hand_error   (hand_error),
    .hand_buffer  (hand_buffer),
    .hand_offset  (hand_offset),
    .hand_pass1   (hand_pass1),
    .hand_mcs1    (hand_mcs1),
    .hand_cand1   (hand_cand1),
    .hand_total1  (hand_total1),
    .hand_thr1_m  (hand_thr1_m),
    .hand_thr1_m1 (hand_thr1_m1),
    .hand_pass2   (hand_pass2),
    .hand_mcs2    (hand_mcs2),
    .hand_cand2   (hand_cand2),
    .hand_total2  (hand_total2),
    .hand_thr2_m  (hand_thr2_m),
    .hand_thr2_m1 (hand_thr2_m1),
    .psum_ren     (psum_ren),
    .psum_raddr   (psum_raddr),
    .psum_rdata1  (psum_rdata1),
    .psum_rdata2  (psum_rdata2),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data)
  );

  buhl_la_record_queue u_queue (
    .clk          (gclk_rating),
    .rst          (rst),
    .busy         (queue_busy),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .dec_tvalid   (dec_tvalid),
    .dec_tready   (dec_tready),
    .dec_tdata    (dec_tdata)
  );

endmodule
