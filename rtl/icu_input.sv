// ----------------------------------------------------------------------------
// icu_input.sv  Instance stream port and beat framing
// ----------------------------------------------------------------------------

module icu_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // Record buffer
  output logic         record_write_valid,
  output logic [1:0]   record_write_row,
  output logic [127:0] record_write_data,
  input  logic         record_write_ready,

  // Draw table
  output logic         header_write_valid,
  output logic [1:0]   header_write_beat,
  output logic [127:0] header_write_data,
  input  logic         header_write_ready
);

  // --------------------------------------------------------------------------
  // Input register and skid buffer
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         transfer;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         take;
  logic         beat_free;
  logic         beat_load;
  logic         beat_clk;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_load;
  logic         skid_clk;
  logic         skid_valid_next;

  // The reset synchronizer output is asserted without a clock, so no
  // transfer completes on the edge that starts a reset.
  assign in_ready = ready_q & rst_n;
  assign transfer = in_valid & in_ready;
  assign take     = beat_valid & beat_ready;

  // The input register holds the oldest beat and feeds the framing logic
  // directly. A beat that arrives while it is held goes to the skid, and
  // in_ready stays low while the skid is full, so no transfer meets a full
  // skid.
  assign beat_free       = !beat_valid | take;
  assign beat_load       = beat_free & (skid_valid | transfer);
  assign skid_load       = transfer & !beat_free;
  assign skid_valid_next = !beat_free & (skid_valid | transfer);

  icu_clock_gate u_beat_gate (
    .clk_in      (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .clk_out     (beat_clk)
  );

  icu_clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      beat_valid <= !beat_free | skid_valid | transfer;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic        in_records;
  logic [1:0]  beat;
  logic [16:0] records_left;
  logic [16:0] records_after;
  logic        final_record;
  logic [16:0] control_count;
  logic        control_bypass;
  logic [16:0] draw_count;
  logic        draw_has_records;

  assign control_count    = beat_data[96 +: 17];
  assign control_bypass   = beat_data[127];
  assign draw_count       = control_count[16] ? 17'h10000 : control_count;
  assign draw_has_records = !control_bypass & (control_count != 17'd0);

  assign beat_ready = in_records ? record_write_ready : header_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_records <= 1'b0;
      beat       <= 2'd0;
    end else if (take) begin
      if (beat == 2'd2) begin
        beat <= 2'd0;
        if (!in_records) begin
          in_records <= draw_has_records;
        end else if (final_record) begin
          in_records <= 1'b0;
        end
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  // The count moves only with the last beat of a header or record, at
  // least three cycles apart, so its successor and the final-record flag
  // are registered a cycle after each change.
  always_ff @(posedge clk) begin
    if (take && beat == 2'd2) begin
      if (!in_records) begin
        records_left <= draw_count;
      end else begin
        records_left <= records_after;
      end
    end
    records_after <= records_left - 17'd1;
    final_record  <= records_left == 17'd1;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign record_write_valid = beat_valid & in_records;
  assign record_write_row   = beat;
  assign record_write_data  = beat_data;

  assign header_write_valid = beat_valid & !in_records;
  assign header_write_beat  = beat;
  assign header_write_data  = beat_data;

endmodule
