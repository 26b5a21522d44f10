// Fill distribution

module ems_fill_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [271:0] fill_data,
  output logic [3:0]   slice_valid,
  output logic [269:0] slice_data
);

  logic         port_valid;
  logic [271:0] port_data;
  logic [3:0]   select;
  logic         station_clk;

  // Port register
  ems_top_stage #(
    .WIDTH (272)
  ) u_port (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (fill_valid),
    .in_data   (fill_data),
    .out_valid (port_valid),
    .out_data  (port_data)
  );

  // Decode the slice field
  always_comb begin
    select = 4'b0000;
    select[port_data[271:270]] = port_valid;
  end

  // Station valid per slice
  always_ff @(posedge clk) begin
    if (!reset_n)
      slice_valid <= 4'b0000;
    else
      slice_valid <= select;
  end

  // Station data shared by every slice
  ems_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    slice_data <= port_data[269:0];
  end

endmodule
