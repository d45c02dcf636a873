// =============================================================================
// buhl_la_offsets.sv : feedback port and offset read-modify-write pipeline
// =============================================================================
module buhl_la_offsets (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        wake,

  input  logic        fb_valid,
  output logic        fb_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Bits [31:21] are reserved and ignored.
  input  logic [31:0] fb_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        table_valid,
  input  logic [7:0]  step_up,
  input  logic [7:0]  step_down,
  output logic        walk_done,

  input  logic        off_rd_valid,
  output logic        off_rd_ready,
  input  logic [5:0]  off_rd_user,
  output logic        off_rsp_valid,
  output logic [20:0] off_rsp_word,

  input  logic        off_wb_valid,
  output logic        off_wb_ready,
  input  logic [5:0]  off_wb_user,
  input  logic [3:0]  off_wb_start1,
  input  logic [3:0]  off_wb_start2
);

  // ---------------------------------------------------------------------------
  // Access codes
  // ---------------------------------------------------------------------------
  // Codes 0 to 3 are the report ops. The start-MCS write-back shares op 3.
  localparam logic [2:0] OP_NACK       = 3'd0;
  localparam logic [2:0] OP_ACK        = 3'd1;
  localparam logic [2:0] OP_SET_OFFSET = 3'd2;
  localparam logic [2:0] OP_SET_START  = 3'd3;
  localparam logic [2:0] OP_READ       = 3'd4;

  localparam logic [13:0] OFFSET_MAX = 14'sd2047;
  localparam logic [13:0] OFFSET_MIN = -14'sd2048;

  // ---------------------------------------------------------------------------
  // Port capture (clk)
  // ---------------------------------------------------------------------------
  // fb_ready is only high when the capture register is empty or will be
  // emptied at the next edge, so a taken report never overwrites another.
  logic        capture_valid;
  logic [20:0] capture_report;
  logic        capture_moves;
  logic        accepting;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (fb_ready) begin
      capture_valid <= fb_valid;
    end else if (capture_moves) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_ready) begin
      capture_report <= fb_data[20:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Report buffer
  // ---------------------------------------------------------------------------
  // The buffer is the capture register and one held report behind it.
  logic        held_valid;
  logic [20:0] held_report;
  logic        head_valid;
  logic [20:0] head_report;
  logic        report_grant;
  logic        held_next;
  logic        capture_next;

  assign head_valid  = held_valid | capture_valid;
  assign head_report = held_valid ? held_report : capture_report;

  assign capture_moves = capture_valid & (report_grant | ~held_valid);

  always_comb begin
    if (held_valid) begin
      held_next = report_grant ? capture_valid : 1'b1;
    end else begin
      held_next = capture_valid & ~report_grant;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture_moves && !(report_grant && !held_valid)) begin
      held_report <= capture_report;
    end
  end

  // Ready is computed as if a report arrives in every cycle that it is high,
  // so that fb_valid feeds nothing but the capture register.
  assign capture_next = fb_ready | (capture_valid & ~capture_moves);

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= walk_done & table_valid & ~(held_next & capture_next);
    end
  end

  // masked by the asynchronously asserted reset, as at the ring input
  assign fb_ready = accepting & ~rst;

  // ---------------------------------------------------------------------------
  // Clearing walk
  // ---------------------------------------------------------------------------
  logic       walk_active;
  logic [5:0] walk_address;

  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_active  <= 1'b1;
      walk_address <= 6'd0;
    end else if (walk_active) begin
      walk_address <= walk_address + 6'd1;
      if (walk_address == 6'd63) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_done = ~walk_active;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  // One access a cycle: write-back first, since it was issued ahead of the
  // search's next read, then the read, then reports. No access is granted in
  // a cycle whose port slot goes to a finishing write.
  logic        modify_valid;
  logic [2:0]  modify_op;
  logic        modify_writes;
  logic        access_free;
  logic        wb_grant;
  logic        rd_grant;
  logic        grant;
  logic [2:0]  grant_op;
  logic [5:0]  grant_user;
  logic [12:0] grant_value;

  assign modify_writes = modify_valid & (modify_op != OP_READ);
  assign access_free   = ~walk_active & ~modify_writes;

  assign off_wb_ready = access_free;
  assign off_rd_ready = access_free & ~off_wb_valid;

  assign wb_grant     = access_free & off_wb_valid;
  assign rd_grant     = access_free & off_rd_valid & ~off_wb_valid;
  assign report_grant = access_free & head_valid & ~off_wb_valid & ~off_rd_valid;
  assign grant        = wb_grant | rd_grant | report_grant;

  always_comb begin
    if (wb_grant) begin
      grant_op    = OP_SET_START;
      grant_user  = off_wb_user;
      grant_value = {5'd0, off_wb_start2, off_wb_start1};
    end else if (rd_grant) begin
      grant_op    = OP_READ;
      grant_user  = off_rd_user;
      grant_value = '0;
    end else begin
      grant_op    = {1'b0, head_report[7:6]};
      grant_user  = head_report[5:0];
      grant_value = head_report[20:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  // issue: port loaded for the read; macro: read edge; modify: word at pins
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [5:0]  issue_user;
  logic [12:0] issue_value;
  logic        macro_valid;
  logic [2:0]  macro_op;
  logic [5:0]  macro_user;
  logic [12:0] macro_value;
  logic [5:0]  modify_user;
  logic [12:0] modify_value;
  logic [20:0] read_word;
  logic [20:0] ram_rdata;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_valid  <= 1'b0;
      macro_valid  <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      issue_valid  <= grant;
      macro_valid  <= issue_valid;
      modify_valid <= macro_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (grant) begin
      issue_op    <= grant_op;
      issue_user  <= grant_user;
      issue_value <= grant_value;
    end
    if (issue_valid) begin
      macro_op    <= issue_op;
      macro_user  <= issue_user;
      macro_value <= issue_value;
    end
    if (macro_valid) begin
      modify_op    <= macro_op;
      modify_user  <= macro_user;
      modify_value <= macro_value;
      read_word    <= ram_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  // A word written by either of the two accesses before this one may not have
  // reached the macro when this one read it. The last two results are kept and
  // the newer one wins.
  logic        recent_valid [2];
  logic [5:0]  recent_user  [2];
  logic [20:0] recent_word  [2];
  logic [20:0] base_word;

  always_comb begin
    if (recent_valid[0] && recent_user[0] == modify_user) begin
      base_word = recent_word[0];
    end else if (recent_valid[1] && recent_user[1] == modify_user) begin
      base_word = recent_word[1];
    end else begin
      base_word = read_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Modify
  // ---------------------------------------------------------------------------
  logic [13:0] offset_wide;
  logic [13:0] offset_up;
  logic [13:0] offset_down;
  logic [13:0] offset_set;
  logic [12:0] offset_ack;
  logic [12:0] offset_nack;
  logic [12:0] offset_limited;
  logic [20:0] new_word;

  assign offset_wide = {base_word[12], base_word[12:0]};
  assign offset_up   = offset_wide + {6'd0, step_up};
  assign offset_down = offset_wide - {6'd0, step_down};
  assign offset_set  = {modify_value[12], modify_value};

  // limited to -2048 and 2047
  function automatic logic [12:0] limit(input logic [13:0] value);
    if ($signed(value) > $signed(OFFSET_MAX)) begin
      limit = OFFSET_MAX[12:0];
    end else if ($signed(value) < $signed(OFFSET_MIN)) begin
      limit = OFFSET_MIN[12:0];
    end else begin
      limit = value[12:0];
    end
  endfunction

  assign offset_ack     = limit(offset_up);
  assign offset_nack    = limit(offset_down);
  assign offset_limited = limit(offset_set);

  always_comb begin
    case (modify_op)
      OP_NACK:       new_word = {base_word[20:13], offset_nack};
      OP_ACK:        new_word = {base_word[20:13], offset_ack};
      OP_SET_OFFSET: new_word = {base_word[20:13], offset_limited};
      OP_SET_START:  new_word = {modify_value[7:4], modify_value[3:0], base_word[12:0]};
      default:       new_word = base_word;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else if (modify_writes) begin
      recent_valid[0] <= 1'b1;
      recent_valid[1] <= recent_valid[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (modify_writes) begin
      recent_user[0] <= modify_user;
      recent_word[0] <= new_word;
      recent_user[1] <= recent_user[0];
      recent_word[1] <= recent_word[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Search read answer
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      off_rsp_valid <= 1'b0;
    end else begin
      off_rsp_valid <= modify_valid & (modify_op == OP_READ);
    end
  end

  always_ff @(posedge gclk) begin
    if (modify_valid && modify_op == OP_READ) begin
      off_rsp_word <= base_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  logic        port_ce;
  logic        port_we;
  logic [5:0]  port_addr;
  logic [20:0] port_wdata;

  always_ff @(posedge gclk) begin
    if (rst) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= walk_active | modify_writes | grant;
      port_we <= walk_active | modify_writes;
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_active) begin
      port_addr  <= walk_address;
      port_wdata <= '0;
    end else if (modify_writes) begin
      port_addr  <= modify_user;
      port_wdata <= new_word;
    end else if (grant) begin
      port_addr  <= grant_user;
    end
  end

  buhl_la_offset_ram u_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Branch clock enable
  // ---------------------------------------------------------------------------
  assign wake = head_valid | grant | issue_valid | macro_valid | modify_valid |
                port_ce | off_rsp_valid | walk_active;

endmodule
