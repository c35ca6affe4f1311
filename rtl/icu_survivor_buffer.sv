// ----------------------------------------------------------------------------
// icu_survivor_buffer.sv  512-word survivor buffer over two macros
// ----------------------------------------------------------------------------

module icu_survivor_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_even_data,
  input  logic [63:0] write_odd_data,

  input  logic        read_request,
  input  logic [8:0]  read_word,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Access per macro
  // --------------------------------------------------------------------------

  // Even words sit in macro 0 and odd words in macro 1. A write takes its
  // macro, and a read of the same macro waits a cycle.
  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic        read_odd;
  logic [63:0] macro_rdata [2];

  assign read_grant = read_request & ~(write_valid & (write_word[0] == read_word[0]));

  assign write_select = {write_valid & write_word[0], write_valid & ~write_word[0]};
  assign read_select  = {read_grant & read_word[0], read_grant & ~read_word[0]};

  icu_ram_survivor u_even (
    .clk   (clk),
    .ce    (write_select[0] | read_select[0]),
    .we    (write_select[0]),
    .addr  (write_select[0] ? write_word[8:1] : read_word[8:1]),
    .wdata (write_even_data),
    .rdata (macro_rdata[0])
  );

  icu_ram_survivor u_odd (
    .clk   (clk),
    .ce    (write_select[1] | read_select[1]),
    .we    (write_select[1]),
    .addr  (write_select[1] ? write_word[8:1] : read_word[8:1]),
    .wdata (write_odd_data),
    .rdata (macro_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_odd <= read_word[0];
    end
  end

  assign read_data = read_odd ? macro_rdata[1] : macro_rdata[0];

endmodule
