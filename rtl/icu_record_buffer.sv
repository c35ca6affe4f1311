// ----------------------------------------------------------------------------
// icu_record_buffer.sv  Circular buffer of 256 instance records
// ----------------------------------------------------------------------------

module icu_record_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Input side, one row per beat
  input  logic         write_valid,
  input  logic [1:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_ready,

  // Issue side
  input  logic         read_enable,
  output logic [383:0] read_data,
  output logic         has_record,
  output logic         has_two_records
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic       full;
  logic       write;
  logic       record_done;
  logic [7:0] address;

  // --------------------------------------------------------------------------
  // Access arbitration
  // --------------------------------------------------------------------------

  // A read goes first. The first row of a record also waits while all 256
  // entries hold records that issue has not read.
  assign write_ready = !read_enable & ((write_row != 2'd0) | !full);
  assign write       = write_valid & write_ready;
  assign record_done = write & (write_row == 2'd2);
  assign address     = read_enable ? read_pointer : write_pointer;

  // --------------------------------------------------------------------------
  // Record macros, row k in macro k
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 3; k++) begin : g_row
    logic row_write;

    assign row_write = write & (write_row == 2'(k));

    icu_ram_record u_ram (
      .clk   (clk),
      .ce    (read_enable | row_write),
      .we    (row_write),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data[128*k +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------

  // The level moves by at most one a cycle, so the flags come from compares
  // on the current level, chosen by the direction. A read is decided late
  // in the previous cycle, and this keeps the adder off its path.
  logic [8:0] stored_up;
  logic [8:0] stored_down;
  logic       stored_zero;
  logic       stored_one;
  logic       stored_two;
  logic       stored_almost_full;
  logic       level_up;
  logic       level_down;

  assign stored_up          = stored + 9'd1;
  assign stored_down        = stored - 9'd1;
  assign stored_zero        = stored == 9'd0;
  assign stored_one         = stored == 9'd1;
  assign stored_two         = stored == 9'd2;
  assign stored_almost_full = stored == 9'd255;
  assign level_up           = record_done & !read_enable;
  assign level_down         = read_enable & !record_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= 8'd0;
      read_pointer    <= 8'd0;
      stored          <= 9'd0;
      full            <= 1'b0;
      has_record      <= 1'b0;
      has_two_records <= 1'b0;
    end else begin
      if (record_done) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (level_up) begin
        stored          <= stored_up;
        full            <= stored_almost_full;
        has_record      <= 1'b1;
        has_two_records <= !stored_zero;
      end else if (level_down) begin
        stored          <= stored_down;
        full            <= 1'b0;
        has_record      <= !stored_one;
        has_two_records <= !(stored_one | stored_two);
      end
    end
  end

endmodule
