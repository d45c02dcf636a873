// =============================================================================
// buhl_la_rating.sv : subchannel ratings and decision record
// =============================================================================
module buhl_la_rating
  import buhl_la_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  output logic               busy,

  // handover from the search
  input  logic               hand_valid,
  output logic               hand_ready,
  input  logic [5:0]         hand_user,
  input  logic [2:0]         hand_scode,
  input  logic               hand_error,
  input  logic               hand_buffer,
  input  logic signed [12:0] hand_offset,
  input  logic               hand_pass1,
  input  logic [3:0]         hand_mcs1,
  input  logic [3:0]         hand_cand1,
  input  logic [24:0]        hand_total1,
  input  logic [21:0]        hand_thr1_m,
  input  logic [21:0]        hand_thr1_m1,
  input  logic               hand_pass2,
  input  logic [3:0]         hand_mcs2,
  input  logic [3:0]         hand_cand2,
  input  logic [25:0]        hand_total2,
  input  logic [21:0]        hand_thr2_m,
  input  logic [21:0]        hand_thr2_m1,

  // partial-sum read port
  output logic [1:0]         psum_ren,
  output logic [5:0]         psum_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        psum_rdata1,
  input  logic [63:0]        psum_rdata2,
  /* verilator lint_on UNUSEDSIGNAL */

  // record
  output logic               record_valid,
  input  logic               record_ready,
  output logic [255:0]       record_data
);

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    READ,
    DRAIN,
    PUSH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  logic [5:0]         user;
  logic [2:0]         scode;
  logic               error;
  logic               buffer;
  logic signed [12:0] offset;
  logic               pass1;
  logic [3:0]         mcs1;
  logic [3:0]         cand1;
  logic [24:0]        total1;
  logic               pass2;
  logic [3:0]         mcs2;
  logic [3:0]         cand2;
  logic [25:0]        total2;
  logic               mcs_valid;
  logic               streams;
  logic [3:0]         mcs;
  logic [31:0]        ratings;
  logic [95:0]        levels;

  // subchannel thresholds of both stream counts, then of the choice
  logic [21:0]        sub_thr1_m;
  logic [21:0]        sub_thr1_m1;
  logic [21:0]        sub_thr2_m;
  logic [21:0]        sub_thr2_m1;
  logic [21:0]        sub_thr_m;
  logic [21:0]        sub_thr_m1;
  logic               allow_next;

  // Two streams win only on a strictly higher rate. With neither passing,
  // mcs1 is 0 and the subchannels are rated against one-stream MCS 0.
  logic [7:0] rate1;
  logic [7:0] rate2;
  logic       choose_two;

  always_comb begin
    rate1 = 8'd0;
    rate2 = 8'd0;
    for (int m = 0; m < 14; m++) begin
      if (pass1 && mcs1 == 4'(m)) begin
        rate1 = 8'(RATE_TWELFTHS[m]);
      end
      if (pass2 && mcs2 == 4'(m)) begin
        rate2 = {RATE_TWELFTHS[m], 1'b0};
      end
    end
  end

  assign choose_two = rate2 > rate1;

  // ---------------------------------------------------------------------------
  // Capture and choice
  // ---------------------------------------------------------------------------
  assign hand_ready   = (state == IDLE);
  assign busy         = (state != IDLE);
  assign record_valid = (state == PUSH);

  always_ff @(posedge clk) begin
    if (hand_valid && hand_ready) begin
      user        <= hand_user;
      scode       <= hand_scode;
      error       <= hand_error;
      buffer      <= hand_buffer;
      mcs_valid   <= 1'b0;
      streams     <= 1'b0;
      mcs         <= 4'd0;
      sub_thr1_m  <= hand_thr1_m;
      sub_thr1_m1 <= hand_thr1_m1;
      sub_thr2_m  <= hand_thr2_m;
      sub_thr2_m1 <= hand_thr2_m1;
      if (hand_error) begin
        offset <= 13'sd0;
        pass1  <= 1'b0;
        mcs1   <= 4'd0;
        cand1  <= 4'd0;
        total1 <= 25'd0;
        pass2  <= 1'b0;
        mcs2   <= 4'd0;
        cand2  <= 4'd0;
        total2 <= 26'd0;
      end else begin
        offset <= hand_offset;
        pass1  <= hand_pass1;
        mcs1   <= hand_mcs1;
        cand1  <= hand_cand1;
        total1 <= hand_total1;
        pass2  <= hand_pass2;
        mcs2   <= hand_mcs2;
        cand2  <= hand_cand2;
        total2 <= hand_total2;
      end
    end

    if (state == CHOOSE) begin
      mcs_valid  <= pass1 | pass2;
      streams    <= choose_two;
      mcs        <= choose_two ? mcs2 : mcs1;
      sub_thr_m  <= choose_two ? sub_thr2_m : sub_thr1_m;
      sub_thr_m1 <= choose_two ? sub_thr2_m1 : sub_thr1_m1;
      allow_next <= (pass1 | pass2) && ((choose_two ? mcs2 : mcs1) != 4'd13);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [4:0] read_index;
  logic [5:0] read_count;
  logic [2:0] drain_count;

  assign read_count = 6'd2 << scode;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (hand_valid) begin
            state <= hand_error ? PUSH : CHOOSE;
          end
        end

        CHOOSE: begin
          state <= READ;
        end

        READ: begin
          if (6'(read_index) == read_count - 6'd1) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count == 3'd4) begin
            state <= PUSH;
          end
        end

        default: begin
          if (record_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      read_index  <= 5'd0;
      drain_count <= 3'd0;
    end
    if (state == READ) begin
      read_index <= read_index + 5'd1;
    end
    if (state == DRAIN) begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial-sum reads
  // ---------------------------------------------------------------------------
  // Each subchannel reads the chosen candidate, then the one above it. They
  // sit at the two MCS parities of the user's buffer.
  logic       issue_valid;
  logic [3:0] issue_sub;
  logic       issue_next;

  assign issue_valid = (state == READ);
  assign issue_sub   = read_index[4:1];
  assign issue_next  = read_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_ren <= 2'b00;
    end else begin
      psum_ren[0] <= issue_valid && !streams;
      psum_ren[1] <= issue_valid && streams;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      psum_raddr <= {buffer, mcs[0] ^ issue_next, issue_sub};
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // a: address, b: macro read, c: pin registers, d: sum, e: compare
  logic       valid_a;
  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic [3:0] sub_a;
  logic [3:0] sub_b;
  logic [3:0] sub_c;
  logic [3:0] sub_d;
  logic       next_a;
  logic       next_b;
  logic       next_c;
  logic       next_d;
  logic [1:0] read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      valid_c   <= 1'b0;
      valid_d   <= 1'b0;
      read_done <= 2'b00;
    end else begin
      valid_a   <= issue_valid;
      valid_b   <= valid_a;
      valid_c   <= valid_b;
      valid_d   <= valid_c;
      read_done <= psum_ren;
    end
  end

  always_ff @(posedge clk) begin
    sub_a  <= issue_sub;
    sub_b  <= sub_a;
    sub_c  <= sub_b;
    sub_d  <= sub_c;
    next_a <= issue_next;
    next_b <= next_a;
    next_c <= next_b;
    next_d <= next_c;
  end

  // A subchannel sum is below 2^22, so only the low 22 bits of each
  // 32-bit half are kept. The two-stream word holds the kind-1 sum in its low
  // half and the kind-2 sum in its high half.
  logic [21:0] word1;
  logic [21:0] word2_low;
  logic [21:0] word2_high;
  logic [21:0] sum_d;

  always_ff @(posedge clk) begin
    if (read_done[0]) begin
      word1 <= psum_rdata1[21:0];
    end
    if (read_done[1]) begin
      word2_low  <= psum_rdata2[21:0];
      word2_high <= psum_rdata2[53:32];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c) begin
      if (streams) begin
        sum_d <= word2_low + word2_high;
      end else begin
        sum_d <= word1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ratings and levels
  // ---------------------------------------------------------------------------
  logic meets_m;
  logic meets_m_held;
  logic meets_next;
  logic [5:0] level;

  assign meets_m    = sum_d <= sub_thr_m;
  assign meets_next = allow_next && (sum_d <= sub_thr_m1);
  assign level      = streams ? sum_d[21:16] : sum_d[20:15];

  logic [1:0] rating;

  always_comb begin
    if (meets_next) begin
      rating = 2'd2;
    end else if (meets_m_held) begin
      rating = 2'd1;
    end else begin
      rating = 2'd0;
    end
  end

  // Fields are written by constant slices: a slice at a register index read
  // differently in one synthesis front end.
  always_ff @(posedge clk) begin
    if (hand_valid && hand_ready) begin
      ratings <= 32'd0;
      levels  <= 96'd0;
    end
    if (valid_d && !next_d) begin
      meets_m_held <= meets_m;
    end
    for (int i = 0; i < 16; i++) begin
      if (valid_d && !next_d && sub_d == 4'(i)) begin
        levels[6*i +: 6] <= level;
      end
      if (valid_d && next_d && sub_d == 4'(i)) begin
        ratings[2*i +: 2] <= rating;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  logic [16:0] sequence_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= 17'd0;
    end else if (record_valid && record_ready) begin
      sequence_count <= sequence_count + 17'd1;
    end
  end

  assign record_data = {
    levels,
    6'd0,
    total2,
    7'd0,
    total1,
    ratings,
    sequence_count,
    offset,
    cand2,
    cand1,
    pass2,
    mcs2,
    pass1,
    mcs1,
    mcs,
    streams,
    mcs_valid,
    error,
    scode,
    user
  };

endmodule
