// ----------------------------------------------------------------------------
// icu_cull.sv  Frustum and Hi-Z verdict pipeline
// ----------------------------------------------------------------------------

module icu_cull
  import icu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Lane results
  input  logic                        result_valid,
  input  logic [191:0]                result_values,
  input  logic [7:0]                  result_qn_exponent,
  input  logic [1:0]                  result_slot,
  input  logic [15:0]                 result_id,
  input  logic                        result_last,
  input  logic                        depth_valid,
  input  logic [31:0]                 depth,

  // Draw-table settings
  input  logic [DRAW_SLOTS-1:0][31:0] slot_near,
  input  logic [DRAW_SLOTS-1:0][31:0] slot_far,
  input  settings_t [DRAW_SLOTS-1:0]  slot_settings,

  // Hi-Z load stream
  input  logic                        hz_valid,
  output logic                        hz_ready,
  input  logic [63:0]                 hz_data,
  input  logic                        hz_last,

  // Verdicts
  output logic                        verdict_valid,
  output logic                        verdict_visible,
  output logic [1:0]                  verdict_slot,
  output logic [15:0]                 verdict_id,
  output logic                        verdict_last,

  // Counter pulses and status
  output logic                        count_frustum_culled,
  output logic                        count_hiz_culled,
  output logic                        count_hiz_load,
  output logic                        pyramid_valid
);

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  function automatic logic is_nan(input logic [30:0] magnitude);
    return magnitude > 31'h7F80_0000;
  endfunction

  // Unsigned key in IEEE order, with -0 mapped onto +0
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[30:0] == 31'd0)
      return 32'h8000_0000;
    else if (value[31])
      return ~value;
    else
      return {1'b1, value[30:0]};
  endfunction

  function automatic logic ordered_less(input logic [31:0] a, input logic [31:0] b);
    return !is_nan(a[30:0]) && !is_nan(b[30:0]) && (order_key(a) < order_key(b));
  endfunction

  // Floor limited to -2..64
  function automatic logic signed [7:0] texel_floor(input logic [31:0] value);
    logic [7:0] exponent;
    logic [5:0] integer_part;
    logic       below_one;
    exponent  = value[30:23];
    below_one = (exponent < 8'd127) || (exponent == 8'd127 && value[22:0] == 23'd0);
    case (exponent)
      8'd127:  integer_part = 6'd1;
      8'd128:  integer_part = {5'd1, value[22]};
      8'd129:  integer_part = {4'd1, value[22:21]};
      8'd130:  integer_part = {3'd1, value[22:20]};
      8'd131:  integer_part = {2'd1, value[22:19]};
      8'd132:  integer_part = {1'd1, value[22:18]};
      default: integer_part = 6'd0;
    endcase
    if (value[31]) begin
      if (value[30:0] == 31'd0)
        return 8'sd0;
      else if (below_one)
        return -8'sd1;
      else
        return -8'sd2;
    end else if (exponent >= 8'd133) begin
      return 8'sd64;
    end else begin
      return signed'({2'b00, integer_part});
    end
  endfunction

  // Depth to 16 bits, saturating at 0 and 65,535
  function automatic logic [15:0] depth_code(input logic [31:0] value);
    logic [7:0] exponent;
    logic [3:0] shift;
    exponent = value[30:23];
    shift    = 4'(8'd126 - exponent);
    if (value[31] || value[30:0] == 31'd0)
      return 16'd0;
    else if (exponent >= 8'd127)
      return 16'hFFFF;
    else if (exponent < 8'd111)
      return 16'd0;
    else
      return {1'b1, value[22:8]} >> shift;
  endfunction

  // --------------------------------------------------------------------------
  // Entry: register the merged lane results
  // --------------------------------------------------------------------------

  // The lanes' result multiplexers and the merge across lanes take most of a
  // cycle, so the results are registered before any rule logic.
  logic         entry_valid;
  logic [191:0] entry_values;
  logic [7:0]   entry_qn_exponent;
  logic [1:0]   entry_slot;
  logic [15:0]  entry_id;
  logic         entry_last;
  logic         entry_depth_valid;
  logic [31:0]  entry_depth;
  logic         entry_clock;
  logic         entry_depth_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid       <= 1'b0;
      entry_depth_valid <= 1'b0;
    end else begin
      entry_valid       <= result_valid;
      entry_depth_valid <= depth_valid;
    end
  end

  icu_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .clk_out     (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_values      <= result_values;
    entry_qn_exponent <= result_qn_exponent;
    entry_slot        <= result_slot;
    entry_id          <= result_id;
    entry_last        <= result_last;
  end

  icu_clock_gate u_entry_depth_gate (
    .clk_in      (clk),
    .enable      (depth_valid),
    .test_enable (scan_en),
    .clk_out     (entry_depth_clock)
  );

  always_ff @(posedge entry_depth_clock) begin
    entry_depth <= depth;
  end

  // --------------------------------------------------------------------------
  // Stage 1: register the result, texel floors and NaN flag
  // --------------------------------------------------------------------------

  logic                    s1_valid;
  logic [1:0]              s1_slot;
  logic [15:0]             s1_id;
  logic                    s1_last;
  logic [31:0]             s1_zmax;
  logic [31:0]             s1_zmin;
  logic                    s1_nan;
  logic                    s1_depth_unbounded;
  logic signed [7:0]       s1_ulo_floor;
  logic signed [7:0]       s1_uhi_floor;
  logic signed [7:0]       s1_vlo_floor;
  logic signed [7:0]       s1_vhi_floor;
  logic                    s1_clock;

  logic                    result_nan;
  logic                    depth_unbounded;

  always_comb begin
    result_nan = 1'b0;
    for (int word = 0; word < 6; word++) begin
      result_nan = result_nan | is_nan(entry_values[32*word +: 31]);
    end
  end

  // D is no lower bound of the exact depth where zmin lies below 2^-100,
  // since flushed sums of operations 0 to 7 can move it by more than
  // operation 9's margin, or where qn is zero and d is A. Such an instance
  // skips the Hi-Z test.
  assign depth_unbounded = (entry_values[62:55] < 8'd27) | (entry_qn_exponent == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= entry_valid;
  end

  icu_clock_gate u_s1_gate (
    .clk_in      (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .clk_out     (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_slot            <= entry_slot;
    s1_id              <= entry_id;
    s1_last            <= entry_last;
    s1_zmax            <= entry_values[31:0];
    s1_zmin            <= entry_values[63:32];
    s1_nan             <= result_nan;
    s1_depth_unbounded <= depth_unbounded;
    s1_ulo_floor       <= texel_floor(entry_values[95:64]);
    s1_uhi_floor       <= texel_floor(entry_values[127:96]);
    s1_vlo_floor       <= texel_floor(entry_values[159:128]);
    s1_vhi_floor       <= texel_floor(entry_values[191:160]);
  end

  // --------------------------------------------------------------------------
  // Stage 2: plane compares, viewport, level and footprint origin
  // --------------------------------------------------------------------------

  logic [31:0] s1_near;
  logic [31:0] s1_far;
  logic        zmin_below_near;
  logic        zmax_below_near;
  logic        zmin_beyond_far;
  logic        outside;

  assign s1_near = slot_near[s1_slot];
  assign s1_far  = slot_far[s1_slot];

  assign zmin_below_near = ordered_less(s1_zmin, s1_near);
  assign zmax_below_near = ordered_less(s1_zmax, s1_near);
  assign zmin_beyond_far = ordered_less(s1_far, s1_zmin);

  // xh < 0, xl > 47, yh < 0 or yl > 31
  assign outside = (s1_uhi_floor == -8'sd2)
                 | (s1_ulo_floor > 8'sd48)
                 | (s1_vhi_floor == -8'sd2)
                 | (s1_vlo_floor > 8'sd32);

  // Rectangle limited to the viewport
  logic [5:0] x0;
  logic [5:0] x1;
  logic [5:0] y0;
  logic [5:0] y1;
  logic       rectangle_empty;

  always_comb begin
    x0 = (s1_ulo_floor <= 8'sd1) ? 6'd0 : 6'(s1_ulo_floor - 8'sd1);
    x1 = (s1_uhi_floor >= 8'sd46) ? 6'd47 : 6'(s1_uhi_floor + 8'sd1);
    y0 = (s1_vlo_floor <= 8'sd1) ? 6'd0 : 6'(s1_vlo_floor - 8'sd1);
    y1 = (s1_vhi_floor >= 8'sd30) ? 6'd31 : 6'(s1_vhi_floor + 8'sd1);
  end

  assign rectangle_empty = (s1_uhi_floor == -8'sd2)
                         | (s1_vhi_floor == -8'sd2)
                         | (x0 > x1)
                         | (y0 > y1);

  // Smallest level whose 2x2 footprint spans the rectangle
  logic [3:0] level_fits;
  logic [1:0] level;
  logic [5:0] footprint_x;
  logic [4:0] footprint_y;

  always_comb begin
    for (int L = 0; L < 4; L++) begin
      level_fits[L] = ({1'b0, x1 >> L} <= {1'b0, x0 >> L} + 7'd1)
                    & ({1'b0, y1 >> L} <= {1'b0, y0 >> L} + 7'd1);
    end
  end

  always_comb begin
    if (level_fits[0])
      level = 2'd0;
    else if (level_fits[1])
      level = 2'd1;
    else if (level_fits[2])
      level = 2'd2;
    else
      level = 2'd3;
  end

  // Footprint origin, kept one texel inside the right and top edges
  always_comb begin
    case (level)
      2'd0: begin
        footprint_x = (x0 > 6'd46) ? 6'd46 : x0;
        footprint_y = (y0 > 6'd30) ? 5'd30 : 5'(y0);
      end
      2'd1: begin
        footprint_x = ((x0 >> 1) > 6'd22) ? 6'd22 : (x0 >> 1);
        footprint_y = ((y0 >> 1) > 6'd14) ? 5'd14 : 5'(y0 >> 1);
      end
      2'd2: begin
        footprint_x = ((x0 >> 2) > 6'd10) ? 6'd10 : (x0 >> 2);
        footprint_y = ((y0 >> 2) > 6'd6) ? 5'd6 : 5'(y0 >> 2);
      end
      default: begin
        footprint_x = ((x0 >> 3) > 6'd4) ? 6'd4 : (x0 >> 3);
        footprint_y = ((y0 >> 3) > 6'd2) ? 5'd2 : 5'(y0 >> 3);
      end
    endcase
  end

  logic        s2_valid;
  logic [1:0]  s2_slot;
  logic [15:0] s2_id;
  logic        s2_last;
  logic        s2_nan;
  logic        s2_zmin_below_near;
  logic        s2_zmax_below_near;
  logic        s2_zmin_beyond_far;
  logic        s2_depth_unbounded;
  logic        s2_outside;
  logic        s2_footprint_found;
  logic [1:0]  s2_level;
  logic [5:0]  s2_footprint_x;
  logic [4:0]  s2_footprint_y;
  logic        s2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  icu_clock_gate u_s2_gate (
    .clk_in      (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .clk_out     (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_slot            <= s1_slot;
    s2_id              <= s1_id;
    s2_last            <= s1_last;
    s2_nan             <= s1_nan;
    s2_zmin_below_near <= zmin_below_near;
    s2_zmax_below_near <= zmax_below_near;
    s2_zmin_beyond_far <= zmin_beyond_far;
    s2_depth_unbounded <= s1_depth_unbounded;
    s2_outside         <= outside;
    s2_footprint_found <= ~rectangle_empty & (|level_fits);
    s2_level           <= level;
    s2_footprint_x     <= footprint_x;
    s2_footprint_y     <= footprint_y;
  end

  // --------------------------------------------------------------------------
  // Stage 3: rules in order, bank words of the footprint, depth code
  // --------------------------------------------------------------------------

  settings_t s2_settings;
  logic      depth_nan;
  logic      frustum_decides;
  logic      frustum_cull;
  logic      hiz_test;

  assign s2_settings = slot_settings[s2_slot];
  assign depth_nan   = is_nan(entry_depth[30:0]);

  assign frustum_decides = s2_settings.frustum_enable & (s2_zmin_beyond_far | s2_outside);

  assign frustum_cull = ~s2_settings.cull_disable
                      & ~s2_nan
                      & ~depth_nan
                      & (s2_zmin_below_near ? (s2_settings.frustum_enable & s2_zmax_below_near) : frustum_decides);

  assign hiz_test = ~s2_settings.cull_disable
                  & ~s2_nan
                  & ~depth_nan
                  & ~s2_zmin_below_near
                  & ~s2_depth_unbounded
                  & ~frustum_decides
                  & s2_settings.hiz_enable
                  & s2_footprint_found;

  // Bank 2 (y mod 2) + (x mod 2) holds the footprint texel of that parity
  logic [1:0][3:0] bank_row;
  logic [1:0][7:0] row_word;
  logic [1:0][5:0] bank_x;
  logic [3:0][7:0] bank_address;
  logic [3:0]      bank_upper;

  always_comb begin
    bank_row[0] = 4'(s2_footprint_y >> 1) + {3'd0, s2_footprint_y[0]};
    bank_row[1] = 4'(s2_footprint_y >> 1);
    bank_x[0]   = s2_footprint_x + {5'd0, s2_footprint_x[0]};
    bank_x[1]   = s2_footprint_x | 6'd1;

    for (int row = 0; row < 2; row++) begin
      case (s2_level)
        2'd0:    row_word[row] = 8'd12 * bank_row[row];
        2'd1:    row_word[row] = 8'd192 + 8'd6 * bank_row[row];
        2'd2:    row_word[row] = 8'd240 + 8'd3 * bank_row[row];
        default: row_word[row] = 8'd252 + 8'd2 * bank_row[row];
      endcase
    end

    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] = row_word[bank / 2] + 8'(bank_x[bank % 2] >> 2);
      bank_upper[bank]   = bank_x[bank % 2][1];
    end
  end

  logic            s3_valid;
  logic [1:0]      s3_slot;
  logic [15:0]     s3_id;
  logic            s3_last;
  logic            s3_frustum_cull;
  logic            s3_hiz_test;
  logic [3:0][7:0] s3_bank_address;
  logic [3:0]      s3_bank_upper;
  logic [15:0]     s3_depth_bias;
  logic [15:0]     s3_depth;
  logic            s3_clock;
  logic            depth_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  icu_clock_gate u_s3_gate (
    .clk_in      (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .clk_out     (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_slot         <= s2_slot;
    s3_id           <= s2_id;
    s3_last         <= s2_last;
    s3_frustum_cull <= frustum_cull;
    s3_hiz_test     <= hiz_test;
    s3_bank_address <= bank_address;
    s3_bank_upper   <= bank_upper;
    s3_depth_bias   <= s2_settings.depth_bias;
  end

  icu_clock_gate u_depth_gate (
    .clk_in      (clk),
    .enable      (entry_depth_valid),
    .test_enable (scan_en),
    .clk_out     (depth_clock)
  );

  always_ff @(posedge depth_clock) begin
    s3_depth <= depth_code(entry_depth);
  end

  // --------------------------------------------------------------------------
  // Stage 4: test read, depth less bias
  // --------------------------------------------------------------------------

  logic             test_valid;
  logic [3:0][15:0] test_texels;
  logic             test_flag;

  assign test_valid = s3_valid & s3_hiz_test;

  icu_hiz u_hiz (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hz_valid       (hz_valid),
    .hz_ready       (hz_ready),
    .hz_data        (hz_data),
    .hz_last        (hz_last),
    .test_valid     (test_valid),
    .test_address   (s3_bank_address),
    .test_upper     (s3_bank_upper),
    .test_texels    (test_texels),
    .test_flag      (test_flag),
    .pyramid_valid  (pyramid_valid),
    .count_hiz_load (count_hiz_load)
  );

  // D > M + bias is tested as D - bias > M, with bit 16 set when D < bias
  logic        s4_valid;
  logic [1:0]  s4_slot;
  logic [15:0] s4_id;
  logic        s4_last;
  logic        s4_frustum_cull;
  logic        s4_hiz_test;
  logic [16:0] s4_depth_margin;
  logic        s4_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  icu_clock_gate u_s4_gate (
    .clk_in      (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .clk_out     (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_slot         <= s3_slot;
    s4_id           <= s3_id;
    s4_last         <= s3_last;
    s4_frustum_cull <= s3_frustum_cull;
    s4_hiz_test     <= s3_hiz_test;
    s4_depth_margin <= {1'b0, s3_depth} - {1'b0, s3_depth_bias};
  end

  // --------------------------------------------------------------------------
  // Stage 5: wait for the texels
  // --------------------------------------------------------------------------

  logic        s5_valid;
  logic [1:0]  s5_slot;
  logic [15:0] s5_id;
  logic        s5_last;
  logic        s5_frustum_cull;
  logic        s5_hiz_test;
  logic [16:0] s5_depth_margin;
  logic        s5_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  icu_clock_gate u_s5_gate (
    .clk_in      (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .clk_out     (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_slot         <= s4_slot;
    s5_id           <= s4_id;
    s5_last         <= s4_last;
    s5_frustum_cull <= s4_frustum_cull;
    s5_hiz_test     <= s4_hiz_test;
    s5_depth_margin <= s4_depth_margin;
  end

  // --------------------------------------------------------------------------
  // Stage 6: depth compare and verdict
  // --------------------------------------------------------------------------

  logic [3:0] texel_behind;
  logic       hiz_cull;
  logic       verdict_clock;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      texel_behind[bank] = (s5_depth_margin[15:0] > test_texels[bank]);
    end
  end

  assign hiz_cull = s5_hiz_test & test_flag & ~s5_depth_margin[16] & (&texel_behind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid        <= 1'b0;
      count_frustum_culled <= 1'b0;
      count_hiz_culled     <= 1'b0;
    end else begin
      verdict_valid        <= s5_valid;
      count_frustum_culled <= s5_valid & s5_frustum_cull;
      count_hiz_culled     <= s5_valid & hiz_cull;
    end
  end

  icu_clock_gate u_verdict_gate (
    .clk_in      (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .clk_out     (verdict_clock)
  );

  always_ff @(posedge verdict_clock) begin
    verdict_visible <= ~(s5_frustum_cull | hiz_cull);
    verdict_slot    <= s5_slot;
    verdict_id      <= s5_id;
    verdict_last    <= s5_last;
  end

endmodule
