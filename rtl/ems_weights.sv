// Weight normalization

module ems_weights #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [TAPS*10-1:0]  in_raw_weight,
  input  logic [12:0]         in_weight_sum,
  output logic                out_valid,
  output logic [TAPS*9-1:0]   out_weight
);

  // Reciprocal table Rb[j] = round(2^21 / (32 + j)), beside Rb[j] - Rb[j+1]
  function automatic logic [27:0] reciprocal_entry(input logic [4:0] j);
    logic [27:0] entry;
    case (j)
      5'd0:   entry = {17'd65536, 11'd1986};
      5'd1:   entry = {17'd63550, 11'd1869};
      5'd2:   entry = {17'd61681, 11'd1762};
      5'd3:   entry = {17'd59919, 11'd1665};
      5'd4:   entry = {17'd58254, 11'd1574};
      5'd5:   entry = {17'd56680, 11'd1492};
      5'd6:   entry = {17'd55188, 11'd1415};
      5'd7:   entry = {17'd53773, 11'd1344};
      5'd8:   entry = {17'd52429, 11'd1279};
      5'd9:   entry = {17'd51150, 11'd1218};
      5'd10:  entry = {17'd49932, 11'd1161};
      5'd11:  entry = {17'd48771, 11'd1108};
      5'd12:  entry = {17'd47663, 11'd1060};
      5'd13:  entry = {17'd46603, 11'd1013};
      5'd14:  entry = {17'd45590, 11'd970};
      5'd15:  entry = {17'd44620, 11'd929};
      5'd16:  entry = {17'd43691, 11'd892};
      5'd17:  entry = {17'd42799, 11'd856};
      5'd18:  entry = {17'd41943, 11'd822};
      5'd19:  entry = {17'd41121, 11'd791};
      5'd20:  entry = {17'd40330, 11'd761};
      5'd21:  entry = {17'd39569, 11'd733};
      5'd22:  entry = {17'd38836, 11'd706};
      5'd23:  entry = {17'd38130, 11'd681};
      5'd24:  entry = {17'd37449, 11'd657};
      5'd25:  entry = {17'd36792, 11'd634};
      5'd26:  entry = {17'd36158, 11'd613};
      5'd27:  entry = {17'd35545, 11'd592};
      5'd28:  entry = {17'd34953, 11'd573};
      5'd29:  entry = {17'd34380, 11'd555};
      5'd30:  entry = {17'd33825, 11'd537};
      5'd31:  entry = {17'd33288, 11'd520};
      default:  entry = 28'd0;
    endcase
    return entry;
  endfunction

  // Lookup stage
  logic [2:0]          shift;
  logic [11:0]         normalized;
  logic [27:0]         entry;
  logic [TAPS*13-1:0]  weight_shifted;
  logic                lookup_clk;
  logic                lookup_valid;
  logic [16:0]         lookup_reciprocal;
  logic [10:0]         lookup_slope;
  logic [6:0]          lookup_step;
  logic [TAPS*13-1:0]  lookup_weight;

  // Find the leading one of the sum, at bit 8 to 12
  always_comb begin
    if (in_weight_sum[12])
      shift = 3'd0;
    else if (in_weight_sum[11])
      shift = 3'd1;
    else if (in_weight_sum[10])
      shift = 3'd2;
    else if (in_weight_sum[9])
      shift = 3'd3;
    else
      shift = 3'd4;
  end

  assign normalized = in_weight_sum[11:0] << shift;
  assign entry      = reciprocal_entry(normalized[11:7]);

  // Shift each raw weight with the sum, so that the final shift is a fixed 20 bits.
  // The shifted weight fits 13 bits, because no raw weight exceeds the sum.
  for (genvar k = 0; k < TAPS; k++) begin : g_shift
    assign weight_shifted[13*k +: 13] = 13'(in_raw_weight[10*k +: 10]) << shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= in_valid;
  end

  ems_clock_gate u_lookup_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_reciprocal <= entry[27:11];
    lookup_slope      <= entry[10:0];
    lookup_step       <= normalized[6:0];
    lookup_weight     <= weight_shifted;
  end

  // Interpolation stage
  logic                reciprocal_clk;
  logic                reciprocal_valid;
  logic [16:0]         reciprocal;
  logic [TAPS*13-1:0]  reciprocal_weight;

  // The product bits below 2^-7 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]         slope_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slope_product = lookup_slope * lookup_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reciprocal_valid <= 1'b0;
    else
      reciprocal_valid <= lookup_valid;
  end

  ems_clock_gate u_reciprocal_clock_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal        <= lookup_reciprocal - 17'(slope_product[17:7]);
    reciprocal_weight <= lookup_weight;
  end

  // Normalization stage
  logic [TAPS*9-1:0] weight;
  logic              weight_clk;

  for (genvar k = 0; k < TAPS; k++) begin : g_weight
    // The weight takes bits 28:20, and bit 29 stays clear because no raw weight exceeds the sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product          = reciprocal_weight[13*k +: 13] * reciprocal + 30'd524288;
    assign weight[9*k +: 9] = product[28:20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= reciprocal_valid;
  end

  ems_clock_gate u_weight_clock_gate (
    .clk         (clk),
    .enable      (reciprocal_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    out_weight <= weight;
  end

endmodule
