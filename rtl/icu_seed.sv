// ----------------------------------------------------------------------------
// icu_seed.sv  Reciprocal seed of a flushed operand
// ----------------------------------------------------------------------------

module icu_seed (
  input  logic [31:0] operand,
  output logic [31:0] seed
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [7:0]  table_value;

  assign sign     = operand[31];
  assign exponent = operand[30:23];
  assign fraction = operand[22:0];

  // Seed table, indexed by the top six fraction bits
  always_comb begin
    case (fraction[22:17])
      6'd0:    table_value = 8'd252;
      6'd1:    table_value = 8'd244;
      6'd2:    table_value = 8'd237;
      6'd3:    table_value = 8'd229;
      6'd4:    table_value = 8'd222;
      6'd5:    table_value = 8'd215;
      6'd6:    table_value = 8'd209;
      6'd7:    table_value = 8'd202;
      6'd8:    table_value = 8'd196;
      6'd9:    table_value = 8'd190;
      6'd10:   table_value = 8'd184;
      6'd11:   table_value = 8'd178;
      6'd12:   table_value = 8'd172;
      6'd13:   table_value = 8'd167;
      6'd14:   table_value = 8'd161;
      6'd15:   table_value = 8'd156;
      6'd16:   table_value = 8'd151;
      6'd17:   table_value = 8'd146;
      6'd18:   table_value = 8'd141;
      6'd19:   table_value = 8'd136;
      6'd20:   table_value = 8'd132;
      6'd21:   table_value = 8'd127;
      6'd22:   table_value = 8'd123;
      6'd23:   table_value = 8'd118;
      6'd24:   table_value = 8'd114;
      6'd25:   table_value = 8'd110;
      6'd26:   table_value = 8'd106;
      6'd27:   table_value = 8'd102;
      6'd28:   table_value = 8'd98;
      6'd29:   table_value = 8'd94;
      6'd30:   table_value = 8'd91;
      6'd31:   table_value = 8'd87;
      6'd32:   table_value = 8'd84;
      6'd33:   table_value = 8'd80;
      6'd34:   table_value = 8'd77;
      6'd35:   table_value = 8'd73;
      6'd36:   table_value = 8'd70;
      6'd37:   table_value = 8'd67;
      6'd38:   table_value = 8'd64;
      6'd39:   table_value = 8'd61;
      6'd40:   table_value = 8'd58;
      6'd41:   table_value = 8'd55;
      6'd42:   table_value = 8'd52;
      6'd43:   table_value = 8'd49;
      6'd44:   table_value = 8'd46;
      6'd45:   table_value = 8'd43;
      6'd46:   table_value = 8'd41;
      6'd47:   table_value = 8'd38;
      6'd48:   table_value = 8'd35;
      6'd49:   table_value = 8'd33;
      6'd50:   table_value = 8'd30;
      6'd51:   table_value = 8'd28;
      6'd52:   table_value = 8'd25;
      6'd53:   table_value = 8'd23;
      6'd54:   table_value = 8'd21;
      6'd55:   table_value = 8'd18;
      6'd56:   table_value = 8'd16;
      6'd57:   table_value = 8'd14;
      6'd58:   table_value = 8'd11;
      6'd59:   table_value = 8'd9;
      6'd60:   table_value = 8'd7;
      6'd61:   table_value = 8'd5;
      6'd62:   table_value = 8'd3;
      default: table_value = 8'd1;
    endcase
  end

  // Special values
  always_comb begin
    if (exponent == 8'hFF && fraction != 23'd0)
      seed = 32'h7FC0_0000;
    else if (exponent == 8'd0)
      seed = {sign, 8'hFF, 23'd0};
    else if (exponent >= 8'd253)
      seed = {sign, 31'd0};
    else
      seed = {sign, 8'd253 - exponent, table_value, 15'd0};
  end

endmodule
