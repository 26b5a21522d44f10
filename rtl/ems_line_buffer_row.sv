// Ring row tag and written bits

module ems_line_buffer_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_tag,
  input  logic [15:0] write_groups,
  output logic [5:0]  tag,
  output logic [15:0] written
);

  logic tag_clk;

  // Store the tag of every beat
  ems_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= write_tag;
  end

  // Restart the written bits on a new tag
  // A row without written bits counts as new, because its stored tag is stale or unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write) begin
      if (written == '0 || tag != write_tag)
        written <= write_groups;
      else
        written <= written | write_groups;
    end
  end

endmodule
