// Sampler slice

module ems_slice #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ray_valid,
  input  logic [55:0]  ray_data,
  output logic         ray_ready,
  input  logic         cfg_load,
  input  logic         fill_valid,
  input  logic [269:0] fill_data,
  input  logic [11:0]  map_width,
  input  logic [9:0]   map_height,
  input  logic [11:0]  footprint_scale,
  output logic         pix_valid,
  output logic [38:0]  pix_data,
  input  logic         scan_en,
  // The scan inputs are connected when the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int SIDE_WIDTH = TAPS * 9 + 14;

  logic                       reset_n;
  logic                       port_valid;
  logic                       port_load;
  logic                       port_ray_clk;
  logic [55:0]                port_ray;
  logic                       port_fill_valid;
  logic                       port_fill_clk;
  logic [269:0]               port_fill;
  logic                       port_config_clk;
  logic [11:0]                port_width;
  logic [9:0]                 port_height;
  logic [11:0]                port_scale;

  logic                       angle_valid;
  logic                       angle_load;
  logic [7:0]                 angle_marks;
  logic [16:0]                angle_u;
  logic [15:0]                angle_v;
  logic [18:0]                angle_lat_abs;

  logic                       footprint_valid;
  logic                       footprint_load;
  logic [7:0]                 footprint_marks;
  logic signed [12:0]         footprint_c0;
  logic [9:0]                 footprint_p0;
  logic [5:0]                 footprint_frac;
  logic [TAPS*10-1:0]         footprint_raw_weight;
  logic [12:0]                footprint_weight_sum;

  logic                       address_valid;
  logic [7:0]                 address_marks;
  logic [5:0]                 address_frac;
  logic [7:0]                 address_read_enable;
  logic [7:0][6:0]            address_read_word;
  logic [7:0][3:0]            address_window;
  logic [1:0][5:0]            address_tag;
  logic                       address_row_parity;
  logic [1:0][2:0]            address_base;

  // The weights leave in step with the address unit, so its valid qualifies both.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       weights_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAPS*9-1:0]          weights_weight;

  logic                       buffer_valid;
  logic [1:0][TAPS-1:0][29:0] buffer_texel;
  logic                       buffer_miss;
  logic [SIDE_WIDTH-1:0]      buffer_side;

  // Port registers
  always_ff @(posedge clk) begin
    reset_n   <= rst_n;
    ray_ready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid      <= 1'b0;
      port_load       <= 1'b1;
      port_fill_valid <= 1'b0;
    end else begin
      port_valid      <= ray_valid && ray_ready;
      port_load       <= cfg_load;
      port_fill_valid <= fill_valid;
    end
  end

  ems_clock_gate u_gate_port_ray (
    .clk         (clk),
    .enable      (ray_valid),
    .test_enable (scan_en),
    .gated_clk   (port_ray_clk)
  );

  always_ff @(posedge port_ray_clk) begin
    port_ray <= ray_data;
  end

  ems_clock_gate u_gate_port_fill (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (port_fill_clk)
  );

  always_ff @(posedge port_fill_clk) begin
    port_fill <= fill_data;
  end

  ems_clock_gate u_gate_port_config (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (port_config_clk)
  );

  always_ff @(posedge port_config_clk) begin
    port_width  <= map_width;
    port_height <= map_height;
    port_scale  <= footprint_scale;
  end

  // Angle, footprint, address and weights
  ems_angle u_angle (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (port_valid),
    .in_load     (port_load),
    .in_ray      (port_ray),
    .map_width   (port_width),
    .map_height  (port_height),
    .out_valid   (angle_valid),
    .out_load    (angle_load),
    .out_marks   (angle_marks),
    .out_u       (angle_u),
    .out_v       (angle_v),
    .out_lat_abs (angle_lat_abs)
  );

  ems_footprint #(
    .TAPS (TAPS)
  ) u_footprint (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (angle_valid),
    .in_load         (angle_load),
    .in_marks        (angle_marks),
    .in_u            (angle_u),
    .in_v            (angle_v),
    .in_lat_abs      (angle_lat_abs),
    .footprint_scale (port_scale),
    .out_valid       (footprint_valid),
    .out_load        (footprint_load),
    .out_marks       (footprint_marks),
    .out_c0          (footprint_c0),
    .out_p0          (footprint_p0),
    .out_frac        (footprint_frac),
    .out_raw_weight  (footprint_raw_weight),
    .out_weight_sum  (footprint_weight_sum)
  );

  ems_address #(
    .TAPS (TAPS)
  ) u_address (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (footprint_valid),
    .in_load         (footprint_load),
    .in_marks        (footprint_marks),
    .in_c0           (footprint_c0),
    .in_p0           (footprint_p0),
    .in_frac         (footprint_frac),
    .map_width       (port_width),
    .map_height      (port_height),
    .out_valid       (address_valid),
    .out_marks       (address_marks),
    .out_frac        (address_frac),
    .out_read_enable (address_read_enable),
    .out_read_word   (address_read_word),
    .out_window      (address_window),
    .out_tag         (address_tag),
    .out_row_parity  (address_row_parity),
    .out_base        (address_base)
  );

  ems_weights #(
    .TAPS (TAPS)
  ) u_weights (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (footprint_valid),
    .in_raw_weight  (footprint_raw_weight),
    .in_weight_sum  (footprint_weight_sum),
    .out_valid      (weights_valid),
    .out_weight     (weights_weight)
  );

  // Line buffer and filter
  ems_line_buffer #(
    .TAPS       (TAPS),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_line_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fill_valid     (port_fill_valid),
    .fill_data      (port_fill),
    .in_valid       (address_valid),
    .in_read_enable (address_read_enable),
    .in_read_word   (address_read_word),
    .in_window      (address_window),
    .in_tag         (address_tag),
    .in_row_parity  (address_row_parity),
    .in_base        (address_base),
    .in_side        ({weights_weight, address_frac, address_marks}),
    .out_valid      (buffer_valid),
    .out_texel      (buffer_texel),
    .out_miss       (buffer_miss),
    .out_side       (buffer_side)
  );

  ems_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (buffer_valid),
    .in_texel  (buffer_texel),
    .in_miss   (buffer_miss),
    .in_frac   (buffer_side[13:8]),
    .in_weight (buffer_side[SIDE_WIDTH-1:14]),
    .in_marks  (buffer_side[7:0]),
    .out_valid (pix_valid),
    .out_data  (pix_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
