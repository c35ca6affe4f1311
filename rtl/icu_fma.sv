// ----------------------------------------------------------------------------
// icu_fma.sv  Pipelined binary32 fused multiply-add with paired result
// ----------------------------------------------------------------------------

module icu_fma (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  stage_valid,
  input  logic        paired,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] first_result,
  output logic [31:0] second_result
);

  // ==========================================================================
  // S1  Classify, unpack, exponents
  // ==========================================================================

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        invalid;
  logic        product_zero;
  logic [9:0]  product_exponent;
  logic [9:0]  difference;
  logic        product_above;
  logic [9:0]  top_exponent;
  logic [6:0]  shift;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];

  // Operand classes; a zero exponent field is a flushed zero
  assign zero_a     = exponent_a == 8'd0;
  assign zero_b     = exponent_b == 8'd0;
  assign zero_c     = exponent_c == 8'd0;
  assign infinite_a = (exponent_a == 8'hFF) & (operand_a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) & (operand_b[22:0] == 23'd0);
  assign infinite_c = (exponent_c == 8'hFF) & (operand_c[22:0] == 23'd0);
  assign nan_a      = (exponent_a == 8'hFF) & (operand_a[22:0] != 23'd0);
  assign nan_b      = (exponent_b == 8'hFF) & (operand_b[22:0] != 23'd0);
  assign nan_c      = (exponent_c == 8'hFF) & (operand_c[22:0] != 23'd0);

  assign mantissa_a = zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, operand_b[22:0]};
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};

  assign invalid      = nan_a | nan_b | nan_c | (infinite_a & zero_b) | (zero_a & infinite_b);
  assign product_zero = zero_a | zero_b;

  // Radix-4 Booth digits of the multiplier; the top digit is its bit 23
  logic [24:0] multiplier_bits;
  logic [11:0] digit_negative;
  logic [12:0] digit_one;
  logic [11:0] digit_two;

  assign multiplier_bits = {mantissa_b, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [2:0] group;
      group             = multiplier_bits[2*i +: 3];
      digit_one[i]      = group[1] ^ group[0];
      digit_two[i]      = (group == 3'b100) | (group == 3'b011);
      digit_negative[i] = group[2] & !(group[1] & group[0]);
    end
    digit_one[12] = mantissa_b[23];
  end

  // Sum window. The product sits at bits 49:2 and the addend at 75:52 less
  // the shift. An addend further above than that stays at the top: the
  // product then lies wholly below the round bit and rounds the same. The
  // window top carries the larger of the addend exponent and the product
  // exponent less 100.
  assign product_exponent = {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd100;
  assign difference       = {2'd0, exponent_a} + {2'd0, exponent_b} - {2'd0, exponent_c} - 10'd100;
  assign product_above    = !product_zero & !difference[9] & (difference != 10'd0);

  always_comb begin
    top_exponent = {2'd0, exponent_c};
    shift        = 7'd0;
    if (!product_zero & (zero_c | product_above))
      top_exponent = product_exponent;
    if (product_above & !zero_c)
      shift = (difference > 10'd76) ? 7'd76 : difference[6:0];
  end

  // ==========================================================================
  // S2  Multiply and align
  // ==========================================================================

  logic        multiply_clock;
  logic [23:0] s2_mantissa_a;
  logic [11:0] s2_digit_negative;
  logic [12:0] s2_digit_one;
  logic [11:0] s2_digit_two;
  logic [23:0] s2_mantissa_c;
  logic [6:0]  s2_shift;
  logic [9:0]  s2_top_exponent;
  logic        s2_invalid;
  logic        s2_product_infinite;
  logic        s2_addend_infinite;
  logic        s2_subtract;
  logic        s2_addend_sign;
  logic        s2_paired;
  logic [48:0] partial_sum;
  logic [48:0] partial_carry;
  logic [75:0] aligned;

  icu_clock_gate u_gate_multiply (
    .clk_in      (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .clk_out     (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    s2_mantissa_a       <= mantissa_a;
    s2_digit_negative   <= digit_negative;
    s2_digit_one        <= digit_one;
    s2_digit_two        <= digit_two;
    s2_mantissa_c       <= mantissa_c;
    s2_shift            <= shift;
    s2_top_exponent     <= top_exponent;
    s2_invalid          <= invalid;
    s2_product_infinite <= infinite_a | infinite_b;
    s2_addend_infinite  <= infinite_c;
    s2_subtract         <= operand_a[31] ^ operand_b[31] ^ operand_c[31];
    s2_addend_sign      <= operand_c[31];
    s2_paired           <= paired;
  end

  icu_fma_multiply u_multiply (
    .multiplicand   (s2_mantissa_a),
    .digit_negative (s2_digit_negative),
    .digit_one      (s2_digit_one),
    .digit_two      (s2_digit_two),
    .partial_sum    (partial_sum),
    .partial_carry  (partial_carry)
  );

  icu_fma_align u_align (
    .mantissa (s2_mantissa_c),
    .shift    (s2_shift),
    .aligned  (aligned)
  );

  // ==========================================================================
  // S3  Add, for c + a * b and for c - a * b
  // ==========================================================================

  logic        add_clock;
  logic [48:0] s3_partial_sum;
  logic [48:0] s3_partial_carry;
  logic [75:0] s3_aligned;
  logic [9:0]  s3_top_exponent;
  logic        s3_invalid;
  logic        s3_product_infinite;
  logic        s3_addend_infinite;
  logic        s3_subtract;
  logic        s3_addend_sign;
  logic        s3_paired;
  logic [76:0] first_total;
  logic [76:0] second_total;

  icu_clock_gate u_gate_add (
    .clk_in      (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .clk_out     (add_clock)
  );

  always_ff @(posedge add_clock) begin
    s3_partial_sum      <= partial_sum;
    s3_partial_carry    <= partial_carry;
    s3_aligned          <= aligned;
    s3_top_exponent     <= s2_top_exponent;
    s3_invalid          <= s2_invalid;
    s3_product_infinite <= s2_product_infinite;
    s3_addend_infinite  <= s2_addend_infinite;
    s3_subtract         <= s2_subtract;
    s3_addend_sign      <= s2_addend_sign;
    s3_paired           <= s2_paired;
  end

  icu_fma_add u_first_add (
    .partial_sum   (s3_partial_sum),
    .partial_carry (s3_partial_carry),
    .addend        (s3_aligned),
    .subtract      (s3_subtract),
    .total         (first_total)
  );

  icu_fma_add u_second_add (
    .partial_sum   (s3_partial_sum),
    .partial_carry (s3_partial_carry),
    .addend        (s3_aligned),
    .subtract      (!s3_subtract),
    .total         (second_total)
  );

  // ==========================================================================
  // S4  Magnitude and zero counts
  // ==========================================================================

  // The second path is clocked only for a paired operation
  logic        first_sum_clock;
  logic        second_sum_clock;
  logic [76:0] s4_first_total;
  logic [76:0] s4_second_total;
  logic [9:0]  s4_top_exponent;
  logic        s4_invalid;
  logic        s4_product_infinite;
  logic        s4_addend_infinite;
  logic        s4_subtract;
  logic        s4_addend_sign;
  logic        s4_paired;
  logic [75:0] first_magnitude;
  logic        first_negative;
  logic        first_zero;
  logic [6:0]  first_leading_zeros;
  logic [6:0]  first_trailing_zeros;
  logic [75:0] second_magnitude;
  logic        second_negative;
  logic        second_zero;
  logic [6:0]  second_leading_zeros;
  logic [6:0]  second_trailing_zeros;

  icu_clock_gate u_gate_first_sum (
    .clk_in      (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .clk_out     (first_sum_clock)
  );

  icu_clock_gate u_gate_second_sum (
    .clk_in      (clk),
    .enable      (stage_valid[2] & s3_paired),
    .test_enable (scan_en),
    .clk_out     (second_sum_clock)
  );

  always_ff @(posedge first_sum_clock) begin
    s4_first_total      <= first_total;
    s4_top_exponent     <= s3_top_exponent;
    s4_invalid          <= s3_invalid;
    s4_product_infinite <= s3_product_infinite;
    s4_addend_infinite  <= s3_addend_infinite;
    s4_subtract         <= s3_subtract;
    s4_addend_sign      <= s3_addend_sign;
    s4_paired           <= s3_paired;
  end

  always_ff @(posedge second_sum_clock) begin
    s4_second_total <= second_total;
  end

  icu_fma_normalize u_first_normalize (
    .total          (s4_first_total),
    .magnitude      (first_magnitude),
    .negative       (first_negative),
    .zero           (first_zero),
    .leading_zeros  (first_leading_zeros),
    .trailing_zeros (first_trailing_zeros)
  );

  icu_fma_normalize u_second_normalize (
    .total          (s4_second_total),
    .magnitude      (second_magnitude),
    .negative       (second_negative),
    .zero           (second_zero),
    .leading_zeros  (second_leading_zeros),
    .trailing_zeros (second_trailing_zeros)
  );

  // ==========================================================================
  // S5  Normalize, round, special values
  // ==========================================================================

  logic        first_round_clock;
  logic        second_round_clock;
  logic [75:0] s5_first_magnitude;
  logic        s5_first_negative;
  logic        s5_first_zero;
  logic [6:0]  s5_first_leading_zeros;
  logic [6:0]  s5_first_trailing_zeros;
  logic [75:0] s5_second_magnitude;
  logic        s5_second_negative;
  logic        s5_second_zero;
  logic [6:0]  s5_second_leading_zeros;
  logic [6:0]  s5_second_trailing_zeros;
  logic [9:0]  s5_top_exponent;
  logic        s5_invalid;
  logic        s5_product_infinite;
  logic        s5_addend_infinite;
  logic        s5_subtract;
  logic        s5_addend_sign;
  logic        product_sign;
  logic        infinite;
  logic        opposite_infinities;

  icu_clock_gate u_gate_first_round (
    .clk_in      (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .clk_out     (first_round_clock)
  );

  icu_clock_gate u_gate_second_round (
    .clk_in      (clk),
    .enable      (stage_valid[3] & s4_paired),
    .test_enable (scan_en),
    .clk_out     (second_round_clock)
  );

  always_ff @(posedge first_round_clock) begin
    s5_first_magnitude      <= first_magnitude;
    s5_first_negative       <= first_negative;
    s5_first_zero           <= first_zero;
    s5_first_leading_zeros  <= first_leading_zeros;
    s5_first_trailing_zeros <= first_trailing_zeros;
    s5_top_exponent         <= s4_top_exponent;
    s5_invalid              <= s4_invalid;
    s5_product_infinite     <= s4_product_infinite;
    s5_addend_infinite      <= s4_addend_infinite;
    s5_subtract             <= s4_subtract;
    s5_addend_sign          <= s4_addend_sign;
  end

  always_ff @(posedge second_round_clock) begin
    s5_second_magnitude      <= second_magnitude;
    s5_second_negative       <= second_negative;
    s5_second_zero           <= second_zero;
    s5_second_leading_zeros  <= second_leading_zeros;
    s5_second_trailing_zeros <= second_trailing_zeros;
  end

  // Infinities of opposite signs meet only in a subtraction
  assign product_sign        = s5_subtract ^ s5_addend_sign;
  assign infinite            = s5_product_infinite | s5_addend_infinite;
  assign opposite_infinities = s5_product_infinite & s5_addend_infinite;

  icu_fma_round u_first_round (
    .magnitude      (s5_first_magnitude),
    .negative       (s5_first_negative),
    .zero           (s5_first_zero),
    .leading_zeros  (s5_first_leading_zeros),
    .trailing_zeros (s5_first_trailing_zeros),
    .top_exponent   (s5_top_exponent),
    .subtract       (s5_subtract),
    .addend_sign    (s5_addend_sign),
    .invalid        (s5_invalid | (opposite_infinities & s5_subtract)),
    .infinite       (infinite),
    .infinite_sign  (s5_product_infinite ? product_sign : s5_addend_sign),
    .result         (first_result)
  );

  icu_fma_round u_second_round (
    .magnitude      (s5_second_magnitude),
    .negative       (s5_second_negative),
    .zero           (s5_second_zero),
    .leading_zeros  (s5_second_leading_zeros),
    .trailing_zeros (s5_second_trailing_zeros),
    .top_exponent   (s5_top_exponent),
    .subtract       (!s5_subtract),
    .addend_sign    (s5_addend_sign),
    .invalid        (s5_invalid | (opposite_infinities & !s5_subtract)),
    .infinite       (infinite),
    .infinite_sign  (s5_product_infinite ? !product_sign : s5_addend_sign),
    .result         (second_result)
  );

endmodule
