// ----------------------------------------------------------------------------
// power_window.sv  Testbench wrapper that ends at a power window's end
// ----------------------------------------------------------------------------

module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  real end_ns;

  arlberg_icu_tb bench ();

  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns))
      $fatal(1, "no +window_end_ns");
    #(end_ns);
    $display("WINDOW END %0.3f", $realtime);
    $finish;
  end

endmodule
