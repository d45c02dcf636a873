// =============================================================================
// port_activity.sv : workload run that dumps the block's ports
// =============================================================================
`timescale 1ns/1ps

module port_activity;

  buhl_la_tb bench ();

  string file;

  // The dump holds the top level's ports and nets from time zero, so that
  // synthesis can run the design through reset, set-up and both windows.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file)) begin
      $error("the run needs +activity_vcd=FILE");
      $finish;
    end
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
