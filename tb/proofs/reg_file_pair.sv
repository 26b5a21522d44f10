// Register file beside its mutant

module reg_file_pair (
  input  wire        cfg_clk,
  input  wire        reset_n,
  input  wire        compare,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  input  wire        update_acknowledge,
  input  wire        counter_acknowledge,
  input  wire [31:0] counter_hold,
  output wire        reg_ack,
  output wire        update_request,
  output wire [33:0] staging
);

  wire        mutant_ack;
  wire [31:0] design_rdata;
  wire [31:0] mutant_rdata;
  wire        mutant_update_request;
  wire [33:0] mutant_staging;
  wire        design_counter_request;
  wire        mutant_counter_request;
  wire [3:0]  design_select;
  wire [3:0]  mutant_select;

  ems_reg_file u_design (
    .cfg_clk             (cfg_clk),
    .reset_n             (reset_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (design_rdata),
    .update_request      (update_request),
    .staging             (staging),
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

  // Compare what the ports define: read data with the acknowledge, handshake data with its request
  always @(*)
    if (compare) begin
      assert (reg_ack == mutant_ack);
      assert (!reg_ack || design_rdata == mutant_rdata);
      assert (update_request == mutant_update_request);
      assert (!update_request || staging == mutant_staging);
      assert (design_counter_request == mutant_counter_request);
      assert (!design_counter_request || design_select == mutant_select);
    end

endmodule
