// =============================================================================
// buhl_la_active_table.sv : core copy of the staged table
// =============================================================================
module buhl_la_active_table (
  input  logic              clk,
  input  logic              rst,
  input  logic              copy,

  input  logic [28*16-1:0]  staged_cal,
  input  logic [28*26-1:0]  staged_thr,
  input  logic [15:0]       staged_step,

  output logic              table_valid,
  output logic [28*16-1:0]  tbl_cal,
  output logic [28*26-1:0]  tbl_thr,
  output logic [7:0]        step_up,
  output logic [7:0]        step_down
);

  logic [15:0] step;

  // The staged table crosses from ring_clk here, held stable while the
  // synchronized request that qualifies copy is high.
  always_ff @(posedge clk) begin
    if (copy) begin
      tbl_cal <= staged_cal;
      tbl_thr <= staged_thr;
      step    <= staged_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else if (copy) begin
      table_valid <= 1'b1;
    end
  end

  assign step_up   = step[7:0];
  assign step_down = step[15:8];

endmodule
