// Address unit

module ems_address #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_load,
  input  logic [7:0]         in_marks,
  input  logic signed [12:0] in_c0,
  input  logic [9:0]         in_p0,
  input  logic [5:0]         in_frac,
  input  logic [11:0]        map_width,
  input  logic [9:0]         map_height,
  output logic               out_valid,
  output logic [7:0]         out_marks,
  output logic [5:0]         out_frac,
  output logic [7:0]         out_read_enable,
  output logic [7:0][6:0]    out_read_word,
  output logic [7:0][3:0]    out_window,
  output logic [1:0][5:0]    out_tag,
  output logic               out_row_parity,
  output logic [1:0][2:0]    out_base
);

  logic               a_valid;
  logic               a_load;
  logic               a_clk;
  logic signed [12:0] a_c0;
  logic [9:0]         a_p0;
  logic [9:0]         a_p1;
  logic               a_north;
  logic [7:0]         a_marks;
  logic [5:0]         a_frac;

  logic               b_config_clk;
  logic [11:0]        b_width;
  logic [9:0]         b_height;
  logic [10:0]        b_half;
  logic [10:0]        b_plus_width;
  logic [10:0]        b_plus_half;
  logic [11:0]        b_minus_half;
  logic [10:0]        b_wrapped;
  logic [10:0]        b_reflected;
  logic               b_south;
  logic               b_valid;
  logic               b_clk;
  logic [1:0][10:0]   b_column;
  logic [1:0][9:0]    b_row;
  logic [7:0]         b_marks;
  logic [5:0]         b_frac;

  logic               c_config_clk;
  logic [11:3]        c_width;
  logic [1:0][7:0]    c_next_group;
  logic [1:0][3:0]    c_used;
  logic [1:0][3:0][7:0] c_group;
  logic               c_parity;
  logic [7:0]         c_read_enable;
  logic [7:0][6:0]    c_read_word;
  logic [7:0][3:0]    c_window;
  logic [1:0][5:0]    c_tag;
  logic               c_clk;

  // Stage A: neighbour row and north pole
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_load  <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_load  <= in_load;
    end
  end

  ems_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_c0    <= in_c0;
    a_p0    <= in_p0;
    a_p1    <= in_p0 + 10'd1;
    a_north <= in_p0 == 10'd0;
    a_marks <= in_marks;
    a_frac  <= in_frac;
  end

  // Copy the map size for stage B
  ems_clock_gate u_gate_config_b (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (b_config_clk)
  );

  always_ff @(posedge b_config_clk) begin
    b_width  <= map_width;
    b_height <= map_height;
  end

  // Stage B: wrap the first column and reflect it for pole rows
  // The first column lies in [-3, W), so the sums below are exact in 11 bits and the difference in 12.
  assign b_half       = b_width[11:1];
  assign b_plus_width = a_c0[10:0] + b_width[10:0];
  assign b_plus_half  = a_c0[10:0] + b_half;
  assign b_minus_half = a_c0[11:0] - {1'b0, b_half};
  assign b_wrapped    = a_c0[12] ? b_plus_width : a_c0[10:0];
  assign b_reflected  = b_minus_half[11] ? b_plus_half : b_minus_half[10:0];
  assign b_south      = a_p0 == b_height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  ems_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_column[0] <= a_north ? b_reflected : b_wrapped;
    b_column[1] <= b_south ? b_reflected : b_wrapped;
    b_row[0]    <= a_p0;
    b_row[1]    <= a_p1;
    b_marks     <= a_marks;
    b_frac      <= a_frac;
  end

  // Copy the map width for stage C
  ems_clock_gate u_gate_config_c (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (c_config_clk)
  );

  always_ff @(posedge c_config_clk) begin
    c_width <= map_width[11:3];
  end

  // Stage C: column pair, group and window of each bank per row
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if ({1'b0, b_column[r][10:3]} + 9'd1 == c_width[11:3])
        c_next_group[r] = 8'd0;
      else
        c_next_group[r] = b_column[r][10:3] + 8'd1;
      for (int b = 0; b < 4; b++) begin
        logic [1:0] pair;
        pair = 2'(b) - b_column[r][2:1];
        c_used[r][b]  = {1'b0, pair, 1'b0} <= 4'(TAPS - 1) + {3'b000, b_column[r][0]};
        c_group[r][b] = 2'(b) < b_column[r][2:1] ? c_next_group[r] : b_column[r][10:3];
      end
    end
  end

  // Sort the rows by parity
  assign c_parity = b_row[0][0];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      int r;
      r = q ^ int'(c_parity);
      c_tag[q] = b_row[r][9:4];
      for (int b = 0; b < 4; b++) begin
        c_read_enable[4 * q + b] = c_used[r][b];
        c_read_word[4 * q + b]   = {b_row[r][3:1], c_group[r][b][3:0]};
        c_window[4 * q + b]      = c_group[r][b][7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= b_valid;
    end
  end

  ems_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    out_marks       <= b_marks;
    out_frac        <= b_frac;
    out_read_enable <= c_read_enable;
    out_read_word   <= c_read_word;
    out_window      <= c_window;
    out_tag         <= c_tag;
    out_row_parity  <= c_parity;
    out_base[0]     <= b_column[0][2:0];
    out_base[1]     <= b_column[1][2:0];
  end

endmodule
