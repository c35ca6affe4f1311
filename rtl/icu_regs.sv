// ----------------------------------------------------------------------------
// icu_regs.sv  AHB-Lite register slave with settings and counters
// ----------------------------------------------------------------------------

module icu_regs
  import icu_pkg::*;
(
  // Clocks, resets and test
  input  logic        fab_clk,
  input  logic        fab_rst_n_raw,
  input  logic        core_rst_n_raw,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Core domain
  output settings_t   settings,
  input  logic        count_draw,
  input  logic        count_instance,
  input  logic [2:0]  count_bypass_id,
  input  logic        count_frustum_culled,
  input  logic        count_hiz_culled,
  input  logic        count_survivor,
  input  logic        count_hiz_load,
  input  logic        count_stall,
  input  logic        pyramid_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4943_5501;

  typedef enum logic [1:0] {
    PHASE_IDLE    = 2'd0,
    PHASE_READ    = 2'd1,
    PHASE_COUNTER = 2'd2,
    PHASE_ERROR   = 2'd3
  } phase_e;

  logic                      crossing_rst_n_raw;
  logic                      fab_cross_rst_n;
  logic                      core_cross_rst_n;
  logic                      core_in_reset;

  logic                      accept;
  logic                      register_hit;
  logic                      counter_hit;
  logic                      read_start;
  logic                      counter_start;
  logic                      error_start;
  phase_e                    phase;
  logic                      ready;
  logic                      response;
  logic [31:0]               read_data;
  logic [3:0]                select;
  logic                      select_register;
  logic                      select_counter;
  logic                      write_control;
  logic                      write_depth_bias;

  settings_t                 fab_settings;
  logic                      settings_busy;

  logic                      snapshot_request;
  logic                      snapshot_acknowledge;
  logic                      snapshot_acknowledge_core;
  logic                      snapshot_owned;
  logic                      snapshot_wanted;
  logic                      snapshot_start;
  logic                      snapshot_done;
  logic [COUNTERS-1:0][31:0] snapshot_counts;
  logic                      snapshot_pyramid;
  logic [31:0]               snapshot_word;
  logic [31:0]               register_word;
  logic                      read_done;

  // ==========================================================================
  // Crossing resets
  // ==========================================================================

  // Both ends of every handshake are held in reset while either domain is,
  // so an interrupted handshake restarts from idle on both sides.
  assign crossing_rst_n_raw = fab_rst_n_raw & core_rst_n_raw;

  icu_reset_sync u_fab_cross_reset (
    .clk       (fab_clk),
    .rst_in_n  (crossing_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (fab_cross_rst_n)
  );

  icu_reset_sync u_core_cross_reset (
    .clk       (core_clk),
    .rst_in_n  (crossing_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (core_cross_rst_n)
  );

  // Core reset seen from the fabric
  // The crossing reset is asserted asynchronously, so it is synchronized
  // before the transfer logic uses it as data.
  icu_sync2 u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (!fab_cross_rst_n),
    .q     (core_in_reset)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign accept        = (phase == PHASE_IDLE) && hsel && htrans[1] && hready;
  assign register_hit  = (haddr[11:4] == 8'h00);
  assign counter_hit   = (haddr[11:6] == 6'b000100) && (!haddr[5] || (haddr[4:2] == 3'b000));
  assign read_start    = accept && !hwrite;
  assign counter_start = read_start && counter_hit && !core_in_reset;
  assign error_start   = read_start && counter_hit && core_in_reset;

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      select          <= haddr[5:2];
      select_register <= register_hit;
      select_counter  <= counter_hit;
    end
  end

  // Writes complete in the data phase without a wait state
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_control    <= 1'b0;
      write_depth_bias <= 1'b0;
    end else begin
      write_control    <= accept && hwrite && register_hit && (haddr[3:2] == 2'd1);
      write_depth_bias <= accept && hwrite && register_hit && (haddr[3:2] == 2'd2);
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // Transfer state and response
  // A register read takes one wait state. A counter read waits for its
  // snapshot, and a counter read that finds or meets a core reset ends with
  // the two-cycle ERROR response.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      phase    <= PHASE_IDLE;
      ready    <= 1'b0;
      response <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ready    <= !read_start;
          response <= error_start;
          if (error_start) begin
            phase <= PHASE_ERROR;
          end else if (counter_start) begin
            phase <= PHASE_COUNTER;
          end else if (read_start) begin
            phase <= PHASE_READ;
          end
        end
        PHASE_READ: begin
          ready <= 1'b1;
          phase <= PHASE_IDLE;
        end
        PHASE_COUNTER: begin
          if (core_in_reset) begin
            response <= 1'b1;
            phase    <= PHASE_ERROR;
          end else if (snapshot_done) begin
            ready <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        PHASE_ERROR: begin
          ready <= 1'b1;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Read data
  always_comb begin
    case (select[1:0])
      2'd0: register_word = ID_VALUE;
      2'd1: register_word = {29'd0, fab_settings.cull_disable, fab_settings.frustum_enable,
                             fab_settings.hiz_enable};
      2'd2: register_word = {16'd0, fab_settings.depth_bias};
      2'd3: register_word = {30'd0, core_in_reset, settings_busy};
    endcase
  end

  assign snapshot_word = select[3] ? {31'd0, snapshot_pyramid} : snapshot_counts[select[2:0]];

  assign read_done = (phase == PHASE_READ) || ((phase == PHASE_COUNTER) && snapshot_done);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_data <= '0;
    end else if (read_done) begin
      if (select_counter) begin
        read_data <= snapshot_word;
      end else if (select_register) begin
        read_data <= register_word;
      end else begin
        read_data <= '0;
      end
    end
  end

  // Outputs
  // hreadyout drops with the fabric reset between clock edges, so no transfer
  // completes on the edge that starts the reset.
  assign hreadyout = ready & fab_rst_n;
  assign hresp     = response;
  assign hrdata    = read_data;

  // ==========================================================================
  // Counter snapshot request
  // ==========================================================================

  // The request belongs to the read that raised it. The transfer logic sees
  // a core reset two cycles after the crossing does, so a read can end in
  // ERROR while a request raised just after the reset is still open. That
  // request completes on its own and is never taken as a later read's answer.
  assign snapshot_wanted = counter_start || ((phase == PHASE_COUNTER) && !core_in_reset);
  assign snapshot_start  = snapshot_wanted && !snapshot_request && !snapshot_acknowledge;
  assign snapshot_done   = snapshot_owned && snapshot_request && snapshot_acknowledge;

  always_ff @(posedge fab_clk) begin
    if (!fab_cross_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request && snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snapshot_owned <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_owned <= 1'b1;
    end else if ((phase != PHASE_COUNTER) || core_in_reset || snapshot_done) begin
      snapshot_owned <= 1'b0;
    end
  end

  icu_sync2 u_snapshot_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_cross_rst_n),
    .d     (snapshot_acknowledge_core),
    .q     (snapshot_acknowledge)
  );

  // ==========================================================================
  // Settings crossing and counters
  // ==========================================================================

  icu_settings_sync u_settings_sync (
    .test_mode           (test_mode),
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .fab_endpoint_rst_n  (fab_cross_rst_n),
    .write_control       (write_control),
    .write_depth_bias    (write_depth_bias),
    .write_data          (hwdata[15:0]),
    .fab_settings        (fab_settings),
    .fab_busy            (settings_busy),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_endpoint_rst_n (core_cross_rst_n),
    .settings            (settings)
  );

  icu_counters u_counters (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .endpoint_rst_n       (core_cross_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .count_draw           (count_draw),
    .count_instance       (count_instance),
    .count_bypass_id      (count_bypass_id),
    .count_frustum_culled (count_frustum_culled),
    .count_hiz_culled     (count_hiz_culled),
    .count_survivor       (count_survivor),
    .count_hiz_load       (count_hiz_load),
    .count_stall          (count_stall),
    .pyramid_valid        (pyramid_valid),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge_core),
    .snapshot_counts      (snapshot_counts),
    .snapshot_pyramid     (snapshot_pyramid)
  );

endmodule
