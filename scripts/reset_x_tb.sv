// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state reset harness from an unknown start
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS  = 0.889;
  localparam real FAB_PERIOD_NS   = 2.0;
  localparam real RESET_LENGTH_NS = 8.0;
  localparam int  CHECK_CYCLES    = 300;
  localparam int  REPORT_LIMIT    = 10;

  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         core_clock_on;

  logic         in_ready;
  logic         hz_ready;
  logic         surv_valid;
  logic [31:0]  surv_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  // Idle controls, unknown data
  arlberg_icu dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    ('x),
    .hz_valid   (1'b0),
    .hz_ready   (hz_ready),
    .hz_data    ('x),
    .hz_last    (1'b0),
    .surv_valid (surv_valid),
    .surv_ready (1'b1),
    .surv_data  (surv_data),
    .hsel       (1'b0),
    .haddr      ('x),
    .htrans     (2'b00),
    .hwrite     (1'bx),
    .hsize      (3'bx),
    .hwdata     ('x),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out),
    .test_mode  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = core_clock_on ? ~core_clk : 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int during_samples;
  int during_bad;
  int after_samples;
  int after_bad;
  int reported;

  task automatic report(string phase, string signal, logic [31:0] value);
    if (reported < REPORT_LIMIT)
      $display("RESETX BAD %s %0.3f ns %s=%b", phase, $realtime, signal, value);
    reported++;
  endtask

  // The port handshakes must be low, not only known, while the core reset
  // is asserted.
  task automatic sample_during();
    during_samples++;
    if (in_ready !== 1'b0)   begin during_bad++; report("during", "in_ready", in_ready); end
    if (hz_ready !== 1'b0)   begin during_bad++; report("during", "hz_ready", hz_ready); end
    if (surv_valid !== 1'b0) begin during_bad++; report("during", "surv_valid", surv_valid); end
  endtask

  task automatic sample_after();
    after_samples++;
    if ($isunknown(in_ready))   begin after_bad++; report("after", "in_ready", in_ready); end
    if ($isunknown(hz_ready))   begin after_bad++; report("after", "hz_ready", hz_ready); end
    if ($isunknown(surv_valid)) begin after_bad++; report("after", "surv_valid", surv_valid); end
    if ($isunknown(hreadyout))  begin after_bad++; report("after", "hreadyout", hreadyout); end
    if ($isunknown(hresp))      begin after_bad++; report("after", "hresp", hresp); end
    if ($isunknown(scan_out))   begin after_bad++; report("after", "scan_out", scan_out); end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  string scenario;
  real   release_ns;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "no +scenario");
    during_samples = 0;
    during_bad     = 0;
    after_samples  = 0;
    after_bad      = 0;
    reported       = 0;
    core_rst_n     = 1'b1;
    fab_rst_n      = 1'b1;
    core_clock_on  = (scenario != "stopped");

    // Both resets assert between clock edges, from the unknown start state.
    #(5.13);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(0.01);
    sample_during();

    // With the core clock stopped, the handshakes must already be low and
    // stay low until the clock starts.
    if (scenario == "stopped") begin
      repeat (20) begin
        #(0.5);
        sample_during();
      end
      core_clock_on = 1'b1;
    end

    // The reset lasts its minimum length with both clocks running.
    release_ns = $realtime + RESET_LENGTH_NS;
    while ($realtime < release_ns) begin
      @(negedge core_clk);
      sample_during();
    end
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    sample_after();

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      sample_after();
    end

    $display("RESETX %s during %0d samples %0d unknown or high", scenario, during_samples, during_bad);
    $display("RESETX %s after %0d samples %0d unknown", scenario, after_samples, after_bad);
    $finish;
  end

  // The fabric-domain outputs are also sampled at the fabric clock.
  always @(negedge fab_clk) begin
    if (after_samples > 0)
      sample_after();
  end

endmodule
