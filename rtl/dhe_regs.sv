// Register map and counters on clk
// We take a register access from the front end once its synchronized request is seen, with the
// address and data passed as held data, perform it in one cycle and raise the acknowledge with the
// read data held until the request falls. Counters and header times are updated from the datapath
// events, and a COUNT_CLEAR in the same cycle as an event wins over it.
module dhe_regs (
  input  logic        clk,
  input  logic        rst,

  // Access from the cfg_clk domain
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic        access_busy,
  output logic [31:0] access_read_data,

  // Datapath events and status
  input  logic        token_taken,
  input  logic        block_sent,
  input  logic [3:0]  beat_bytes,
  input  logic        output_stall,
  input  logic        header_cycles_valid,
  input  logic [11:0] header_cycles,
  input  logic [5:0]  status,

  // Block limit, less one
  output logic [11:0] limit_last
);

  localparam logic [31:0] ID_VALUE = 32'h4448_4502;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam logic [7:0] ADDRESS_TOKENS_IN = 8'h04;
  localparam logic [7:0] ADDRESS_BLOCKS_OUT = 8'h05;
  localparam logic [7:0] ADDRESS_BYTES_OUT = 8'h06;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h07;
  localparam logic [7:0] ADDRESS_HEADER_LAST = 8'h08;
  localparam logic [7:0] ADDRESS_HEADER_MAX = 8'h09;
  localparam logic [7:0] ADDRESS_BLOCK_LIMIT = 8'h0A;

  // Request crossing
  logic request;

  dhe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (access_request),
    .data_out (request)
  );

  // Clear after reset
  // No access starts until the histogram clear that follows a reset has ended (status bit 1). The
  // clear at the end of a BIST run holds no access, so that STATUS can show it.
  logic reset_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_clear <= 1'b1;
    end else if (!status[1]) begin
      reset_clear <= 1'b0;
    end
  end

  // Handshake
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PERFORM,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          write;
  logic [7:0]    address;
  logic [31:0]   write_data;

  assign start = state == ACCESS_IDLE && request && !reset_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      access_acknowledge <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_PERFORM;
          end
        end
        ACCESS_PERFORM: begin
          state <= ACCESS_ACKNOWLEDGE;
          access_acknowledge <= 1'b1;
        end
        ACCESS_ACKNOWLEDGE: begin
          if (!request) begin
            state <= ACCESS_IDLE;
            access_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Busy from the start of an access until the clk side is idle again. After cfg_rst_n the front end
  // waits for it to fall, because an access that the clk side has started but not yet acknowledged
  // would otherwise be acknowledged for the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy <= 1'b0;
    end else if (start) begin
      access_busy <= 1'b1;
    end else if (state == ACCESS_ACKNOWLEDGE && !request) begin
      access_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write <= access_write;
      address <= access_address;
      write_data <= access_write_data;
    end
  end

  // Write decode
  logic perform;
  logic write_control;
  logic write_scratch;
  logic count_clear;
  logic limit_in_range;
  logic write_limit;

  assign perform = state == ACCESS_PERFORM;
  assign write_control = perform && write && address == ADDRESS_CONTROL;
  assign write_scratch = perform && write && address == ADDRESS_SCRATCH;
  assign count_clear = write_control && write_data[0];

  // A limit outside 1 to 4,096 is ignored.
  assign limit_in_range = write_data[31:13] == 19'd0
                        && (write_data[12] ? write_data[11:0] == 12'd0 : write_data[11:0] != 12'd0);
  assign write_limit = perform && write && address == ADDRESS_BLOCK_LIMIT && limit_in_range;

  // Registers
  logic [31:0] scratch;
  logic [31:0] tokens_in;
  logic [31:0] blocks_out;
  logic [31:0] bytes_out;
  logic [31:0] stall_cycles;
  logic [11:0] header_last;
  logic [11:0] header_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_last <= 12'hFFF;
    end else if (write_limit) begin
      limit_last <= write_data[11:0] - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      tokens_in <= '0;
      blocks_out <= '0;
      bytes_out <= '0;
      stall_cycles <= '0;
    end else begin
      tokens_in <= tokens_in + 32'(token_taken);
      blocks_out <= blocks_out + 32'(block_sent);
      bytes_out <= bytes_out + 32'(beat_bytes);
      stall_cycles <= stall_cycles + 32'(output_stall);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_last <= '0;
    end else if (header_cycles_valid) begin
      header_last <= header_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      header_max <= '0;
    end else if (header_cycles_valid && header_cycles > header_max) begin
      header_max <= header_cycles;
    end
  end

  // Read data, taken in the cycle of the access and held until the request falls
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_STATUS:       read_value = {25'd0, status[5:3], 1'b0, status[2:0]};
      ADDRESS_SCRATCH:      read_value = scratch;
      ADDRESS_TOKENS_IN:    read_value = tokens_in;
      ADDRESS_BLOCKS_OUT:   read_value = blocks_out;
      ADDRESS_BYTES_OUT:    read_value = bytes_out;
      ADDRESS_STALL_CYCLES: read_value = stall_cycles;
      ADDRESS_HEADER_LAST:  read_value = {20'd0, header_last};
      ADDRESS_HEADER_MAX:   read_value = {20'd0, header_max};
      ADDRESS_BLOCK_LIMIT:  read_value = {19'd0, 13'(limit_last) + 13'd1};
      default:              read_value = 32'd0;
    endcase
  end

  // No reset, because the front end may still take the data from its acknowledge synchronizer after
  // rst has cleared the acknowledge. Only an acknowledged perform makes it readable.
  always_ff @(posedge clk) begin
    if (perform) begin
      access_read_data <= write ? 32'd0 : read_value;
    end
  end

endmodule
