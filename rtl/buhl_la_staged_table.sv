// =============================================================================
// buhl_la_staged_table.sv : ring-side registers and staged table
// =============================================================================
module buhl_la_staged_table (
  input  logic              clk,

  input  logic              access_valid,
  input  logic [7:0]        access_address,
  input  logic              access_write,
  // verilator lint_off UNUSEDSIGNAL
  // Bits above a register's width are ignored on writes.
  input  logic [31:0]       access_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]        access_status,
  output logic [31:0]       access_read_data,

  input  logic              commit_pending,
  input  logic              writes_locked,
  input  logic              table_valid,
  input  logic              core_in_reset,
  output logic              commit_request,

  output logic [28*16-1:0]  staged_cal,
  output logic [28*26-1:0]  staged_thr,
  output logic [15:0]       staged_step
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [3:0] GROUP_CAL1 = 4'h0;
  localparam logic [3:0] GROUP_CAL2 = 4'h1;
  localparam logic [3:0] GROUP_THR1 = 4'h2;
  localparam logic [3:0] GROUP_THR2 = 4'h3;
  localparam logic [7:0] ADDR_STEP   = 8'h40;
  localparam logic [7:0] ADDR_COMMIT = 8'h48;
  localparam logic [7:0] ADDR_STATUS = 8'h49;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic [3:0] group;
  logic [3:0] index;
  logic [4:0] entry;
  logic       is_entry;
  logic       is_cal;
  logic       is_thr;
  logic       is_step;
  logic       is_commit;
  logic       is_status;

  assign group = access_address[7:4];
  assign index = access_address[3:0];

  // entry n*14+m, with n from the group's low bit
  assign entry = {1'b0, index} + (group[0] ? 5'd14 : 5'd0);

  assign is_entry  = (group[3:2] == 2'b00) & (index < 4'd14);
  assign is_cal    = is_entry & ((group == GROUP_CAL1) | (group == GROUP_CAL2));
  assign is_thr    = is_entry & ((group == GROUP_THR1) | (group == GROUP_THR2));
  assign is_step   = access_address == ADDR_STEP;
  assign is_commit = access_address == ADDR_COMMIT;
  assign is_status = access_address == ADDR_STATUS;

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  logic listed;
  logic writable;
  logic refused;
  logic accepted_write;

  assign listed   = is_cal | is_thr | is_step | is_commit | is_status;
  assign writable = is_cal | is_thr | is_step | is_commit;
  assign refused  = commit_pending | writes_locked;

  always_comb begin
    if (!listed || (access_write && !writable)) begin
      access_status = STATUS_NO_REGISTER;
    end else if (access_write && refused) begin
      access_status = STATUS_BUSY;
    end else begin
      access_status = STATUS_DONE;
    end
  end

  assign accepted_write = access_valid & access_write & (access_status == STATUS_DONE);
  assign commit_request = accepted_write & is_commit;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // No reset: a ring reset must leave the table as it stands.
  logic [15:0] cal [28];
  logic [25:0] thr [28];
  logic [15:0] step;

  always_ff @(posedge clk) begin
    if (accepted_write && is_cal) begin
      cal[entry] <= access_data[15:0];
    end
    if (accepted_write && is_thr) begin
      thr[entry] <= access_data[25:0];
    end
    if (accepted_write && is_step) begin
      step <= access_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read back
  // ---------------------------------------------------------------------------
  // answers with status 2 carry zero data, a write to STATUS included
  always_comb begin
    access_read_data = '0;
    if (access_status == STATUS_NO_REGISTER) begin
      access_read_data = '0;
    end else if (is_cal) begin
      access_read_data[15:0] = cal[entry];
    end else if (is_thr) begin
      access_read_data[25:0] = thr[entry];
    end else if (is_step) begin
      access_read_data[15:0] = step;
    end else if (is_commit) begin
      access_read_data[0] = commit_pending;
    end else if (is_status) begin
      access_read_data[3:0] = {writes_locked, core_in_reset, table_valid, commit_pending};
    end
  end

  // ---------------------------------------------------------------------------
  // Table to the core
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 28; i++) begin
      staged_cal[i*16 +: 16] = cal[i];
      staged_thr[i*26 +: 26] = thr[i];
    end
  end

  assign staged_step = step;

endmodule
