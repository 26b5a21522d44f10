// SRAM access count

module ems_sram_reads (
  input logic clk,
  input logic read_enable,
  input logic fetch,
  input logic write_enable
);

  longint requests;
  longint fetches;
  longint writes;

  // Count each port's accesses on the core clock
  initial begin
    requests = 0;
    fetches  = 0;
    writes   = 0;
  end

  always @(posedge clk) begin
    requests += longint'(read_enable);
    fetches  += longint'(fetch);
    writes   += longint'(write_enable);
  end

  final
    $display("SRAM %m requests %0d fetches %0d writes %0d", requests, fetches, writes);

endmodule

bind ems_sram ems_sram_reads u_reads (
  .clk          (clk),
  .read_enable  (read_enable),
  .fetch        (fetch),
  .write_enable (write_enable)
);
