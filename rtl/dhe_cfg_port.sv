// Register port front end on cfg_clk
// We capture a host request, hand it to the clk domain as a request level with the address and
// data held beside it, and raise cfg_ack once the synchronized acknowledge returns with the read
// data. cfg_ack falls only after the clk side has seen the request drop, so a new request can
// start in the cycle after cfg_ack is seen low.
module dhe_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Host
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  // Access to the clk domain
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_busy,
  input  logic [31:0] access_read_data
);

  // Reset
  logic cfg_rst;

  dhe_reset_sync u_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .rst        (cfg_rst)
  );

  // Acknowledge and busy crossings
  // Neither is reset by cfg_rst, so that an access that the clk side still holds is seen after the
  // reset.
  logic acknowledge;
  logic busy;

  dhe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (access_acknowledge),
    .data_out (acknowledge)
  );

  dhe_sync #(.WIDTH(1)) u_busy_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (access_busy),
    .data_out (busy)
  );

  // Handshake
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE,
    PORT_RELEASE
  } port_state_t;

  port_state_t state;

  // A request starts only once the clk side has finished an earlier one, cut short by cfg_rst_n,
  // to avoid taking that access's acknowledge for the new request.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= PORT_IDLE;
      access_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (cfg_req && !acknowledge && !busy) begin
            state <= PORT_REQUEST;
            access_request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge) begin
            state <= PORT_ACKNOWLEDGE;
            cfg_ack <= 1'b1;
            cfg_rdata <= access_write ? 32'd0 : access_read_data;
          end
        end
        PORT_ACKNOWLEDGE: begin
          if (!cfg_req) begin
            state <= PORT_RELEASE;
            access_request <= 1'b0;
          end
        end
        PORT_RELEASE: begin
          if (!acknowledge) begin
            state <= PORT_IDLE;
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Held request
  always_ff @(posedge cfg_clk) begin
    if (state == PORT_IDLE && cfg_req) begin
      access_write <= cfg_we;
      access_address <= cfg_addr;
      access_write_data <= cfg_wdata;
    end
  end

endmodule
