// ----------------------------------------------------------------------------
// icu_hiz_loader.sv  Hi-Z load port, beat framing and valid flag
// ----------------------------------------------------------------------------

module icu_hiz_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Hi-Z load stream
  input  logic        hz_valid,
  output logic        hz_ready,
  input  logic [63:0] hz_data,
  input  logic        hz_last,

  // Bank write
  input  logic        stall,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic        write_row_odd,
  output logic [31:0] write_even_word,
  output logic [31:0] write_odd_word,

  // Status
  output logic        pyramid_valid,
  output logic        count_hiz_load
);

  // --------------------------------------------------------------------------
  // Port register and skid
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  logic        transfer;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        take;
  logic        park;
  logic        port_valid_next;
  logic        skid_valid_next;
  logic        port_clock;
  logic        skid_clock;

  // Gated after the register so that no transfer completes on the edge that starts a reset
  assign hz_ready = ready_q & rst_n;
  assign transfer = hz_valid & hz_ready;

  // The skid holds the older beat whenever both are full
  assign head_valid = port_valid | skid_valid;
  assign head_data  = skid_valid ? skid_data : port_data;
  assign head_last  = skid_valid ? skid_last : port_last;
  assign take       = head_valid & ~stall;
  assign park       = port_valid & ~skid_valid & ~take;

  assign port_valid_next = transfer | (port_valid & skid_valid);
  assign skid_valid_next = skid_valid ? ~take : park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b1;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= ~(port_valid_next & skid_valid_next);
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  icu_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .clk_out     (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= hz_data;
    port_last <= hz_last;
  end

  icu_clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (park),
    .test_enable (scan_en),
    .clk_out     (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  // --------------------------------------------------------------------------
  // Beat index and write address
  // --------------------------------------------------------------------------

  // Bit 9 of the index saturates, so beats from 512 on are taken but not written
  logic [9:0] beat_index;
  logic [3:0] row_position;
  logic [3:0] row_end_position;
  logic       row_end;

  // Last beat of a row, from the level's base word (0, 192, 240 or 252)
  always_comb begin
    if (write_address[7:2] == 6'b111111)
      row_end_position = 4'd1;
    else if (write_address[7:4] == 4'b1111)
      row_end_position = 4'd2;
    else if (write_address[7:6] == 2'b11)
      row_end_position = 4'd5;
    else
      row_end_position = 4'd11;
  end

  assign row_end      = (row_position == row_end_position);
  assign write_enable = take & ~beat_index[9];

  // Open in reset as well, so that the synchronous reset reaches the counters
  logic count_clock;

  icu_clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      beat_index    <= 10'd0;
      row_position  <= 4'd0;
      write_row_odd <= 1'b0;
      write_address <= 8'd0;
    end else if (take && head_last) begin
      beat_index    <= 10'd0;
      row_position  <= 4'd0;
      write_row_odd <= 1'b0;
      write_address <= 8'd0;
    end else if (write_enable) begin
      beat_index <= beat_index + 10'd1;
      // Rows 2j and 2j+1 share their words, in the even and the odd banks
      if (row_end) begin
        row_position  <= 4'd0;
        write_row_odd <= ~write_row_odd;
        if (write_row_odd)
          write_address <= write_address + 8'd1;
        else
          write_address <= write_address - {4'd0, row_end_position};
      end else begin
        row_position  <= row_position + 4'd1;
        write_address <= write_address + 8'd1;
      end
    end
  end

  // Even banks take texels 4k and 4k+2, odd banks 4k+1 and 4k+3
  assign write_even_word = {head_data[47:32], head_data[15:0]};
  assign write_odd_word  = {head_data[63:48], head_data[31:16]};

  // --------------------------------------------------------------------------
  // Pyramid-valid flag
  // --------------------------------------------------------------------------

  logic load_complete;

  assign load_complete = take & head_last & (beat_index == 10'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pyramid_valid  <= 1'b0;
      count_hiz_load <= 1'b0;
    end else begin
      count_hiz_load <= load_complete;
      if (load_complete)
        pyramid_valid <= 1'b1;
      else if (take && beat_index == 10'd0)
        pyramid_valid <= 1'b0;
    end
  end

endmodule
