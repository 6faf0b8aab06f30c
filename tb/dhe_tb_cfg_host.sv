`timescale 1ns/1ps
// Four-phase register host on cfg_clk
module dhe_tb_cfg_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_ack
);

  import dhe_tb_report::*;

  localparam int ACK_CYCLES = 12;

  bit armed;
  bit abort;
  logic request_seen;
  logic ack_before;

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    armed = 1'b0;
    abort = 1'b0;
    request_seen = 1'b0;
    ack_before = 1'b0;
  end

  // Protocol monitor
  always @(posedge cfg_clk) begin
    request_seen <= cfg_req;
  end

  always @(negedge cfg_clk) begin
    if (armed && cfg_rst_n === 1'b1) begin
      if ($isunknown(cfg_ack)) begin
        error("cfg_ack unknown");
      end else if (!cfg_ack && cfg_rdata !== '0) begin
        error($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      end else if (cfg_ack && !ack_before && !request_seen) begin
        error("cfg_ack rose with no request");
      end
    end
    ack_before = cfg_ack;
  end

  // Accesses, served by a single process so that their code exists once. ack_limit bounds the
  // cycles from the request to cfg_ack. done is 0 when the access was abandoned because abort was set.
  bit pending;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  int request_limit;
  logic [31:0] response_data;
  bit response_done;

  initial begin
    int cycles;
    pending = 1'b0;
    forever begin
      wait (pending);
      @(negedge cfg_clk);
      response_data = '0;
      response_done = 1'b0;
      cfg_we = request_write;
      cfg_addr = request_address;
      cfg_wdata = request_data;
      cfg_req = 1'b1;

      cycles = 0;
      while (cfg_ack !== 1'b1 && !abort) begin
        @(negedge cfg_clk);
        cycles++;
        if (cycles > request_limit && !abort) begin
          fatal($sformatf("no cfg_ack within %0d cycles of a %s of register %h", request_limit,
                          request_write ? string'("write") : string'("read"), request_address));
        end
      end
      if (!abort) begin
        response_data = cfg_rdata;
        if (request_write && response_data !== '0) begin
          error($sformatf("cfg_rdata is %h on the acknowledge of a write", response_data));
        end
      end
      cfg_req = 1'b0;

      cycles = 0;
      while (cfg_ack !== 1'b0 && !abort) begin
        @(negedge cfg_clk);
        cycles++;
        if (cycles > ACK_CYCLES && !abort) begin
          fatal($sformatf("cfg_ack still high %0d cycles after cfg_req fell", ACK_CYCLES));
        end
      end
      response_done = !abort;
      pending = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        input int ack_limit, output logic [31:0] read_data, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_limit = ack_limit;
    pending = 1'b1;
    wait (!pending);
    read_data = response_data;
    done = response_done;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit done;
    access(1'b1, address, data, ACK_CYCLES, read_data, done);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    access(1'b0, address, '0, ACK_CYCLES, data, done);
  endtask

endmodule
