// Four-state reset testbench

`timescale 1ns/1ps

module ems_four_state_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_UPDATE = 16'h0010;
  localparam logic [15:0] ADDRESS_PIXELS_0 = 16'h0100;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [3:0]   ray_valid = '0;
  logic [3:0][55:0] ray_data = 'x;
  logic [3:0]   ray_ready;
  logic         eye0_valid;
  logic [63:0]  eye0_data;
  logic         eye1_valid;
  logic [63:0]  eye1_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         fill_valid = 1'b0;
  logic [271:0] fill_data = 'x;
  logic         fill_ready;
  logic [18:0]  scan_out;

  string start = "both";
  bit core_checked = 1'b0;
  bit config_checked = 1'b0;
  bit traffic = 1'b0;
  int core_cycle = 0;
  int cfg_cycle = 0;
  int failures = 0;
  int eye_beats = 0;

  // Clocks
  always #0.4445 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  ems_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ray0_valid (ray_valid[0]),
    .ray0_data  (ray_data[0]),
    .ray0_ready (ray_ready[0]),
    .ray1_valid (ray_valid[1]),
    .ray1_data  (ray_data[1]),
    .ray1_ready (ray_ready[1]),
    .ray2_valid (ray_valid[2]),
    .ray2_data  (ray_data[2]),
    .ray2_ready (ray_ready[2]),
    .ray3_valid (ray_valid[3]),
    .ray3_data  (ray_data[3]),
    .ray3_ready (ray_ready[3]),
    .eye0_valid (eye0_valid),
    .eye0_data  (eye0_data),
    .eye1_valid (eye1_valid),
    .eye1_data  (eye1_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .scan_en    (1'b0),
    .scan_in    (19'h0),
    .scan_out   (scan_out)
  );

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("four-state: FAIL %s", message);
  endfunction

  // Check the core outputs at every falling edge
  always @(negedge clk) begin
    core_cycle++;
    if (core_checked) begin
      if ($isunknown(ray_ready))
        fail($sformatf("core cycle %0d: ray ready %b", core_cycle, ray_ready));
      if ($isunknown(fill_ready))
        fail($sformatf("core cycle %0d: fill_ready %b", core_cycle, fill_ready));
      if ($isunknown(eye0_valid))
        fail($sformatf("core cycle %0d: eye0_valid %b", core_cycle, eye0_valid));
      if ($isunknown(eye1_valid))
        fail($sformatf("core cycle %0d: eye1_valid %b", core_cycle, eye1_valid));
      if (eye0_valid === 1'b1 || eye1_valid === 1'b1)
        eye_beats++;
      if (eye0_valid === 1'b0 && $isunknown(eye0_data))
        fail($sformatf("core cycle %0d: eye0_data %h while eye0_valid is low", core_cycle, eye0_data));
      if (eye1_valid === 1'b0 && $isunknown(eye1_data))
        fail($sformatf("core cycle %0d: eye1_data %h while eye1_valid is low", core_cycle, eye1_data));
    end
  end

  // Check the register port at every falling edge of its clock
  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (config_checked && $isunknown(reg_ack))
      fail($sformatf("cfg cycle %0d: reg_ack %b", cfg_cycle, reg_ack));
  end

  // Drive rays and fill beats at random while traffic is on
  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      ray_valid[n] <= traffic && ($urandom_range(3) != 0);
      ray_data[n] <= {$urandom, $urandom} | 56'h1;
    end
    fill_valid <= traffic && ($urandom_range(1) == 0);
    for (int k = 0; k < 9; k++)
      fill_data[32 * k +: 32] <= $urandom;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // Hold the request until reg_ack, then drop it for one cycle
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1)
      fail($sformatf("cfg cycle %0d: no reg_ack for 0x%04h within 40 cycles", cfg_cycle, address));
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    @(negedge cfg_clk);
  endtask

  // Start a counter read and cut it short with a configuration reset
  // The reset drops the request without an acknowledge, so none is awaited.
  task automatic cut_access();
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_PIXELS_0;
    pulse_reset(1'b0, 1'b1);
    reg_req = 1'b0;
    reg_addr = 'x;
    cfg_cycles(2);
  endtask

  // Pulse one reset or both, and check the domains behind them from its end on
  task automatic pulse_reset(input bit core_domain, input bit config_domain);
    $display("four-state: core cycle %0d, reset%s%s", core_cycle, core_domain ? " rst_n" : "",
             config_domain ? " cfg_rst_n" : "");
    @(negedge cfg_clk);
    if (core_domain)
      rst_n = 1'b0;
    if (config_domain)
      cfg_rst_n = 1'b0;
    if (config_domain)
      cfg_cycles(4);
    else
      core_cycles(8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_checked |= core_domain;
    config_checked |= config_domain;
  endtask

  // Apply the configuration in the registers, with traffic paused
  task automatic apply_update();
    $display("four-state: core cycle %0d, configuration update", core_cycle);
    core_cycles(60);
    register_access(1'b1, ADDRESS_UPDATE, 32'h1);
  endtask

  task automatic run_traffic(input int count);
    traffic = 1'b1;
    core_cycles(count);
  endtask

  initial begin
    void'($value$plusargs("start=%s", start));
    $display("four-state: start with %s reset from power-up", start);

    // Power up into the chosen reset, the other domain left unknown
    // Force the chosen domains' reset synchronizers low for the first cycle, because an if on
    // an unknown reset takes its else branch in simulation and would hide a register that the
    // reset misses.
    if (start == "both" || start == "core") begin
      rst_n = 1'b0;
      force dut.u_core_reset_sync.meta = 1'b0;
      force dut.u_core_reset_sync.q = 1'b0;
    end
    if (start == "both" || start == "config") begin
      cfg_rst_n = 1'b0;
      force dut.u_config_reset_sync.meta = 1'b0;
      force dut.u_config_reset_sync.q = 1'b0;
    end
    cfg_cycles(1);
    release dut.u_core_reset_sync.meta;
    release dut.u_core_reset_sync.q;
    release dut.u_config_reset_sync.meta;
    release dut.u_config_reset_sync.q;

    case (start)
      "both": begin
        pulse_reset(1'b1, 1'b1);
        apply_update();
        run_traffic(100);
        pulse_reset(1'b1, 1'b0);
        run_traffic(100);
        cut_access();
      end
      "core": begin
        pulse_reset(1'b1, 1'b0);
        core_cycles(100);
        pulse_reset(1'b0, 1'b1);
        register_access(1'b0, ADDRESS_ID, 32'h0);
        apply_update();
        run_traffic(100);
      end
      "config": begin
        pulse_reset(1'b0, 1'b1);
        register_access(1'b0, ADDRESS_ID, 32'h0);
        pulse_reset(1'b1, 1'b0);
        apply_update();
        run_traffic(100);
        pulse_reset(1'b0, 1'b1);
      end
      default: begin
        fail($sformatf("unknown start %s", start));
      end
    endcase

    // Finish with both resets in mid-traffic
    run_traffic(50);
    pulse_reset(1'b1, 1'b1);
    run_traffic(100);
    traffic = 1'b0;
    core_cycles(60);

    if (failures == 0)
      $display("four-state: PASS start=%s after %0d core and %0d cfg cycles, %0d with an eye beat",
               start, core_cycle, cfg_cycle, eye_beats);
    else
      $display("four-state: FAIL start=%s with %0d unknown outputs", start, failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("four-state: FAIL start=%s timed out", start);
    $finish;
  end

endmodule
