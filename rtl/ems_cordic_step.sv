// CORDIC vectoring iteration

module ems_cordic_step #(
  parameter int SHIFT = 1
) (
  input  logic signed [21:0] in_x,
  input  logic signed [21:0] in_y,
  input  logic signed [19:0] in_z,
  output logic signed [21:0] out_x,
  output logic signed [21:0] out_y,
  output logic signed [19:0] out_z
);

  // Arctangent table, round(2^20 * atan(2^-i) / (2 pi))
  function automatic logic signed [19:0] arctangent(input int i);
    case (i)
      1:       arctangent = 20'sd77376;
      2:       arctangent = 20'sd40884;
      3:       arctangent = 20'sd20753;
      4:       arctangent = 20'sd10417;
      5:       arctangent = 20'sd5213;
      6:       arctangent = 20'sd2607;
      7:       arctangent = 20'sd1304;
      8:       arctangent = 20'sd652;
      9:       arctangent = 20'sd326;
      10:      arctangent = 20'sd163;
      11:      arctangent = 20'sd81;
      12:      arctangent = 20'sd41;
      13:      arctangent = 20'sd20;
      14:      arctangent = 20'sd10;
      15:      arctangent = 20'sd5;
      16:      arctangent = 20'sd3;
      default: arctangent = 20'sd0;
    endcase
  endfunction

  localparam logic signed [19:0] STEP = arctangent(SHIFT);

  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;

  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;

  // Rotate toward y = 0
  always_comb begin
    if (in_y[21]) begin
      out_x = in_x - y_shifted;
      out_y = in_y + x_shifted;
      out_z = in_z - STEP;
    end else begin
      out_x = in_x + y_shifted;
      out_y = in_y - x_shifted;
      out_z = in_z + STEP;
    end
  end

endmodule
