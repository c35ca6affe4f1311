// ----------------------------------------------------------------------------
// icu_counters.sv  Event counters and snapshot for register reads
// ----------------------------------------------------------------------------

module icu_counters
  import icu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       endpoint_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,

  // Events
  input  logic                       count_draw,
  input  logic                       count_instance,
  input  logic [2:0]                 count_bypass_id,
  input  logic                       count_frustum_culled,
  input  logic                       count_hiz_culled,
  input  logic                       count_survivor,
  input  logic                       count_hiz_load,
  input  logic                       count_stall,
  input  logic                       pyramid_valid,

  // Snapshot handshake, request from the fabric domain
  input  logic                       snapshot_request,
  output logic                       snapshot_acknowledge,
  output logic [COUNTERS-1:0][31:0]  snapshot_counts,
  output logic                       snapshot_pyramid
);

  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counts;
  logic                      core_request;
  logic                      capture;
  logic                      snapshot_clk;

  // Event registers
  // The events come from port logic late in the cycle, so each is registered
  // before it reaches an adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'b00, count_draw};
      increment[1] <= {2'b00, count_instance};
      increment[2] <= count_bypass_id;
      increment[3] <= {2'b00, count_frustum_culled};
      increment[4] <= {2'b00, count_hiz_culled};
      increment[5] <= {2'b00, count_survivor};
      increment[6] <= {2'b00, count_hiz_load};
      increment[7] <= {2'b00, count_stall};
    end
  end

  // Counters
  // Each counter is clocked only in a cycle with an event, and in reset.
  // Clocked at every cycle, the 256 count bits drew about 0.27 mW at every
  // load, idle included.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clock;
    logic [31:0] count;

    icu_clock_gate u_count_gate (
      .clk_in      (clk),
      .enable      ((increment[i] != 3'd0) | !rst_n),
      .test_enable (scan_en),
      .clk_out     (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + {29'd0, increment[i]};
    end

    assign counts[i] = count;
  end

  // Snapshot handshake
  icu_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (endpoint_rst_n),
    .d     (snapshot_request),
    .q     (core_request)
  );

  always_ff @(posedge clk) begin
    if (!endpoint_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= core_request;
    end
  end

  assign capture = core_request && !snapshot_acknowledge;

  // Snapshot registers
  // They hold still from the acknowledge until the next request, which is
  // what lets the fabric domain read them directly.
  icu_clock_gate u_snapshot_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_counts  <= counts;
    snapshot_pyramid <= pyramid_valid;
  end

  // Handshake check
  assert property (@(posedge clk) disable iff (!endpoint_rst_n || test_mode)
                   snapshot_acknowledge |=> $stable(snapshot_counts) && $stable(snapshot_pyramid));

endmodule
