// =============================================================================
// buhl_la_sinr_banks.sv : double-buffered SINR banks and their state
// =============================================================================
module buhl_la_sinr_banks (
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              bank_wr_valid,
  input  logic              bank_wr_bank,
  input  logic [1:0]        bank_wr_macro,
  input  logic [6:0]        bank_wr_addr,
  input  logic [63:0]       bank_wr_data,

  input  logic              user_done_valid,
  input  logic              user_done_bank,
  input  logic [5:0]        user_done_user,
  input  logic [2:0]        user_done_scode,
  input  logic              user_done_error,
  output logic [1:0]        bank_free,

  input  logic              take,
  input  logic              release_bank,
  output logic              next_full,
  output logic              next_bank,
  output logic [5:0]        next_user,
  output logic [2:0]        next_scode,
  output logic              next_error,

  input  logic              read_bank,
  input  logic [2:0]        read_enable,
  input  logic [3*7-1:0]    read_addr,
  output logic [6*64-1:0]   read_word
);

  // ---------------------------------------------------------------------------
  // Bank state
  // ---------------------------------------------------------------------------
  // Each bank is free, full or in search, one-hot. The search takes banks in
  // the same strict turn as the front end fills them.
  logic [1:0] state_full;
  logic [1:0] state_search;
  logic       turn;
  logic [5:0] info_user  [2];
  logic [2:0] info_scode [2];
  logic       info_error [2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_free    <= 2'b11;
      state_full   <= 2'b00;
      state_search <= 2'b00;
      turn         <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (user_done_valid && user_done_bank == 1'(b)) begin
          bank_free[b]  <= 1'b0;
          state_full[b] <= 1'b1;
        end else if (take && turn == 1'(b)) begin
          state_full[b]   <= 1'b0;
          state_search[b] <= 1'b1;
        end else if (release_bank && state_search[b]) begin
          state_search[b] <= 1'b0;
          bank_free[b]    <= 1'b1;
        end
      end
      if (take) begin
        turn <= ~turn;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (user_done_valid && user_done_bank == 1'(b)) begin
        info_user[b]  <= user_done_user;
        info_scode[b] <= user_done_scode;
        info_error[b] <= user_done_error;
      end
    end
  end

  assign next_full  = state_full[turn];
  assign next_bank  = turn;
  assign next_user  = info_user[turn];
  assign next_scode = info_scode[turn];
  assign next_error = info_error[turn];

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------
  // The front end writes while the search branch may be stopped, so the write
  // registers have a gate of their own that stays open one cycle past the
  // last write to clear the valid flag.
  logic        write_clk;
  logic        write_valid;
  logic        write_bank;
  logic [1:0]  write_macro;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  buhl_la_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bank_wr_valid | write_valid | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bank_wr_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    if (bank_wr_valid) begin
      write_bank  <= bank_wr_bank;
      write_macro <= bank_wr_macro;
      write_addr  <= bank_wr_addr;
      write_data  <= bank_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros and read registers
  // ---------------------------------------------------------------------------
  logic [5:0] macro_write;
  logic [5:0] macro_read;
  logic [5:0] read_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 3; j++) begin
        macro_write[3*b+j] = write_valid && write_bank == 1'(b) && write_macro == 2'(j);
        macro_read[3*b+j]  = read_enable[j] && read_bank == 1'(b);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_done <= 6'd0;
    end else begin
      read_done <= macro_read;
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    logic [63:0] rdata;

    buhl_la_sinr_ram u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (macro_write[m] | macro_read[m]),
      .we      (macro_write[m]),
      .addr    (macro_write[m] ? write_addr : read_addr[7*(m%3) +: 7]),
      .wdata   (write_data),
      .rdata   (rdata)
    );

    always_ff @(posedge gclk) begin
      if (read_done[m]) begin
        read_word[64*m +: 64] <= rdata;
      end
    end
  end

endmodule
