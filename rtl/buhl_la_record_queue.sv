// =============================================================================
// buhl_la_record_queue.sv : two-entry decision record queue
// =============================================================================
module buhl_la_record_queue (
  input  logic         clk,
  input  logic         rst,
  output logic         busy,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [255:0] record_data,

  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [255:0] dec_tdata
);

  logic push;
  logic pop;
  logic valid_reg;

  // The reset is asserted asynchronously, so the valid register can still be
  // high in the first cycle of a reset. Masking it keeps the port quiet then.
  assign dec_tvalid = valid_reg & ~rst;

  assign push = record_valid && record_ready;
  assign pop  = dec_tvalid && dec_tready;

  // ---------------------------------------------------------------------------
  // Output register and second entry
  // ---------------------------------------------------------------------------
  // The output register always holds the older record, so dec_tdata comes
  // straight from a flop and dec_tready only chooses what loads it.
  logic         held_valid;
  logic [255:0] held_data;

  assign record_ready = !held_valid;
  assign busy      = valid_reg || held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (pop) begin
        valid_reg  <= held_valid || push;
        held_valid <= 1'b0;
      end else if (push) begin
        valid_reg  <= 1'b1;
        held_valid <= valid_reg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (held_valid) begin
        dec_tdata <= held_data;
      end else if (push) begin
        dec_tdata <= record_data;
      end
    end else if (push && !valid_reg) begin
      dec_tdata <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && valid_reg && !pop) begin
      held_data <= record_data;
    end
  end

endmodule
