// =============================================================================
// buhl_la_commit_ring.sv : ring side of the commit handshake
// =============================================================================
module buhl_la_commit_ring (
  input  logic clk,
  input  logic rst,

  input  logic commit_request,

  input  logic core_ack,
  input  logic core_table_valid,
  input  logic core_reset,

  output logic request,
  output logic commit_pending,
  output logic writes_locked,
  output logic table_valid,
  output logic core_in_reset
);

  // ---------------------------------------------------------------------------
  // Core status synchronizers
  // ---------------------------------------------------------------------------
  // These keep sampling through a ring reset, which lasts longer than the
  // synchronizer, so the first word after the reset sees the real core status
  // and the lock is released by an acknowledge that was truly sampled low.
  logic ack;

  buhl_la_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack)
  );

  buhl_la_sync u_valid_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_table_valid),
    .q   (table_valid)
  );

  buhl_la_sync u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Settled acknowledge
  // ---------------------------------------------------------------------------
  // A core reset clears the acknowledge and the valid flag on one core edge,
  // but the two synchronizers can resolve a ring cycle apart. The low
  // acknowledge is acted on only on its second sample, when the valid flag is
  // known to have caught up.
  logic ack_was_low;
  logic ack_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_was_low <= 1'b0;
    end else begin
      ack_was_low <= ~ack;
    end
  end

  assign ack_low = ~ack & ack_was_low;

  // ---------------------------------------------------------------------------
  // Four-phase request
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic waiting;
  logic raise;
  logic complete;

  assign waiting  = commit_pending & ~request & ack_low;
  assign complete = waiting & ack_seen & table_valid;
  assign raise    = waiting & ~complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      request        <= 1'b0;
      ack_seen       <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (request && ack) begin
        request  <= 1'b0;
        ack_seen <= 1'b1;
      end else if (raise) begin
        request  <= 1'b1;
        ack_seen <= 1'b0;
      end else if (complete) begin
        ack_seen <= 1'b0;
      end

      if (commit_request) begin
        commit_pending <= 1'b1;
      end else if (complete) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staged write lock
  // ---------------------------------------------------------------------------
  // The lock reads as released in the very cycle that the acknowledge is
  // sampled low, so a write right after a ring reset is not refused for the
  // cycle that the register takes.
  logic locked;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b1;
    end else if (!ack) begin
      locked <= 1'b0;
    end
  end

  assign writes_locked = locked & ack;

endmodule
