// ----------------------------------------------------------------------------
// icu_settings_sync.sv  Settings registers and fabric-to-core handshake
// ----------------------------------------------------------------------------

module icu_settings_sync
  import icu_pkg::*;
(
  input  logic        test_mode,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_endpoint_rst_n,
  input  logic        write_control,
  input  logic        write_depth_bias,
  input  logic [15:0] write_data,
  output settings_t   fab_settings,
  output logic        fab_busy,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_endpoint_rst_n,
  output settings_t   settings
);

  localparam settings_t SETTINGS_RESET = '{
    depth_bias:     16'd0,
    cull_disable:   1'b0,
    frustum_enable: 1'b1,
    hiz_enable:     1'b1
  };

  logic      send_pending;
  logic      send_request;
  logic      send_acknowledge;
  logic      send_start;
  settings_t send_data;
  logic      core_request;
  logic      core_acknowledge;

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  // CONTROL and DEPTH_BIAS
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_settings <= SETTINGS_RESET;
    end else begin
      if (write_control) begin
        fab_settings.cull_disable   <= write_data[2];
        fab_settings.frustum_enable <= write_data[1];
        fab_settings.hiz_enable     <= write_data[0];
      end
      if (write_depth_bias) begin
        fab_settings.depth_bias <= write_data[15:0];
      end
    end
  end

  // Resend request
  // The endpoint reset sets it, so the settings go out again after a reset of
  // either domain. A write in the cycle of a send start keeps it set, because
  // the send took the old value.
  always_ff @(posedge fab_clk) begin
    if (!fab_endpoint_rst_n) begin
      send_pending <= 1'b1;
    end else if (write_control || write_depth_bias) begin
      send_pending <= 1'b1;
    end else if (send_start) begin
      send_pending <= 1'b0;
    end
  end

  assign send_start = send_pending && !send_request && !send_acknowledge;

  // Request and held data
  always_ff @(posedge fab_clk) begin
    if (!fab_endpoint_rst_n) begin
      send_request <= 1'b0;
    end else if (send_acknowledge) begin
      send_request <= 1'b0;
    end else if (send_start) begin
      send_request <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (send_start) begin
      send_data <= fab_settings;
    end
  end

  icu_sync2 u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_endpoint_rst_n),
    .d     (core_acknowledge),
    .q     (send_acknowledge)
  );

  assign fab_busy = send_pending || (send_request && !send_acknowledge);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  icu_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (core_endpoint_rst_n),
    .d     (send_request),
    .q     (core_request)
  );

  always_ff @(posedge core_clk) begin
    if (!core_endpoint_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= core_request;
    end
  end

  // Settings, loaded while the request is up and the data held
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settings <= SETTINGS_RESET;
    end else if (core_request) begin
      settings <= send_data;
    end
  end

  // Handshake check
  assert property (@(posedge fab_clk) disable iff (!fab_endpoint_rst_n || test_mode)
                   send_request |=> $stable(send_data));

endmodule
