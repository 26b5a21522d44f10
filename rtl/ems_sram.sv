// SRAM wrapper

module ems_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic       fetch;
  logic       held;
  logic [6:0] held_address;
  logic       read_clk;
  logic       write_clk;

  // Read the array only for a word that the output does not hold
  // The output keeps the last word read until the next read. A read and a write of one word on one
  // edge never reach the wrapper, because the line buffer forwards the beat in place of that read.
  assign fetch = read_enable && !(held && held_address == read_address);

  // Track the held word, and drop it when a write changes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (fetch) begin
      held <= 1'b1;
    end else if (write_enable && write_address == held_address) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    held_address <= read_address;
  end

  // Gate each port clock to its own accesses
  ems_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ems_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_memory (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (fetch),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
