// Line buffer

module ems_line_buffer #(
  parameter int TAPS       = 4,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         fill_valid,
  input  logic [269:0]                 fill_data,
  input  logic                         in_valid,
  input  logic [7:0]                   in_read_enable,
  input  logic [7:0][6:0]              in_read_word,
  input  logic [7:0][3:0]              in_window,
  input  logic [1:0][5:0]              in_tag,
  input  logic                         in_row_parity,
  input  logic [1:0][2:0]              in_base,
  input  logic [SIDE_WIDTH-1:0]        in_side,
  output logic                         out_valid,
  output logic [1:0][TAPS-1:0][29:0]   out_texel,
  output logic                         out_miss,
  output logic [SIDE_WIDTH-1:0]        out_side
);

  logic                  write_valid;
  logic                  write_clk;
  logic [9:0]            write_row;
  logic [3:0]            write_group;
  logic [3:0][63:0]      write_texels;
  logic [15:0]           write_rings;
  logic [15:0]           write_groups;
  logic [7:0]            write_enable;
  logic [6:0]            write_address;
  logic                  hold_clk;
  logic [3:0][63:0]      hold_texels;

  logic [15:0][5:0]      tag;
  logic [15:0][15:0]     written;

  logic [7:0]            fill_match;
  logic                  read_valid;
  logic                  read_clk;
  logic [7:0]            read_enable;
  logic [7:0]            read_forward;
  logic [7:0][6:0]       read_word;
  logic [7:0][3:0]       read_window;
  logic [1:0][5:0]       read_tag;
  logic                  read_parity;
  logic [1:0][2:0]       read_base;
  logic [SIDE_WIDTH-1:0] read_side;
  logic [7:0][63:0]      read_data;

  logic                  check_valid;
  logic                  check_clk;
  logic [7:0]            check_used;
  logic [7:0]            check_forward;
  logic [7:0][6:0]       check_word;
  logic [7:0][3:0]       check_window;
  logic [1:0][5:0]       check_tag;
  logic                  check_parity;
  logic [1:0][2:0]       check_base;
  logic [SIDE_WIDTH-1:0] check_side;
  logic [7:0]            check_held;
  logic [7:0][63:0]      check_data;

  logic                  data_clk;
  logic [7:0]            data_used;
  logic [7:0]            data_held;
  logic [7:0][3:0]       data_window;
  logic                  data_parity;
  logic [1:0][2:0]       data_base;
  logic [7:0][63:0]      data_word;
  logic [7:0]            data_resident;
  logic [1:0][7:0][29:0] row_texel;

  // Fill write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid;
    end
  end

  ems_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Decode the ring row and group ahead of the write, because they fan out to every written bit
  always_ff @(posedge write_clk) begin
    write_texels <= fill_data[255:0];
    write_group  <= fill_data[259:256];
    write_row    <= fill_data[269:260];
    write_rings  <= 16'(1) << fill_data[263:260];
    write_groups <= 16'(1) << fill_data[259:256];
  end

  assign write_address = {write_row[3:1], write_group};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 4; b++) begin
        write_enable[4 * q + b] = write_valid && write_row[0] == 1'(q);
      end
    end
  end

  // Hold the written beat for forwarding
  ems_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_texels <= write_texels;
  end

  // Ring row tags and written bits
  for (genvar i = 0; i < 16; i++) begin : g_ring
    ems_line_buffer_row u_row (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (write_valid && write_rings[i]),
      .write_tag    (write_row[9:4]),
      .write_groups (write_groups),
      .tag          (tag[i]),
      .written      (written[i])
    );
  end

  // Compare each read with the beat that is written on the same edge
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 4; b++) begin
        fill_match[4 * q + b] = fill_valid && fill_data[260] == 1'(q)
                                && in_read_word[4 * q + b] == {fill_data[263:261], fill_data[259:256]};
      end
    end
  end

  // Address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_enable  <= '0;
      read_forward <= '0;
    end else begin
      read_valid   <= in_valid;
      read_enable  <= {8{in_valid}} & in_read_enable & ~fill_match;
      read_forward <= {8{in_valid}} & in_read_enable & fill_match;
    end
  end

  ems_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word   <= in_read_word;
    read_window <= in_window;
    read_tag    <= in_tag;
    read_parity <= in_row_parity;
    read_base   <= in_base;
    read_side   <= in_side;
  end

  // SRAM banks
  ems_sram u_bank_p0_b0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_word[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_texels[0])
  );

  ems_sram u_bank_p0_b1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_word[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_texels[1])
  );

  ems_sram u_bank_p0_b2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_word[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_texels[2])
  );

  ems_sram u_bank_p0_b3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_word[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_texels[3])
  );

  ems_sram u_bank_p1_b0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[4]),
    .read_address  (read_word[4]),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address),
    .write_data    (write_texels[0])
  );

  ems_sram u_bank_p1_b1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[5]),
    .read_address  (read_word[5]),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address),
    .write_data    (write_texels[1])
  );

  ems_sram u_bank_p1_b2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[6]),
    .read_address  (read_word[6]),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (write_address),
    .write_data    (write_texels[2])
  );

  ems_sram u_bank_p1_b3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[7]),
    .read_address  (read_word[7]),
    .read_data     (read_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (write_address),
    .write_data    (write_texels[3])
  );

  // Read stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  ems_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_used    <= read_enable | read_forward;
    check_forward <= read_forward;
    check_word    <= read_word;
    check_window  <= read_window;
    check_tag     <= read_tag;
    check_parity  <= read_parity;
    check_base    <= read_base;
    check_side    <= read_side;
  end

  // Check tag and written bit as they stand after this edge's beat
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [3:0]  ring_row;
      logic        tag_match;
      logic [15:0] groups;
      ring_row  = {check_word[4 * q][6:4], 1'(q)};
      tag_match = tag[ring_row] == check_tag[q];
      groups    = written[ring_row];
      for (int b = 0; b < 4; b++) begin
        check_held[4 * q + b] = tag_match && groups[check_word[4 * q + b][3:0]];
      end
    end
  end

  // Forward the beat in place of a suppressed read
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 4; b++) begin
        check_data[4 * q + b] = check_forward[4 * q + b] ? hold_texels[b] : read_data[4 * q + b];
      end
    end
  end

  // Data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= check_valid;
    end
  end

  ems_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word   <= check_data;
    data_used   <= check_used;
    data_held   <= check_held;
    data_window <= check_window;
    data_parity <= check_parity;
    data_base   <= check_base;
    out_side    <= check_side;
  end

  // Compare the window of each word read
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_resident[i] = data_held[i] && {data_word[i][63:62], data_word[i][31:30]} == data_window[i];
    end
  end

  assign out_miss = |(data_used & ~data_resident);

  // Select the texels of each row
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      int q;
      q = r ^ int'(data_parity);
      for (int i = 0; i < 8; i++) begin
        row_texel[r][i] = data_word[4 * q + i / 2][32 * (i % 2) +: 30];
      end
      for (int k = 0; k < TAPS; k++) begin
        logic [2:0] column;
        column = data_base[r] + 3'(k);
        out_texel[r][k] = row_texel[r][column];
      end
    end
  end

endmodule
