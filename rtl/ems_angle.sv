// Angle unit

module ems_angle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_load,
  input  logic [55:0] in_ray,
  input  logic [11:0] map_width,
  input  logic [9:0]  map_height,
  output logic        out_valid,
  output logic        out_load,
  output logic [7:0]  out_marks,
  output logic [16:0] out_u,
  output logic [15:0] out_v,
  output logic [18:0] out_lat_abs
);

  localparam int CHAIN_STAGES = 8;
  localparam int SIDE_WIDTH   = 30;

  // Fold stage
  logic signed [15:0] ray_x;
  logic signed [15:0] ray_y;
  logic signed [15:0] ray_z;
  logic [16:0]        x_magnitude;
  logic [16:0]        z_magnitude;
  logic               swap;
  logic [2:0]         octant;
  logic [1:0]         seed;
  logic               seed_subtract;
  logic               fold_clk;
  logic               fold_valid;
  logic               fold_load;
  logic signed [21:0] fold_x;
  logic signed [21:0] fold_y;
  logic [1:0]         fold_seed;
  logic               fold_subtract;
  logic signed [15:0] fold_ray_y;
  logic [7:0]         fold_marks;

  assign ray_x = in_ray[15:0];
  assign ray_y = in_ray[31:16];
  assign ray_z = in_ray[47:32];

  // Fold x and z into the first octant
  assign x_magnitude = ray_x[15] ? 17'(-ray_x) : 17'(ray_x);
  assign z_magnitude = ray_z[15] ? 17'(-ray_z) : 17'(ray_z);
  assign swap        = x_magnitude > z_magnitude;
  assign octant      = {ray_x[15], ray_z[15], swap};

  // Select the seed in quarter turns
  always_comb begin
    case (octant)
      3'b000:  seed = 2'd2;
      3'b001:  seed = 2'd3;
      3'b010:  seed = 2'd0;
      3'b011:  seed = 2'd3;
      3'b100:  seed = 2'd2;
      3'b101:  seed = 2'd1;
      3'b110:  seed = 2'd0;
      default: seed = 2'd1;
    endcase
  end

  assign seed_subtract = octant == 3'b001 || octant == 3'b010 || octant == 3'b100 || octant == 3'b111;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_load  <= 1'b0;
    end else begin
      fold_valid <= in_valid;
      fold_load  <= in_load;
    end
  end

  ems_clock_gate u_fold_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_x        <= swap ? {3'b000, x_magnitude, 2'b00} : {3'b000, z_magnitude, 2'b00};
    fold_y        <= swap ? {3'b000, z_magnitude, 2'b00} : {3'b000, x_magnitude, 2'b00};
    fold_seed     <= seed;
    fold_subtract <= seed_subtract;
    fold_ray_y    <= ray_y;
    fold_marks    <= in_ray[55:48];
  end

  // Longitude chain
  logic                  lon_valid [CHAIN_STAGES+1];
  logic                  lon_load  [CHAIN_STAGES+1];
  logic signed [21:0]    lon_x     [CHAIN_STAGES+1];
  logic signed [21:0]    lon_y     [CHAIN_STAGES+1];
  logic signed [19:0]    lon_z     [CHAIN_STAGES+1];
  logic [SIDE_WIDTH-1:0] lon_side  [CHAIN_STAGES+1];
  logic signed [21:0]    y16;
  logic signed [18:0]    y_scaled;
  logic signed [18:0]    lon1_y_scaled;
  logic [17:0]           y_magnitude;

  // Scale y by the chain gain beside the first two iterations
  assign y16      = {{4{fold_ray_y[15]}}, fold_ray_y, 2'b00};
  assign y_scaled = 19'(y16 + (y16 >>> 3) + (y16 >>> 5) + (y16 >>> 7) + (y16 >>> 11) - (y16 >>> 13));

  // Take its magnitude beside the next two
  assign lon1_y_scaled = lon_side[1][18:0];
  assign y_magnitude   = lon1_y_scaled[18] ? 18'(-lon1_y_scaled) : 18'(lon1_y_scaled);

  // Carry y in the low 19 bits of the side word, first as read, then scaled, then as sign and magnitude
  assign lon_valid[0] = fold_valid;
  assign lon_load[0]  = fold_load;
  assign lon_x[0]     = fold_x;
  assign lon_y[0]     = fold_y;
  assign lon_z[0]     = 20'sd0;
  assign lon_side[0]  = {fold_marks, fold_seed, fold_subtract, 19'(fold_ray_y)};

  for (genvar s = 0; s < CHAIN_STAGES; s++) begin : g_lon
    logic [SIDE_WIDTH-1:0] side;

    if (s == 0) begin : g_scale
      assign side = {lon_side[0][29:19], y_scaled};
    end else if (s == 1) begin : g_magnitude
      assign side = {lon_side[1][29:19], lon1_y_scaled[18], y_magnitude};
    end else begin : g_pass
      assign side = lon_side[s];
    end

    ems_cordic_stage #(
      .FIRST      (2 * s + 1),
      .SIDE_WIDTH (SIDE_WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lon_valid[s]),
      .in_load   (lon_load[s]),
      .in_x      (lon_x[s]),
      .in_y      (lon_y[s]),
      .in_z      (lon_z[s]),
      .in_side   (side),
      .out_valid (lon_valid[s+1]),
      .out_load  (lon_load[s+1]),
      .out_x     (lon_x[s+1]),
      .out_y     (lon_y[s+1]),
      .out_z     (lon_z[s+1]),
      .out_side  (lon_side[s+1])
    );
  end

  // Latitude fold stage
  logic [7:0]         lon_marks;
  logic [1:0]         lon_seed;
  logic               lon_subtract;
  logic               lon_y_sign;
  logic signed [21:0] lon_y_magnitude;
  logic signed [21:0] magnitude;
  logic signed [19:0] theta;
  logic               swap2;
  logic [19:0]        u_phase;
  logic               fold2_clk;
  logic               fold2_valid;
  logic               fold2_load;
  logic signed [21:0] fold2_x;
  logic signed [21:0] fold2_y;
  logic [SIDE_WIDTH-1:0] fold2_side;

  assign lon_marks       = lon_side[CHAIN_STAGES][29:22];
  assign lon_seed        = lon_side[CHAIN_STAGES][21:20];
  assign lon_subtract    = lon_side[CHAIN_STAGES][19];
  assign lon_y_sign      = lon_side[CHAIN_STAGES][18];
  assign lon_y_magnitude = {4'b0000, lon_side[CHAIN_STAGES][17:0]};
  assign magnitude       = lon_x[CHAIN_STAGES];
  assign theta           = lon_z[CHAIN_STAGES];

  // Fold the scaled y against the magnitude
  assign swap2 = lon_y_magnitude > magnitude;

  // Apply theta to the seed
  assign u_phase = lon_subtract ? {lon_seed, 18'd0} - theta : {lon_seed, 18'd0} + theta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold2_valid <= 1'b0;
      fold2_load  <= 1'b0;
    end else begin
      fold2_valid <= lon_valid[CHAIN_STAGES];
      fold2_load  <= lon_load[CHAIN_STAGES];
    end
  end

  ems_clock_gate u_fold2_clock_gate (
    .clk         (clk),
    .enable      (lon_valid[CHAIN_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (fold2_clk)
  );

  always_ff @(posedge fold2_clk) begin
    fold2_x    <= swap2 ? lon_y_magnitude : magnitude;
    fold2_y    <= swap2 ? magnitude : lon_y_magnitude;
    fold2_side <= {lon_marks, u_phase, lon_y_sign, swap2};
  end

  // Latitude chain
  logic                  lat_valid [CHAIN_STAGES+1];
  logic                  lat_load  [CHAIN_STAGES+1];
  logic signed [21:0]    lat_x     [CHAIN_STAGES+1];
  logic signed [21:0]    lat_y     [CHAIN_STAGES+1];
  logic signed [19:0]    lat_z     [CHAIN_STAGES+1];
  logic [SIDE_WIDTH-1:0] lat_side  [CHAIN_STAGES+1];

  assign lat_valid[0] = fold2_valid;
  assign lat_load[0]  = fold2_load;
  assign lat_x[0]     = fold2_x;
  assign lat_y[0]     = fold2_y;
  assign lat_z[0]     = 20'sd0;
  assign lat_side[0]  = fold2_side;

  for (genvar s = 0; s < CHAIN_STAGES; s++) begin : g_lat
    ems_cordic_stage #(
      .FIRST      (2 * s + 1),
      .SIDE_WIDTH (SIDE_WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lat_valid[s]),
      .in_load   (lat_load[s]),
      .in_x      (lat_x[s]),
      .in_y      (lat_y[s]),
      .in_z      (lat_z[s]),
      .in_side   (lat_side[s]),
      .out_valid (lat_valid[s+1]),
      .out_load  (lat_load[s+1]),
      .out_x     (lat_x[s+1]),
      .out_y     (lat_y[s+1]),
      .out_z     (lat_z[s+1]),
      .out_side  (lat_side[s+1])
    );
  end

  // Latitude result stage
  logic [7:0]         lat_marks;
  logic [19:0]        lat_u_phase;
  logic               lat_y_sign;
  logic               lat_swap;
  logic signed [19:0] theta2;
  logic signed [20:0] latitude_raw;
  logic               below_zero;
  logic               above_quarter;
  logic [18:0]        lat_abs;
  logic               pole_clamp;
  logic               equator_clamp;
  logic [20:0]        phase_base;
  logic [20:0]        theta2_twice;
  logic [20:0]        v_phase;
  logic               result_clk;
  logic               result_valid;
  logic               result_load;
  logic [7:0]         result_marks;
  logic [19:0]        result_u_phase;
  logic [20:0]        result_v_phase;
  logic [18:0]        result_lat_abs;

  assign lat_marks   = lat_side[CHAIN_STAGES][29:22];
  assign lat_u_phase = lat_side[CHAIN_STAGES][21:2];
  assign lat_y_sign  = lat_side[CHAIN_STAGES][1];
  assign lat_swap    = lat_side[CHAIN_STAGES][0];
  assign theta2      = lat_z[CHAIN_STAGES];

  // Clamp latitude to a quarter turn
  assign latitude_raw = lat_swap ? 21'sd262144 - 21'(theta2) : 21'(theta2);
  assign lat_abs      = latitude_raw[20] ? 19'd0 : (latitude_raw > 21'sd262144 ? 19'd262144 : latitude_raw[18:0]);

  // Form the v phase with one add on theta2, because the literal subtract, clamp and subtract do not fit the stage
  assign below_zero    = theta2[19];
  assign above_quarter = theta2 > 20'sd262144;
  assign pole_clamp    = lat_swap ? below_zero : above_quarter;
  assign equator_clamp = lat_swap ? above_quarter : below_zero;
  assign phase_base    = lat_swap ? (lat_y_sign ? 21'd1048576 : 21'd0) : 21'd524288;
  assign theta2_twice  = {theta2, 1'b0};

  always_comb begin
    if (pole_clamp)
      v_phase = lat_y_sign ? 21'd1048576 : 21'd0;
    else if (equator_clamp)
      v_phase = 21'd524288;
    else if (lat_y_sign == lat_swap)
      v_phase = phase_base - theta2_twice;
    else
      v_phase = phase_base + theta2_twice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_load  <= 1'b0;
    end else begin
      result_valid <= lat_valid[CHAIN_STAGES];
      result_load  <= lat_load[CHAIN_STAGES];
    end
  end

  ems_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (lat_valid[CHAIN_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_marks   <= lat_marks;
    result_u_phase <= lat_u_phase;
    result_v_phase <= v_phase;
    result_lat_abs <= lat_abs;
  end

  // Load the map size copy as the marker enters the result register, so that the marker's ray multiplies with the new size
  logic        size_clk;
  logic [11:0] width_copy;
  logic [9:0]  height_copy;

  ems_clock_gate u_size_clock_gate (
    .clk         (clk),
    .enable      (lat_load[CHAIN_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    width_copy  <= map_width;
    height_copy <= map_height;
  end

  // Multiply stage, split into high and low partial products
  logic        product_clk;
  logic        product_valid;
  logic        product_load;
  logic [7:0]  product_marks;
  logic [21:0] product_u_high;
  logic [11:0] product_u_low;
  logic [20:0] product_v_high;
  logic [9:0]  product_v_low;
  logic [18:0] product_lat_abs;

  // The low product bits lie below bit 14 of the full product and are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] u_low_full;
  logic [19:0] v_low_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign u_low_full = width_copy * result_u_phase[9:0];
  assign v_low_full = height_copy * result_v_phase[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_load  <= 1'b0;
    end else begin
      product_valid <= result_valid;
      product_load  <= result_load;
    end
  end

  ems_clock_gate u_product_clock_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_marks   <= result_marks;
    product_u_high  <= width_copy * result_u_phase[19:10];
    product_u_low   <= u_low_full[21:10];
    product_v_high  <= height_copy * result_v_phase[20:10];
    product_v_low   <= v_low_full[19:10];
    product_lat_abs <= result_lat_abs;
  end

  // Sum stage
  logic        scale_clk;
  logic        scale_valid;
  logic        scale_load;
  logic [7:0]  scale_marks;
  logic [16:0] scale_u;
  logic [15:0] scale_v;
  logic [18:0] scale_lat_abs;

  // The sums keep their low bits for the carry, and u and v take bits 20:4 and 19:4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] u_sum;
  logic [20:0] v_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add the low products at bit 10, because their own low ten bits carry nothing into bit 14
  assign u_sum = product_u_high + 22'(product_u_low);
  assign v_sum = product_v_high + 21'(product_v_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_load  <= 1'b0;
    end else begin
      scale_valid <= product_valid;
      scale_load  <= product_load;
    end
  end

  ems_clock_gate u_scale_clock_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_marks   <= product_marks;
    scale_u       <= u_sum[20:4];
    scale_v       <= v_sum[19:4];
    scale_lat_abs <= product_lat_abs;
  end

  // Output stage
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_load  <= 1'b0;
    end else begin
      out_valid <= scale_valid;
      out_load  <= scale_load;
    end
  end

  ems_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_marks   <= scale_marks;
    out_u       <= scale_u;
    out_v       <= scale_v;
    out_lat_abs <= scale_lat_abs;
  end

endmodule
