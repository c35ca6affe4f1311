// ----------------------------------------------------------------------------
// icu_lane_quiet_gates.sv  Quiet-lane assertions on the flat netlist
// ----------------------------------------------------------------------------

// The netlist keeps the names of the clock gates and registers that the
// checks read. The included list, written from the netlist itself, wires
// their pins into the signals below. A flop that keeps only its QN output
// is read inverted there.
module icu_lane_quiet_gates;

  timeunit 1ns;
  timeprecision 1ps;

  import icu_pkg::*;

  localparam int WORDS = 16;

  arlberg_icu_tb bench ();

  // Netlist signals
  logic                      core_rst_sync_n;
  logic [DRAW_SLOTS-1:0]     slot_valid;
  logic [DRAW_SLOTS-1:0]     slot_bypass;
  logic [LANES-1:0]          load_request;
  logic [CONTEXTS-1:0]       busy              [LANES];
  logic [2:0]                issue_gates       [LANES];
  logic [3:0]                index_gates       [LANES];
  logic [5:0]                arithmetic_gates  [LANES];
  logic [CONTEXTS-1:0]       counter_gates     [LANES];
  logic [CONTEXTS-1:0]       instance_gates    [LANES];
  logic [CONTEXTS*WORDS-1:0] word_gates        [LANES];
  logic [95:0]               operand_registers [LANES];
  logic [60:0]               multiplier_inputs [LANES];

  `include "icu_lane_quiet_names.svh"

  // Lane draws in the draw table
  logic lane_draws;

  assign lane_draws = (core_rst_sync_n !== 1'b1) || ((slot_valid & ~slot_bypass) !== '0);

  // Checks by lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    icu_lane_quiet_check #(
      .WORDS (WORDS)
    ) u_check (
      .clk               (bench.core_clk),
      .rst_n             (core_rst_sync_n),
      .test_mode         (bench.test_mode),
      .load_request      (load_request[l]),
      .busy              (busy[l]),
      .lane_draws        (lane_draws),
      .issue_gates       (issue_gates[l]),
      .index_gates       (index_gates[l]),
      .arithmetic_gates  (arithmetic_gates[l]),
      .counter_gates     (counter_gates[l]),
      .instance_gates    (instance_gates[l]),
      .word_gates        (word_gates[l]),
      .operand_registers (operand_registers[l]),
      .multiplier_inputs (multiplier_inputs[l])
    );
  end

endmodule
