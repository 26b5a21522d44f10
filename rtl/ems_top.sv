// Environment-map sampler top

module ems_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ray0_valid,
  input  logic [55:0]  ray0_data,
  output logic         ray0_ready,
  input  logic         ray1_valid,
  input  logic [55:0]  ray1_data,
  output logic         ray1_ready,
  input  logic         ray2_valid,
  input  logic [55:0]  ray2_data,
  output logic         ray2_ready,
  input  logic         ray3_valid,
  input  logic [55:0]  ray3_data,
  output logic         ray3_ready,
  output logic         eye0_valid,
  output logic [63:0]  eye0_data,
  output logic         eye1_valid,
  output logic [63:0]  eye1_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         fill_valid,
  input  logic [271:0] fill_data,
  output logic         fill_ready,
  input  logic         scan_en,
  // The top's own chains are stitched in the layout, so their inputs are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic             core_reset_n;
  logic             config_reset_n;

  logic [3:0]       ray_valid;
  logic [3:0][55:0] ray_data;
  logic [3:0]       ray_port_valid;
  logic [3:0][55:0] ray_port_data;
  logic [3:0]       ray_station_valid;
  logic [3:0][55:0] ray_station_data;

  logic [3:0]       fill_station_valid;
  logic [269:0]     fill_station_data;

  logic             update_request;
  logic [33:0]      staging;
  logic             update_acknowledge;
  logic             handshake_open;
  logic             config_load;
  logic [11:0]      map_width;
  logic [9:0]       map_height;
  logic [11:0]      footprint_scale;

  logic             counter_request;
  logic [3:0]       counter_select;
  logic             counter_acknowledge;
  logic [31:0]      counter_hold;

  logic [3:0]       slice_ray_ready;
  logic [3:0]       pixel_valid;
  // The tile_id marks of the pixel word are not carried to the eye streams.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][38:0] pixel_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       eye_station_valid;
  logic [3:0][32:0] eye_station_data;
  logic [3:0]       station_tile_last;
  logic [3:0]       station_miss;
  logic [3:0][3:0]  slice_scan_out;

  // Synchronize the resets
  ems_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  ems_sync #(
    .WIDTH (1)
  ) u_config_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (config_reset_n)
  );

  // Drive the readies from the reset synchronizer
  // Its last flop is the one register that is low in exactly the cycles of the core reset, so no
  // transfer is taken while the logic behind the port is in reset.
  assign ray0_ready = core_reset_n;
  assign ray1_ready = core_reset_n;
  assign ray2_ready = core_reset_n;
  assign ray3_ready = core_reset_n;
  assign fill_ready = core_reset_n;

  // Ray distribution
  assign ray_valid = {ray3_valid, ray2_valid, ray1_valid, ray0_valid};
  assign ray_data = {ray3_data, ray2_data, ray1_data, ray0_data};

  for (genvar n = 0; n < 4; n++) begin : g_ray
    ems_top_stage #(
      .WIDTH (56)
    ) u_port (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (ray_valid[n]),
      .in_data   (ray_data[n]),
      .out_valid (ray_port_valid[n]),
      .out_data  (ray_port_data[n])
    );

    ems_top_stage #(
      .WIDTH (56)
    ) u_station (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (ray_port_valid[n]),
      .in_data   (ray_port_data[n]),
      .out_valid (ray_station_valid[n]),
      .out_data  (ray_station_data[n])
    );
  end

  // Fill distribution
  ems_fill_path u_fill (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .slice_valid (fill_station_valid),
    .slice_data  (fill_station_data)
  );

  // Register file
  ems_reg_file u_registers (
    .cfg_clk             (cfg_clk),
    .reset_n             (config_reset_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .update_request      (update_request),
    .staging             (staging),
    .update_acknowledge  (update_acknowledge),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold)
  );

  // Core configuration
  ems_config_core u_config (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .update_request     (update_request),
    .staging            (staging),
    .update_acknowledge (update_acknowledge),
    .handshake_open     (handshake_open),
    .config_load        (config_load),
    .map_width          (map_width),
    .map_height         (map_height),
    .footprint_scale    (footprint_scale)
  );

  // Slices
  ems_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ray_valid       (ray_station_valid[0]),
    .ray_data        (ray_station_data[0]),
    .ray_ready       (slice_ray_ready[0]),
    .cfg_load        (config_load),
    .fill_valid      (fill_station_valid[0]),
    .fill_data       (fill_station_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (pixel_valid[0]),
    .pix_data        (pixel_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6:3]),
    .scan_out        (slice_scan_out[0])
  );

  ems_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ray_valid       (ray_station_valid[1]),
    .ray_data        (ray_station_data[1]),
    .ray_ready       (slice_ray_ready[1]),
    .cfg_load        (config_load),
    .fill_valid      (fill_station_valid[1]),
    .fill_data       (fill_station_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (pixel_valid[1]),
    .pix_data        (pixel_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[10:7]),
    .scan_out        (slice_scan_out[1])
  );

  ems_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ray_valid       (ray_station_valid[2]),
    .ray_data        (ray_station_data[2]),
    .ray_ready       (slice_ray_ready[2]),
    .cfg_load        (config_load),
    .fill_valid      (fill_station_valid[2]),
    .fill_data       (fill_station_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (pixel_valid[2]),
    .pix_data        (pixel_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[14:11]),
    .scan_out        (slice_scan_out[2])
  );

  ems_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ray_valid       (ray_station_valid[3]),
    .ray_data        (ray_station_data[3]),
    .ray_ready       (slice_ray_ready[3]),
    .cfg_load        (config_load),
    .fill_valid      (fill_station_valid[3]),
    .fill_data       (fill_station_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (pixel_valid[3]),
    .pix_data        (pixel_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[18:15]),
    .scan_out        (slice_scan_out[3])
  );

  // Eye stations
  for (genvar n = 0; n < 4; n++) begin : g_eye_station
    ems_top_stage #(
      .WIDTH (33)
    ) u_station (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (pixel_valid[n]),
      .in_data   ({pixel_data[n][38], pixel_data[n][31:0]}),
      .out_valid (eye_station_valid[n]),
      .out_data  (eye_station_data[n])
    );

    assign station_tile_last[n] = eye_station_data[n][31];
    assign station_miss[n] = eye_station_data[n][32];
  end

  // Counters
  ems_counter_bank u_counters (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .pixel_valid         (eye_station_valid),
    .tile_last           (station_tile_last),
    .miss                (station_miss),
    .handshake_open      (handshake_open),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold)
  );

  // Eye merge
  ems_eye_merge u_eye0 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .pixel_valid (eye_station_valid[1:0]),
    .line_last   ({eye_station_data[1][30], eye_station_data[0][30]}),
    .colour      ({eye_station_data[1][29:0], eye_station_data[0][29:0]}),
    .eye_valid   (eye0_valid),
    .eye_data    (eye0_data)
  );

  ems_eye_merge u_eye1 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .pixel_valid (eye_station_valid[3:2]),
    .line_last   ({eye_station_data[3][30], eye_station_data[2][30]}),
    .colour      ({eye_station_data[3][29:0], eye_station_data[2][29:0]}),
    .eye_valid   (eye1_valid),
    .eye_data    (eye1_data)
  );

  // Scan ports
  assign scan_out = {slice_scan_out, 3'b000};

  // Check that the slices take every ray
  for (genvar n = 0; n < 4; n++) begin : g_check
    property ray_taken;
      @(posedge clk) disable iff (!core_reset_n)
        ray_station_valid[n] |-> slice_ray_ready[n];
    endproperty

    assert property (ray_taken);
  end

endmodule
