// CORDIC stage of two iterations

module ems_cordic_stage #(
  parameter int FIRST      = 1,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_load,
  input  logic signed [21:0]      in_x,
  input  logic signed [21:0]      in_y,
  input  logic signed [19:0]      in_z,
  input  logic [SIDE_WIDTH-1:0]   in_side,
  output logic                    out_valid,
  output logic                    out_load,
  output logic signed [21:0]      out_x,
  output logic signed [21:0]      out_y,
  output logic signed [19:0]      out_z,
  output logic [SIDE_WIDTH-1:0]   out_side
);

  logic signed [21:0] mid_x;
  logic signed [21:0] mid_y;
  logic signed [19:0] mid_z;
  logic signed [21:0] next_x;
  logic signed [21:0] next_y;
  logic signed [19:0] next_z;
  logic               gated_clk;

  // Run iterations FIRST and FIRST + 1
  ems_cordic_step #(
    .SHIFT (FIRST)
  ) u_step_first (
    .in_x  (in_x),
    .in_y  (in_y),
    .in_z  (in_z),
    .out_x (mid_x),
    .out_y (mid_y),
    .out_z (mid_z)
  );

  ems_cordic_step #(
    .SHIFT (FIRST + 1)
  ) u_step_second (
    .in_x  (mid_x),
    .in_y  (mid_y),
    .in_z  (mid_z),
    .out_x (next_x),
    .out_y (next_y),
    .out_z (next_z)
  );

  // Register valid and load marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_load  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_load  <= in_load;
    end
  end

  // Register data on valid
  ems_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_x    <= next_x;
    out_y    <= next_y;
    out_z    <= next_z;
    out_side <= in_side;
  end

endmodule
