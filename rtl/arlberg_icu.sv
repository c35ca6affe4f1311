// ----------------------------------------------------------------------------
// arlberg_icu.sv  Instanced-draw cull prepass, top level
// ----------------------------------------------------------------------------

module arlberg_icu
  import icu_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Instance stream (west)
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // Hi-Z load stream (north)
  input  logic         hz_valid,
  output logic         hz_ready,
  input  logic [63:0]  hz_data,
  input  logic         hz_last,

  // Survivor port (east)
  output logic         surv_valid,
  input  logic         surv_ready,
  output logic [31:0]  surv_data,

  // AHB-Lite slave (south)
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  icu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  icu_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // The chains are stitched after placement.
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Core-domain nets
  // --------------------------------------------------------------------------

  // Input parser to record buffer and draw table
  logic                                  record_write_valid;
  logic [1:0]                            record_write_row;
  logic [127:0]                          record_write_data;
  logic                                  record_write_ready;
  logic                                  header_write_valid;
  logic [1:0]                            header_write_beat;
  logic [127:0]                          header_write_data;
  logic                                  header_write_ready;

  // Record buffer
  logic [383:0]                          record_bus;
  logic                                  has_record;
  logic                                  has_two_records;
  logic                                  record_read;

  // Draw table
  settings_t                             settings;
  logic                                  eod_ok;
  logic                                  eod_reserve;
  logic [LANES-1:0][1:0]                 lane_slot;
  logic [LANES-1:0][HEADER_TERMS*32-1:0] lane_terms;
  logic [DRAW_SLOTS-1:0][31:0]           slot_near;
  logic [DRAW_SLOTS-1:0][31:0]           slot_far;
  settings_t [DRAW_SLOTS-1:0]            slot_settings;
  logic                                  head_valid;
  logic [1:0]                            head_slot;
  logic [7:0]                            head_tag;
  logic [16:0]                           head_count;
  logic                                  head_bypass;
  logic                                  retire_free;
  logic [DRAW_SLOTS-1:0]                 slot_marker;
  logic [DRAW_SLOTS-1:0]                 slot_barrier;
  logic [DRAW_SLOTS-1:0][16:0]           slot_count;

  // Issue
  logic [1:0]                            phase;
  logic [LANES-1:0][CONTEXTS-1:0]        context_busy;
  logic [LANES-1:0]                      load_request;
  logic [1:0]                            load_slot;
  logic [15:0]                           load_id;
  logic                                  load_last;
  logic                                  credit_ok;
  logic                                  credit_take;

  // Lane results, one row per lane
  logic [LANES-1:0]                      lane_result_valid;
  logic [LANES-1:0][191:0]               lane_result_values;
  logic [LANES-1:0][7:0]                 lane_result_qn_exponent;
  logic [LANES-1:0][1:0]                 lane_result_slot;
  logic [LANES-1:0][15:0]                lane_result_id;
  logic [LANES-1:0]                      lane_result_last;
  logic [LANES-1:0]                      lane_depth_valid;
  logic [LANES-1:0][31:0]                lane_depth;

  // Merged result stream
  logic                                  result_valid;
  logic [191:0]                          result_values;
  logic [7:0]                            result_qn_exponent;
  logic [1:0]                            result_slot;
  logic [15:0]                           result_id;
  logic                                  result_last;
  logic                                  depth_valid;
  logic [31:0]                           depth;

  // Verdicts
  logic                                  verdict_valid;
  logic                                  verdict_visible;
  logic [1:0]                            verdict_slot;
  logic [15:0]                           verdict_id;
  logic                                  verdict_last;

  // Counter pulses
  logic                                  count_draw;
  logic                                  count_instance;
  logic [2:0]                            count_bypass_id;
  logic                                  count_frustum_culled;
  logic                                  count_hiz_culled;
  logic                                  count_survivor;
  logic                                  count_hiz_load;
  logic                                  count_stall;
  logic                                  pyramid_valid;

  // --------------------------------------------------------------------------
  // Input parser and record buffer
  // --------------------------------------------------------------------------

  icu_input u_input (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .record_write_valid (record_write_valid),
    .record_write_row   (record_write_row),
    .record_write_data  (record_write_data),
    .record_write_ready (record_write_ready),
    .header_write_valid (header_write_valid),
    .header_write_beat  (header_write_beat),
    .header_write_data  (header_write_data),
    .header_write_ready (header_write_ready)
  );

  icu_record_buffer u_record_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .write_valid     (record_write_valid),
    .write_row       (record_write_row),
    .write_data      (record_write_data),
    .write_ready     (record_write_ready),
    .read_enable     (record_read),
    .read_data       (record_bus),
    .has_record      (has_record),
    .has_two_records (has_two_records)
  );

  // --------------------------------------------------------------------------
  // Draw table and issue
  // --------------------------------------------------------------------------

  icu_draw_table u_draw_table (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .header_write_valid (header_write_valid),
    .header_write_beat  (header_write_beat),
    .header_write_data  (header_write_data),
    .header_write_ready (header_write_ready),
    .settings           (settings),
    .eod_ok             (eod_ok),
    .eod_reserve        (eod_reserve),
    .lane_slot          (lane_slot),
    .lane_terms         (lane_terms),
    .slot_near          (slot_near),
    .slot_far           (slot_far),
    .slot_settings      (slot_settings),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_tag           (head_tag),
    .head_count         (head_count),
    .head_bypass        (head_bypass),
    .retire_free        (retire_free),
    .slot_marker        (slot_marker),
    .slot_barrier       (slot_barrier),
    .slot_count         (slot_count)
  );

  icu_issue u_issue (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .context_busy    (context_busy),
    .load_request    (load_request),
    .load_slot       (load_slot),
    .load_id         (load_id),
    .load_last       (load_last),
    .header_accepted (eod_reserve),
    .slot_marker     (slot_marker),
    .slot_barrier    (slot_barrier),
    .slot_count      (slot_count),
    .has_record      (has_record),
    .has_two_records (has_two_records),
    .record_read     (record_read),
    .credit_ok       (credit_ok),
    .credit_take     (credit_take),
    .count_draw      (count_draw),
    .count_instance  (count_instance)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    icu_lane u_lane (
      .clk                (core_clk),
      .rst_n              (core_rst_sync_n),
      .scan_en            (scan_en),
      .phase              (phase),
      .load_request       (load_request[l]),
      .load_slot          (load_slot),
      .load_id            (load_id),
      .load_last          (load_last),
      .record_bus         (record_bus),
      .context_busy       (context_busy[l]),
      .term_slot          (lane_slot[l]),
      .terms              (lane_terms[l]),
      .result_valid       (lane_result_valid[l]),
      .result_values      (lane_result_values[l]),
      .result_qn_exponent (lane_result_qn_exponent[l]),
      .result_slot        (lane_result_slot[l]),
      .result_id          (lane_result_id[l]),
      .result_last        (lane_result_last[l]),
      .depth_valid        (lane_depth_valid[l]),
      .depth              (lane_depth[l])
    );
  end

  // Lane outputs are zero while their valid is low, and at most one lane
  // presents a result on each port in a cycle.
  always_comb begin
    result_valid       = 1'b0;
    result_values      = '0;
    result_qn_exponent = '0;
    result_slot        = '0;
    result_id          = '0;
    result_last        = 1'b0;
    depth_valid        = 1'b0;
    depth              = '0;
    for (int l = 0; l < LANES; l++) begin
      result_valid       = result_valid       | lane_result_valid[l];
      result_values      = result_values      | lane_result_values[l];
      result_qn_exponent = result_qn_exponent | lane_result_qn_exponent[l];
      result_slot        = result_slot        | lane_result_slot[l];
      result_id          = result_id          | lane_result_id[l];
      result_last        = result_last        | lane_result_last[l];
      depth_valid        = depth_valid        | lane_depth_valid[l];
      depth              = depth              | lane_depth[l];
    end
  end

  // --------------------------------------------------------------------------
  // Cull unit and Hi-Z unit
  // --------------------------------------------------------------------------

  icu_cull u_cull (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_values        (result_values),
    .result_qn_exponent   (result_qn_exponent),
    .result_slot          (result_slot),
    .result_id            (result_id),
    .result_last          (result_last),
    .depth_valid          (depth_valid),
    .depth                (depth),
    .slot_near            (slot_near),
    .slot_far             (slot_far),
    .slot_settings        (slot_settings),
    .hz_valid             (hz_valid),
    .hz_ready             (hz_ready),
    .hz_data              (hz_data),
    .hz_last              (hz_last),
    .verdict_valid        (verdict_valid),
    .verdict_visible      (verdict_visible),
    .verdict_slot         (verdict_slot),
    .verdict_id           (verdict_id),
    .verdict_last         (verdict_last),
    .count_frustum_culled (count_frustum_culled),
    .count_hiz_culled     (count_hiz_culled),
    .count_hiz_load       (count_hiz_load),
    .pyramid_valid        (pyramid_valid)
  );

  // --------------------------------------------------------------------------
  // Retire, survivor buffer and replay
  // --------------------------------------------------------------------------

  icu_survivor u_survivor (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .verdict_valid   (verdict_valid),
    .verdict_visible (verdict_visible),
    .verdict_slot    (verdict_slot),
    .verdict_id      (verdict_id),
    .verdict_last    (verdict_last),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_tag        (head_tag),
    .head_count      (head_count),
    .head_bypass     (head_bypass),
    .retire_free     (retire_free),
    .eod_reserve     (eod_reserve),
    .eod_ok          (eod_ok),
    .credit_take     (credit_take),
    .credit_ok       (credit_ok),
    .surv_valid      (surv_valid),
    .surv_ready      (surv_ready),
    .surv_data       (surv_data),
    .count_bypass_id (count_bypass_id),
    .count_survivor  (count_survivor),
    .count_stall     (count_stall)
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------

  icu_regs u_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n_raw        (fab_rst_n),
    .core_rst_n_raw       (core_rst_n),
    .fab_rst_n            (fab_rst_sync_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .settings             (settings),
    .count_draw           (count_draw),
    .count_instance       (count_instance),
    .count_bypass_id      (count_bypass_id),
    .count_frustum_culled (count_frustum_culled),
    .count_hiz_culled     (count_hiz_culled),
    .count_survivor       (count_survivor),
    .count_hiz_load       (count_hiz_load),
    .count_stall          (count_stall),
    .pyramid_valid        (pyramid_valid)
  );

endmodule
