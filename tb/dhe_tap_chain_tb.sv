`timescale 1ns/1ps
// Sixteen dhe instances on one TAP chain, as the accelerator connects them
module dhe_tap_chain_tb;

  import dhe_tb_report::*;

  localparam int INSTANCES = 16;
  localparam int TAP_BITS = 2048;
  localparam int STATUS_BITS = 104;
  localparam int BIST_POLLS = 20;
  localparam logic [3:0] IR_BIST_RUN = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_0001;
  localparam realtime WATCHDOG = 2_000_000.0;

  // The faulty SRAM of the BIST run
  localparam int FAULTY_INSTANCE = 5;
  localparam int FAULTY_SRAM = 7;
  localparam int FAULTY_ADDRESS = 8'h9c;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic tck;
  logic tms;
  logic trst_n;
  logic [INSTANCES:0] link;
  logic [INSTANCES-1:0] tdo_en;

  // Instance i shifts from link[i] to link[i + 1], and the host into link[0]
  for (genvar index = 0; index < INSTANCES; index++) begin : chain
    dhe u_dhe (
      .clk           (clk),
      .rst_n         (rst_n),
      .s_axis_tdata  (32'h0),
      .s_axis_tvalid (1'b0),
      .s_axis_tlast  (1'b0),
      .s_axis_tready (),
      .m_axis_tdata  (),
      .m_axis_tkeep  (),
      .m_axis_tvalid (),
      .m_axis_tlast  (),
      .m_axis_tready (1'b1),
      .cfg_clk       (cfg_clk),
      .cfg_rst_n     (cfg_rst_n),
      .cfg_req       (1'b0),
      .cfg_we        (1'b0),
      .cfg_addr      (8'h0),
      .cfg_wdata     (32'h0),
      .cfg_rdata     (),
      .cfg_ack       (),
      .tck           (tck),
      .trst_n        (trst_n),
      .tms           (tms),
      .tdi           (link[index]),
      .tdo           (link[index + 1]),
      .tdo_en        (tdo_en[index]),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (24'h0),
      .scan_out      ()
    );
  end

  dhe_tb_tap_host u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (link[0]),
    .trst_n (trst_n),
    .tdo    (link[INSTANCES]),
    .tdo_en (tdo_en[INSTANCES-1])
  );

  // Clocks
  initial begin
    clk = 1'b0;
    #(0.31);
    forever begin
      #(0.588) clk = 1'b1;
      #(0.588) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(2.37);
    forever begin
      cfg_clk = 1'b1;
      #(5.0) cfg_clk = 1'b0;
      #(5.0);
    end
  end

  initial begin
    #(WATCHDOG);
    fatal("watchdog: the run did not end");
  end

  // Whole-chain scans, the instance nearest tdo leaving first
  task automatic scan(input logic instruction, input int length, input logic [TAP_BITS-1:0] data,
                      output logic [TAP_BITS-1:0] captured);
    u_tap.scan(instruction, length, data, 0, captured);
  endtask

  task automatic load_all(input logic [3:0] code);
    logic [TAP_BITS-1:0] data;
    logic [TAP_BITS-1:0] captured;
    data = '0;
    for (int index = 0; index < INSTANCES; index++) begin
      data[4 * index +: 4] = code;
    end
    scan(1'b1, 4 * INSTANCES, data, captured);
    for (int index = 0; index < INSTANCES; index++) begin
      if (captured[4 * index +: 4] !== 4'b0001) begin
        error($sformatf("Capture-IR of chain position %0d gave %b", index, captured[4 * index +: 4]));
      end
    end
  endtask

  task automatic set_requests(input logic value);
    logic [TAP_BITS-1:0] captured;
    load_all(IR_BIST_RUN);
    scan(1'b0, INSTANCES, value ? TAP_BITS'({INSTANCES{1'b1}}) : '0, captured);
    if (captured[INSTANCES-1:0] !== {INSTANCES{!value}}) begin
      error($sformatf("BIST_RUN of the chain captured %h", captured[INSTANCES-1:0]));
    end
  endtask

  // Chain position p is instance INSTANCES - 1 - p
  function automatic logic [STATUS_BITS-1:0] expected_status(int instance_index);
    logic [STATUS_BITS-1:0] expected;
    expected = '0;
    expected[2] = 1'b1;
    expected[13:4] = 10'h3ff;
    if (instance_index == FAULTY_INSTANCE) begin
      expected[3] = 1'b1;
      expected[14 + FAULTY_SRAM] = 1'b1;
      expected[24 + 8 * FAULTY_SRAM +: 8] = 8'(FAULTY_ADDRESS);
    end
    return expected;
  endfunction

  initial begin
    logic [TAP_BITS-1:0] data;
    logic [TAP_BITS-1:0] captured;
    logic [STATUS_BITS-1:0] status;
    bit all_done;

    // Power-up
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    u_tap.release_trst();
    u_tap.armed = 1'b1;
    u_tap.idle(1);

    // IDCODE of every instance after reset, and nothing more
    data = TAP_BITS'(8'ha5);
    scan(1'b0, 32 * INSTANCES + 8, data, captured);
    for (int index = 0; index < INSTANCES; index++) begin
      if (captured[32 * index +: 32] !== IDCODE_VALUE) begin
        error($sformatf("IDCODE at chain position %0d reads %h", index, captured[32 * index +: 32]));
      end
    end
    if (captured[32 * INSTANCES +: 8] !== 8'ha5) begin
      error($sformatf("the IDCODE chain is not %0d bits long", 32 * INSTANCES));
    end

    // BYPASS, one bit an instance
    load_all(IR_BYPASS);
    data = TAP_BITS'(32'hc3a5_0f69);
    scan(1'b0, INSTANCES + 32, data, captured);
    if (captured[INSTANCES-1:0] !== '0 || captured[INSTANCES +: 32] !== 32'hc3a5_0f69) begin
      error($sformatf("BYPASS chain gave %h after %h, expected c3a50f69 after %0d zeros",
                      captured[INSTANCES +: 32], captured[INSTANCES-1:0], INSTANCES));
    end

    // BIST on all sixteen, one with a stuck bit
    dhe_fault_pkg::stuck_instance = $sformatf("chain[%0d].u_dhe.u_work_ram%0d", FAULTY_INSTANCE, FAULTY_SRAM - 6);
    dhe_fault_pkg::stuck_address = FAULTY_ADDRESS;
    dhe_fault_pkg::stuck_bit = 40;
    dhe_fault_pkg::stuck_value = 1'b1;
    dhe_fault_pkg::stuck_enable = 1'b1;
    u_tap.idle(20);
    set_requests(1'b1);
    load_all(IR_BIST_STATUS);
    all_done = 1'b0;
    for (int poll = 0; poll < BIST_POLLS && !all_done; poll++) begin
      scan(1'b0, STATUS_BITS * INSTANCES, '0, captured);
      all_done = 1'b1;
      for (int position = 0; position < INSTANCES; position++) begin
        all_done &= captured[STATUS_BITS * position + 2] === 1'b1;
      end
    end
    if (!all_done) begin
      fatal($sformatf("BIST not done on every instance after %0d status scans", BIST_POLLS));
    end
    for (int position = 0; position < INSTANCES; position++) begin
      status = captured[STATUS_BITS * position +: STATUS_BITS];
      if (status !== expected_status(INSTANCES - 1 - position)) begin
        error($sformatf("instance %0d: BIST_STATUS %h, expected %h", INSTANCES - 1 - position, status,
                        expected_status(INSTANCES - 1 - position)));
      end
    end
    dhe_fault_pkg::stuck_enable = 1'b0;

    // Release, then every status clears
    set_requests(1'b0);
    load_all(IR_BIST_STATUS);
    scan(1'b0, STATUS_BITS * INSTANCES, '0, captured);
    if (captured[STATUS_BITS * INSTANCES - 1:0] !== '0) begin
      error("BIST_STATUS not clear after the requests fell");
    end
    verdict();
  end

endmodule
