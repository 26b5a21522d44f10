// Eye stream merge

module ems_eye_merge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  pixel_valid,
  input  logic [1:0]  line_last,
  input  logic [1:0]  [29:0] colour,
  output logic        eye_valid,
  output logic [63:0] eye_data
);

  logic [63:0] merged;
  logic        merged_valid;
  logic        merge_enable;
  logic        merge_clk;
  logic        output_enable;
  logic        output_clk;

  // Both data registers also load while the stream drains and in reset, so that an invalid pixel
  // leaves as zero.
  assign merged_valid = merged[30] || merged[62];
  assign merge_enable = pixel_valid[0] || pixel_valid[1] || merged_valid || !reset_n;
  assign output_enable = merged_valid || eye_valid || !reset_n;

  // Merge the pixel pair
  ems_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset_n && pixel_valid[k])
        merged[32 * k +: 32] <= {line_last[k], 1'b1, colour[k]};
      else
        merged[32 * k +: 32] <= '0;
    end
  end

  // Output register
  ems_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n)
      eye_data <= '0;
    else
      eye_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      eye_valid <= 1'b0;
    else
      eye_valid <= merged_valid;
  end

endmodule
