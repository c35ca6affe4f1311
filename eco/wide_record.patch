diff -ru a/rtl/arlberg_icu.sv b/rtl/arlberg_icu.sv
--- a/rtl/arlberg_icu.sv
+++ b/rtl/arlberg_icu.sv
@@ -184,6 +184,7 @@
   icu_record_buffer u_record_buffer (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
+    .scan_en         (scan_en),
     .write_valid     (record_write_valid),
     .write_row       (record_write_row),
     .write_data      (record_write_data),
diff -ruN a/rtl/icu_ram_record_wide.sv b/rtl/icu_ram_record_wide.sv
--- /dev/null
+++ b/rtl/icu_ram_record_wide.sv
@@ -0,0 +1,42 @@
+// ----------------------------------------------------------------------------
+// icu_ram_record_wide.sv  Wrapper for one fakeram7_256x256 macro
+// ----------------------------------------------------------------------------
+
+module icu_ram_record_wide (
+  input  logic         clk,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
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
+  // The macro has no write mask: every write stores the whole word.
+  fakeram7_256x256 u_macro (
+    .clk     (macro_clock),
+    .ce_in   (ce),
+    .we_in   (we & ce),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
diff -ru a/rtl/icu_record_buffer.sv b/rtl/icu_record_buffer.sv
--- a/rtl/icu_record_buffer.sv
+++ b/rtl/icu_record_buffer.sv
@@ -5,6 +5,7 @@
 module icu_record_buffer (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // Input side, one row per beat
   input  logic         write_valid,
@@ -39,24 +40,51 @@
   assign address     = read_enable ? read_pointer : write_pointer;
 
   // --------------------------------------------------------------------------
-  // Record macros, row k in macro k
+  // Record macros: rows 0 and 1 in the wide macro, row 2 in the narrow one
   // --------------------------------------------------------------------------
 
-  for (genvar k = 0; k < 3; k++) begin : g_row
-    logic row_write;
+  // The wide macro has no write mask, so row 0 waits in the held row and
+  // goes into the macro with row 1, as one word at the write pointer. Row
+  // 1 always follows row 0 of the same record, since the input unit counts
+  // the rows from 0 after every reset, and a write never meets a read, so
+  // each macro is enabled by a read or by its one write of the record.
+  logic [127:0] held_row;
+  logic         held_clock;
+  logic         hold_write;
+  logic         pair_write;
+
+  assign hold_write = write & (write_row == 2'd0);
+  assign pair_write = write & (write_row == 2'd1);
+
+  icu_clock_gate u_held_gate (
+    .clk_in      (clk),
+    .enable      (hold_write),
+    .test_enable (scan_en),
+    .clk_out     (held_clock)
+  );
 
-    assign row_write = write & (write_row == 2'(k));
-
-    icu_ram_record u_ram (
-      .clk   (clk),
-      .ce    (read_enable | row_write),
-      .we    (row_write),
-      .addr  (address),
-      .wdata (write_data),
-      .rdata (read_data[128*k +: 128])
-    );
+  always_ff @(posedge held_clock) begin
+    held_row <= write_data;
   end
 
+  icu_ram_record_wide u_ram_pair (
+    .clk   (clk),
+    .ce    (read_enable | pair_write),
+    .we    (pair_write),
+    .addr  (address),
+    .wdata ({write_data, held_row}),
+    .rdata (read_data[255:0])
+  );
+
+  icu_ram_record u_ram_row_2 (
+    .clk   (clk),
+    .ce    (read_enable | record_done),
+    .we    (record_done),
+    .addr  (address),
+    .wdata (write_data),
+    .rdata (read_data[383:256])
+  );
+
   // --------------------------------------------------------------------------
   // Pointers and fill level
   // --------------------------------------------------------------------------
