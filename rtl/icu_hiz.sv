// ----------------------------------------------------------------------------
// icu_hiz.sv  Hi-Z pyramid banks, loader and 2x2 test read
// ----------------------------------------------------------------------------

module icu_hiz (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Hi-Z load stream
  input  logic            hz_valid,
  output logic            hz_ready,
  input  logic [63:0]     hz_data,
  input  logic            hz_last,

  // Test read, one word per bank
  input  logic            test_valid,
  input  logic [3:0][7:0] test_address,
  input  logic [3:0]      test_upper,

  // Texels two cycles after the test read
  output logic [3:0][15:0] test_texels,
  output logic             test_flag,

  // Status
  output logic            pyramid_valid,
  output logic            count_hiz_load
);

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  logic        write_enable;
  logic [7:0]  write_address;
  logic        write_row_odd;
  logic [31:0] write_even_word;
  logic [31:0] write_odd_word;

  // A test read takes all four banks, and the beat waits in the port
  icu_hiz_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hz_valid        (hz_valid),
    .hz_ready        (hz_ready),
    .hz_data         (hz_data),
    .hz_last         (hz_last),
    .stall           (test_valid),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_row_odd   (write_row_odd),
    .write_even_word (write_even_word),
    .write_odd_word  (write_odd_word),
    .pyramid_valid   (pyramid_valid),
    .count_hiz_load  (count_hiz_load)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0][31:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic ROW_ODD    = (bank / 2) == 1;
    localparam logic COLUMN_ODD = (bank % 2) == 1;

    logic       bank_write;
    logic       bank_access;
    logic [7:0] bank_address;

    assign bank_write   = write_enable & (write_row_odd == ROW_ODD);
    assign bank_access  = test_valid | bank_write;
    assign bank_address = test_valid ? test_address[bank] : write_address;

    icu_ram_pyramid u_ram (
      .clk   (clk),
      .ce    (bank_access),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (COLUMN_ODD ? write_odd_word : write_even_word),
      .rdata (bank_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Test read
  // --------------------------------------------------------------------------

  logic       read_q;
  logic [3:0] read_upper;
  logic       read_flag;
  logic       read_clock;
  logic       texel_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= test_valid;
  end

  // The flag is sampled in the cycle of the read
  icu_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (test_valid),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_upper <= test_upper;
    read_flag  <= pyramid_valid;
  end

  // Registered right after the macro to keep the read path short
  icu_clock_gate u_texel_gate (
    .clk_in      (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .clk_out     (texel_clock)
  );

  always_ff @(posedge texel_clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      test_texels[bank] <= read_upper[bank] ? bank_data[bank][31:16] : bank_data[bank][15:0];
    end
    test_flag <= read_flag;
  end

endmodule
