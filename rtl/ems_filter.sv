// Filter

module ems_filter #(
  parameter int TAPS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [1:0][TAPS-1:0][29:0] in_texel,
  input  logic                       in_miss,
  input  logic [5:0]                 in_frac,
  input  logic [TAPS*9-1:0]          in_weight,
  input  logic [7:0]                 in_marks,
  output logic                       out_valid,
  output logic [38:0]                out_data
);

  logic                            tap_valid;
  logic                            tap_clk;
  logic [1:0][TAPS-1:0][29:0]      tap_texel;
  logic                            tap_miss;
  logic [5:0]                      tap_frac;
  logic [TAPS*9-1:0]               tap_weight;
  logic [7:0]                      tap_marks;

  logic [TAPS-1:0][2:0][15:0]      blend;
  logic                            blend_valid;
  logic                            blend_clk;
  logic [TAPS-1:0][2:0][15:0]      blend_value;
  logic                            blend_miss;
  logic [TAPS*9-1:0]               blend_weight;
  logic [7:0]                      blend_marks;

  logic [TAPS-1:0][2:0][24:0]      product;
  logic                            product_valid;
  logic                            product_clk;
  logic [TAPS-1:0][2:0][24:0]      product_value;
  logic                            product_miss;
  logic [7:0]                      product_marks;

  logic [2:0][27:0]                sum;
  logic                            sum_valid;
  logic                            sum_clk;
  logic [2:0][27:0]                sum_value;
  logic                            sum_miss;
  logic [7:0]                      sum_marks;

  logic [2:0][9:0]                 colour;
  logic                            colour_valid;
  logic                            colour_clk;
  logic [2:0][9:0]                 colour_value;
  logic                            colour_miss;
  logic [7:0]                      colour_marks;

  logic                            output_clk;

  // Stage 1: register the taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= in_valid;
    end
  end

  ems_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_texel  <= in_texel;
    tap_miss   <= in_miss;
    tap_frac   <= in_frac;
    tap_weight <= in_weight;
    tap_marks  <= in_marks;
  end

  // Stage 2: blend the two rows
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int ch = 0; ch < 3; ch++) begin
        blend[k][ch] = tap_texel[0][k][10 * ch +: 10] * (16'd64 - 16'(tap_frac))
                     + tap_texel[1][k][10 * ch +: 10] * tap_frac;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= tap_valid;
    end
  end

  ems_clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    blend_value  <= blend;
    blend_miss   <= tap_miss;
    blend_weight <= tap_weight;
    blend_marks  <= tap_marks;
  end

  // Stage 3: weight each tap
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int ch = 0; ch < 3; ch++) begin
        product[k][ch] = blend_value[k][ch] * blend_weight[9 * k +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= blend_valid;
    end
  end

  ems_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_value <= product;
    product_miss  <= blend_miss;
    product_marks <= blend_marks;
  end

  // Stage 4: sum the taps
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      sum[ch] = '0;
      for (int k = 0; k < TAPS; k++) begin
        sum[ch] = sum[ch] + 28'(product_value[k][ch]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  ems_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_value <= sum;
    sum_miss  <= product_miss;
    sum_marks <= product_marks;
  end

  // Stage 5: round and saturate
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [27:0] rounded;
      rounded = (sum_value[ch] + 28'd8192) >> 14;
      colour[ch] = rounded > 28'd1023 ? 10'd1023 : rounded[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colour_valid <= 1'b0;
    end else begin
      colour_valid <= sum_valid;
    end
  end

  ems_clock_gate u_gate_colour (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (colour_clk)
  );

  always_ff @(posedge colour_clk) begin
    colour_value <= colour;
    colour_miss  <= sum_miss;
    colour_marks <= sum_marks;
  end

  // Stage 6: output register, grey on a ring miss
  // A miss shows 128 in each channel, so that a late fill reads as a flat dim grey and stands
  // apart from black texels.
  localparam logic [29:0] MISS_COLOUR = 30'h08020080;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= colour_valid;
    end
  end

  ems_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (colour_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data[38]    <= colour_miss;
    out_data[37:30] <= colour_marks;
    out_data[29:0]  <= colour_miss ? MISS_COLOUR : colour_value;
  end

endmodule
