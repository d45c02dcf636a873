// =============================================================================
// buhl_la_front_pack.sv : SINR values to 4-value bank words
// =============================================================================
module buhl_la_front_pack (
  input  logic        clk,
  input  logic        rst,
  output logic        busy,
  input  logic [2:0]  value_valid,
  input  logic [47:0] value,
  input  logic [6:0]  tag_low,
  input  logic [6:0]  tag_high,

  output logic        bank_wr_valid,
  output logic        bank_wr_bank,
  output logic [1:0]  bank_wr_macro,
  output logic [6:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data
);

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------
  // Kind 0 arrives with the early tag, kinds 1 and 2 with the late one. Tags
  // hold {q, first of user, bank, scode}.
  logic [63:0] word [3];
  logic [63:0] full_word [3];
  logic [6:0]  tag [3];
  logic [1:0]  macro [3];
  logic [6:0]  addr [3];
  logic [2:0]  write;

  assign tag[0] = tag_low;
  assign tag[1] = tag_high;
  assign tag[2] = tag_high;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      full_word[k] = {value[16*k +: 16], word[k][63:16]};
      write[k]     = value_valid[k] & (tag[k][6:5] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (value_valid[k]) begin
        word[k] <= full_word[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank addresses
  // ---------------------------------------------------------------------------
  // Index g of a word sits in macro g mod 3 at address g div 3. Each kind
  // walks its own run from the first word of a user.
  logic [8:0] run_start_2;

  assign run_start_2 = 9'd128 + (9'd8 << tag_high[2:0]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (value_valid[k] && tag[k][4]) begin
        if (k == 0) begin
          macro[k] <= 2'd0;
          addr[k]  <= 7'd0;
        end else if (k == 1) begin
          macro[k] <= 2'd2;
          addr[k]  <= 7'd42;
        end else begin
          macro[k] <= 2'(run_start_2 % 9'd3);
          addr[k]  <= 7'(run_start_2 / 9'd3);
        end
      end else if (write[k]) begin
        if (macro[k] == 2'd2) begin
          macro[k] <= 2'd0;
          addr[k]  <= addr[k] + 7'd1;
        end else begin
          macro[k] <= macro[k] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  // Words of one step complete on different cycles, so at most one kind
  // writes in any cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_valid <= 1'b0;
    end else begin
      bank_wr_valid <= |write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (write[k]) begin
        bank_wr_bank  <= tag[k][3];
        bank_wr_macro <= macro[k];
        bank_wr_addr  <= addr[k];
        bank_wr_data  <= full_word[k];
      end
    end
  end

  assign busy = bank_wr_valid;

endmodule
