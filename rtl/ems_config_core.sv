// Configuration update, core side

module ems_config_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        update_request,
  input  logic [33:0] staging,
  output logic        update_acknowledge,
  output logic        handshake_open,
  output logic        config_load,
  output logic [11:0] map_width,
  output logic [9:0]  map_height,
  output logic [11:0] footprint_scale
);

  localparam int QUIET_CYCLES = 48;

  logic        request_sync;
  logic [5:0]  quiet_count;
  logic        load;
  logic        copy_clk;
  logic [33:0] copy;
  logic        marker;
  logic [33:0] station_data;

  // Synchronize the request
  ems_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (request_sync)
  );

  // Ignore requests after a core reset
  // A hold register that the configuration side may still be sampling must not change, so both
  // handshakes wait 48 cycles, longer than three configuration clock cycles.
  always_ff @(posedge clk) begin
    if (!reset_n)
      quiet_count <= 6'(QUIET_CYCLES);
    else if (quiet_count != 6'd0)
      quiet_count <= quiet_count - 6'd1;
  end

  assign handshake_open = quiet_count == 6'd0;
  assign load = request_sync && !update_acknowledge && handshake_open;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n)
      update_acknowledge <= 1'b0;
    else if (!request_sync)
      update_acknowledge <= 1'b0;
    else if (load)
      update_acknowledge <= 1'b1;
  end

  // Core copy, kept through a core reset
  ems_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= staging;
  end

  // Load marker, also raised by a core reset so that the slices reload the kept copy
  always_ff @(posedge clk) begin
    if (!reset_n)
      marker <= 1'b1;
    else
      marker <= load;
  end

  // Station to the slices
  ems_top_stage #(
    .WIDTH (34)
  ) u_station (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (marker),
    .in_data   (copy),
    .out_valid (config_load),
    .out_data  (station_data)
  );

  assign map_width = station_data[11:0];
  assign map_height = station_data[21:12];
  assign footprint_scale = station_data[33:22];

  // Check the handshake
  property staging_stable;
    @(posedge clk) disable iff (!reset_n)
      request_sync && $past(request_sync) |-> $stable(staging);
  endproperty

  assert property (staging_stable);

endmodule
