// =============================================================================
// buhl_la.sv : Buhl-LA top level
// =============================================================================
module buhl_la #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [127:0] chan_tdata,
  input  logic         chan_tlast,

  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [255:0] dec_tdata,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [31:0]  fb_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains are stitched after placement, which connects scan_in.
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic rst;
  logic ring_rst;

  buhl_la_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  buhl_la_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ===========================================================================
  // Branch clocks
  // ===========================================================================
  logic front_wake;
  logic search_wake;
  logic rating_wake;
  logic feedback_wake;
  logic table_wake;
  logic gclk_front;
  logic gclk_search;
  logic gclk_rating;
  logic gclk_feedback;
  logic gclk_table;

  buhl_la_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_wake | rst),
    .test_enable (scan_en),
    .gclk        (gclk_front)
  );

  buhl_la_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_wake | rst),
    .test_enable (scan_en),
    .gclk        (gclk_search)
  );

  buhl_la_clock_gate u_gate_rating (
    .clk         (clk),
    .enable      (rating_wake | rst),
    .test_enable (scan_en),
    .gclk        (gclk_rating)
  );

  buhl_la_clock_gate u_gate_feedback (
    .clk         (clk),
    .enable      (feedback_wake | rst),
    .test_enable (scan_en),
    .gclk        (gclk_feedback)
  );

  buhl_la_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_wake | rst),
    .test_enable (scan_en),
    .gclk        (gclk_table)
  );

  // ===========================================================================
  // Register ring (ring_clk)
  // ===========================================================================
  logic              access_valid;
  logic [7:0]        access_address;
  logic              access_write;
  logic [31:0]       access_data;
  logic [1:0]        access_status;
  logic [31:0]       access_read_data;
  logic              commit_request;
  logic              ring_request;
  logic              commit_pending;
  logic              writes_locked;
  logic              ring_table_valid;
  logic              ring_core_in_reset;
  logic [28*16-1:0]  staged_cal;
  logic [28*26-1:0]  staged_thr;
  logic [15:0]       staged_step;

  buhl_la_ring_station u_station (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .access_valid     (access_valid),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  buhl_la_staged_table u_staged (
    .clk              (ring_clk),
    .access_valid     (access_valid),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .commit_pending   (commit_pending),
    .writes_locked    (writes_locked),
    .table_valid      (ring_table_valid),
    .core_in_reset    (ring_core_in_reset),
    .commit_request   (commit_request),
    .staged_cal       (staged_cal),
    .staged_thr       (staged_thr),
    .staged_step      (staged_step)
  );

  // ===========================================================================
  // Commit handshake
  // ===========================================================================
  logic core_ack;
  logic table_valid;
  logic search_boundary;
  logic commit_hold;

  buhl_la_commit_ring u_commit_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .commit_request   (commit_request),
    .core_ack         (core_ack),
    .core_table_valid (table_valid),
    .core_reset       (rst),
    .request          (ring_request),
    .commit_pending   (commit_pending),
    .writes_locked    (writes_locked),
    .table_valid      (ring_table_valid),
    .core_in_reset    (ring_core_in_reset)
  );

  buhl_la_commit_core u_commit_core (
    .clk             (clk),
    .rst             (rst),
    .ring_request    (ring_request),
    .search_boundary (search_boundary),
    .ack             (core_ack),
    .copy            (table_wake),
    .commit_hold     (commit_hold)
  );

  // ===========================================================================
  // Active table (gclk_table)
  // ===========================================================================
  logic [28*16-1:0] tbl_cal;
  logic [28*26-1:0] tbl_thr;
  logic [7:0]       step_up;
  logic [7:0]       step_down;

  buhl_la_active_table u_active (
    .clk         (gclk_table),
    .rst         (rst),
    .copy        (table_wake),
    .staged_cal  (staged_cal),
    .staged_thr  (staged_thr),
    .staged_step (staged_step),
    .table_valid (table_valid),
    .tbl_cal     (tbl_cal),
    .tbl_thr     (tbl_thr),
    .step_up     (step_up),
    .step_down   (step_down)
  );

  // ===========================================================================
  // Offsets and feedback
  // ===========================================================================
  logic        walk_done;
  logic        off_rd_valid;
  logic        off_rd_ready;
  logic [5:0]  off_rd_user;
  logic        off_rsp_valid;
  logic [20:0] off_rsp_word;
  logic        off_wb_valid;
  logic        off_wb_ready;
  logic [5:0]  off_wb_user;
  logic [3:0]  off_wb_start1;
  logic [3:0]  off_wb_start2;

  buhl_la_offsets u_offsets (
    .clk           (clk),
    .gclk          (gclk_feedback),
    .rst           (rst),
    .scan_en       (scan_en),
    .wake          (feedback_wake),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_data       (fb_data),
    .table_valid   (table_valid),
    .step_up       (step_up),
    .step_down     (step_down),
    .walk_done     (walk_done),
    .off_rd_valid  (off_rd_valid),
    .off_rd_ready  (off_rd_ready),
    .off_rd_user   (off_rd_user),
    .off_rsp_valid (off_rsp_valid),
    .off_rsp_word  (off_rsp_word),
    .off_wb_valid  (off_wb_valid),
    .off_wb_ready  (off_wb_ready),
    .off_wb_user   (off_wb_user),
    .off_wb_start1 (off_wb_start1),
    .off_wb_start2 (off_wb_start2)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================
  logic        accept_enable;
  logic        bank_wr_valid;
  logic        bank_wr_bank;
  logic [1:0]  bank_wr_macro;
  logic [6:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        user_done_valid;
  logic        user_done_bank;
  logic [5:0]  user_done_user;
  logic [2:0]  user_done_scode;
  logic        user_done_error;
  logic [1:0]  bank_free;

  assign accept_enable = table_valid & walk_done;

  buhl_la_front u_front (
    .clk             (clk),
    .gclk_front      (gclk_front),
    .rst             (rst),
    .front_wake      (front_wake),
    .chan_tvalid     (chan_tvalid),
    .chan_tdata      (chan_tdata),
    .chan_tlast      (chan_tlast),
    .chan_tready     (chan_tready),
    .accept_enable   (accept_enable),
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
    .bank_free       (bank_free)
  );

  // ===========================================================================
  // Search, rating and record
  // ===========================================================================
  buhl_la_search_unit #(
    .LANES (LANES)
  ) u_search (
    .clk             (clk),
    .gclk_search     (gclk_search),
    .gclk_rating     (gclk_rating),
    .rst             (rst),
    .scan_en         (scan_en),
    .search_wake     (search_wake),
    .rating_wake     (rating_wake),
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
    .tbl_cal         (tbl_cal),
    .tbl_thr         (tbl_thr),
    .commit_hold     (commit_hold),
    .search_boundary (search_boundary),
    .off_rd_valid    (off_rd_valid),
    .off_rd_ready    (off_rd_ready),
    .off_rd_user     (off_rd_user),
    .off_rsp_valid   (off_rsp_valid),
    .off_rsp_word    (off_rsp_word),
    .off_wb_valid    (off_wb_valid),
    .off_wb_ready    (off_wb_ready),
    .off_wb_user     (off_wb_user),
    .off_wb_start1   (off_wb_start1),
    .off_wb_start2   (off_wb_start2),
    .dec_tvalid      (dec_tvalid),
    .dec_tready      (dec_tready),
    .dec_tdata       (dec_tdata)
  );

endmodule
