// ----------------------------------------------------------------------------
// icu_lane_quiet.sv  Quiet-lane assertions bound into the RTL
// ----------------------------------------------------------------------------

package arlberg_icu_tb_quiet;
  bit lane_draws = 1'b1;
  bit test_mode  = 1'b0;
endpackage

// The lane is sampled between edges, when the enables for the next edge
// have settled, and judged at that edge. A lane writes the last result of a
// context four cycles after its busy flag clears, so it counts as quiet only
// after that drain. Nothing is judged from a sample taken in test mode, where
// scan_en opens every clock gate and the chains load every register.
module icu_lane_quiet_check
  import icu_pkg::CONTEXTS;
#(
  parameter int WORDS = 16
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      test_mode,
  input logic                      load_request,
  input logic [CONTEXTS-1:0]       busy,
  input logic                      lane_draws,
  input logic [2:0]                issue_gates,
  input logic [3:0]                index_gates,
  input logic [5:0]                arithmetic_gates,
  input logic [CONTEXTS-1:0]       counter_gates,
  input logic [CONTEXTS-1:0]       instance_gates,
  input logic [CONTEXTS*WORDS-1:0] word_gates,
  input logic [95:0]               operand_registers,
  input logic [60:0]               multiplier_inputs
);

  localparam int DRAIN_CYCLES = 4;

  // Values sampled before the edge
  bit                        sampled = 1'b0;
  logic                      running;
  logic                      testing;
  logic                      loading;
  logic [CONTEXTS-1:0]       busy_contexts;
  logic                      draws;
  logic [2:0]                issue_held;
  logic [3:0]                index_held;
  logic [5:0]                arithmetic_held;
  logic [CONTEXTS-1:0]       counter_held;
  logic [CONTEXTS-1:0]       instance_held;
  logic [CONTEXTS*WORDS-1:0] word_held;
  logic [156:0]              held;

  always @(negedge clk) begin
    running         <= rst_n;
    testing         <= test_mode !== 1'b0;
    loading         <= load_request;
    busy_contexts   <= busy;
    draws           <= lane_draws;
    issue_held      <= issue_gates;
    index_held      <= index_gates;
    arithmetic_held <= arithmetic_gates;
    counter_held    <= counter_gates;
    instance_held   <= instance_gates;
    word_held       <= word_gates;
    held            <= {operand_registers, multiplier_inputs};
    sampled         <= 1'b1;
  end

  // Checks
  logic [156:0] held_before;
  logic         any_gate;
  int           idle_cycles  = 0;
  bit           quiet;
  bit           bypass_only;
  bit           quiet_before = 1'b0;

  // Cycles judged, for the run's summary
  int quiet_cycles       = 0;
  int bypass_only_cycles = 0;
  int held_cycles        = 0;

  always @(posedge clk) begin
    if (!sampled || running !== 1'b1 || testing || busy_contexts !== '0 || loading !== 1'b0)
      idle_cycles = 0;
    else if (idle_cycles <= DRAIN_CYCLES)
      idle_cycles = idle_cycles + 1;
    quiet       = idle_cycles > DRAIN_CYCLES;
    bypass_only = sampled && running === 1'b1 && !testing && draws === 1'b0;
    any_gate    = |{issue_held, index_held, arithmetic_held, counter_held, instance_held, word_held};

    quiet_lane_operand_gates: assert (!quiet || any_gate === 1'b0)
      else $error("%m: idle lane enables gates fetch,load,operand %b s5..s2 %b rounds,sums,add,multiply %b counter %b instance %b word %h",
                  issue_held, index_held, arithmetic_held, counter_held, instance_held, word_held);
    bypass_lane_operand_gates: assert (!bypass_only || (any_gate === 1'b0 && busy_contexts === '0 && loading === 1'b0))
      else $error("%m: bypass-only lane has busy %b load %b gates fetch,load,operand %b s5..s2 %b rounds,sums,add,multiply %b counter %b instance %b word %h",
                  busy_contexts, loading, issue_held, index_held, arithmetic_held, counter_held, instance_held,
                  word_held);
    quiet_lane_operands_held: assert (!quiet_before || testing || held === held_before)
      else $error("%m: quiet lane changed its operand registers and multiplier inputs from %h to %h", held_before,
                  held);

    quiet_cycles       = quiet_cycles + quiet;
    bypass_only_cycles = bypass_only_cycles + bypass_only;
    held_cycles        = held_cycles + quiet_before;
    quiet_before       = quiet || bypass_only;
    held_before        = held;
  end

  final
    $display("QUIET %m idle %0d bypass-only %0d held %0d", quiet_cycles, bypass_only_cycles, held_cycles);

endmodule

// Test mode at the block's port
module icu_test_mode_quiet (
  input logic test_mode
);

  always @(test_mode)
    arlberg_icu_tb_quiet::test_mode = test_mode !== 1'b0;

endmodule

// A draw that is not a bypass draw in any valid slot of the draw table
module icu_draw_table_quiet
  import icu_pkg::DRAW_SLOTS;
(
  input logic                  rst_n,
  input logic [DRAW_SLOTS-1:0] slot_valid,
  input logic [DRAW_SLOTS-1:0] slot_bypass
);

  always @(rst_n, slot_valid, slot_bypass)
    arlberg_icu_tb_quiet::lane_draws = (rst_n !== 1'b1) || ((slot_valid & ~slot_bypass) !== '0);

endmodule

// Gates of the lane and its FMA by group, all but the control clock's
module icu_lane_quiet
  import icu_pkg::CONTEXTS;
(
  input logic                clk,
  input logic                rst_n,
  input logic                load_request,
  input logic [CONTEXTS-1:0] busy,
  input logic [95:0]         operand_registers,
  input logic [60:0]         multiplier_inputs
);

  localparam int WORDS = 16;

  logic [CONTEXTS-1:0]       counter_gates;
  logic [CONTEXTS-1:0]       instance_gates;
  logic [CONTEXTS*WORDS-1:0] word_gates;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_gates
    assign counter_gates[c]  = g_context_state[c].u_gate_counter.enable;
    assign instance_gates[c] = g_context_state[c].u_gate_instance.enable;

    for (genvar k = 0; k < WORDS; k++) begin : g_word_gates
      assign word_gates[WORDS*c + k] = g_context[c].g_word[k].u_gate_word.enable;
    end
  end

  icu_lane_quiet_check #(
    .WORDS (WORDS)
  ) u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (arlberg_icu_tb_quiet::test_mode),
    .load_request      (load_request),
    .busy              (busy),
    .lane_draws        (arlberg_icu_tb_quiet::lane_draws),
    .issue_gates       ({u_gate_fetch.enable, u_gate_load.enable, u_gate_operand.enable}),
    .index_gates       ({u_gate_s5.enable, u_gate_s4.enable, u_gate_s3.enable, u_gate_s2.enable}),
    .arithmetic_gates  ({u_fma.u_gate_second_round.enable, u_fma.u_gate_first_round.enable,
                         u_fma.u_gate_second_sum.enable, u_fma.u_gate_first_sum.enable,
                         u_fma.u_gate_add.enable, u_fma.u_gate_multiply.enable}),
    .counter_gates     (counter_gates),
    .instance_gates    (instance_gates),
    .word_gates        (word_gates),
    .operand_registers (operand_registers),
    .multiplier_inputs (multiplier_inputs)
  );

endmodule

bind arlberg_icu icu_test_mode_quiet u_quiet_test_mode (
  .test_mode (test_mode)
);

bind icu_draw_table icu_draw_table_quiet u_quiet (
  .rst_n       (rst_n),
  .slot_valid  (slot_valid),
  .slot_bypass (slot_bypass)
);

bind icu_lane icu_lane_quiet u_quiet (
  .clk               (clk),
  .rst_n             (rst_n),
  .load_request      (load_request),
  .busy              (busy),
  .operand_registers ({s1_raw_a, s1_raw_b, s1_raw_c}),
  .multiplier_inputs ({u_fma.s2_mantissa_a, u_fma.s2_digit_negative, u_fma.s2_digit_one, u_fma.s2_digit_two})
);
