// =============================================================================
// buhl_la_ring_station.sv : register ring station, one word slot
// =============================================================================
module buhl_la_ring_station (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [63:0] ring_in_data,

  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [63:0] ring_out_data,

  output logic        access_valid,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  // ---------------------------------------------------------------------------
  // Word fields
  // ---------------------------------------------------------------------------
  localparam int DATA_LSB    = 0;
  localparam int ADDRESS_LSB = 32;
  localparam int WRITE_BIT   = 40;
  localparam int STATUS_LSB  = 41;
  localparam int ANSWER_BIT  = 43;
  localparam int HOP_LSB     = 44;

  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  // The slot first holds the word exactly as it arrived, is then rewritten in
  // place (hop or answer), and only then is offered to the next station. The
  // input is thus captured by a register before any logic, and the output
  // comes straight from that same register.
  logic [63:0] slot;
  logic        holding;
  logic        outgoing;

  logic        accepting;
  logic        capture;
  logic        rewrite;
  logic        send;
  logic        holding_next;

  assign capture = ring_in_valid & ring_in_ready;
  assign rewrite = holding & ~outgoing;
  assign send    = ring_out_valid & ring_out_ready;

  assign holding_next = capture | (holding & ~send);

  always_ff @(posedge clk) begin
    if (rst) begin
      holding   <= 1'b0;
      outgoing  <= 1'b0;
      accepting <= 1'b1;
    end else begin
      holding   <= holding_next;
      outgoing  <= (outgoing & ~send) | rewrite;
      accepting <= ~holding_next;
    end
  end

  // The registered ready is masked by the reset, which is asserted
  // asynchronously. No word is taken at the first edge of a reset, and one
  // can be taken in the first cycle after it.
  assign ring_in_ready = accepting & ~rst;

  // ---------------------------------------------------------------------------
  // Rewrite
  // ---------------------------------------------------------------------------
  logic [2:0] hop;
  logic       answered;
  logic       addressed;
  logic       keep_data;
  logic [63:0] rewritten;

  assign hop       = slot[HOP_LSB +: 3];
  assign answered  = slot[ANSWER_BIT];
  assign addressed = ~answered & (hop == 3'd0);

  assign access_valid   = rewrite & addressed;
  assign access_address = slot[ADDRESS_LSB +: 8];
  assign access_write   = slot[WRITE_BIT];
  assign access_data    = slot[DATA_LSB +: 32];

  // writes keep their data unless the address does not exist
  assign keep_data = access_write & (access_status != STATUS_NO_REGISTER);

  always_comb begin
    rewritten = slot;
    if (addressed) begin
      rewritten[ANSWER_BIT]         = 1'b1;
      rewritten[STATUS_LSB +: 2]    = access_status;
      if (!keep_data) begin
        rewritten[DATA_LSB +: 32]   = access_read_data;
      end
    end else if (!answered) begin
      rewritten[HOP_LSB +: 3]       = hop - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      slot <= ring_in_data;
    end else if (rewrite) begin
      slot <= rewritten;
    end
  end

  // The reset is asserted asynchronously, so the outgoing flag can still be
  // high in the first cycle of a reset. Masking it keeps the port quiet then.
  assign ring_out_valid = outgoing & ~rst;
  assign ring_out_data  = slot;

endmodule
