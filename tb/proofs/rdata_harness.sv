// Register file against its read-data mutant

module rdata_harness (
  input wire        cfg_clk,
  input wire        reset_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [15:0] reg_addr,
  input wire [31:0] reg_wdata,
  input wire        update_acknowledge,
  input wire        counter_acknowledge,
  input wire [31:0] counter_hold
);

  reg started = 1'b0;

  reg_file_pair u_pair (
    .cfg_clk             (cfg_clk),
    .reset_n             (reset_n),
    .compare             (started),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .update_acknowledge  (update_acknowledge),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold),
    .reg_ack             (),
    .update_request      (),
    .staging             ()
  );

  // Start in reset
  always @(posedge cfg_clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!reset_n);

endmodule
