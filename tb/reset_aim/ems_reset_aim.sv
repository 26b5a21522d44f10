// Core reset timing probe

`timescale 1ns/1ps

module ems_reset_aim (
  input logic        clk,
  input logic        cfg_clk,
  input logic        core_reset_n,
  input logic        reg_req,
  input logic        counter_request,
  input logic        counter_acknowledge,
  input logic [31:0] counter_hold,
  input logic        update_acknowledge,
  input logic        update_load,
  input logic        counter_copy,
  input logic        handshake_open
);

  localparam int QUIET_CYCLES = 48;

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

  // Quiet time after each core reset
  realtime release_time;
  bit      quiet_started = 1'b0;
  bit      quiet_reported = 1'b1;
  bit      quiet_failed = 1'b0;
  int      release_cycles = 0;
  int      open_count = -1;

  // Start counting at the edge that releases the core reset
  always @(posedge core_reset_n) begin
    release_time = $realtime;
    quiet_started = 1'b1;
    quiet_reported = 1'b0;
    quiet_failed = 1'b0;
    release_cycles = 0;
    open_count = -1;
  end

  always @(negedge core_reset_n) begin
    if (quiet_started && !quiet_reported)
      $display("QUIET core reset released at %0.3f ns, handshakes open after %0d cycles, no acknowledge before the next core reset",
               release_time, open_count);
    quiet_started = 1'b0;
  end

  final begin
    if (quiet_started && !quiet_reported)
      $display("QUIET core reset released at %0.3f ns, handshakes open after %0d cycles, no acknowledge by the end of the run",
               release_time, open_count);
  end

  // Check loads against the quiet time
  // The values read here are those before the edge, so a load seen at cycle n takes effect at
  // that edge and its acknowledge rises after it.
  always @(posedge clk) begin
    if (quiet_started) begin
      release_cycles++;
      if (handshake_open === 1'b1 && open_count < 0)
        open_count = release_cycles - 1;
      if (release_cycles <= QUIET_CYCLES && update_load !== 1'b0)
        quiet_fail("update load", release_cycles);
      if (release_cycles <= QUIET_CYCLES && counter_copy !== 1'b0)
        quiet_fail("counter copy", release_cycles);
    end
  end

  always @(posedge update_acknowledge)
    if (quiet_started)
      quiet_acknowledge("update", release_cycles);

  always @(posedge counter_acknowledge)
    if (quiet_started)
      quiet_acknowledge("counter", release_cycles);

  task automatic quiet_acknowledge(string handshake, int cycles);
    if (cycles <= QUIET_CYCLES)
      quiet_fail({handshake, " acknowledge"}, cycles);
    if (!quiet_reported)
      $display("QUIET core reset released at %0.3f ns, handshakes open after %0d cycles, first acknowledge after %0d cycles (%s)",
               release_time, open_count, cycles, handshake);
    quiet_reported = 1'b1;
  endtask

  // Report the first violation after each release
  task automatic quiet_fail(string event_name, int cycles);
    if (quiet_failed)
      return;
    quiet_failed = 1'b1;
    $display("QUIET FAIL core reset released at %0.3f ns: %s after %0d cycles, inside the %0d quiet cycles",
             release_time, event_name, cycles, QUIET_CYCLES);
    $error("handshake inside the quiet time after a core reset");
  endtask

endmodule

bind ems_top ems_reset_aim u_reset_aim (
  .clk                 (clk),
  .cfg_clk             (cfg_clk),
  .core_reset_n        (core_reset_n),
  .reg_req             (reg_req),
  .counter_request     (counter_request),
  .counter_acknowledge (counter_acknowledge),
  .counter_hold        (counter_hold),
  .update_acknowledge  (update_acknowledge),
  .update_load         (u_config.load),
  .counter_copy        (u_counters.copy),
  .handshake_open      (handshake_open)
);
