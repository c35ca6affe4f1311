// ----------------------------------------------------------------------------
// icu_credit.sv  Survivor-buffer credits for issue and bypass
// ----------------------------------------------------------------------------

module icu_credit
  import icu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       credit_take,
  input  logic [2:0] reserve_ids,
  input  logic       return_culled,
  input  logic       return_sent,

  output logic       credit_room
);

  // Room must cover what the count has not seen yet. Issue decides on a
  // registered copy of credit_room and pulses credit_take a cycle later,
  // which passes an input register here, so four instance starts can be
  // missing. reserve_ids is a cycle late too, which leaves three bypass
  // groups of four.
  localparam int CREDIT_LIMIT = SURVIVOR_IDS - 16;

  logic credit_take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_take_q <= 1'b0;
    end else begin
      credit_take_q <= credit_take;
    end
  end

  logic [11:0] credit_used;
  logic [11:0] credit_next;

  assign credit_next = credit_used
                     + 12'(credit_take_q)
                     + 12'(reserve_ids)
                     - 12'(return_culled)
                     - 12'(return_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      credit_room <= 1'b1;
    end else begin
      credit_used <= credit_next;
      credit_room <= credit_next <= 12'(CREDIT_LIMIT);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown(credit_used)) credit_used <= 12'(SURVIVOR_IDS));

endmodule
