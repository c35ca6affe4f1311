// ----------------------------------------------------------------------------
// icu_fma_align.sv  Addend alignment into the 76-bit sum window
// ----------------------------------------------------------------------------

module icu_fma_align (
  input  logic [23:0] mantissa,
  input  logic [6:0]  shift,
  output logic [75:0] aligned
);

  logic [75:0] window;
  logic [23:0] below;

  // Window placement
  assign window = {mantissa, 52'd0} >> shift;

  // Bits shifted below the window are folded into its lowest bit. A shift of
  // more than 52 leaves the sum at least 2^47, so that bit stays well under
  // the round bit. The test runs beside the shifter rather than after it.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      below[j] = mantissa[j] & (shift > 7'(52 + j));
    end
  end

  assign aligned = {window[75:1], window[0] | (|below)};

endmodule
