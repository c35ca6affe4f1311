// ----------------------------------------------------------------------------
// arlberg_icu_pair.sv  Releases 1.2.1 and 1.6 behind one set of ports
// ----------------------------------------------------------------------------

// The pair takes the block's name and ports, so that the testbench runs
// it unchanged. Its two copies have their modules renamed reference_*
// (release 1.2.1) and candidate_* (release 1.6).
module arlberg_icu (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         hz_valid,
  output logic         hz_ready,
  input  logic [63:0]  hz_data,
  input  logic         hz_last,
  output logic         surv_valid,
  input  logic         surv_ready,
  output logic [31:0]  surv_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Designs
  // ==========================================================================

  localparam int OUTPUT_BITS = 77;

  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] candidate_outputs;

  reference_arlberg_icu u_reference (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (reference_outputs[76]),
    .in_data    (in_data),
    .hz_valid   (hz_valid),
    .hz_ready   (reference_outputs[75]),
    .hz_data    (hz_data),
    .hz_last    (hz_last),
    .surv_valid (reference_outputs[74]),
    .surv_ready (surv_ready),
    .surv_data  (reference_outputs[73:42]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (reference_outputs[41]),
    .hresp      (reference_outputs[40]),
    .hrdata     (reference_outputs[39:8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (reference_outputs[7:0]),
    .test_mode  (test_mode)
  );

  candidate_arlberg_icu u_candidate (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (candidate_outputs[76]),
    .in_data    (in_data),
    .hz_valid   (hz_valid),
    .hz_ready   (candidate_outputs[75]),
    .hz_data    (hz_data),
    .hz_last    (hz_last),
    .surv_valid (candidate_outputs[74]),
    .surv_ready (surv_ready),
    .surv_data  (candidate_outputs[73:42]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (candidate_outputs[41]),
    .hresp      (candidate_outputs[40]),
    .hrdata     (candidate_outputs[39:8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (candidate_outputs[7:0]),
    .test_mode  (test_mode)
  );

  // Release 1.6 drives the ports, so the bench's own checks judge it too
  assign {in_ready, hz_ready, surv_valid, surv_data, hreadyout, hresp, hrdata, scan_out} = candidate_outputs;

  // ==========================================================================
  // Port comparison
  // ==========================================================================

  localparam int    PORTS                = 8;
  localparam string PORT_NAME   [PORTS] = '{"in_ready", "hz_ready", "surv_valid", "surv_data", "hreadyout", "hresp",
                                            "hrdata", "scan_out"};
  localparam int    PORT_LSB    [PORTS] = '{76, 75, 74, 42, 41, 40, 8, 0};
  localparam int    PORT_WIDTH  [PORTS] = '{1, 1, 1, 32, 1, 1, 32, 8};

  // +side_by_side_ports_only keeps the access and hazard checks counting
  // but lets the run go on, so that a changed design is judged at its
  // ports alone.
  bit              ports_only;

  initial
    ports_only = $test$plusargs("side_by_side_ports_only");

  longint unsigned core_cycles   = 0;
  longint unsigned fabric_cycles = 0;
  longint unsigned samples       = 0;
  longint unsigned compares      = 0;
  longint unsigned mismatches    = 0;

  function automatic string port_text(logic [OUTPUT_BITS-1:0] outputs, int port);
    logic [31:0] value;
    value = 32'(outputs >> PORT_LSB[port]);
    if (PORT_WIDTH[port] == 1)
      return $sformatf("%b", value[0]);
    else if (PORT_WIDTH[port] == 8)
      return $sformatf("%h", value[7:0]);
    return $sformatf("%h", value);
  endfunction

  function automatic bit port_differs(logic [OUTPUT_BITS-1:0] reference, logic [OUTPUT_BITS-1:0] candidate,
                                      int port);
    logic [OUTPUT_BITS-1:0] mask;
    mask = ((OUTPUT_BITS'(1) << PORT_WIDTH[port]) - 1) << PORT_LSB[port];
    return (reference & mask) !== (candidate & mask);
  endfunction

  // Values come from before the edge, so that an input changing in the same
  // time step cannot set one copy against the other.
  function automatic void compare_outputs(logic [OUTPUT_BITS-1:0] reference, logic [OUTPUT_BITS-1:0] candidate,
                                          string edge_name);
    samples  = samples + 1;
    compares = compares + PORTS;
    if (reference === candidate)
      return;
    for (int port = 0; port < PORTS; port++) begin
      if (port_differs(reference, candidate, port)) begin
        mismatches = mismatches + 1;
        if (mismatches == 1)
          $display("SIDE-BY-SIDE MISMATCH cycle %0d port %s reference %s candidate %s at %0.3f ns, %s",
                   core_cycles, PORT_NAME[port], port_text(reference, port), port_text(candidate, port),
                   $realtime, edge_name);
      end
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    compare_outputs($sampled(reference_outputs), $sampled(candidate_outputs), "core_clk rising");
  end

  always @(negedge core_clk)
    compare_outputs($sampled(reference_outputs), $sampled(candidate_outputs), "core_clk falling");

  always @(posedge fab_clk) begin
    fabric_cycles = fabric_cycles + 1;
    compare_outputs($sampled(reference_outputs), $sampled(candidate_outputs), "fab_clk rising");
  end

  always @(negedge fab_clk)
    compare_outputs($sampled(reference_outputs), $sampled(candidate_outputs), "fab_clk falling");

  // ==========================================================================
  // Record buffers
  // ==========================================================================

  // Release 1.2.1: row k in macro k
  logic [2:0] reference_enable;
  logic [2:0] reference_write;

  for (genvar k = 0; k < 3; k++) begin : g_reference_row
    assign reference_enable[k] = u_reference.u_record_buffer.g_row[k].u_ram.ce;
    assign reference_write[k]  = u_reference.u_record_buffer.g_row[k].u_ram.we
                                 & u_reference.u_record_buffer.g_row[k].u_ram.ce;
  end

  // Release 1.6: rows 0 and 1 in the wide macro, row 2 in the narrow one
  logic       wide_enable;
  logic       wide_write;
  logic       narrow_enable;
  logic       narrow_write;
  logic       buffer_reset_n;
  logic       write_valid;
  logic [1:0] write_row;
  logic       write_ready;
  logic       read_enable;
  logic       buffer_full;
  logic [8:0] buffer_stored;
  logic       header_taken;

  assign wide_enable    = u_candidate.u_record_buffer.u_ram_pair.ce;
  assign wide_write     = u_candidate.u_record_buffer.u_ram_pair.we & wide_enable;
  assign narrow_enable  = u_candidate.u_record_buffer.u_ram_row_2.ce;
  assign narrow_write   = u_candidate.u_record_buffer.u_ram_row_2.we & narrow_enable;
  assign buffer_reset_n = u_candidate.u_record_buffer.rst_n;
  assign write_valid    = u_candidate.u_record_buffer.write_valid;
  assign write_row      = u_candidate.u_record_buffer.write_row;
  assign write_ready    = u_candidate.u_record_buffer.write_ready;
  assign read_enable    = u_candidate.u_record_buffer.read_enable;
  assign buffer_full    = u_candidate.u_record_buffer.full;
  assign buffer_stored  = u_candidate.u_record_buffer.stored;
  assign header_taken   = u_candidate.header_write_valid & u_candidate.header_write_ready;

  // ==========================================================================
  // Macro accesses
  // ==========================================================================

  // Each row-1 beat of release 1.2.1 is one wide write of release 1.6, each
  // row-2 beat one narrow write, and each read one read of both macros, in
  // the same cycle. The gated clock rises exactly when the enable held
  // through the low phase is 1, so the sampled enables give the accesses.
  longint unsigned wide_writes       = 0;
  longint unsigned wide_reads        = 0;
  longint unsigned narrow_writes     = 0;
  longint unsigned narrow_reads      = 0;
  longint unsigned access_mismatches = 0;
  bit              accesses_known    = 0;
  bit              edges_known       = 0;

  always @(posedge core_clk) begin
    logic [2:0] enable_before;
    logic [2:0] write_before;
    logic       reference_read;
    logic       wide_read;
    logic       narrow_read;
    logic [3:0] candidate_access;
    logic [3:0] planned_access;
    enable_before    = $sampled(reference_enable);
    write_before     = $sampled(reference_write);
    reference_read   = enable_before[0] & !write_before[0];
    wide_read        = $sampled(wide_enable) & !$sampled(wide_write);
    narrow_read      = $sampled(narrow_enable) & !$sampled(narrow_write);
    candidate_access = {$sampled(wide_write), wide_read, $sampled(narrow_write), narrow_read};
    planned_access   = {write_before[1], reference_read, write_before[2], reference_read};

    // From the edge after the first reset edge on, when issue's read
    // register holds a value
    if (accesses_known && candidate_access !== planned_access) begin
      access_mismatches = access_mismatches + 1;
      if (access_mismatches == 1)
        $display("SIDE-BY-SIDE ACCESS MISMATCH cycle %0d: wide write %b read %b, narrow write %b read %b; planned from release 1.2.1 %b %b %b %b",
                 core_cycles, candidate_access[3], candidate_access[2], candidate_access[1], candidate_access[0],
                 planned_access[3], planned_access[2], planned_access[1], planned_access[0]);
      if (!ports_only)
        $finish;
    end
    if (candidate_access[3] === 1'b1)
      wide_writes = wide_writes + 1;
    if (candidate_access[2] === 1'b1)
      wide_reads = wide_reads + 1;
    if (candidate_access[1] === 1'b1)
      narrow_writes = narrow_writes + 1;
    if (candidate_access[0] === 1'b1)
      narrow_reads = narrow_reads + 1;
    if (accesses_known)
      edges_known = 1;
    if ($sampled(buffer_reset_n) === 1'b0)
      accesses_known = 1;
  end

  // Clock edges at the macros' pins. Before the first reset has reached
  // the issue and input registers, the gates pass unknown edges.
  longint unsigned wide_edges           = 0;
  longint unsigned narrow_edges         = 0;
  longint unsigned power_up_edges       = 0;
  longint unsigned edges_without_access = 0;

  function automatic void count_edge(logic enable, string macro);
    if (!edges_known) begin
      power_up_edges = power_up_edges + 1;
    end else if (enable !== 1'b1) begin
      edges_without_access = edges_without_access + 1;
      if (edges_without_access == 1)
        $display("SIDE-BY-SIDE EDGE WITHOUT ACCESS cycle %0d at the %s macro, enable %b", core_cycles, macro, enable);
      if (!ports_only)
        $finish;
    end
  endfunction

  always @(posedge u_candidate.u_record_buffer.u_ram_pair.u_macro.clk) begin
    wide_edges = wide_edges + 1;
    count_edge(u_candidate.u_record_buffer.u_ram_pair.u_macro.ce_in, "wide");
  end

  always @(posedge u_candidate.u_record_buffer.u_ram_row_2.u_macro.clk) begin
    narrow_edges = narrow_edges + 1;
    count_edge(u_candidate.u_record_buffer.u_ram_row_2.u_macro.ce_in, "narrow");
  end

  // ==========================================================================
  // Records and hazards
  // ==========================================================================

  localparam logic [1:0] RECORD_IDLE   = 2'd0;
  localparam logic [1:0] RECORD_HELD   = 2'd1;
  localparam logic [1:0] RECORD_PAIRED = 2'd2;

  // record_state is also read by the random-traffic testbench, which aims
  // core resets at the held and paired states.
  logic [1:0]      record_state      = RECORD_IDLE;
  bit              pair_pending      = 0;
  longint unsigned records_written   = 0;
  longint unsigned records_read      = 0;
  longint unsigned cut_after_row_1   = 0;
  longint unsigned orphan_row_2      = 0;
  longint unsigned row_0_waits_full  = 0;
  longint unsigned full_episodes     = 0;
  longint unsigned last_entry_holds  = 0;
  longint unsigned reset_after_row_0 = 0;
  longint unsigned reset_after_row_1 = 0;
  longint unsigned reset_while_full  = 0;
  longint unsigned read_meets_row_0  = 0;
  longint unsigned read_meets_pair   = 0;
  longint unsigned read_meets_row_2  = 0;
  longint unsigned hazard_violations = 0;
  bit              waiting_full      = 0;
  longint unsigned read_in_record    = 0;
  longint unsigned fabric_in_record  = 0;
  longint unsigned header_after_rows = 0;
  bit              rows_since_header = 0;

  function automatic void hazard_violation(string text);
    hazard_violations = hazard_violations + 1;
    if (hazard_violations == 1)
      $display("SIDE-BY-SIDE HAZARD VIOLATION cycle %0d: %s", core_cycles, text);
    if (!ports_only)
      $finish;
  endfunction

  always @(posedge core_clk) begin
    logic       running;
    logic       offered;
    logic       taken;
    logic [1:0] row;
    logic       reading;
    logic       wide_now;
    logic       narrow_now;
    running    = $sampled(buffer_reset_n) === 1'b1;
    offered    = $sampled(write_valid) === 1'b1;
    taken      = offered && $sampled(write_ready) === 1'b1;
    row        = $sampled(write_row);
    reading    = $sampled(read_enable) === 1'b1;
    wide_now   = $sampled(wide_write) === 1'b1;
    narrow_now = $sampled(narrow_write) === 1'b1;

    // Records through the macros, a wide write then a narrow one
    if (wide_now) begin
      if (pair_pending)
        cut_after_row_1 = cut_after_row_1 + 1;
      pair_pending = 1;
    end
    if (narrow_now) begin
      if (pair_pending)
        records_written = records_written + 1;
      else
        orphan_row_2 = orphan_row_2 + 1;
      pair_pending = 0;
    end
    if (reading)
      records_read = records_read + 1;

    if (running) begin
      // Reads and fabric resets while a record is in progress
      if (record_state != RECORD_IDLE && reading)
        read_in_record = read_in_record + 1;
      if (record_state != RECORD_IDLE && $sampled(fab_rst_n) !== 1'b1)
        fabric_in_record = fabric_in_record + 1;

      // The first header beat after a record's rows
      if ($sampled(header_taken) === 1'b1) begin
        if (rows_since_header)
          header_after_rows = header_after_rows + 1;
        rows_since_header = 0;
      end

      // Row 0 offered while every entry holds an unread record
      if (offered && row == 2'd0 && $sampled(buffer_full) === 1'b1) begin
        row_0_waits_full = row_0_waits_full + 1;
        if (!waiting_full)
          full_episodes = full_episodes + 1;
        waiting_full = 1;
        if (taken)
          hazard_violation("row 0 taken while the buffer is full");
      end else begin
        waiting_full = 0;
      end

      // Reads against row beats in the same cycle
      if (reading && offered) begin
        case (row)
          2'd0:    read_meets_row_0 = read_meets_row_0 + 1;
          2'd1:    read_meets_pair  = read_meets_pair + 1;
          default: read_meets_row_2 = read_meets_row_2 + 1;
        endcase
        if (taken)
          hazard_violation($sformatf("row %0d taken in a read cycle", row));
      end

      if (taken) begin
        case (row)
          2'd0: begin
            if (record_state != RECORD_IDLE)
              hazard_violation("row 0 before the row 2 of the record before");
            if ($sampled(buffer_stored) == 9'd255)
              last_entry_holds = last_entry_holds + 1;
            record_state = RECORD_HELD;
          end
          2'd1: begin
            if (record_state != RECORD_HELD)
              hazard_violation("row 1 without a held row 0");
            record_state = RECORD_PAIRED;
          end
          default: begin
            if (record_state != RECORD_PAIRED)
              hazard_violation("row 2 without row 1");
            record_state      = RECORD_IDLE;
            rows_since_header = 1;
          end
        endcase
      end
    end else begin
      // A reset edge: writes of this edge still reach the macros, and the
      // record in progress is dropped.
      if (record_state == RECORD_HELD)
        reset_after_row_0 = reset_after_row_0 + 1;
      if (record_state == RECORD_PAIRED)
        reset_after_row_1 = reset_after_row_1 + 1;
      if (waiting_full)
        reset_while_full = reset_while_full + 1;
      if (pair_pending)
        cut_after_row_1 = cut_after_row_1 + 1;
      pair_pending      = 0;
      record_state      = RECORD_IDLE;
      waiting_full      = 0;
      rows_since_header = 0;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    $display("SIDE-BY-SIDE COMPARE core-cycles %0d fabric-cycles %0d samples %0d compares %0d mismatches %0d",
             core_cycles, fabric_cycles, samples, compares, mismatches);
    $display("SIDE-BY-SIDE ACCESS records-written %0d records-read %0d wide-writes %0d narrow-writes %0d wide-reads %0d narrow-reads %0d cut-after-row-1 %0d pending %0d orphan-row-2 %0d wide-edges %0d narrow-edges %0d power-up-edges %0d edges-without-access %0d access-mismatches %0d",
             records_written, records_read, wide_writes, narrow_writes, wide_reads, narrow_reads, cut_after_row_1,
             pair_pending, orphan_row_2, wide_edges, narrow_edges, power_up_edges, edges_without_access,
             access_mismatches);
    $display("SIDE-BY-SIDE HAZARD row-0-waits-full %0d full-episodes %0d last-entry-holds %0d reset-after-row-0 %0d reset-after-row-1 %0d reset-while-full %0d read-meets-row-0 %0d read-meets-pair %0d read-meets-row-2 %0d read-in-record %0d fabric-reset-in-record %0d header-after-rows %0d violations %0d",
             row_0_waits_full, full_episodes, last_entry_holds, reset_after_row_0, reset_after_row_1,
             reset_while_full, read_meets_row_0, read_meets_pair, read_meets_row_2, read_in_record, fabric_in_record,
             header_after_rows, hazard_violations);
  end

endmodule
