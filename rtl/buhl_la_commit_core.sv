// =============================================================================
// buhl_la_commit_core.sv : core side of the commit handshake
// =============================================================================
module buhl_la_commit_core (
  input  logic clk,
  input  logic rst,

  input  logic ring_request,
  input  logic search_boundary,

  output logic ack,
  output logic copy,
  output logic commit_hold
);

  logic request;

  buhl_la_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_request),
    .q   (request)
  );

  // copy only while the synchronized request is high
  assign commit_hold = request & ~ack;
  assign copy        = commit_hold & search_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (copy) begin
      ack <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

endmodule
