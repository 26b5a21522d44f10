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

  wire        design_ack;
  wire [31:0] design_rdata;
  wire        design_update_request;
  wire [33:0] design_staging;
  wire        design_counter_request;
  wire [3:0]  design_select;
  wire        mutant_ack;
  wire [31:0] mutant_rdata;
  wire        mutant_update_request;
  wire [33:0] mutant_staging;
  wire        mutant_counter_request;
  wire [3:0]  mutant_select;

  ems_reg_file u_design (
    .cfg_clk             (cfg_clk),
    .reset_n             (reset_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (design_ack),
    .reg_rdata           (design_rdata),
    .update_request      (design_update_request),
    .staging             (design_staging),
    .update_acknowledge  (update_acknowledge),
    .counter_request     (design_counter_request),
    .counter_select      (design_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold)
  );

  ems_reg_file_mutant u_mutant (
    .cfg_clk             (cfg_clk),
    .reset_n             (reset_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (mutant_ack),
    .reg_rdata           (mutant_rdata),
    .update_request      (mutant_update_request),
    .staging             (mutant_staging),
    .update_acknowledge  (update_acknowledge),
    .counter_request     (mutant_counter_request),
    .counter_select      (mutant_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold)
  );

  // Start in reset
  reg started = 1'b0;

  always @(posedge cfg_clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!reset_n);

  // Compare what the ports define: read data with the acknowledge, handshake data with its request
  always @(*)
    if (started) begin
      assert (design_ack == mutant_ack);
      assert (!design_ack || design_rdata == mutant_rdata);
      assert (design_update_request == mutant_update_request);
      assert (!design_update_request || design_staging == mutant_staging);
      assert (design_counter_request == mutant_counter_request);
      assert (!design_counter_request || design_select == mutant_select);
    end

endmodule
