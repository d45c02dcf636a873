// =============================================================================
// buhl_la_ingest.sv : channel stream capture, framing and tone groups
// =============================================================================
module buhl_la_ingest #(
  parameter int DONE_DELAY = 28
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  output logic         busy,

  input  logic         chan_tvalid,
  input  logic [127:0] chan_tdata,
  input  logic         chan_tlast,
  output logic         chan_tready,
  input  logic         accept_enable,
  input  logic [1:0]   bank_free,

  output logic         group_start,
  output logic [351:0] group_data,
  output logic [15:0]  group_noise,
  output logic [1:0]   group_q,
  output logic         group_first,
  output logic         group_bank,
  output logic [2:0]   group_scode,

  output logic         user_done_valid,
  output logic         user_done_bank,
  output logic [5:0]   user_done_user,
  output logic [2:0]   user_done_scode,
  output logic         user_done_error
);

  // A bank stays claimed for RELEASE cycles after its user_done, until the
  // search side has had time to drop bank_free for it.
  localparam int RELEASE = 4;
  localparam int COUNT_W = $clog2(DONE_DELAY + RELEASE + 1);
  localparam logic [COUNT_W-1:0] COUNT_START = COUNT_W'(DONE_DELAY + RELEASE);
  localparam logic [COUNT_W-1:0] COUNT_DONE  = COUNT_W'(RELEASE + 1);

  // ===========================================================================
  // Port capture
  // ===========================================================================
  logic         capture_valid;
  logic         capture_last;
  logic [127:0] capture_data;
  logic         capture_ready;
  logic         beat;

  always_ff @(posedge clk) begin
    capture_valid <= chan_tvalid;
    capture_last  <= chan_tlast;
    capture_data  <= chan_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= chan_tready;
    end
  end

  assign beat = capture_valid & capture_ready;

  // ===========================================================================
  // Framing state
  // ===========================================================================
  logic         in_user;
  logic         discard;
  logic [1:0]   header_left;
  logic [1:0]   tone_pos;
  logic [10:0]  beats_left;
  logic [8:0]   group_index;
  logic         turn;
  logic [5:0]   user_id;
  logic [2:0]   scode;
  logic         parked;
  logic [5:0]   parked_user;
  logic [2:0]   parked_scode;
  logic         parked_last;
  logic [1:0]   bank_busy;
  logic [COUNT_W-1:0] done_count [2];
  logic [5:0]   done_user  [2];
  logic [2:0]   done_scode [2];
  logic         done_error [2];
  logic [15:0]  noise [16];
  logic [127:0] slot0;
  logic [127:0] slot1;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  logic [1:0]  claim_ok;
  logic        expected_last;
  logic        first_beat;
  logic        start;
  logic        park;
  logic [5:0]  start_user;
  logic [2:0]  start_scode;
  logic        start_last;
  logic        start_bad;
  logic        header_beat;
  logic        tone_beat;
  logic        early;
  logic        late;
  logic        tone_take;
  logic        move;
  logic        finish;
  logic        finish_error;

  assign claim_ok[0] = bank_free[0] & ~bank_busy[0];
  assign claim_ok[1] = bank_free[1] & ~bank_busy[1];

  assign expected_last = (beats_left == 11'd1);
  assign first_beat    = beat & ~in_user & ~parked;
  assign start         = parked ? claim_ok[turn] : (first_beat & claim_ok[turn]);
  assign park          = first_beat & ~claim_ok[turn];

  assign start_user  = parked ? parked_user  : capture_data[5:0];
  assign start_scode = parked ? parked_scode : capture_data[8:6];
  assign start_last  = parked ? parked_last  : capture_last;
  assign start_bad   = (start_scode > 3'd4);

  assign header_beat = beat & in_user & ~discard & (header_left != 2'd0);
  assign tone_beat   = beat & in_user & ~discard & (header_left == 2'd0);
  assign early       = tone_beat & capture_last & ~expected_last;
  assign late        = tone_beat & ~capture_last & expected_last;
  assign tone_take   = tone_beat & ~early & ~late;
  assign move        = tone_take & (tone_pos == 2'd2);

  // A user ends on its last beat, on an early or out-of-frame tlast, or on a
  // first beat that already carries tlast.
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b1;
    if (start && start_last) begin
      finish = 1'b1;
    end else if (beat && in_user && discard && capture_last) begin
      finish = 1'b1;
    end else if (header_beat && capture_last) begin
      finish = 1'b1;
    end else if (early) begin
      finish = 1'b1;
    end else if (tone_take && expected_last) begin
      finish       = 1'b1;
      finish_error = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      in_user     <= 1'b0;
      discard     <= 1'b0;
      header_left <= 2'd0;
      tone_pos    <= 2'd0;
      beats_left  <= 11'd0;
      group_index <= 9'd0;
      turn        <= 1'b0;
      parked      <= 1'b0;
    end else begin
      if (park) begin
        parked <= 1'b1;
      end else if (start) begin
        parked <= 1'b0;
      end

      if (start) begin
        in_user     <= ~start_last;
        discard     <= start_bad;
        header_left <= 2'd2;
        tone_pos    <= 2'd0;
        beats_left  <= 11'((96 << start_scode) + 2);
        group_index <= 9'd0;
      end else if (header_beat) begin
        header_left <= header_left - 2'd1;
        beats_left  <= beats_left - 11'd1;
      end else if (late) begin
        discard <= 1'b1;
      end else if (tone_take) begin
        tone_pos   <= (tone_pos == 2'd2) ? 2'd0 : tone_pos + 2'd1;
        beats_left <= beats_left - 11'd1;
      end

      if (move) begin
        group_index <= group_index + 9'd1;
      end

      if (finish) begin
        in_user <= 1'b0;
        discard <= 1'b0;
        turn    <= ~turn;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (park) begin
      parked_user  <= capture_data[5:0];
      parked_scode <= capture_data[8:6];
      parked_last  <= capture_last;
    end
    if (start) begin
      user_id <= start_user;
      scode   <= start_scode;
    end
  end

  // ---------------------------------------------------------------------------
  // Noise and tone-group assembly
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (header_beat) begin
      for (int i = 0; i < 8; i++) begin
        if (header_left == 2'd2) begin
          noise[i] <= capture_data[16*i +: 16];
        end else begin
          noise[8+i] <= capture_data[16*i +: 16];
        end
      end
    end
    if (tone_take && tone_pos == 2'd0) begin
      slot0 <= capture_data;
    end
    if (tone_take && tone_pos == 2'd1) begin
      slot1 <= capture_data;
    end
  end

  // The third beat of a group goes straight to the MAC operands, because the
  // ready logic below only lets it in when the MACs can take it.
  always_ff @(posedge gclk) begin
    if (rst) begin
      group_start <= 1'b0;
    end else begin
      group_start <= move;
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      group_data  <= {capture_data[95:0], slot1, slot0};
      group_noise <= noise[group_index[8:5]];
      group_q     <= group_index[1:0];
      group_first <= (group_index == 9'd0);
      group_bank  <= turn;
      group_scode <= scode;
    end
  end

  // ===========================================================================
  // Bank claims and user handoff
  // ===========================================================================
  // A finished user waits a fixed DONE_DELAY cycles, longer than the datapath,
  // so every user_done follows the last write of its user.
  logic [1:0] done_fire;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      done_fire[b] = (done_count[b] == COUNT_DONE);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_busy     <= 2'b00;
      done_count[0] <= '0;
      done_count[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish && turn == 1'(b)) begin
          done_count[b] <= COUNT_START;
        end else if (done_count[b] != '0) begin
          done_count[b] <= done_count[b] - 1'b1;
        end

        if (start && turn == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (done_count[b] == COUNT_W'(1)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (finish && turn == 1'(b)) begin
        done_user[b]  <= start ? start_user : user_id;
        done_scode[b] <= start ? start_scode : scode;
        done_error[b] <= finish_error;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      user_done_valid <= 1'b0;
    end else begin
      user_done_valid <= done_fire[0] | done_fire[1];
    end
  end

  always_ff @(posedge gclk) begin
    if (done_fire[0] || done_fire[1]) begin
      user_done_bank  <= done_fire[1];
      user_done_user  <= done_fire[1] ? done_user[1] : done_user[0];
      user_done_scode <= done_fire[1] ? done_scode[1] : done_scode[0];
      user_done_error <= done_fire[1] ? done_error[1] : done_error[0];
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================
  // chan_tready is decided a cycle ahead and the beat lands a cycle after the
  // transfer, so the rule looks past the beat in the capture register and the
  // one that may be in flight. A tlast that arrives earlier than the framing
  // predicts can let one first beat through unchecked, which is then parked
  // until its bank is free.
  logic       in_tone;
  logic [1:0] pos_next;
  logic [1:0] pos_after;
  logic       third_possible;
  logic       capture_ends;
  logic       flight_ends;
  logic       boundary_ok;
  logic       ready_next;

  assign in_tone   = in_user & ~discard & (header_left == 2'd0);
  assign pos_next  = (beat && tone_pos == 2'd2) ? 2'd0 : tone_pos + 2'(beat);
  assign pos_after = (pos_next == 2'd2) ? 2'd0 : pos_next + 2'd1;

  assign third_possible = in_tone & ((pos_next == 2'd2) | (chan_tready & (pos_after == 2'd2)));

  assign capture_ends = beat & (capture_last | (in_user & ~discard & expected_last));
  assign flight_ends  = chan_tready & in_user & ~discard
                      & (beat ? (beats_left == 11'd2) : expected_last);

  always_comb begin
    if (capture_ends) begin
      boundary_ok = ~chan_tready & claim_ok[~turn];
    end else if (flight_ends) begin
      boundary_ok = claim_ok[~turn];
    end else if (!in_user && !beat) begin
      boundary_ok = claim_ok[turn];
    end else begin
      boundary_ok = 1'b1;
    end
  end

  logic ready_reg;

  assign ready_next = accept_enable & ~parked & ~park & boundary_ok
                    & ~(third_possible & group_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // The reset is asserted asynchronously, so the ready register can still be
  // high in the first cycle of a reset. Masking it keeps the port closed then.
  assign chan_tready = ready_reg & ~rst;

  // ===========================================================================
  // Wake
  // ===========================================================================
  assign busy = beat | parked | group_start | user_done_valid
              | (done_count[0] != '0) | (done_count[1] != '0);

endmodule
