// Counter read and core reset timing probe

`timescale 1ns/1ps

module ems_reset_aim (
  input logic        clk,
  input logic        cfg_clk,
  input logic        core_reset_n,
  input logic        reg_req,
  input logic        counter_request,
  input logic        counter_acknowledge,
  input logic [31:0] counter_hold
);

  real     period_ns = 0.889;
  realtime request_time;
  realtime sample_time;
  realtime clear_time;
  realtime capture_time;
  bit      sampled = 1'b0;
  bit      cleared = 1'b0;
  bit      in_reset = 1'b0;
  int      reads = 0;

  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  always @(posedge reg_req)
    request_time = $realtime;

  always @(posedge counter_request)
    reads++;

  // Note the clk edge at which the core reset takes effect
  always @(posedge clk) begin
    if (core_reset_n === 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      if (counter_request === 1'b1) begin
        clear_time = $realtime;
        cleared = 1'b1;
      end else if (reads > 0) begin
        $display("AIM read %0d: captured %0.3f ns, core reset takes effect %0.3f ns", reads,
                 capture_time, $realtime);
        $display("AIM OUTSIDE: the reset lands %0.1f lines after the capture at %0.3f ns",
                 ($realtime - capture_time) / period_ns, period_ns);
      end
    end else if (core_reset_n === 1'b1) begin
      in_reset = 1'b0;
    end
  end

  // Note the cfg_clk edge whose first synchronizer flop takes the acknowledge high
  always @(posedge cfg_clk) begin
    if (counter_request === 1'b1 && counter_acknowledge === 1'b1 && !sampled) begin
      sample_time = $realtime;
      sampled = 1'b1;
    end
  end

  // The request falls on the edge that captures the hold register
  always @(negedge counter_request) begin
    if (cleared && sampled) begin
      $display("AIM read %0d: request %0.3f ns, acknowledge sampled %0.3f ns, core reset clears it %0.3f ns, captured %0.3f ns with 0x%08h",
               reads, request_time, sample_time, clear_time, $realtime, counter_hold);
      if (clear_time > sample_time && clear_time < $realtime)
        $display("AIM INSIDE: the reset lands %0.1f lines after the sample and %0.1f lines before the capture at %0.3f ns",
                 (clear_time - sample_time) / period_ns, ($realtime - clear_time) / period_ns,
                 period_ns);
      else
        $display("AIM OUTSIDE: the reset lands %0.1f lines from the sample and %0.1f lines from the capture at %0.3f ns",
                 (clear_time - sample_time) / period_ns, ($realtime - clear_time) / period_ns,
                 period_ns);
    end else if (cleared) begin
      $display("AIM read %0d: core reset at %0.3f ns cleared the acknowledge before the sample, captured %0.3f ns",
               reads, clear_time, $realtime);
      $display("AIM OUTSIDE: the reset lands before the sample at %0.3f ns", period_ns);
    end
    capture_time = $realtime;
    sampled = 1'b0;
    cleared = 1'b0;
  end

endmodule

bind ems_top ems_reset_aim u_reset_aim (
  .clk                 (clk),
  .cfg_clk             (cfg_clk),
  .core_reset_n        (core_reset_n),
  .reg_req             (reg_req),
  .counter_request     (counter_request),
  .counter_acknowledge (counter_acknowledge),
  .counter_hold        (counter_hold)
);
