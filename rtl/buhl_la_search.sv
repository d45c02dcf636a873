// =============================================================================
// buhl_la_search.sv : MCS search control and accumulators
// =============================================================================
module buhl_la_search #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 active,

  // bank state
  input  logic                 next_full,
  input  logic                 next_bank,
  input  logic [5:0]           next_user,
  input  logic [2:0]           next_scode,
  input  logic                 next_error,
  output logic                 take,
  output logic                 release_bank,

  // active table and commit
  input  logic [28*16-1:0]     tbl_cal,
  input  logic [28*26-1:0]     tbl_thr,
  input  logic                 commit_hold,
  output logic                 search_boundary,

  // offset macro
  output logic                 off_rd_valid,
  input  logic                 off_rd_ready,
  output logic [5:0]           off_rd_user,
  input  logic                 off_rsp_valid,
  input  logic [20:0]          off_rsp_word,
  output logic                 off_wb_valid,
  input  logic                 off_wb_ready,
  output logic [5:0]           off_wb_user,
  output logic [3:0]           off_wb_start1,
  output logic [3:0]           off_wb_start2,

  // plane read, crossbar, lanes and tree
  output logic                 read_bank,
  output logic [2:0]           read_enable,
  output logic [3*7-1:0]       read_addr,
  output logic                 crossbar_load,
  output logic                 crossbar_bank,
  output logic [1:0]           crossbar_rotation,
  output logic signed [16:0]   cal_shifted,
  output logic                 cal_load,
  output logic [3:0]           lane_load,
  output logic [1:0]           tree_load,
  output logic [LANES/4-1:0]   tree_word_valid,
  output logic [1:0]           tree_split,
  input  logic [19:0]          tree_sum_all,
  input  logic [19:0]          tree_sum_low,
  input  logic [19:0]          tree_sum_high,

  // partial-sum write port
  output logic [1:0]           psum_wen,
  output logic [5:0]           psum_waddr,
  output logic [63:0]          psum_wdata,
  output logic [63:0]          psum_wmask,

  // handover to the rating
  output logic                 hand_valid,
  input  logic                 hand_ready,
  output logic [5:0]           hand_user,
  output logic [2:0]           hand_scode,
  output logic                 hand_error,
  output logic                 hand_buffer,
  output logic signed [12:0]   hand_offset,
  output logic                 hand_pass1,
  output logic [3:0]           hand_mcs1,
  output logic [3:0]           hand_cand1,
  output logic [24:0]          hand_total1,
  output logic [21:0]          hand_thr1_m,
  output logic [21:0]          hand_thr1_m1,
  output logic                 hand_pass2,
  output logic [3:0]           hand_mcs2,
  output logic [3:0]           hand_cand2,
  output logic [25:0]          hand_total2,
  output logic [21:0]          hand_thr2_m,
  output logic [21:0]          hand_thr2_m1
);

  localparam int W = LANES / 4;

  typedef enum logic [2:0] {
    BOUNDARY,
    OFFSET_REQUEST,
    OFFSET_WAIT,
    SETUP,
    RUN,
    FINISH,
    GAP
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // User registers
  // ---------------------------------------------------------------------------
  logic              user_bank;
  logic [2:0]        scode;
  logic signed [12:0] offset;
  logic [3:0]        start1;
  logic [3:0]        start2;
  logic              two_stream_ready;
  logic [2:0]        setup_count;

  logic              stream;
  logic [3:0]        mcs;
  logic              came_up;
  logic              came_down;
  logic              leave;
  logic              candidate_done;
  logic              decide_final;
  logic              launch;

  assign leave = (state == BOUNDARY) && next_full && !commit_hold;
  assign take  = leave;

  assign active = (state != BOUNDARY) || leave;

  always_ff @(posedge clk) begin
    if (leave) begin
      user_bank  <= next_bank;
      hand_user  <= next_user;
      hand_scode <= next_scode;
      scode      <= next_scode;
    end
  end

  always_ff @(posedge clk) begin
    if (off_rsp_valid && state == OFFSET_WAIT) begin
      offset <= off_rsp_word[12:0];
      start1 <= (off_rsp_word[16:13] > 4'd13) ? 4'd13 : off_rsp_word[16:13];
      start2 <= (off_rsp_word[20:17] > 4'd13) ? 4'd13 : off_rsp_word[20:17];
    end
  end

  // ---------------------------------------------------------------------------
  // User sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= BOUNDARY;
      search_boundary <= 1'b1;
      off_rd_valid    <= 1'b0;
      off_wb_valid    <= 1'b0;
      hand_valid      <= 1'b0;
      hand_error      <= 1'b0;
      hand_buffer     <= 1'b0;
      release_bank    <= 1'b0;
      setup_count     <= 3'd0;
    end else begin
      release_bank <= 1'b0;
      if (hand_valid && hand_ready) begin
        hand_valid  <= 1'b0;
        hand_buffer <= ~hand_buffer;
      end
      if (off_wb_valid && off_wb_ready) begin
        off_wb_valid <= 1'b0;
      end

      case (state)
        BOUNDARY: begin
          if (leave) begin
            search_boundary <= 1'b0;
            hand_error      <= next_error;
            if (next_error) begin
              release_bank <= 1'b1;
              hand_valid   <= 1'b1;
              state        <= FINISH;
            end else begin
              off_rd_valid <= 1'b1;
              state        <= OFFSET_REQUEST;
            end
          end
        end

        OFFSET_REQUEST: begin
          if (off_rd_ready) begin
            off_rd_valid <= 1'b0;
            state        <= OFFSET_WAIT;
          end
        end

        OFFSET_WAIT: begin
          if (off_rsp_valid) begin
            setup_count <= 3'd0;
            state       <= SETUP;
          end
        end

        SETUP: begin
          setup_count <= setup_count + 3'd1;
          if (setup_count == 3'd6) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (candidate_done && decide_final && stream) begin
            release_bank <= 1'b1;
            off_wb_valid <= 1'b1;
            hand_valid   <= 1'b1;
            state        <= FINISH;
          end
        end

        FINISH: begin
          if (!(off_wb_valid && !off_wb_ready) && !(hand_valid && !hand_ready)) begin
            state <= GAP;
          end
        end

        default: begin
          search_boundary <= 1'b1;
          state           <= BOUNDARY;
        end
      endcase
    end
  end

  assign off_rd_user   = hand_user;
  assign off_wb_user   = hand_user;
  assign off_wb_start1 = hand_mcs1;
  assign off_wb_start2 = hand_mcs2;
  assign hand_offset   = offset;

  // ---------------------------------------------------------------------------
  // Table values for the next candidate
  // ---------------------------------------------------------------------------
  logic signed [16:0] up_cal;
  logic signed [16:0] down_cal;
  logic signed [16:0] start_cal;
  logic [25:0]        up_thr;
  logic [25:0]        down_thr;
  logic [25:0]        start_thr;
  logic [2:0]         table_count;
  logic               table_enable;

  // The table inputs change only at a launch. A turn of the three slots takes
  // three cycles after it and the stages behind drain by themselves, so the
  // table runs through set-up, as before, and for four cycles a candidate.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_count <= 3'd0;
    end else if (launch) begin
      table_count <= 3'd4;
    end else if (table_count != 3'd0) begin
      table_count <= table_count - 3'd1;
    end
  end

  assign table_enable = (state == SETUP) || (table_count != 3'd0) || rst;

  buhl_la_search_table u_table (
    .clk          (clk),
    .rst          (rst),
    .enable       (table_enable),
    .tbl_cal      (tbl_cal),
    .tbl_thr      (tbl_thr),
    .stream       (stream),
    .mcs          (mcs),
    .start_stream (two_stream_ready),
    .start_mcs    (two_stream_ready ? start2 : start1),
    .offset       (offset),
    .up_cal       (up_cal),
    .up_thr       (up_thr),
    .down_cal     (down_cal),
    .down_thr     (down_thr),
    .start_cal    (start_cal),
    .start_thr    (start_thr)
  );

  // ---------------------------------------------------------------------------
  // Plane read
  // ---------------------------------------------------------------------------
  logic               read_start;
  logic               read_stream;
  logic               tag_valid;
  logic               tag_first;
  logic               tag_last;
  logic               tag_close;
  logic [W-1:0]       tag_word_valid;
  logic [1:0]         tag_split;
  logic [4:0]         tag_chunk;
  logic [1:0]         tag_rotation;

  buhl_la_search_read #(
    .LANES (LANES)
  ) u_read (
    .clk            (clk),
    .rst            (rst),
    .start          (read_start),
    .stream         (read_stream),
    .scode          (scode),
    .bank           (user_bank),
    .read_bank      (read_bank),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .tag_valid      (tag_valid),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_close      (tag_close),
    .tag_word_valid (tag_word_valid),
    .tag_split      (tag_split),
    .tag_chunk      (tag_chunk),
    .tag_rotation   (tag_rotation)
  );

  // ---------------------------------------------------------------------------
  // Tag delay lines
  // ---------------------------------------------------------------------------
  // Tags leave the read stage with the macro addresses. The crossbar takes
  // them two cycles later (read flops), the tree seven (last lane stage) and
  // the accumulators nine (tree output).
  localparam int CROSSBAR_DELAY = 2;
  localparam int TREE_DELAY = 7;
  localparam int ACC_DELAY  = 9;

  logic [ACC_DELAY:1]  valid_line;
  logic [ACC_DELAY:1]  first_line;
  logic [ACC_DELAY:1]  last_line;
  logic [ACC_DELAY:1]  close_line;
  logic [4:0]          chunk_line   [ACC_DELAY:1];
  logic [W-1:0]        word_line    [TREE_DELAY:1];
  logic [1:0]          split_line   [TREE_DELAY:1];
  logic [1:0]          rotation_line[CROSSBAR_DELAY:1];
  logic [CROSSBAR_DELAY:1] bank_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      first_line <= '0;
      last_line  <= '0;
      close_line <= '0;
      for (int k = 1; k <= TREE_DELAY; k++) begin
        word_line[k] <= '0;
      end
    end else begin
      valid_line   <= {valid_line[ACC_DELAY-1:1], tag_valid};
      first_line   <= {first_line[ACC_DELAY-1:1], tag_first};
      last_line    <= {last_line[ACC_DELAY-1:1], tag_last};
      close_line   <= {close_line[ACC_DELAY-1:1], tag_close};
      word_line[1] <= tag_word_valid;
      for (int k = 2; k <= TREE_DELAY; k++) begin
        word_line[k] <= word_line[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_line[1]    <= tag_chunk;
    split_line[1]    <= tag_split;
    rotation_line[1] <= tag_rotation;
    bank_line[1]     <= read_bank;
    for (int k = 2; k <= ACC_DELAY; k++) begin
      chunk_line[k] <= chunk_line[k-1];
    end
    for (int k = 2; k <= TREE_DELAY; k++) begin
      split_line[k] <= split_line[k-1];
    end
    for (int k = 2; k <= CROSSBAR_DELAY; k++) begin
      rotation_line[k] <= rotation_line[k-1];
      bank_line[k]     <= bank_line[k-1];
    end
  end

  assign crossbar_load     = valid_line[CROSSBAR_DELAY];
  assign crossbar_bank     = bank_line[CROSSBAR_DELAY];
  assign crossbar_rotation = rotation_line[CROSSBAR_DELAY];
  assign tree_word_valid   = word_line[TREE_DELAY];

  assign tree_split        = split_line[TREE_DELAY];

  // Each lane and tree stage loads only while it takes a valid word, and
  // holds while empty: the accumulators read nothing from an empty stage.
  // These enables, like every clock gate, stay open in reset.
  assign lane_load = valid_line[TREE_DELAY-1:CROSSBAR_DELAY+1] | {4{rst}};
  assign tree_load = valid_line[ACC_DELAY-1:TREE_DELAY] | {2{rst}};

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // The candidate total is one 26-bit add a cycle. The subchannel sum closes
  // on the split, and the words after the split open the next subchannel.
  logic        acc_valid;
  logic        acc_first;
  logic        acc_close;
  logic [4:0]  acc_chunk;
  logic [25:0] total;
  logic [21:0] chunk_sum;
  logic [21:0] chunk_base;
  logic [21:0] closing_sum;
  logic [4:0]  subchannel_count;
  logic        upper_half;

  assign acc_valid  = valid_line[ACC_DELAY];
  assign acc_first  = first_line[ACC_DELAY];
  assign acc_close  = close_line[ACC_DELAY];
  assign acc_chunk  = chunk_line[ACC_DELAY];

  assign chunk_base       = acc_first ? 22'd0 : chunk_sum;
  assign closing_sum      = chunk_base + 22'(tree_sum_low);
  assign subchannel_count = 5'd1 << scode;
  assign upper_half       = stream && (acc_chunk >= subchannel_count);

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      total     <= (acc_first ? 26'd0 : total) + 26'(tree_sum_all);
      chunk_sum <= acc_close ? 22'(tree_sum_high) : closing_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_wen       <= 2'b00;
      candidate_done <= 1'b0;
    end else begin
      psum_wen[0]    <= acc_valid && acc_close && !stream;
      psum_wen[1]    <= acc_valid && acc_close && stream;
      candidate_done <= acc_valid && last_line[ACC_DELAY];
    end
  end

  // Address is {user buffer, MCS parity, subchannel}; the last two candidates
  // of a search are adjacent MCS, so the parity keeps both.
  always_ff @(posedge clk) begin
    if (acc_valid && acc_close) begin
      psum_waddr <= {hand_buffer, mcs[0], acc_chunk[3:0] & 4'(subchannel_count - 5'd1)};
      psum_wdata <= {10'd0, closing_sum, 10'd0, closing_sum};
      if (!stream) begin
        psum_wmask <= {64{1'b1}};
      end else if (upper_half) begin
        psum_wmask <= {{32{1'b1}}, 32'd0};
      end else begin
        psum_wmask <= {32'd0, {32{1'b1}}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate decision
  // ---------------------------------------------------------------------------
  // A pass steps up and a fail steps down. The search ends on a pass at 13,
  // a pass just below a fail, a fail just above a pass, or a fail at 0.
  logic [25:0] thr_raw;
  logic [25:0] thr_compare;
  logic [21:0] thr_previous;
  logic        pass;
  logic        result_pass;
  logic [3:0]  result_mcs;
  logic [21:0] result_thr_m;
  logic [21:0] result_thr_m1;
  logic [3:0]  candidates;

  assign pass          = total <= thr_compare;
  assign decide_final  = pass ? (mcs == 4'd13 || came_down) : (mcs == 4'd0 || came_up);
  assign result_pass   = pass || came_up;
  assign result_mcs    = pass ? mcs : (came_up ? mcs - 4'd1 : 4'd0);
  assign result_thr_m  = (!pass && came_up) ? thr_previous : thr_raw[25:4];
  assign result_thr_m1 = pass ? thr_previous : thr_raw[25:4];

  assign launch = (state == SETUP && setup_count == 3'd6)
               || (state == RUN && candidate_done && !(decide_final && stream));

  always_ff @(posedge clk) begin
    thr_compare <= thr_raw >> (3'd4 - scode);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start <= 1'b0;
    end else begin
      read_start <= launch;
    end
  end

  // The lanes copy cal_shifted in the cycle after it loads. The flop has no
  // reset, so that a launch in the last cycle of a reset is copied too.
  logic cal_copy;

  always_ff @(posedge clk) begin
    cal_copy <= launch;
  end

  assign cal_load = cal_copy | rst;

  always_ff @(posedge clk) begin
    if (state == OFFSET_WAIT) begin
      two_stream_ready <= 1'b0;
      candidates       <= 4'd0;
    end else if (launch) begin
      two_stream_ready <= 1'b1;
    end

    if (launch) begin
      if (state == SETUP || decide_final) begin
        stream      <= state != SETUP;
        read_stream <= state != SETUP;
        mcs         <= two_stream_ready ? start2 : start1;
        came_up     <= 1'b0;
        came_down   <= 1'b0;
        cal_shifted <= start_cal;
        thr_raw     <= start_thr;
      end else if (pass) begin
        mcs         <= mcs + 4'd1;
        came_up     <= 1'b1;
        came_down   <= 1'b0;
        cal_shifted <= up_cal;
        thr_raw     <= up_thr;
      end else begin
        mcs         <= mcs - 4'd1;
        came_up     <= 1'b0;
        came_down   <= 1'b1;
        cal_shifted <= down_cal;
        thr_raw     <= down_thr;
      end
    end

    if (state == RUN && candidate_done) begin
      thr_previous <= thr_raw[25:4];
      if (decide_final) begin
        candidates <= 4'd0;
      end else begin
        candidates <= candidates + 4'd1;
      end
      if (decide_final && !stream) begin
        hand_pass1   <= result_pass;
        hand_mcs1    <= result_pass ? result_mcs : 4'd0;
        hand_cand1   <= candidates + 4'd1;
        hand_total1  <= total[24:0];
        hand_thr1_m  <= result_thr_m;
        hand_thr1_m1 <= result_thr_m1;
      end
      if (decide_final && stream) begin
        hand_pass2   <= result_pass;
        hand_mcs2    <= result_pass ? result_mcs : 4'd0;
        hand_cand2   <= candidates + 4'd1;
        hand_total2  <= total;
        hand_thr2_m  <= result_thr_m;
        hand_thr2_m1 <= result_thr_m1;
      end
    end
  end

endmodule
