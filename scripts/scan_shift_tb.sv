// =============================================================================
// scan_shift_tb.sv : random pattern through every scan chain, shift mode
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Design in shift mode, every other input held
  // ===========================================================================
  buhl_la dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .chan_tvalid    (1'b0),
    .chan_tready    (),
    .chan_tdata     (128'd0),
    .chan_tlast     (1'b0),
    .dec_tvalid     (),
    .dec_tready     (1'b0),
    .dec_tdata      (),
    .fb_valid       (1'b0),
    .fb_ready       (),
    .fb_data        (32'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (64'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Each flop of ASAP7's scan cells inverts, so a chain of odd length returns
  // its input inverted. The pattern is as long as the longest chain, so that
  // every flop holds each of its bits once.
  int          length [CHAINS];
  int          longest;
  int          cycles;
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];
  logic        pattern [CHAINS][$];
  logic        expected;
  int          failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    cycles = 2 * longest + 16;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;

      // after edge cycle + 1 the chain's last flop holds the bit that went in
      // length edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain][cycle + 1 - length[chain]] ^ logic'(length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle + 1;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], mismatches[chain], cycles - length[chain] + 1, first_miss[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits returned",
                 chain, length[chain], (length[chain] % 2) ? "inverting" : "non-inverting",
                 cycles - length[chain] + 1);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
