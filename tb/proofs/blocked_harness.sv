// Register file against its blocked-request mutant, on both clocks

module blocked_harness (
  input wire        clk,
  input wire        cfg_clk,
  input wire        rst_n,
  input wire        cfg_rst_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [15:0] reg_addr,
  input wire [31:0] reg_wdata,
  input wire        counter_acknowledge,
  input wire [31:0] counter_hold
);

  // Clocks: clk changes on every step, each level of cfg_clk lasts at least 11 steps
  reg       last_clk = 1'b0;
  reg       last_cfg_clk = 1'b0;
  reg [4:0] cfg_level_steps = 5'd0;

  always @($global_clock) begin
    last_clk <= clk;
    last_cfg_clk <= cfg_clk;
    if (cfg_clk != last_cfg_clk)
      cfg_level_steps <= 5'd1;
    else if (cfg_level_steps != 5'd31)
      cfg_level_steps <= cfg_level_steps + 5'd1;
  end

  always @(*) begin
    assume (clk != last_clk);
    if (cfg_clk != last_cfg_clk)
      assume (cfg_level_steps >= 5'd11);
  end

  // Resets: both low at power-up, each held for at least three edges of its own clock
  reg       first_step = 1'b1;
  reg [1:0] core_reset_edges = 2'd0;
  reg [1:0] config_reset_edges = 2'd0;

  always @($global_clock) begin
    first_step <= 1'b0;
    if (rst_n)
      core_reset_edges <= 2'd0;
    else if (clk && !last_clk && core_reset_edges != 2'd3)
      core_reset_edges <= core_reset_edges + 2'd1;
    if (cfg_rst_n)
      config_reset_edges <= 2'd0;
    else if (cfg_clk && !last_cfg_clk && config_reset_edges != 2'd3)
      config_reset_edges <= config_reset_edges + 2'd1;
  end

  always @(*) begin
    if (first_step)
      assume (!rst_n && !cfg_rst_n);
    if (rst_n && !last_rst_n)
      assume (core_reset_edges == 2'd3);
    if (cfg_rst_n && !last_cfg_rst_n)
      assume (config_reset_edges == 2'd3);
  end

  reg last_rst_n = 1'b0;
  reg last_cfg_rst_n = 1'b0;

  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_cfg_rst_n <= cfg_rst_n;
  end

  // Reset synchronizers as in the top
  wire core_reset_n;
  wire config_reset_n;

  ems_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  ems_sync u_config_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (config_reset_n)
  );

  // Both register files, and the core side answering the design's requests
  wire        update_acknowledge;
  wire        update_request;
  wire [33:0] staging;
  wire        design_ack;
  reg         started = 1'b0;

  reg_file_pair u_pair (
    .cfg_clk             (cfg_clk),
    .reset_n             (config_reset_n),
    .compare             (started),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .update_acknowledge  (update_acknowledge),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold),
    .reg_ack             (design_ack),
    .update_request      (update_request),
    .staging             (staging)
  );

  ems_config_core u_config (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (1'b0),
    .update_request     (update_request),
    .staging            (staging),
    .update_acknowledge (update_acknowledge),
    .handshake_open     (),
    .config_load        (),
    .map_width          (),
    .map_height         (),
    .footprint_scale    ()
  );

  // Requester as the register port protocol allows
  // Inputs change only on a rising edge of cfg_clk, and a request is held until reg_ack or until a
  // configuration reset drops it. Without this rule the proof finds a requester that drops an
  // UPDATE write before its reg_ack and sends a read in the cycle of that reg_ack.
  reg        last_reg_req = 1'b0;
  reg        last_reg_we = 1'b0;
  reg [15:0] last_reg_addr = 16'd0;
  reg [31:0] last_reg_wdata = 32'd0;
  reg        last_design_ack = 1'b0;
  reg        open = 1'b0;

  wire cfg_rise = cfg_clk && !last_cfg_clk;
  wire in_config_reset = !last_cfg_rst_n || !config_reset_n;
  wire inputs_held = reg_req == last_reg_req && reg_we == last_reg_we &&
                     reg_addr == last_reg_addr && reg_wdata == last_reg_wdata;

  always @($global_clock) begin
    last_reg_req <= reg_req;
    last_reg_we <= reg_we;
    last_reg_addr <= reg_addr;
    last_reg_wdata <= reg_wdata;
    last_design_ack <= design_ack;
    if (cfg_rise)
      open <= reg_req && ((open && !last_design_ack) || !last_reg_req || in_config_reset);
  end

  always @(*) begin
    if (!first_step && !cfg_rise)
      assume (inputs_held);
    if (!first_step && cfg_rise && open && !last_design_ack && !in_config_reset)
      assume (reg_req && inputs_held);
  end

  // Compare from the first edge of the configuration reset on
  always @(posedge cfg_clk)
    if (!config_reset_n)
      started <= 1'b1;

endmodule
