// =============================================================================
// buhl_la_search_read.sv : plane read addresses and word tags
// =============================================================================
module buhl_la_search_read #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               stream,
  input  logic [2:0]         scode,
  input  logic               bank,

  output logic               read_bank,
  output logic [2:0]         read_enable,
  output logic [3*7-1:0]     read_addr,

  output logic               tag_valid,
  output logic               tag_first,
  output logic               tag_last,
  output logic               tag_close,
  output logic [LANES/4-1:0] tag_word_valid,
  output logic [1:0]         tag_split,
  output logic [4:0]         tag_chunk,
  output logic [1:0]         tag_rotation
);

  localparam int W = LANES / 4;

  // ---------------------------------------------------------------------------
  // Run position
  // ---------------------------------------------------------------------------
  // The run index g = base + position is kept as g div 3 and g mod 3, so no
  // division is needed. Two-stream runs start at g = 128 (42 * 3 + 2).
  logic       active;
  logic [8:0] position;
  logic [6:0] quotient;
  logic [1:0] remainder;
  logic       run_stream;

  logic       issue;
  logic [8:0] src_position;
  logic [6:0] src_quotient;
  logic [1:0] src_remainder;
  logic       src_stream;
  logic [8:0] run_length;
  logic       group_last;

  assign issue = start | active;

  always_comb begin
    if (start) begin
      src_position  = 9'd0;
      src_quotient  = stream ? 7'd42 : 7'd0;
      src_remainder = stream ? 2'd2 : 2'd0;
      src_stream    = stream;
    end else begin
      src_position  = position;
      src_quotient  = quotient;
      src_remainder = remainder;
      src_stream    = run_stream;
    end
  end

  assign run_length = src_stream ? (9'd16 << scode) : (9'd8 << scode);
  assign group_last = (src_position + 9'(W)) >= run_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= issue & ~group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      position   <= src_position + 9'(W);
      run_stream <= src_stream;
      if (32'(src_remainder) + W >= 3) begin
        remainder <= 2'(32'(src_remainder) + W - 3);
        quotient  <= src_quotient + 7'd1;
      end else begin
        remainder <= 2'(32'(src_remainder) + W);
        quotient  <= src_quotient;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro addresses
  // ---------------------------------------------------------------------------
  // Macro j holds word slot (j - g) mod 3 of the group, at address g div 3,
  // or one above it when the slot wraps past macro 2.
  logic [2:0]   macro_used;
  logic [3*7-1:0] macro_addr;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      int slot;
      slot = (j - 32'(src_remainder) + 3) % 3;
      macro_used[j] = (slot < W) && ((src_position + 9'(slot)) < run_length);
      macro_addr[7*j +: 7] = src_quotient + ((j < 32'(src_remainder)) ? 7'd1 : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 3'd0;
    end else begin
      read_enable <= issue ? macro_used : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= macro_addr;
      read_bank <= bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Word tags
  // ---------------------------------------------------------------------------
  // A subchannel closes on the word whose position is 7 mod 8. The split is
  // the number of words of the group that belong to the closing subchannel.
  logic [W-1:0] word_valid;
  logic         closes;
  logic [1:0]   split;

  always_comb begin
    closes = 1'b0;
    split  = 2'(W);
    for (int i = W - 1; i >= 0; i--) begin
      word_valid[i] = (src_position + 9'(i)) < run_length;
      if (((src_position[2:0] + 3'(i)) == 3'd7) && word_valid[i]) begin
        closes = 1'b1;
        split  = 2'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid      <= 1'b0;
      tag_first      <= 1'b0;
      tag_last       <= 1'b0;
      tag_close      <= 1'b0;
      tag_word_valid <= '0;
    end else begin
      tag_valid      <= issue;
      tag_first      <= start;
      tag_last       <= issue & group_last;
      tag_close      <= issue & closes;
      tag_word_valid <= issue ? word_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_split    <= split;
      tag_chunk    <= src_position[7:3];
      tag_rotation <= src_remainder;
    end
  end

endmodule
