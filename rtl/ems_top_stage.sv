// Spine pipeline station

module ems_top_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  // Valid on the free clock
  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // Data on a clock gated by the incoming valid
  ems_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
