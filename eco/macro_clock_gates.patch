diff -ru a/rtl/icu_ram_pyramid.sv b/rtl/icu_ram_pyramid.sv
--- a/rtl/icu_ram_pyramid.sv
+++ b/rtl/icu_ram_pyramid.sv
@@ -11,8 +11,26 @@
   output logic [31:0] rdata
 );
 
+  logic macro_clock;
+
+  // The macro is on no scan chain, so the test enable stays low and
+  // the gate follows the access enable in shift too.
+  icu_clock_gate u_clock_gate (
+    .clk_in      (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .clk_out     (macro_clock)
+  );
+
+  // The macro takes a clock edge only in a cycle with an access. The check
+  // is an immediate one, since the gated clock rises in the same time step
+  // as the registers that drive ce.
+  always @(posedge macro_clock) begin
+    assert (ce !== 1'b0);
+  end
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we & ce),
     .addr_in (addr),
diff -ru a/rtl/icu_ram_record.sv b/rtl/icu_ram_record.sv
--- a/rtl/icu_ram_record.sv
+++ b/rtl/icu_ram_record.sv
@@ -11,8 +11,26 @@
   output logic [127:0] rdata
 );
 
+  logic macro_clock;
+
+  // The macro is on no scan chain, so the test enable stays low and
+  // the gate follows the access enable in shift too.
+  icu_clock_gate u_clock_gate (
+    .clk_in      (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .clk_out     (macro_clock)
+  );
+
+  // The macro takes a clock edge only in a cycle with an access. The check
+  // is an immediate one, since the gated clock rises in the same time step
+  // as the registers that drive ce.
+  always @(posedge macro_clock) begin
+    assert (ce !== 1'b0);
+  end
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we & ce),
     .addr_in (addr),
diff -ru a/rtl/icu_ram_survivor.sv b/rtl/icu_ram_survivor.sv
--- a/rtl/icu_ram_survivor.sv
+++ b/rtl/icu_ram_survivor.sv
@@ -11,8 +11,26 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clock;
+
+  // The macro is on no scan chain, so the test enable stays low and
+  // the gate follows the access enable in shift too.
+  icu_clock_gate u_clock_gate (
+    .clk_in      (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .clk_out     (macro_clock)
+  );
+
+  // The macro takes a clock edge only in a cycle with an access. The check
+  // is an immediate one, since the gated clock rises in the same time step
+  // as the registers that drive ce.
+  always @(posedge macro_clock) begin
+    assert (ce !== 1'b0);
+  end
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we & ce),
     .addr_in (addr),
