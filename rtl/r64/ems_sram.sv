// SRAM wrapper, R64 derivative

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

  logic        fetch;
  logic        fetch_lo;
  logic        fetch_hi;
  logic        write_lo;
  logic        write_hi;
  logic        held;
  logic [6:0]  held_address;
  logic        hold_clk;
  logic        read_clk_lo;
  logic        read_clk_hi;
  logic        write_clk_lo;
  logic        write_clk_hi;
  logic [63:0] read_data_lo;
  logic [63:0] read_data_hi;

  // Read an array only for a word that the output does not hold
  // The bank holds one word, the last one fetched from either array, until the next fetch. A read
  // and a write of one word on one edge never reach the wrapper, because the line buffer forwards
  // the beat in place of that read.
  assign fetch = read_enable && !(held && held_address == read_address);

  // Bit 6 of each address picks the one array that the access clocks
  assign fetch_lo = fetch && !read_address[6];
  assign fetch_hi = fetch && read_address[6];
  assign write_lo = write_enable && !write_address[6];
  assign write_hi = write_enable && write_address[6];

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

  // Keep the address of the last fetch, whose bit 6 selects the array on the output
  always_ff @(posedge hold_clk) begin
    held_address <= read_address;
  end

  assign read_data = held_address[6] ? read_data_hi : read_data_lo;

  // Gate the held address and each array's port clocks to their own accesses
  ems_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  ems_clock_gate u_read_gate_lo (
    .clk         (clk),
    .enable      (fetch_lo),
    .test_enable (scan_en),
    .gated_clk   (read_clk_lo)
  );

  ems_clock_gate u_read_gate_hi (
    .clk         (clk),
    .enable      (fetch_hi),
    .test_enable (scan_en),
    .gated_clk   (read_clk_hi)
  );

  ems_clock_gate u_write_gate_lo (
    .clk         (clk),
    .enable      (write_lo),
    .test_enable (scan_en),
    .gated_clk   (write_clk_lo)
  );

  ems_clock_gate u_write_gate_hi (
    .clk         (clk),
    .enable      (write_hi),
    .test_enable (scan_en),
    .gated_clk   (write_clk_hi)
  );

  fakeregfile_64x64 u_memory_lo (
    .rclk      (read_clk_lo),
    .wclk      (write_clk_lo),
    .ren_in    (fetch_lo),
    .wen_in    (write_lo),
    .raddr_in  (read_address[5:0]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data_lo)
  );

  fakeregfile_64x64 u_memory_hi (
    .rclk      (read_clk_hi),
    .wclk      (write_clk_hi),
    .ren_in    (fetch_hi),
    .wen_in    (write_hi),
    .raddr_in  (read_address[5:0]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data_hi)
  );

endmodule
