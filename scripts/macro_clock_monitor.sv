// ----------------------------------------------------------------------------
// macro_clock_monitor.sv  Clock edges and accesses at each SRAM macro
// ----------------------------------------------------------------------------

module macro_clock_monitor (
  input logic clk,
  input logic ce_in
);

  logic            previous_clock;
  longint unsigned edges;
  longint unsigned accesses;
  longint unsigned without_access;
  longint unsigned unknown_edges;

  // The clock starts low in every run
  initial begin
    previous_clock = 1'b0;
    edges          = 0;
    accesses       = 0;
    without_access = 0;
    unknown_edges  = 0;
  end

  // Edges from 0 to 1 are counted, and an enable of X or Z there is no
  // access. A rise through X or Z is counted apart. Before the first core
  // edge the gate latches an enable that no register has set yet, so its
  // clock goes from 0 to X. Such an edge fails only when the enable is 0.
  always @(clk) begin
    if (previous_clock === 1'b0 && clk === 1'b1) begin
      edges = edges + 1;
      if (ce_in === 1'b1)
        accesses = accesses + 1;
      else
        without_access = without_access + 1;
    end else if ((previous_clock === 1'b0 && clk !== 1'b0) || (previous_clock !== 1'b1 && clk === 1'b1)) begin
      unknown_edges = unknown_edges + 1;
      if (ce_in === 1'b0)
        without_access = without_access + 1;
    end
    previous_clock = clk;
  end

  // The instance name goes last, since a netlist name can hold a space.
  final
    $display("MACRO CLOCK edges %0d accesses %0d without-access %0d unknown-edges %0d at %m",
             edges, accesses, without_access, unknown_edges);

endmodule

// Macro models
bind fakeram_256x128 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64  macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x256 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
