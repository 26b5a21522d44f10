// Revision tie pair

module ems_tie_pair #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both ties, so that a metal change can pick the other one
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
