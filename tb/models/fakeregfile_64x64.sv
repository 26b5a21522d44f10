// 64-word register file model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_word;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  realtime     read_time;
  realtime     write_time;
  realtime     read_clash_time;
  realtime     write_clash_time;

  // Start with no clash on record
  initial begin
    read_time        = -1.0;
    write_time       = -2.0;
    read_clash_time  = -3.0;
    write_clash_time = -3.0;
  end

  // Stamp in real time, because two edges of an 889 ps clock can round to one integer time.
  // The time stamps are blocking, so each port sees the other's access in the same time step.
  /* verilator lint_off BLKSEQ */

  // Read on the read clock
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word    <= memory[raddr_in];
      read_time    = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in)
        read_clash_time = $realtime;
    end
  end

  // Write through the mask on the write clock
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time    = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in)
        write_clash_time = $realtime;
    end
  end

  /* verilator lint_on BLKSEQ */

  // Return unknown data for a read and a write of one word on one edge
  assign rdata_out = (read_clash_time == read_time || write_clash_time == read_time) ? 'x : read_word;

endmodule
