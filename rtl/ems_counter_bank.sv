// Pixel, tile and miss counters

module ems_counter_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [3:0]  pixel_valid,
  input  logic [3:0]  tile_last,
  input  logic [3:0]  miss,
  input  logic        handshake_open,
  input  logic        counter_request,
  input  logic [3:0]  counter_select,
  output logic        counter_acknowledge,
  output logic [31:0] counter_hold
);

  logic [3:0][31:0] pixels;
  logic [3:0][31:0] tiles;
  logic [3:0][31:0] misses;
  logic             request_sync;
  logic             copy;
  logic             hold_clk;
  logic [31:0]      selected;

  // Count per slice, misses saturating at all ones
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!reset_n) begin
        pixels[n] <= '0;
        tiles[n] <= '0;
        misses[n] <= '0;
      end else begin
        if (pixel_valid[n])
          pixels[n] <= pixels[n] + 32'd1;
        if (pixel_valid[n] && tile_last[n])
          tiles[n] <= tiles[n] + 32'd1;
        if (pixel_valid[n] && miss[n] && misses[n] != '1)
          misses[n] <= misses[n] + 32'd1;
      end
    end
  end

  // Synchronize the request
  ems_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (counter_request),
    .q   (request_sync)
  );

  assign copy = request_sync && !counter_acknowledge && handshake_open;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n)
      counter_acknowledge <= 1'b0;
    else if (!request_sync)
      counter_acknowledge <= 1'b0;
    else if (copy)
      counter_acknowledge <= 1'b1;
  end

  // Select the counter
  always_comb begin
    case (counter_select[1:0])
      2'd0:    selected = pixels[counter_select[3:2]];
      2'd1:    selected = tiles[counter_select[3:2]];
      2'd2:    selected = misses[counter_select[3:2]];
      default: selected = '0;
    endcase
  end

  // Hold register, kept through a core reset
  ems_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    counter_hold <= selected;
  end

  // Check the handshake
  property select_stable;
    @(posedge clk) disable iff (!reset_n)
      request_sync && $past(request_sync) |-> $stable(counter_select);
  endproperty

  property hold_stable;
    @(posedge clk) disable iff (!reset_n)
      counter_acknowledge && $past(counter_acknowledge) |-> $stable(counter_hold);
  endproperty

  assert property (select_stable);
  assert property (hold_stable);

endmodule
