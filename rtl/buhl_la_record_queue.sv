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
  assign busy      = dec_tvalid || held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_tvalid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (pop) begin
        dec_tvalid <= held_valid || push;
        held_valid <= 1'b0;
      end else if (push) begin
        dec_tvalid <= 1'b1;
        held_valid <= dec_tvalid;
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
    end else if (push && !dec_tvalid) begin
      dec_tdata <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && dec_tvalid && !pop) begin
      held_data <= record_data;
    end
  end

endmodule
