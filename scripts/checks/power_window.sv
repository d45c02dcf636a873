// =============================================================================
// power_window.sv : testbench run that ends with a power window
// =============================================================================
`timescale 1ns/1ps

module power_window;

  buhl_la_tb bench ();

  real from_ns;
  real to_ns;

  // The simulator records activity from the window's start. The run ends at
  // the window's end, so the record covers the window alone.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $error("a window needs +window_from_ns and a later +window_to_ns");
      $finish;
    end
    #(to_ns);
    $display("POWER WINDOW %.1f %.1f", from_ns, to_ns);
    $finish;
  end

endmodule
