// Footprint unit

module ems_footprint #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_load,
  input  logic [7:0]           in_marks,
  input  logic [16:0]          in_u,
  input  logic [15:0]          in_v,
  // The secant steps in 16 units of latitude, so bits 3:0 are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]          in_lat_abs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]          footprint_scale,
  output logic                 out_valid,
  output logic                 out_load,
  output logic [7:0]           out_marks,
  output logic signed [12:0]   out_c0,
  output logic [9:0]           out_p0,
  output logic [5:0]           out_frac,
  output logic [TAPS*10-1:0]   out_raw_weight,
  output logic [12:0]          out_weight_sum
);

  // Secant table S[j] = min(4095, round(256 / cos(j pi / 128))) with S[64] = 4095, beside S[j+1] - S[j]
  function automatic logic [21:0] secant_entry(input logic [5:0] j);
    logic [21:0] entry;
    case (j)
      6'd0:   entry = {12'd256, 10'd0};
      6'd1:   entry = {12'd256, 10'd0};
      6'd2:   entry = {12'd256, 10'd1};
      6'd3:   entry = {12'd257, 10'd0};
      6'd4:   entry = {12'd257, 10'd1};
      6'd5:   entry = {12'd258, 10'd1};
      6'd6:   entry = {12'd259, 10'd1};
      6'd7:   entry = {12'd260, 10'd1};
      6'd8:   entry = {12'd261, 10'd1};
      6'd9:   entry = {12'd262, 10'd2};
      6'd10:  entry = {12'd264, 10'd2};
      6'd11:  entry = {12'd266, 10'd2};
      6'd12:  entry = {12'd268, 10'd2};
      6'd13:  entry = {12'd270, 10'd2};
      6'd14:  entry = {12'd272, 10'd2};
      6'd15:  entry = {12'd274, 10'd3};
      6'd16:  entry = {12'd277, 10'd3};
      6'd17:  entry = {12'd280, 10'd3};
      6'd18:  entry = {12'd283, 10'd4};
      6'd19:  entry = {12'd287, 10'd3};
      6'd20:  entry = {12'd290, 10'd4};
      6'd21:  entry = {12'd294, 10'd4};
      6'd22:  entry = {12'd298, 10'd5};
      6'd23:  entry = {12'd303, 10'd5};
      6'd24:  entry = {12'd308, 10'd5};
      6'd25:  entry = {12'd313, 10'd6};
      6'd26:  entry = {12'd319, 10'd6};
      6'd27:  entry = {12'd325, 10'd6};
      6'd28:  entry = {12'd331, 10'd7};
      6'd29:  entry = {12'd338, 10'd8};
      6'd30:  entry = {12'd346, 10'd7};
      6'd31:  entry = {12'd353, 10'd9};
      6'd32:  entry = {12'd362, 10'd9};
      6'd33:  entry = {12'd371, 10'd10};
      6'd34:  entry = {12'd381, 10'd11};
      6'd35:  entry = {12'd392, 10'd12};
      6'd36:  entry = {12'd404, 10'd12};
      6'd37:  entry = {12'd416, 10'd14};
      6'd38:  entry = {12'd430, 10'd15};
      6'd39:  entry = {12'd445, 10'd16};
      6'd40:  entry = {12'd461, 10'd18};
      6'd41:  entry = {12'd479, 10'd19};
      6'd42:  entry = {12'd498, 10'd21};
      6'd43:  entry = {12'd519, 10'd24};
      6'd44:  entry = {12'd543, 10'd26};
      6'd45:  entry = {12'd569, 10'd30};
      6'd46:  entry = {12'd599, 10'd33};
      6'd47:  entry = {12'd632, 10'd37};
      6'd48:  entry = {12'd669, 10'd42};
      6'd49:  entry = {12'd711, 10'd49};
      6'd50:  entry = {12'd760, 10'd56};
      6'd51:  entry = {12'd816, 10'd66};
      6'd52:  entry = {12'd882, 10'd78};
      6'd53:  entry = {12'd960, 10'd94};
      6'd54:  entry = {12'd1054, 10'd114};
      6'd55:  entry = {12'd1168, 10'd144};
      6'd56:  entry = {12'd1312, 10'd185};
      6'd57:  entry = {12'd1497, 10'd248};
      6'd58:  entry = {12'd1745, 10'd346};
      6'd59:  entry = {12'd2091, 10'd521};
      6'd60:  entry = {12'd2612, 10'd868};
      6'd61:  entry = {12'd3480, 10'd615};
      6'd62:  entry = {12'd4095, 10'd0};
      6'd63:  entry = {12'd4095, 10'd0};
      default:  entry = 22'd0;
    endcase
    return entry;
  endfunction

  // Lookup stage
  logic [17:4]        latitude;
  logic [21:0]        entry;
  logic signed [17:0] position;
  logic [15:0]        row_position;
  logic               lookup_clk;
  logic               lookup_valid;
  logic               lookup_load;
  logic [7:0]         lookup_marks;
  logic [11:0]        lookup_secant;
  logic [9:0]         lookup_slope;
  logic [7:0]         lookup_step;
  logic signed [12:0] lookup_c0;
  logic [5:0]         lookup_phase;
  logic [9:0]         lookup_p0;
  logic [5:0]         lookup_frac;

  // Limit latitude below a quarter turn
  assign latitude = in_lat_abs[18] ? 14'h3fff : in_lat_abs[17:4];
  assign entry    = secant_entry(latitude[17:12]);

  // Place the first tap
  assign position = 18'(in_u) - 18'(32 * TAPS - 32);

  // Split v into padded row and fraction, because (v - 32) >>> 6 plus one equals (v + 32) >> 6
  assign row_position = in_v + 16'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_load  <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      lookup_load  <= in_load;
    end
  end

  ems_clock_gate u_lookup_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_marks  <= in_marks;
    lookup_secant <= entry[21:10];
    lookup_slope  <= entry[9:0];
    lookup_step   <= latitude[11:4];
    lookup_c0     <= 13'(position >>> 6);
    lookup_phase  <= position[5:0];
    lookup_p0     <= row_position[15:6];
    lookup_frac   <= row_position[5:0];
  end

  // Interpolation stage
  logic               secant_clk;
  logic               secant_valid;
  logic               secant_load;
  logic [7:0]         secant_marks;
  logic [11:0]        secant_value;
  logic signed [12:0] secant_c0;
  logic [5:0]         secant_phase;
  logic [9:0]         secant_p0;
  logic [5:0]         secant_frac;

  // The product bits below 1/256 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]        slope_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slope_product = lookup_slope * lookup_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      secant_valid <= 1'b0;
      secant_load  <= 1'b0;
    end else begin
      secant_valid <= lookup_valid;
      secant_load  <= lookup_load;
    end
  end

  ems_clock_gate u_secant_clock_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (secant_clk)
  );

  always_ff @(posedge secant_clk) begin
    secant_marks <= lookup_marks;
    secant_value <= lookup_secant + 12'(slope_product[17:8]);
    secant_c0    <= lookup_c0;
    secant_phase <= lookup_phase;
    secant_p0    <= lookup_p0;
    secant_frac  <= lookup_frac;
  end

  // Load the scale copy as the marker enters the interpolation register, so that the marker's ray is scaled with the new value
  logic        scale_copy_clk;
  logic [11:0] scale_copy;

  ems_clock_gate u_scale_copy_clock_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (scale_copy_clk)
  );

  always_ff @(posedge scale_copy_clk) begin
    scale_copy <= footprint_scale;
  end

  // Scale stage
  logic               width_clk;
  logic               width_valid;
  logic               width_load;
  logic [7:0]         width_marks;
  logic [15:0]        width_raw;
  logic signed [12:0] width_c0;
  logic [5:0]         width_phase;
  logic [9:0]         width_p0;
  logic [5:0]         width_frac;

  // The product bits below 1/256 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        scale_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scale_product = scale_copy * secant_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_valid <= 1'b0;
      width_load  <= 1'b0;
    end else begin
      width_valid <= secant_valid;
      width_load  <= secant_load;
    end
  end

  ems_clock_gate u_width_clock_gate (
    .clk         (clk),
    .enable      (secant_valid),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    width_marks <= secant_marks;
    width_raw   <= scale_product[23:8];
    width_c0    <= secant_c0;
    width_phase <= secant_phase;
    width_p0    <= secant_p0;
    width_frac  <= secant_frac;
  end

  // Tent stage
  logic [9:0]          half_width;
  logic [TAPS*10-1:0]  tent;
  logic                tent_clk;
  logic                tent_valid;
  logic                tent_load;
  logic [7:0]          tent_marks;
  logic [TAPS*10-1:0]  tent_weight;
  logic signed [12:0]  tent_c0;
  logic [9:0]          tent_p0;
  logic [5:0]          tent_frac;

  // Clamp the half-width between one texel and the pole limit
  always_comb begin
    if (width_raw < 16'd256)
      half_width = 10'd256;
    else if (width_raw > 16'(128 * TAPS))
      half_width = 10'(128 * TAPS);
    else
      half_width = width_raw[9:0];
  end

  // Weigh each tap by its distance, which depends only on the low six bits of the first tap position
  for (genvar k = 0; k < TAPS; k++) begin : g_tent
    logic signed [9:0] distance;
    logic [7:0]        distance_magnitude;
    logic signed [10:0] difference;

    assign distance           = 10'sd0 + 10'(64 * (k + 1) - 32 * TAPS) - 10'(width_phase);
    assign distance_magnitude = distance[9] ? 8'(-distance) : 8'(distance);
    assign difference         = 11'(half_width) - 11'({distance_magnitude, 2'b00});
    assign tent[10*k +: 10]   = difference[10] ? 10'd0 : difference[9:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tent_valid <= 1'b0;
      tent_load  <= 1'b0;
    end else begin
      tent_valid <= width_valid;
      tent_load  <= width_load;
    end
  end

  ems_clock_gate u_tent_clock_gate (
    .clk         (clk),
    .enable      (width_valid),
    .test_enable (scan_en),
    .gated_clk   (tent_clk)
  );

  always_ff @(posedge tent_clk) begin
    tent_marks  <= width_marks;
    tent_weight <= tent;
    tent_c0     <= width_c0;
    tent_p0     <= width_p0;
    tent_frac   <= width_frac;
  end

  // Sum stage
  logic [12:0] weight_sum;
  logic        sum_clk;

  always_comb begin
    weight_sum = 13'd0;
    for (int k = 0; k < TAPS; k++) begin
      weight_sum = weight_sum + 13'(tent_weight[10*k +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_load  <= 1'b0;
    end else begin
      out_valid <= tent_valid;
      out_load  <= tent_load;
    end
  end

  ems_clock_gate u_sum_clock_gate (
    .clk         (clk),
    .enable      (tent_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_marks      <= tent_marks;
    out_c0         <= tent_c0;
    out_p0         <= tent_p0;
    out_frac       <= tent_frac;
    out_raw_weight <= tent_weight;
    out_weight_sum <= weight_sum;
  end

endmodule
