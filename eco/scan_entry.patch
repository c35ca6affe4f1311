--- a/tb/arlberg_icu_tb.sv
+++ b/tb/arlberg_icu_tb.sv
@@ -173,15 +173,23 @@
   event core_sample;
   event fab_sample;
 
+  // While clocks_held is set both clocks stop low after their next falling
+  // edge, and the scan test drives them.
+  bit   clocks_held;
+  bit   core_clock_stopped;
+  bit   fab_clock_stopped;
+
   // Both clocks sample the ports shortly before each rising edge, so that
   // every simulator sees the values that the edge captures.
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 0.889;
-    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
-    core_low_ns  = core_period_ns - core_high_ns;
-    core_cycle   = 0;
-    core_clk     = 1'b0;
+    core_high_ns       = $floor(core_period_ns * 500.0) / 1000.0;
+    core_low_ns        = core_period_ns - core_high_ns;
+    core_cycle         = 0;
+    core_clk           = 1'b0;
+    clocks_held        = 0;
+    core_clock_stopped = 0;
     forever begin
       #(core_low_ns - SAMPLE_LEAD_NS);
       -> core_sample;
@@ -190,6 +198,11 @@
       core_cycle = core_cycle + 1;
       #(core_high_ns);
       core_clk   = 1'b0;
+      if (clocks_held) begin
+        core_clock_stopped = 1;
+        wait (!clocks_held);
+        core_clock_stopped = 0;
+      end
     end
   end
 
@@ -198,8 +211,9 @@
   initial begin
     if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns))
       fab_phase_ns = 0.0;
-    fab_cycle = 0;
-    fab_clk   = 1'b0;
+    fab_cycle         = 0;
+    fab_clk           = 1'b0;
+    fab_clock_stopped = 0;
     #(fab_phase_ns);
     forever begin
       #(FAB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
@@ -209,6 +223,11 @@
       fab_cycle = fab_cycle + 1;
       #(FAB_PERIOD_NS / 2.0);
       fab_clk   = 1'b0;
+      if (clocks_held) begin
+        fab_clock_stopped = 1;
+        wait (!clocks_held);
+        fab_clock_stopped = 0;
+      end
     end
   end
 
@@ -2315,6 +2334,81 @@
   endtask
 
   // ==========================================================================
+  // Scan shift entered with draws in flight
+  // ==========================================================================
+
+  localparam real SCAN_PERIOD_NS    = 5.0;
+  localparam int  SCAN_SHIFT_CYCLES = 300;
+  localparam int  SCAN_ROUNDS       = 6;
+  localparam int  SCAN_DRAWS        = 3;
+
+  task automatic stop_clocks();
+    clocks_held = 1;
+    wait (core_clock_stopped && fab_clock_stopped);
+  endtask
+
+  // The tester drives both clocks from one edge and applies scan_in after
+  // the falling edge.
+  task automatic scan_shift(int cycles);
+    test_mode = 1'b1;
+    scan_en   = 1'b1;
+    for (int i = 0; i < cycles; i++) begin
+      scan_in = 8'($urandom);
+      #(SCAN_PERIOD_NS / 2.0);
+      core_clk = 1'b1;
+      fab_clk  = 1'b1;
+      #(SCAN_PERIOD_NS / 2.0);
+      core_clk = 1'b0;
+      fab_clk  = 1'b0;
+    end
+    scan_in = '0;
+    #(SCAN_PERIOD_NS / 2.0);
+    scan_en   = 1'b0;
+    test_mode = 1'b0;
+  endtask
+
+  // Each round enters shift after more of its records than the round
+  // before. The draws in flight are dropped by the resets, which only check
+  // that what they sent begins their streams. The settings of candidate B
+  // are the reset values, so the draw after the resets needs no write.
+  task automatic scan_entry_round(int round);
+    string where;
+    int    draw;
+    where = $sformatf("scan shift entered in round %0d", round);
+
+    // Draws into the lanes
+    for (int i = 0; i < SCAN_DRAWS; i++) begin
+      draw = segment_first(SEGMENT_BEFORE) + (SCAN_DRAWS * round + i) % segment_size(SEGMENT_BEFORE);
+      queue_draw(draw, CHECK_B);
+    end
+    wait_records(5 + 13*round);
+
+    // Sources and clocks stopped, then shift
+    flush_input();
+    stop_clocks();
+    scan_shift(SCAN_SHIFT_CYCLES);
+
+    // Both resets with the clocks running again
+    clocks_held = 0;
+    reset_pulse(RESET_BOTH, RESET_LENGTH_NS);
+    wait_settings_settled(where);
+
+    // The block works again
+    load_pyramid(0, where);
+    queue_draw(segment_first(SEGMENT_BEFORE) + round % segment_size(SEGMENT_BEFORE), CHECK_B);
+    wait_drain(where);
+    check_counters(where);
+  endtask
+
+  task automatic run_scan_entry();
+    load_depth_bias_cases();
+    apply_settings(draw_word(segment_first(SEGMENT_BEFORE), WORD_SETTINGS + 1), "scan entry settings");
+    load_pyramid(0, "scan entry pyramid");
+    for (int round = 0; round < SCAN_ROUNDS; round++)
+      scan_entry_round(round);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -2448,8 +2542,18 @@
   initial begin
     forever begin
       @(test_start);
+      if (test_name == "scan_entry") begin
+        run_scan_entry();
+        test_finished = 1;
+      end
+    end
+  end
+
+  initial begin
+    forever begin
+      @(test_start);
       if (!(test_name inside {"workload", "half", "idle", "backpressure", "bypass", "corner", "hiz", "settings", "ahb",
-                              "reset", "reset_values", "depth_bias_reset"})) begin
+                              "reset", "reset_values", "depth_bias_reset", "scan_entry"})) begin
         report_error($sformatf("unknown test %s", test_name));
         test_finished = 1;
       end
--- a/design.json
+++ b/design.json
@@ -83,9 +83,9 @@
       "+test=hiz +verilator+rand+reset+2 +verilator+seed+7",
       "+test=settings",
       "+test=ahb +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=reset,reset_values,depth_bias_reset",
-      "+test=reset,reset_values,depth_bias_reset +verilator+rand+reset+2 +verilator+seed+13 +fab_phase_ns=0.37 +start=core_first",
-      "+test=reset,reset_values,depth_bias_reset +verilator+rand+reset+2 +verilator+seed+17 +fab_phase_ns=1.29 +start=fabric_first"
+      "+test=reset,reset_values,depth_bias_reset,scan_entry",
+      "+test=reset,reset_values,depth_bias_reset,scan_entry +verilator+rand+reset+2 +verilator+seed+13 +fab_phase_ns=0.37 +start=core_first",
+      "+test=reset,reset_values,depth_bias_reset,scan_entry +verilator+rand+reset+2 +verilator+seed+17 +fab_phase_ns=1.29 +start=fabric_first"
     ]
   },
   "spec": "doc/specification.rst",
