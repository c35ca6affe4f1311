// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift harness for the stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  MAX_SHIFT = 8192;
  localparam real PERIOD_NS = 5.0;

  logic         core_clk;
  logic         fab_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [7:0]   pattern [MAX_SHIFT];
  int           shift_count;
  string        pattern_file;

  logic         in_ready;
  logic         hz_ready;
  logic         surv_valid;
  logic [31:0]  surv_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // Functional inputs idle, resets released, shift mode
  arlberg_icu dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'b0),
    .hz_valid   (1'b0),
    .hz_ready   (hz_ready),
    .hz_data    (64'b0),
    .hz_last    (1'b0),
    .surv_valid (surv_valid),
    .surv_ready (1'b1),
    .surv_data  (surv_data),
    .hsel       (1'b0),
    .haddr      (12'b0),
    .htrans     (2'b0),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'b0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (1'b1)
  );

  // Both shift clocks from one tester edge at 200 MHz
  initial begin
    core_clk = 1'b0;
    fab_clk  = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      fab_clk  = ~fab_clk;
    end
  end

  // Each pattern row is driven at the falling edge before the rising edge
  // that shifts it in, and scan_out is sampled just before that rising edge.
  // scan_in is unknown before the first row, so every chain's output turns
  // known exactly as many cycles after the start as the chain has flops.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "no +pattern file");
    if (!$value$plusargs("shifts=%d", shift_count))
      $fatal(1, "no +shifts count");
    $readmemb(pattern_file, pattern);
    scan_in = 'x;
    for (int cycle = 0; cycle < shift_count; cycle++) begin
      @(negedge core_clk);
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2.0 - 0.1);
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
