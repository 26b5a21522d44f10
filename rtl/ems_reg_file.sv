// Register file

module ems_reg_file (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  // Writes to unused bits are ignored, so only bits 11:0 are registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        update_request,
  output logic [33:0] staging,
  input  logic        update_acknowledge,
  output logic        counter_request,
  output logic [3:0]  counter_select,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_hold
);

  localparam logic [23:0] BLOCK_TYPE = 24'h454D53;
  localparam logic [7:0] REVISION = 8'h03;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_WIDTH = 16'h0004;
  localparam logic [15:0] ADDRESS_HEIGHT = 16'h0008;
  localparam logic [15:0] ADDRESS_SCALE = 16'h000C;
  localparam logic [15:0] ADDRESS_UPDATE = 16'h0010;

  typedef enum logic [1:0] {
    IDLE,
    UPDATE_BUSY,
    UPDATE_DONE,
    COUNTER_BUSY
  } state_t;

  state_t      state;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [11:0] write_data;
  logic        armed;
  logic [11:0] map_width;
  logic [9:0]  map_height;
  logic [11:0] footprint_scale;
  logic        update_sync;
  logic        counter_sync;
  logic        counter_address;
  logic        update_start;
  logic        counter_start;
  logic        blocked;
  logic        take;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // Port registers
  always_ff @(posedge cfg_clk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  always_ff @(posedge cfg_clk) begin
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata[11:0];
  end

  // Synchronize the acknowledges
  ems_sync #(
    .WIDTH (1)
  ) u_update_sync (
    .clk (cfg_clk),
    .d   (update_acknowledge),
    .q   (update_sync)
  );

  ems_sync #(
    .WIDTH (1)
  ) u_counter_sync (
    .clk (cfg_clk),
    .d   (counter_acknowledge),
    .q   (counter_sync)
  );

  // Decode the request
  assign counter_address = address[15:6] == 10'h004 && address[3:2] != 2'b11 && address[1:0] == 2'b00;
  assign update_start = write && address == ADDRESS_UPDATE && write_data[0];
  assign counter_start = !write && counter_address;

  // A handshake starts only from idle, with its acknowledge seen low.
  assign blocked = (update_start && update_sync) || (counter_start && counter_sync);
  assign take = state == IDLE && request && armed && !blocked;

  // Read the revision from tie pairs, so that it can change in metal alone
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    ems_tie_pair #(
      .VALUE (REVISION[bit_index])
    ) u_tie (
      .value (revision[bit_index])
    );
  end

  always_comb begin
    case (address)
      ADDRESS_ID:     read_value = {BLOCK_TYPE, revision};
      ADDRESS_WIDTH:  read_value = {20'd0, map_width};
      ADDRESS_HEIGHT: read_value = {22'd0, map_height};
      ADDRESS_SCALE:  read_value = {20'd0, footprint_scale};
      default:        read_value = '0;
    endcase
  end

  // Take a request only after reg_req was seen low
  always_ff @(posedge cfg_clk) begin
    if (!reset_n)
      armed <= 1'b1;
    else if (!request)
      armed <= 1'b1;
    else if (take)
      armed <= 1'b0;
  end

  // Configuration registers
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      map_width <= 12'd2048;
      map_height <= 10'd1022;
      footprint_scale <= 12'd256;
    end else if (take && write) begin
      if (address == ADDRESS_WIDTH)
        map_width <= write_data[11:0];
      if (address == ADDRESS_HEIGHT)
        map_height <= write_data[9:0];
      if (address == ADDRESS_SCALE)
        footprint_scale <= write_data[11:0];
    end
  end

  // Sequence the access
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      update_request <= 1'b0;
      counter_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (take && update_start) begin
            update_request <= 1'b1;
            state <= UPDATE_BUSY;
          end else if (take && counter_start) begin
            counter_request <= 1'b1;
            state <= COUNTER_BUSY;
          end else if (take) begin
            reg_ack <= 1'b1;
          end
        end
        UPDATE_BUSY: begin
          if (update_sync) begin
            update_request <= 1'b0;
            state <= UPDATE_DONE;
          end
        end
        UPDATE_DONE: begin
          if (!update_sync) begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        COUNTER_BUSY: begin
          if (counter_sync) begin
            counter_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Handshake data, held while the request is up
  always_ff @(posedge cfg_clk) begin
    if (take && update_start)
      staging <= {footprint_scale, map_height, map_width};
  end

  always_ff @(posedge cfg_clk) begin
    if (take && counter_start)
      counter_select <= address[5:2];
  end

  // Read data, zero for a write
  always_ff @(posedge cfg_clk) begin
    if (state == COUNTER_BUSY && counter_sync)
      reg_rdata <= counter_hold;
    else if (take && !update_start && !counter_start)
      reg_rdata <= write ? 32'd0 : read_value;
    else if (state == UPDATE_DONE && !update_sync)
      reg_rdata <= 32'd0;
  end

  // Check the protocol
  property ack_single;
    @(posedge cfg_clk) disable iff (!reset_n)
      reg_ack |=> !reg_ack;
  endproperty

  property update_data_stable;
    @(posedge cfg_clk) disable iff (!reset_n)
      update_request && $past(update_request) |-> $stable(staging);
  endproperty

  property counter_data_stable;
    @(posedge cfg_clk) disable iff (!reset_n)
      counter_request && $past(counter_request) |-> $stable(counter_select);
  endproperty

  property update_from_idle;
    @(posedge cfg_clk) disable iff (!reset_n)
      update_request && !$past(update_request) |-> !$past(update_sync);
  endproperty

  property counter_from_idle;
    @(posedge cfg_clk) disable iff (!reset_n)
      counter_request && !$past(counter_request) |-> !$past(counter_sync);
  endproperty

  assert property (ack_single);
  assert property (update_data_stable);
  assert property (counter_data_stable);
  assert property (update_from_idle);
  assert property (counter_from_idle);

endmodule
