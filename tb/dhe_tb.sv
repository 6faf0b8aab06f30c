`timescale 1ns/1ps
// Self-checking bench of dhe against the model's cases, with the register port, TAP and BIST
module dhe_tb;

  import dhe_tb_report::*;

  localparam realtime SAMPLE_LEAD = 0.02;
  localparam realtime CFG_HALF_PERIOD = 5.0;
  localparam realtime WATCHDOG = 1_000_000.0;

  // After rst_n the SRAM enables stay off for 16 cycles, then the histograms clear for 128
  localparam int CLEAR_CYCLES = 144;
  localparam int HEADER_LIMIT = 2048;

  // n blocks of at most k tokens are taken within n * max(k, 2,048) + 4,096 cycles
  localparam int SHORT_BLOCK_CYCLES = 2048;
  localparam int SHORT_RUN_CYCLES = 4096;
  localparam int BIST_POLLS = 2000;
  localparam int HELD_POLLS = 12;
  localparam int TAP_BITS = 2048;
  localparam int WORD_TOKENS = 8;

  // cfg_clk cycles that clk stays stopped after cfg_rst_n is released, past the front end's reset
  // and acknowledge synchronizers
  localparam int CFG_STOPPED_CYCLES = 10;

  // cfg_clk cycles that a request waits for a stopped clk
  localparam int HELD_REQUEST_CYCLES = 4;

  // cfg_clk cycles that clk stays stopped behind a request made at once after cfg_rst_n
  localparam int CFG_RESTART_CYCLES = 30;

  // cfg_clk cycles that a register access may wait for a reset's histogram clear
  localparam int CLEAR_ACK_CYCLES = 60;

  // Tokens taken at full rate before an encoder reset is requested in traffic. Block 0 is then
  // coded, or its header fills the stalled output, and block 1 still takes tokens.
  localparam int RESET_TOKENS = 6200;
  localparam int RESET_ATTEMPTS = 12;

  // s_axis_tready rises this long after a reset: the synchronizer, the SRAM hold, the histogram
  // clear and the registered flags
  localparam int READY_CYCLES = CLEAR_CYCLES + 16;

  // The header's last bits can wait in the packer for the block's code tables and for a full beat,
  // so the latency at the ports may exceed the header time counted inside by up to this much.
  localparam int HEADER_WAIT = 256;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;
  localparam logic [7:0] REG_TOKENS_IN = 8'h04;
  localparam logic [7:0] REG_BLOCKS_OUT = 8'h05;
  localparam logic [7:0] REG_BYTES_OUT = 8'h06;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h07;
  localparam logic [7:0] REG_HEADER_LAST = 8'h08;
  localparam logic [7:0] REG_HEADER_MAX = 8'h09;
  localparam logic [7:0] REG_BLOCK_LIMIT = 8'h0a;
  localparam logic [31:0] ID_VALUE = 32'h4448_4502;
  localparam logic [31:0] LIMIT_RESET = 32'd4096;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h0000_0005;
  localparam logic [31:0] STATUS_BIST_HOLD = 32'h0000_0004;
  localparam logic [31:0] STATUS_BIST_CLEARING = 32'h0000_0007;

  // The integration notes' BIST procedure waits this long after the Update-DR of BIST_RUN, on an
  // idle encoder, and then reads BIST_STATUS once
  localparam int PROCEDURE_CLK_CYCLES = 4000;
  localparam int PROCEDURE_TCK_CYCLES = 8;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_0001;
  localparam logic [15:0] TEST_SETUP_RESET = 16'h03ff;

  // A tms walk over all 32 arcs of the controller, from Run-Test/Idle back to it with tdi low, and
  // the tdo that the standard gives along it. The first Update-IR follows no shift, so it selects the
  // captured 0001 (IDCODE), whose bit 0 is the first one in the DR scan that follows. The second IR
  // scan shifts the captured 0001 out and zeros in, which leaves code 0000 (BYPASS).
  localparam logic [63:0] WALK_PATH = 64'h064a_6f65_d476;
  localparam int WALK_STEPS = 44;
  localparam logic [63:0] WALK_TDO = 64'h0002_0000_0200;

  // Ports
  logic        clk;
  logic        sample;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  dhe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dhe_tb_streams u_streams (
    .clk           (clk),
    .sample        (sample),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  dhe_tb_cfg_host u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack)
  );

  dhe_tb_tap_host u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // Encoder clock with a sampling strobe just ahead of each rising edge. Clearing clk_enable
  // leaves out whole pulses, strobe included, so clk stops low and restarts in its old phase.
  bit clk_enable = 1'b1;

  initial begin
    real period;
    bit pulse;
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    if (period < 0.2) begin
      fatal($sformatf("period_ns %f is too short for the sampling strobe", period));
    end
    clk = 1'b0;
    sample = 1'b0;
    #(0.31);
    forever begin
      #(period / 2.0 - SAMPLE_LEAD);
      pulse = clk_enable;
      sample = pulse;
      #(SAMPLE_LEAD);
      clk = pulse;
      sample = 1'b0;
      #(period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(2.37);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PERIOD) cfg_clk = 1'b0;
      #(CFG_HALF_PERIOD);
    end
  end

  // Power-up with every domain in reset
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    #(WATCHDOG);
    fatal("watchdog: the run did not end");
  end

  // Bench state
  int release_cycle;
  int span_bound;
  int latency_floor;
  int last_floor;
  logic [3:0] instruction;
  logic bist_request;
  bit port_held = 1'b0;

  // BLOCK_LIMIT as written, and the writes since logging started
  logic [31:0] limit_now = LIMIT_RESET;
  logic [31:0] logged_limit;
  realtime write_request [$];
  realtime write_acknowledge [$];
  logic [31:0] write_result [$];

  realtime request_rise;
  realtime acknowledge_rise;
  int acknowledge_tokens;

  always @(posedge cfg_req) begin
    request_rise = $realtime;
  end

  always @(posedge cfg_ack) begin
    acknowledge_rise = $realtime;
    acknowledge_tokens = u_streams.log_count;
  end

  // Once the TAP has seen a BIST run, the token port stays held until the request falls
  always @(posedge sample) begin
    if (port_held && s_axis_tready !== 1'b0) begin
      error($sformatf("s_axis_tready %b while a BIST run holds the token port", s_axis_tready));
      port_held = 1'b0;
    end
  end

  // Register helpers
  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_cfg.read(address, value);
    if (value !== expected) begin
      error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  function automatic void check_within(input logic [31:0] value, input int low, input int high, input string what);
    if ($isunknown(value) || value < low || value > high) begin
      error($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
    end
  endfunction

  task automatic expect_register_within(input logic [7:0] address, input int low, input int high, input string what);
    logic [31:0] value;
    u_cfg.read(address, value);
    check_within(value, low, high, what);
  endtask

  task automatic clear_counters();
    u_cfg.write(REG_CONTROL, 32'h1);
    u_streams.clear_totals();
    span_bound = 0;
    latency_floor = 0;
  endtask

  // Counters against the traffic since the last clear, after it has drained
  task automatic check_counters(input string what, input int blocks);
    expect_register(REG_TOKENS_IN, u_streams.tokens_taken, {what, ", TOKENS_IN"});
    expect_register(REG_BLOCKS_OUT, blocks, {what, ", BLOCKS_OUT"});
    expect_register(REG_BYTES_OUT, u_streams.bytes_taken, {what, ", BYTES_OUT"});
    expect_register(REG_STALL_CYCLES, u_streams.stall_cycles, {what, ", STALL_CYCLES"});
    expect_register(REG_STATUS, STATUS_IDLE, {what, ", STATUS"});
    check_header_registers(what);
  endtask

  // The header time counted inside lies between the block's last token and the beat holding
  // the header's end, so the case's stamps bound it from above. In unstalled cases the latency at
  // the ports, less HEADER_WAIT, bounds it from below.
  task automatic check_header_registers(input string what);
    logic [31:0] last;
    logic [31:0] largest;
    int bound;
    bound = u_streams.header_span(u_streams.block_count - 1);
    u_cfg.read(REG_HEADER_LAST, last);
    u_cfg.read(REG_HEADER_MAX, largest);
    if ($isunknown({last, largest}) || last == 0 || last > bound || largest < last || largest > span_bound) begin
      error($sformatf("%s: HEADER_LAST %0d and HEADER_MAX %0d against a last block bound of %0d and a bound of %0d",
                      what, last, largest, bound, span_bound));
    end
    if (!$isunknown({last, largest}) && (int'(last) < last_floor || int'(largest) < latency_floor)) begin
      error($sformatf("%s: HEADER_LAST %0d and HEADER_MAX %0d below the latencies at the ports less %0d cycles, %0d and %0d",
                      what, last, largest, HEADER_WAIT, last_floor, latency_floor));
    end
  endtask

  // TAP helpers
  task automatic load_instruction(input logic [3:0] code);
    logic [TAP_BITS-1:0] captured;
    u_tap.scan(1'b1, 4, TAP_BITS'(code), 0, captured);
    if (captured[3:0] !== 4'b0001) begin
      error($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
    end
    instruction = code;
  endtask

  task automatic select_instruction(input logic [3:0] code);
    if (instruction !== code) begin
      load_instruction(code);
    end
  endtask

  task automatic scan_data(input int length, input logic [TAP_BITS-1:0] data, output logic [TAP_BITS-1:0] captured);
    u_tap.scan(1'b0, length, data, 0, captured);
  endtask

  task automatic after_tap_reset();
    instruction = IR_IDCODE;
    bist_request = 1'b0;
  endtask

  task automatic expect_idcode(input string what);
    logic [TAP_BITS-1:0] captured;
    scan_data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("%s: IDCODE reads %h", what, captured[31:0]));
    end
  endtask

  task automatic write_test_setup(input logic [15:0] value, input logic [15:0] expected, input string what);
    logic [TAP_BITS-1:0] captured;
    select_instruction(IR_TEST_SETUP);
    scan_data(16, TAP_BITS'(value), captured);
    if (captured[15:0] !== expected) begin
      error($sformatf("%s: TEST_SETUP captured %h, expected %h", what, captured[15:0], expected));
    end
  endtask

  task automatic check_bypass(input string what);
    logic [TAP_BITS-1:0] captured;
    logic [15:0] pattern;
    pattern = 16'b1011_0010_1110_0101;
    scan_data(17, TAP_BITS'(pattern), captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== pattern) begin
      error($sformatf("%s: a one-bit bypass should give %h after a 0, got %h", what, pattern, captured[16:0]));
    end
  endtask

  // A data register shifted 8 bits past its length must return the first 8 bits shifted in.
  // The register is left holding value.
  task automatic check_length(input int length, input logic [TAP_BITS-1:0] value, input string what);
    logic [TAP_BITS-1:0] data;
    logic [TAP_BITS-1:0] captured;
    data = (value << 8) | TAP_BITS'(8'ha5);
    scan_data(length + 8, data, captured);
    if (captured[length +: 8] !== 8'ha5) begin
      error($sformatf("%s: %0d-bit register passed %h for a5", what, length, captured[length +: 8]));
    end
  endtask

  // BIST helpers
  task automatic set_bist_request(input logic value);
    logic [TAP_BITS-1:0] captured;
    if (!value) begin
      port_held = 1'b0;
    end
    select_instruction(IR_BIST_RUN);
    scan_data(1, TAP_BITS'(value), captured);
    if (captured[0] !== bist_request) begin
      error($sformatf("BIST_RUN captured %b, expected %b", captured[0], bist_request));
    end
    bist_request = value;
  endtask

  task automatic read_bist_status(output logic [103:0] status);
    logic [TAP_BITS-1:0] captured;
    select_instruction(IR_BIST_STATUS);
    scan_data(104, '0, captured);
    status = captured[103:0];
  endtask

  // Short captures of waiting, running and done until the wanted bit is set
  task automatic wait_bist_state(input int state_bit, input string what);
    logic [TAP_BITS-1:0] captured;
    select_instruction(IR_BIST_STATUS);
    for (int poll = 0; ; poll++) begin
      scan_data(3, '0, captured);
      if ($countones(captured[2:0]) > 1 || $isunknown(captured[2:0])) begin
        error($sformatf("%s: BIST state bits %b", what, captured[2:0]));
      end
      if (captured[2:0] !== 3'b000 && bist_request) begin
        port_held = 1'b1;
      end
      if (captured[state_bit] === 1'b1) begin
        break;
      end
      if (state_bit == 1 && captured[2] === 1'b1) begin
        fatal($sformatf("%s: BIST done before it was seen running", what));
      end
      if (poll > BIST_POLLS) begin
        fatal($sformatf("%s: BIST state bit %0d not set after %0d captures", what, state_bit, BIST_POLLS));
      end
    end
  endtask

  function automatic void check_bist_status(input logic [103:0] status, input logic [9:0] enabled, input int faulty,
                                            input int address, input string what);
    logic [103:0] expected;
    expected = '0;
    expected[2] = 1'b1;
    expected[13:4] = enabled;
    if (faulty >= 0 && enabled[faulty]) begin
      expected[3] = 1'b1;
      expected[14 + faulty] = 1'b1;
      expected[24 + 8 * faulty +: 8] = 8'(address);
    end
    if (status !== expected) begin
      error($sformatf("%s: BIST_STATUS state %b fail %b done %b fail %b addresses %h, expected %b %b %b %b %h", what,
                      status[2:0], status[3], status[13:4], status[23:14], status[103:24],
                      expected[2:0], expected[3], expected[13:4], expected[23:14], expected[103:24]));
    end
  endfunction

  // One BIST run from request to release, with its results checked
  task automatic bist_once(input logic [9:0] enabled, input int faulty, input int address, input string what);
    set_bist_request(1'b1);
    complete_bist(enabled, faulty, address, what);
  endtask

  task automatic complete_bist(input logic [9:0] enabled, input int faulty, input int address, input string what);
    logic [103:0] status;
    wait_bist_state(2, what);
    read_bist_status(status);
    check_bist_status(status, enabled, faulty, address, what);
    expect_register(REG_STATUS, STATUS_BIST_DONE, {what, ", STATUS at done"});
    set_bist_request(1'b0);
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("%s: BIST_STATUS %h after the request fell", what, status));
    end
  endtask

  // TRST* with tck stopped while March C- runs
  task automatic run_bist_abort(input string what);
    logic [103:0] status;
    set_bist_request(1'b1);
    wait_bist_state(1, what);
    port_held = 1'b0;
    u_tap.reset_by_trst(1'b1, 60.0);
    after_tap_reset();
    u_tap.idle(1);
    expect_idcode({what, ", after TRST*"});
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("%s: BIST_STATUS %h after TRST*", what, status));
    end
    write_test_setup(TEST_SETUP_RESET, TEST_SETUP_RESET, {what, ", after TRST*"});
  endtask

  // The integration notes' procedure, on an idle encoder: no polling, one capture after the wait
  task automatic bist_procedure(input logic [9:0] enabled, input int faulty, input int address, input string what);
    logic [103:0] status;
    set_bist_request(1'b1);
    repeat (PROCEDURE_CLK_CYCLES) @(posedge clk);
    u_tap.idle(PROCEDURE_TCK_CYCLES);
    read_bist_status(status);
    check_bist_status(status, enabled, faulty, address, {what, ", read once after the procedure's wait"});
    complete_bist(enabled, faulty, address, what);
  endtask

  // STATUS polled through a run on an idle encoder: bist_hold throughout, and clearing seen once
  task automatic bist_watching_status(input string what);
    logic [31:0] value;
    bit finished;
    bit cleared;
    finished = 1'b0;
    cleared = 1'b0;
    set_bist_request(1'b1);
    fork
      begin
        wait_bist_state(2, what);
        finished = 1'b1;
      end
      while (!finished) begin
        u_cfg.read(REG_STATUS, value);
        if (value !== STATUS_BIST_DONE && value !== STATUS_BIST_CLEARING) begin
          error($sformatf("%s: STATUS reads %h in the run", what, value));
        end
        cleared |= value[1];
      end
    join
    if (!cleared) begin
      error($sformatf("%s: STATUS never showed the histogram clear", what));
    end
    complete_bist(10'h3ff, -1, 0, what);
  endtask

  // rst_n while March C- runs stops the run, and the request that is still high starts no other
  task automatic run_bist_reset();
    logic [103:0] status;
    set_bist_request(1'b1);
    wait_bist_state(1, "rst_n during BIST");
    pulse_rst_n();
    check_clear_time("rst_n during BIST");
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("BIST_STATUS %h after rst_n stopped the run", status));
    end
    run_stream("after_reset", 0, 100);
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("BIST_STATUS %h after a case with the request still high", status));
    end
    set_bist_request(1'b0);
    bist_once(10'h3ff, -1, 0, "BIST after rst_n stopped one");
  endtask

  // BIST_RUN loaded with 0 while March C- runs and with 1 in the next scan. The aborted run still
  // holds the SRAM enables and clears the histograms, for at least CLEAR_CYCLES, so the request
  // rises again before the sequencer is idle, and the new run must start from that edge.
  task automatic bist_restart(input string what);
    logic [103:0] status;
    int fallen;
    set_bist_request(1'b1);
    wait_bist_state(1, what);
    set_bist_request(1'b0);
    fallen = u_streams.cycle;
    set_bist_request(1'b1);
    if (u_streams.cycle - fallen >= CLEAR_CYCLES) begin
      fatal($sformatf("%s: BIST_RUN rose again %0d cycles after it fell, too late for the aborted run", what,
                      u_streams.cycle - fallen));
    end
    repeat (PROCEDURE_CLK_CYCLES) @(posedge clk);
    u_tap.idle(PROCEDURE_TCK_CYCLES);
    read_bist_status(status);
    check_bist_status(status, 10'h3ff, -1, 0, {what, ", read once after the procedure's wait"});
    if (status[2] === 1'b1) begin
      complete_bist(10'h3ff, -1, 0, what);
    end else begin
      set_bist_request(1'b0);
    end
  endtask

  task automatic inject_fault(input string instance_name, input int address, input int bit_index, input bit value);
    dhe_fault_pkg::stuck_instance = instance_name;
    dhe_fault_pkg::stuck_address = address;
    dhe_fault_pkg::stuck_bit = bit_index;
    dhe_fault_pkg::stuck_value = value;
    dhe_fault_pkg::stuck_enable = 1'b1;
  endtask

  task automatic remove_fault();
    dhe_fault_pkg::stuck_enable = 1'b0;
  endtask

  // BLOCK_LIMIT helpers
  function automatic logic [31:0] written_limit(input logic [31:0] current, input logic [31:0] value);
    return (value >= 1 && value <= LIMIT_RESET) ? value : current;
  endfunction

  task automatic limit_write(input logic [31:0] value);
    u_cfg.write(REG_BLOCK_LIMIT, value);
    limit_now = written_limit(limit_now, value);
    write_request.push_back(request_rise);
    write_acknowledge.push_back(acknowledge_rise);
    write_result.push_back(limit_now);
  endtask

  // A case with a limits file. Its writes are made while the source holds the token that follows
  // them, so every block takes a known limit. With preset the bench has already written the
  // case's first limit before a reset or a BIST run, and it is read back instead of written.
  task automatic start_limit_case(input string name, input int gaps, input int ready, input bit preset);
    logic [31:0] expected;
    int entry;
    u_streams.load_case(name);
    if (u_streams.limit_count == 0) begin
      fatal($sformatf("case %s has no limits file", name));
    end
    entry = 0;
    if (preset) begin
      expected = limit_now;
      for (; entry < u_streams.limit_count && u_streams.limit_token(entry) == 0; entry++) begin
        expected = written_limit(expected, u_streams.limit_value(entry));
      end
      expect_register(REG_BLOCK_LIMIT, expected, {"BLOCK_LIMIT before case ", name});
      limit_now = expected;
    end
    u_streams.hold_at = entry < u_streams.limit_count ? u_streams.limit_token(entry) : -1;
    wait_ready();
    u_streams.start_case(gaps, ready);
    fork
      play_limit_writes(entry);
    join_none
  endtask

  task automatic play_limit_writes(input int first);
    for (int entry = first; entry < u_streams.limit_count; entry++) begin
      wait (u_streams.next_token == u_streams.hold_at);
      limit_write(u_streams.limit_value(entry));
      u_streams.hold_at = entry + 1 < u_streams.limit_count ? u_streams.limit_token(entry + 1) : -1;
    end
  endtask

  // Decoded runs. Their block boundaries depend on when a write lands, so the output is decoded
  // and every block is held to the limits that the write window allows for its first token.
  task automatic start_decoded();
    logic [31:0] status;
    int polls;
    wait_ready();
    polls = 0;
    do begin
      u_cfg.read(REG_STATUS, status);
      polls++;
    end while ((status !== STATUS_IDLE || m_axis_tvalid !== 1'b0) && polls < 1000);
    if (status !== STATUS_IDLE || u_streams.stream_open) begin
      fatal($sformatf("STATUS %h and a stream open before a decoded run", status));
    end
    logged_limit = limit_now;
    write_request.delete();
    write_acknowledge.delete();
    write_result.delete();
    u_streams.start_log();
  endtask

  // The open stream ends on one more token with tlast, and the check waits for its last beat. The
  // token on the bus may still be taken at the next edge, so the source stops a cycle before the
  // last token, or that take would count as the last one.
  task automatic finish_decoded(input string what);
    u_streams.stop_source();
    @(negedge clk);
    u_streams.filler_end_permille = 0;
    u_streams.filler_gap_percent = 0;
    u_streams.send_filler(1, 1'b1);
    for (int count = 0; u_streams.capture_streams != u_streams.log_streams; count++) begin
      @(negedge clk);
      if (count > 200000) begin
        fatal($sformatf("%s: %0d of %0d streams ended on m_axis", what, u_streams.capture_streams,
                        u_streams.log_streams));
      end
    end
    u_streams.logging = 1'b0;
    decode_what = what;
    decode_pending = 1'b1;
    wait (!decode_pending);
  endtask

  // Checks of decoded runs, served by a single process so that the decoder's code exists once
  bit decode_pending = 1'b0;
  string decode_what;

  initial begin
    forever begin
      wait (decode_pending);
      check_decoded(decode_what);
      decode_pending = 1'b0;
    end
  end

  task automatic check_decoded(input string what);
    logic [72:0] beat;
    logic [31:0] low;
    logic [31:0] high;
    int beat_index;
    int first;
    int last;
    int count;
    int windows;
    realtime taken;
    bit fits;

    // Streams
    dhe_tb_inflate::clear();
    beat_index = 0;
    while (beat_index < u_streams.capture_count) begin
      dhe_tb_inflate::stream_bytes.delete();
      do begin
        beat = u_streams.capture_beat[beat_index];
        if (!beat[72] && beat[71:64] != 8'hff
            || !(beat[71:64] inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff})) begin
          error($sformatf("%s: beat %0d has tkeep %h and tlast %b", what, beat_index, beat[71:64], beat[72]));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (beat[64 + lane]) begin
            dhe_tb_inflate::stream_bytes.push_back(beat[8 * lane +: 8]);
          end
        end
        beat_index++;
      end while (!beat[72] && beat_index < u_streams.capture_count);
      if (!beat[72]) begin
        error($sformatf("%s: the output ends without tlast", what));
        return;
      end
      if (!dhe_tb_inflate::read_stream()) begin
        error($sformatf("%s: the stream that ends at beat %0d does not decode: %s", what, beat_index - 1,
                        dhe_tb_inflate::fault));
        return;
      end
    end

    // Tokens
    if (dhe_tb_inflate::tokens.size() != u_streams.log_count) begin
      error($sformatf("%s: %0d tokens decoded, %0d taken", what, dhe_tb_inflate::tokens.size(), u_streams.log_count));
      return;
    end
    for (int index = 0; index < u_streams.log_count; index++) begin
      if (dhe_tb_inflate::tokens[index] !== dhe_tb_inflate::significant(u_streams.log_token[index][31:0])) begin
        error($sformatf("%s: token %0d decodes to %h, %h was taken", what, index, dhe_tb_inflate::tokens[index],
                        u_streams.log_token[index][31:0]));
        return;
      end
    end

    // Blocks against the limits that their first tokens may have taken
    first = 0;
    windows = 0;
    foreach (dhe_tb_inflate::block_tokens[block]) begin
      count = dhe_tb_inflate::block_tokens[block];
      last = first + count - 1;
      if (count == 0) begin
        error($sformatf("%s: block %0d holds no token", what, block));
        return;
      end
      for (int index = first; index < last; index++) begin
        if (u_streams.log_token[index][32]) begin
          error($sformatf("%s: block %0d goes on past token %0d, which has tlast", what, block, index));
          return;
        end
      end
      if (u_streams.log_token[last][32] !== dhe_tb_inflate::block_final[block]) begin
        error($sformatf("%s: block %0d has BFINAL %b and its last token %0d tlast %b", what, block,
                        dhe_tb_inflate::block_final[block], last, u_streams.log_token[last][32]));
      end

      // Old limit before cfg_req rises, new one after cfg_ack rises
      taken = u_streams.log_time[first] + SAMPLE_LEAD;
      low = logged_limit;
      high = logged_limit;
      foreach (write_result[entry]) begin
        if (taken > write_acknowledge[entry]) begin
          low = write_result[entry];
          high = write_result[entry];
        end else begin
          if (taken > write_request[entry]) begin
            high = write_result[entry];
          end
          break;
        end
      end
      windows += low != high;
      fits = dhe_tb_inflate::block_final[block] ? (count <= low || count <= high) : (count == low || count == high);
      if (!fits) begin
        error($sformatf("%s: block %0d of tokens %0d to %0d holds %0d (BFINAL %b), and its first token allows a limit of %0d or %0d",
                        what, block, first, last, count, dhe_tb_inflate::block_final[block], low, high));
      end
      first = last + 1;
    end
    $display("%s: %0d tokens in %0d blocks decoded, %0d writes, %0d blocks started inside a write",
             what, u_streams.log_count, dhe_tb_inflate::block_tokens.size(), write_result.size(), windows);
  endtask

  // Resets
  task automatic power_up();
    repeat (6) @(negedge cfg_clk);
    u_streams.in_reset = 1'b1;
    if (cfg_ack !== 1'b0 || tdo_en !== 1'b0) begin
      error($sformatf("cfg_ack %b and tdo_en %b in reset", cfg_ack, tdo_en));
    end
    @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b1;
    u_cfg.armed = 1'b1;
    u_tap.release_trst();
    u_tap.armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    u_streams.in_reset = 1'b0;
    u_streams.armed = 1'b1;
    mark_release();
    u_tap.idle(1);
    after_tap_reset();
  endtask

  task automatic pulse_rst_n();
    port_held = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    u_streams.in_reset = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    u_streams.in_reset = 1'b0;
    mark_release();
  endtask

  task automatic mark_release();
    release_cycle = u_streams.cycle;
    u_streams.ready_seen = 1'b0;
    u_streams.clear_totals();
    span_bound = 0;
    latency_floor = 0;
  endtask

  task automatic wait_ready();
    for (int count = 0; s_axis_tready !== 1'b1; count++) begin
      @(posedge sample);
      if (count > 4 * CLEAR_CYCLES + 1000) begin
        fatal("s_axis_tready did not rise");
      end
    end
  endtask

  task automatic check_clear_time(input string what);
    for (int count = 0; !u_streams.ready_seen; count++) begin
      @(negedge clk);
      if (count > 4 * CLEAR_CYCLES + 1000) begin
        fatal($sformatf("%s: s_axis_tready did not rise", what));
      end
    end
    if (u_streams.ready_rise_cycle - release_cycle < CLEAR_CYCLES) begin
      error($sformatf("%s: s_axis_tready rose %0d cycles after rst_n, before the histogram clear could end",
                      what, u_streams.ready_rise_cycle - release_cycle));
    end
  endtask

  // Cases
  task automatic start_case(input string name, input int gaps, input int ready);
    u_streams.load_case(name);
    wait_ready();
    u_streams.start_case(gaps, ready);
  endtask

  task automatic finish_case();
    wait (u_streams.complete);
    repeat (64) @(posedge sample);
    u_streams.stop_source();
    $display("case %s: %0d tokens, %0d beats and %0d blocks", u_streams.case_name, u_streams.token_count,
             u_streams.beat_count, u_streams.block_count);
    if (u_streams.worst_span() > span_bound) begin
      span_bound = u_streams.worst_span();
    end
    last_floor = 0;
  endtask

  task automatic run_case(input string name, input int gaps, input int ready);
    start_case(name, gaps, ready);
    finish_case();
  endtask

  // Header bound and short-block bound, for runs at full rate with no stall
  task automatic check_unstalled_case();
    int worst;
    u_streams.check_headers();
    u_streams.check_short_block_bound();
    u_streams.check_token_pace();
    worst = -1;
    for (int block = 0; block < u_streams.block_count; block++) begin
      if (u_streams.header_beat_own(block) && u_streams.header_latency(block) > worst) begin
        worst = u_streams.header_latency(block);
      end
    end
    if (worst - HEADER_WAIT > latency_floor) begin
      latency_floor = worst - HEADER_WAIT;
    end
    last_floor = u_streams.header_latency(u_streams.block_count - 1) - HEADER_WAIT;
  endtask

  // Shortly after the first and the second block close, their end-of-block codes are still a
  // header time and a block's coding away, while the third block is open.
  task automatic check_blocks_in_flight();
    if (u_streams.block_count < 3 || u_streams.block_last_token(0) != 4095 || !u_streams.block_follows(1)
        || u_streams.block_last_token(1) > 4095 + 2048 || u_streams.block_follows(2)
        || u_streams.block_last_token(2) < u_streams.block_last_token(1) + 400) begin
      fatal("the workload case does not start with a full block, a stream-ending block and a long one");
    end
    wait (u_streams.tokens_taken >= u_streams.block_last_token(0) + 100);
    expect_register(REG_STATUS, 32'h10, "STATUS with one block in flight");
    wait (u_streams.tokens_taken >= u_streams.block_last_token(1) + 100);
    expect_register(REG_STATUS, 32'h20, "STATUS with two blocks in flight");
    expect_register(REG_BLOCKS_OUT, 32'h0, "BLOCKS_OUT before the first end-of-block code");
  endtask

  // Runs
  task automatic run_workload();
    int cycles;
    int worst;
    int worst_block;
    start_case("workload", 0, 100);
    fork
      finish_case();
      check_blocks_in_flight();
    join
    cycles = u_streams.intake_cycles();
    worst = u_streams.worst_header(worst_block);
    $display("FIGURE tokens_per_cycle %0.4f", real'(u_streams.token_count) / real'(cycles));
    $display("FIGURE header_cycles %0d", worst);
    // Window of full-rate intake, over which sign-off takes the power
    $display("FIGURE steady_from_ns %0.1f", u_streams.first_taken_time);
    $display("FIGURE steady_to_ns %0.1f", u_streams.last_taken_time);
    if (u_streams.token_count < cycles) begin
      error($sformatf("workload: %0d tokens took %0d cycles", u_streams.token_count, cycles));
    end
    if (worst > HEADER_LIMIT) begin
      error($sformatf("workload: header latency %0d cycles at block %0d", worst, worst_block));
    end
    check_unstalled_case();
    check_counters("workload", u_streams.block_count);
  endtask

  task automatic run_stream(input string name, input int gaps, input int ready);
    run_case(name, gaps, ready);
    if (gaps == 0 && ready == 100) begin
      check_unstalled_case();
    end
    check_counters(name, u_streams.block_count);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    logic [7:0] unmapped [10];
    int tokens_before;
    int bytes_before;
    int tokens_after;
    int bytes_after;
    int ended_before;
    bit open_before;

    // Identity, scratch and control
    expect_register(REG_ID, ID_VALUE, "ID");
    patterns = '{32'h0000_0000, 32'hffff_ffff, 32'ha5c3_5a3c, 32'h0123_4567};
    foreach (patterns[index]) begin
      u_cfg.write(REG_SCRATCH, patterns[index]);
      expect_register(REG_SCRATCH, patterns[index], "SCRATCH");
    end
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    u_cfg.write(REG_CONTROL, 32'hffff_fffe);
    expect_register(REG_CONTROL, 32'h0, "CONTROL after a write");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after reset");
    for (logic [7:0] address = REG_TOKENS_IN; address <= REG_STALL_CYCLES; address++) begin
      expect_register(address, 32'h0, "counter after reset");
    end
    expect_register(REG_HEADER_MAX, 32'h0, "HEADER_MAX after reset");

    // Unmapped and read-only addresses write nothing
    unmapped = '{8'h0b, 8'h0c, 8'h0f, 8'h10, 8'h21, 8'h42, 8'h7f, 8'h80, 8'h83, 8'hff};
    foreach (unmapped[index]) begin
      u_cfg.write(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'h0, "unmapped address");
    end
    u_cfg.write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    for (logic [7:0] address = REG_STATUS; address <= REG_HEADER_MAX; address++) begin
      if (address != REG_SCRATCH) begin
        u_cfg.write(address, 32'hffff_ffff);
      end
    end
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after a write");
    for (logic [7:0] address = REG_TOKENS_IN; address <= REG_STALL_CYCLES; address++) begin
      expect_register(address, 32'h0, "counter after a write");
    end
    expect_register(REG_HEADER_MAX, 32'h0, "HEADER_MAX after a write");
    expect_register(REG_SCRATCH, 32'h0123_4567, "SCRATCH after writes elsewhere");

    // Reads meet counter events under back-pressure
    start_case("random", 0, 50);
    while (!u_streams.complete) begin
      tokens_before = u_streams.tokens_taken;
      u_cfg.read(REG_TOKENS_IN, value);
      check_within(value, tokens_before, u_streams.tokens_taken, "TOKENS_IN in traffic");
      bytes_before = u_streams.bytes_taken;
      u_cfg.read(REG_BYTES_OUT, value);
      check_within(value, bytes_before, u_streams.bytes_taken, "BYTES_OUT in traffic");
      tokens_before = u_streams.stall_cycles;
      u_cfg.read(REG_STALL_CYCLES, value);
      check_within(value, tokens_before, u_streams.stall_cycles, "STALL_CYCLES in traffic");
      open_before = u_streams.stream_open;
      ended_before = u_streams.streams_ended;
      u_cfg.read(REG_STATUS, value);
      if ($isunknown(value) || (value & ~32'h71) != 0
          || (open_before && u_streams.stream_open && ended_before == u_streams.streams_ended && value[0])) begin
        error($sformatf("STATUS in traffic reads %h", value));
      end
    end
    finish_case();
    check_counters("random with back-pressure", u_streams.block_count);

    // COUNT_CLEAR meets counter events at full rate
    start_case("sparse", 0, 100);
    wait (u_streams.next_token >= u_streams.token_count / 2);
    tokens_before = u_streams.tokens_taken;
    bytes_before = u_streams.bytes_taken;
    u_cfg.write(REG_CONTROL, 32'h1);
    tokens_after = u_streams.tokens_taken;
    bytes_after = u_streams.bytes_taken;
    finish_case();
    check_unstalled_case();
    expect_register_within(REG_TOKENS_IN, u_streams.tokens_taken - tokens_after, u_streams.tokens_taken - tokens_before,
                           "TOKENS_IN after a clear in traffic");
    expect_register_within(REG_BYTES_OUT, u_streams.bytes_taken - bytes_after, u_streams.bytes_taken - bytes_before,
                           "BYTES_OUT after a clear in traffic");
    expect_register_within(REG_BLOCKS_OUT, 0, u_streams.block_count, "BLOCKS_OUT after a clear in traffic");
    expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES with no stall");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after COUNT_CLEAR");

    // COUNT_CLEAR at rest
    clear_counters();
    for (logic [7:0] address = REG_TOKENS_IN; address <= REG_STALL_CYCLES; address++) begin
      expect_register(address, 32'h0, "counter after COUNT_CLEAR");
    end
    expect_register(REG_HEADER_MAX, 32'h0, "HEADER_MAX after COUNT_CLEAR");
    expect_register(REG_SCRATCH, 32'h0123_4567, "SCRATCH after traffic");

    // Exact counts at full rate
    run_stream("after_reset", 0, 100);

    run_limit_register();
    run_limit_writes();
    read_through_rst_n();
  endtask

  // A read of ID meets rst_n at every clk cycle of its handshake. The read is performed before the
  // reset or after the clear, and must return ID either way.
  task automatic read_through_rst_n();
    logic [31:0] value;
    bit done;
    for (int fall = 0; fall < 40; fall++) begin
      fork
        u_cfg.access(1'b0, REG_ID, '0, CLEAR_ACK_CYCLES, value, done);
        begin
          @(posedge cfg_req);
          repeat (fall) @(negedge clk);
          @(negedge clk);
          rst_n = 1'b0;
          for (int low = 1; low < 2 + fall % 20; low++) begin
            @(negedge clk);
            u_streams.in_reset = low >= 4;
          end
          @(negedge clk);
          rst_n = 1'b1;
          u_streams.in_reset = 1'b0;
          mark_release();
        end
      join
      if (value !== ID_VALUE) begin
        error($sformatf("ID reads %h with rst_n falling %0d clk cycles after cfg_req, for %0d cycles",
                        value, fall, 2 + fall % 20));
      end

      // A short reset can end before s_axis_tready has fallen
      repeat (4) @(negedge clk);
      wait_ready();
    end
    limit_now = LIMIT_RESET;
  endtask

  // BLOCK_LIMIT as a register, with every bit of 12:0 set and cleared, the writes it must ignore
  // and writes to its neighbours
  task automatic run_limit_register();
    logic [31:0] taken [8];
    logic [31:0] ignored [11];
    logic [7:0] neighbours [8];
    logic [40:0] held [8];
    logic [31:0] value;
    bit done;

    expect_register(REG_BLOCK_LIMIT, LIMIT_RESET, "BLOCK_LIMIT before any write");
    taken = '{32'd1, 32'h0fff, 32'h1000, 32'h0aaa, 32'h0555, 32'h0800, 32'd2, 32'd7};
    foreach (taken[index]) begin
      limit_write(taken[index]);
      expect_register(REG_BLOCK_LIMIT, taken[index], $sformatf("BLOCK_LIMIT after a write of %0d", taken[index]));
    end

    // Out of range, each of which would give another limit from its low bits
    ignored = '{32'h0000_0000, 32'h0000_1001, 32'h0000_1002, 32'h0000_1010, 32'h0000_1100, 32'h0000_1800,
                32'h0000_1fff, 32'h0000_3000, 32'hffff_e001, 32'h8000_0009, 32'hffff_ffff};
    foreach (ignored[index]) begin
      limit_write(ignored[index]);
      expect_register(REG_BLOCK_LIMIT, 32'd7, $sformatf("BLOCK_LIMIT after a write of %h", ignored[index]));
    end
    for (int bit_index = 13; bit_index < 32; bit_index++) begin
      limit_write((32'd1 << bit_index) | 32'd5);
      expect_register(REG_BLOCK_LIMIT, 32'd7, $sformatf("BLOCK_LIMIT after a write with bit %0d set", bit_index));
    end

    // Other registers and addresses one bit away
    u_cfg.write(REG_SCRATCH, 32'd5);
    expect_register(REG_BLOCK_LIMIT, 32'd7, "BLOCK_LIMIT after a SCRATCH write");
    limit_write(32'd9);
    expect_register(REG_SCRATCH, 32'd5, "SCRATCH after a BLOCK_LIMIT write");
    clear_counters();
    expect_register(REG_BLOCK_LIMIT, 32'd9, "BLOCK_LIMIT after COUNT_CLEAR");
    neighbours = '{8'h0b, 8'h08, 8'h0e, 8'h02, 8'h1a, 8'h2a, 8'h4a, 8'h8a};
    foreach (neighbours[index]) begin
      u_cfg.write(neighbours[index], 32'd5);
      expect_register(REG_BLOCK_LIMIT, 32'd9, $sformatf("BLOCK_LIMIT after a write to %h", neighbours[index]));
      if (!(neighbours[index] inside {REG_HEADER_LAST, REG_STATUS})) begin
        expect_register(neighbours[index], 32'h0, "unmapped address beside BLOCK_LIMIT");
      end
    end

    // Requests that wait for a stopped clk. The clk side then takes the access that the front end
    // has held for several cfg_clk cycles. A read carries the value it must return.
    held = '{{1'b1, REG_SCRATCH, 32'hffff_ffff}, {1'b0, REG_SCRATCH, 32'hffff_ffff},
             {1'b1, REG_SCRATCH, 32'h0000_0000}, {1'b0, REG_SCRATCH, 32'h0000_0000},
             {1'b1, REG_BLOCK_LIMIT, 32'h0000_0aaa}, {1'b0, REG_BLOCK_LIMIT, 32'h0000_0aaa},
             {1'b1, REG_BLOCK_LIMIT, 32'h0000_0555}, {1'b0, REG_BLOCK_LIMIT, 32'h0000_0555}};
    foreach (held[index]) begin
      clk_enable = 1'b0;
      fork
        u_cfg.access(held[index][40], held[index][39:32], held[index][31:0], 12 + HELD_REQUEST_CYCLES, value, done);
        begin
          @(posedge cfg_req);
          repeat (HELD_REQUEST_CYCLES) @(negedge cfg_clk);
          clk_enable = 1'b1;
        end
      join
      if (!held[index][40] && value !== held[index][31:0]) begin
        error($sformatf("register %h reads %h after a read held for a stopped clk, expected %h", held[index][39:32],
                        value, held[index][31:0]));
      end
    end
    limit_now = 32'h0000_0555;
  endtask

  // Writes in traffic. A block whose first token waits for a histogram keeps the limit of the
  // port, a lowered limit leaves the open block alone, and writes at random times land in
  // streams at full rate and under back-pressure.
  task automatic run_limit_writes();
    limit_write(32'd2);
    start_decoded();
    u_streams.start_filler(100);
    limit_write_on_waiting_token(32'd5, "a write of 5 while a first token waits at a limit of 2");
    wait (u_streams.log_count >= acknowledge_tokens + 30);
    limit_write_on_waiting_token(32'd1, "a write of 1 while a first token waits at a limit of 5");
    wait (u_streams.log_count >= acknowledge_tokens + 12);
    finish_decoded("writes while first tokens wait");

    limit_write(LIMIT_RESET);
    start_decoded();
    u_streams.start_filler(100);
    wait (u_streams.log_count >= 3000);
    limit_write(32'd100);
    wait (u_streams.log_count >= 4500);
    finish_decoded("BLOCK_LIMIT lowered to 100 in a block of 3,000 tokens");

    limit_writes_at_random(8000, 0, 100, "writes at random times at full rate");
    limit_writes_at_random(3000, 30, 60, "writes at random times under back-pressure");
  endtask

  // Once s_axis_tready has been low for 8 cycles, the token at the head of the ingest waits. The
  // write must then be acknowledged before any further token is taken.
  task automatic limit_write_on_waiting_token(input logic [31:0] value, input string what);
    int low;
    int tokens;
    low = 0;
    for (int count = 0; low < 8; count++) begin
      @(posedge sample);
      low = s_axis_tready === 1'b0 ? low + 1 : 0;
      if (count > 20000) begin
        fatal($sformatf("%s: s_axis_tready never stayed low", what));
      end
    end
    tokens = u_streams.log_count;
    limit_write(value);
    if (acknowledge_tokens != tokens) begin
      fatal($sformatf("%s: %0d tokens were taken before cfg_ack rose, so no token waited through the write",
                      what, acknowledge_tokens - tokens));
    end
  endtask

  task automatic limit_writes_at_random(input int tokens, input int gaps, input int ready, input string what);
    logic [31:0] values [16];
    int delay;
    values = '{32'd1, 32'd2, 32'd5, 32'd9, 32'd16, 32'd64, 32'd255, 32'd512, 32'd1000, 32'd2047, 32'd2048,
               32'd4095, 32'd4096, 32'd0, 32'd4097, 32'hffff_e003};
    start_decoded();
    u_streams.filler_end_permille = 2;
    u_streams.filler_gap_percent = gaps;
    u_streams.start_filler(ready);
    while (u_streams.log_count < tokens) begin
      delay = u_streams.random_word() % 2500;
      for (int count = 0; count < delay && u_streams.log_count < tokens; count++) begin
        @(negedge clk);
      end
      if (u_streams.log_count < tokens) begin
        limit_write(values[u_streams.random_word() % 16]);
      end
    end
    finish_decoded(what);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit done;
    int ack_cycle;

    // rst_n in mid-traffic, then a token, a register read and a TAP shift at once
    u_cfg.write(REG_SCRATCH, 32'h5eed_0001);
    u_streams.load_case("after_reset");
    wait_ready();
    u_streams.start_filler(100);
    wait (u_streams.tokens_taken >= 6500);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    u_streams.in_reset = 1'b1;
    u_streams.start_case(0, 100);
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    u_streams.in_reset = 1'b0;
    mark_release();
    fork
      begin
        u_cfg.access(1'b0, REG_SCRATCH, '0, 60, value, done);
        ack_cycle = u_streams.cycle;
        if (value !== 32'h0) begin
          error($sformatf("SCRATCH reads %h after rst_n", value));
        end
        if (ack_cycle - release_cycle < CLEAR_CYCLES) begin
          error($sformatf("register read acknowledged %0d cycles after rst_n, before the histogram clear could end",
                          ack_cycle - release_cycle));
        end
      end
      expect_idcode("TAP shift after rst_n");
      finish_case();
    join
    check_clear_time("rst_n in traffic");
    check_unstalled_case();
    check_counters("after rst_n", u_streams.block_count);

    // cfg_rst_n before the acknowledge, in traffic
    u_cfg.write(REG_SCRATCH, 32'h5eed_0002);
    start_case("after_reset", 0, 100);
    wait (u_streams.next_token >= 200);
    fork
      u_cfg.access(1'b1, REG_SCRATCH, 32'h5eed_0003, 12, value, done);
      begin
        @(posedge cfg_req);
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    cfg_reset_tail(REG_SCRATCH, '{32'h5eed_0002, 32'h5eed_0003}, 32'h5eed_00ff, 0, "cfg_rst_n before cfg_ack");

    // cfg_rst_n after the acknowledge, before it falls
    fork
      u_cfg.access(1'b1, REG_SCRATCH, 32'h5eed_0004, 12, value, done);
      begin
        @(posedge cfg_ack);
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    cfg_reset_tail(REG_SCRATCH, '{32'h5eed_0004, 32'h5eed_0004}, 32'h5eed_00ff, 0, "cfg_rst_n after cfg_ack");
    finish_case();
    check_unstalled_case();
    check_counters("after cfg_rst_n", 2 * u_streams.block_count);

    // trst_n in a shift, in traffic, resets the instruction and TEST_SETUP
    write_test_setup(16'h0155, TEST_SETUP_RESET, "before trst_n");
    load_instruction(IR_BYPASS);
    start_case("after_reset", 0, 100);
    wait (u_streams.next_token >= 200);
    u_tap.reset_in_shift(10);
    after_tap_reset();
    u_tap.idle(1);
    expect_idcode("first shift after trst_n");
    write_test_setup(TEST_SETUP_RESET, TEST_SETUP_RESET, "after trst_n");
    finish_case();
    check_unstalled_case();
    check_counters("after trst_n", 3 * u_streams.block_count);

    // cfg_rst_n after cfg_ack with clk stopped, in traffic
    start_case("after_reset", 0, 100);
    wait (u_streams.next_token >= 200);
    fork
      u_cfg.access(1'b1, REG_SCRATCH, 32'h5eed_0005, 12, value, done);
      begin
        @(posedge cfg_ack);
        clk_enable = 1'b0;
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    cfg_reset_tail(REG_SCRATCH, '{32'h5eed_0005, 32'h5eed_0005}, 32'h5eed_00ff, CFG_STOPPED_CYCLES,
                   "cfg_rst_n after cfg_ack with clk stopped");
    finish_case();
    check_unstalled_case();
    check_counters("after cfg_rst_n with clk stopped", 4 * u_streams.block_count);

    run_limit_resets();

    // A new access at once after cfg_rst_n, while the stopped clk side still holds the acknowledge
    // of the access that the reset cut short
    for (int low = 2; low <= 4; low++) begin
      cfg_reset_clk_stopped(1'b1, 1'b1, low);
      cfg_reset_clk_stopped(1'b1, 1'b0, low);
      cfg_reset_clk_stopped(1'b0, 1'b0, low);
    end

    // cfg_rst_n before cfg_ack with clk stopped in each cycle of the access
    cfg_reset_stop_sweep(1'b1);
    cfg_reset_stop_sweep(1'b0);
  endtask

  // SCRATCH holds one value, and a write of another or a read of it is cut by cfg_rst_n after its
  // cfg_ack, with clk stopped from that acknowledge on. cfg_rst_n lasts low cfg_clk cycles, and a
  // write of SCRATCH or a read of ID follows in the first cycle after. It may not be acknowledged
  // until clk runs again, and must then take effect or return ID.
  task automatic cfg_reset_clk_stopped(input bit cut_write, input bit new_write, input int low);
    logic [31:0] value;
    bit done;
    string what;
    what = $sformatf("%s after a SCRATCH %s cut by %0d cycles of cfg_rst_n with clk stopped",
                     new_write ? string'("SCRATCH write") : string'("ID read"),
                     cut_write ? string'("write") : string'("read"), low);
    u_cfg.write(REG_SCRATCH, 32'h5eed_0a00 + low);

    // Cut access
    fork
      u_cfg.access(cut_write, REG_SCRATCH, 32'h5eed_0b00 + low, 12, value, done);
      begin
        @(posedge cfg_ack);
        clk_enable = 1'b0;
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    repeat (low - 1) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b1;
    u_cfg.abort = 1'b0;

    // New access. An early cfg_ack restarts clk at once, so that the handshake can end.
    fork
      u_cfg.access(new_write, new_write ? REG_SCRATCH : REG_ID, 32'h5eed_0c00 + low, CFG_RESTART_CYCLES + 14,
                   value, done);
      begin
        for (int count = 0; count < CFG_RESTART_CYCLES && cfg_ack !== 1'b1; count++) begin
          @(negedge cfg_clk);
        end
        if (cfg_ack === 1'b1) begin
          error($sformatf("%s: cfg_ack rose while clk was stopped", what));
        end
        clk_enable = 1'b1;
      end
    join
    if (new_write) begin
      expect_register(REG_SCRATCH, 32'h5eed_0c00 + low, what);
    end else if (value !== ID_VALUE) begin
      error($sformatf("%s: ID reads %h", what, value));
    end
  endtask

  // A SCRATCH write has clk stopped after 0, 1, 2 and more clk cycles, which leaves the clk side in
  // each state of the access, until the first stop that comes after cfg_ack. cfg_rst_n then cuts the
  // write, and a SCRATCH write or an ID read follows in the first cycle after the release. Until clk
  // runs again 30 cfg_clk cycles later, the clk side can't have performed that access, so it may not
  // be acknowledged. The cut write may have been performed, and it must have been where its own
  // cfg_ack rose before the front end's reset acted.
  task automatic cfg_reset_stop_sweep(input bit new_write);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] new_value;
    bit done;
    bit cut_acknowledged;
    realtime cut_request;
    realtime release_time;
    int low;
    string what;
    old_value = 32'h5eed_1000;
    u_cfg.write(REG_SCRATCH, old_value);
    for (int stop = 0; ; stop++) begin
      low = 2 + stop % 3;
      cut_value = 32'h5eed_2000 + stop;
      new_value = 32'h5eed_3000 + stop;
      what = $sformatf("%s after %0d cycles of cfg_rst_n cut a SCRATCH write with clk stopped %0d cycles after cfg_req was taken",
                       new_write ? string'("SCRATCH write") : string'("ID read"), low, stop);

      // Cut write, or a whole one where cfg_ack comes before the stop
      cut_acknowledged = 1'b0;
      fork
        u_cfg.access(1'b1, REG_SCRATCH, cut_value, 12, value, done);
        begin
          // The clk cycles are counted from the cfg_clk edge that takes cfg_req. Counted from cfg_req,
          // the phase of the two clocks would move a stop by a cycle from one write to the next,
          // and a state could be missed.
          @(posedge cfg_req);
          cut_request = $realtime;
          @(posedge cfg_clk);
          repeat (stop) @(posedge clk);
          cut_acknowledged = acknowledge_rise > cut_request;
          if (!cut_acknowledged) begin
            clk_enable = 1'b0;
            @(negedge cfg_clk);
            #(1.0);
            cfg_rst_n = 1'b0;
            u_cfg.abort = 1'b1;
          end
        end
      join
      if (cut_acknowledged) begin
        $display("cfg_rst_n with clk stopped before cfg_ack: %0d stops, then %s", stop,
                 new_write ? string'("a SCRATCH write") : string'("an ID read"));
        break;
      end

      repeat (low - 1) @(negedge cfg_clk);
      @(posedge cfg_clk);
      #(1.0);
      cut_acknowledged = acknowledge_rise > cut_request;
      cfg_rst_n = 1'b1;
      u_cfg.abort = 1'b0;
      release_time = $realtime;

      // New access. An early cfg_ack restarts clk at once, so that the handshake can end.
      fork
        u_cfg.access(new_write, new_write ? REG_SCRATCH : REG_ID, new_value, CFG_RESTART_CYCLES + 14, value, done);
        begin
          for (int count = 0; count < CFG_RESTART_CYCLES && cfg_ack !== 1'b1; count++) begin
            @(negedge cfg_clk);
          end
          if (acknowledge_rise > release_time) begin
            error($sformatf("%s: cfg_ack rose while clk was stopped", what));
          end
          clk_enable = 1'b1;
        end
      join

      // Read back, which gives the old value for the next cut write
      if (!new_write && value !== ID_VALUE) begin
        error($sformatf("%s: ID reads %h", what, value));
      end
      u_cfg.read(REG_SCRATCH, value);
      if (new_write && value !== new_value) begin
        error($sformatf("%s: SCRATCH reads %h, expected %h", what, value, new_value));
      end else if (!new_write && value !== cut_value && (cut_acknowledged || value !== old_value)) begin
        error($sformatf("%s: SCRATCH reads %h, expected %s%h", what, value,
                        cut_acknowledged ? string'("") : $sformatf("%h or ", old_value), cut_value));
      end
      old_value = value;
    end
  endtask

  // Each reset alone in traffic with BLOCK_LIMIT set. rst_n returns it to 4,096 while cfg_rst_n and
  // trst_n leave it, and a write cut off by cfg_rst_n leaves the old or the new value.
  task automatic run_limit_resets();
    logic [31:0] value;
    bit done;
    int tokens;

    // rst_n at a limit of 450, read in the first cycle after the release. after_reset holds a
    // stream of 500 tokens, which a limit of 450 would split.
    limit_write(32'd450);
    u_streams.load_case("after_reset");
    wait_ready();
    tokens = u_streams.tokens_taken;
    u_streams.start_filler(100);
    wait (u_streams.tokens_taken >= tokens + 1000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    u_streams.in_reset = 1'b1;
    u_streams.start_case(0, 100);
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    u_streams.in_reset = 1'b0;
    mark_release();
    limit_now = LIMIT_RESET;
    fork
      begin
        u_cfg.access(1'b0, REG_BLOCK_LIMIT, '0, 60, value, done);
        if (value !== LIMIT_RESET) begin
          error($sformatf("BLOCK_LIMIT reads %h after rst_n", value));
        end
      end
      finish_case();
    join
    check_clear_time("rst_n at a limit of 450");
    check_unstalled_case();
    check_counters("after rst_n at a limit of 450", u_streams.block_count);

    // cfg_rst_n, then trst_n, in traffic at a limit of 9
    limit_write(32'd9);
    clear_counters();
    start_limit_case("limit_nine", 0, 100, 1'b1);
    wait (u_streams.next_token >= 60);
    @(negedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    if (cfg_ack !== 1'b0) begin
      error($sformatf("cfg_ack %b in cfg_rst_n", cfg_ack));
    end
    @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b1;
    u_cfg.access(1'b0, REG_BLOCK_LIMIT, '0, 14, value, done);
    if (value !== 32'd9) begin
      error($sformatf("BLOCK_LIMIT reads %h after cfg_rst_n", value));
    end
    wait (u_streams.next_token >= 150);
    load_instruction(IR_BYPASS);
    u_tap.reset_in_shift(10);
    after_tap_reset();
    fork
      begin
        u_tap.idle(1);
        expect_idcode("first shift after trst_n at a limit of 9");
      end
      expect_register(REG_BLOCK_LIMIT, 32'd9, "BLOCK_LIMIT after trst_n");
    join
    finish_case();
    check_unstalled_case();
    check_counters("limit_nine through cfg_rst_n and trst_n", u_streams.block_count);

    // A BLOCK_LIMIT write cut off by cfg_rst_n, before and after cfg_ack
    fork
      u_cfg.access(1'b1, REG_BLOCK_LIMIT, 32'd77, 12, value, done);
      begin
        @(posedge cfg_req);
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    cfg_reset_tail(REG_BLOCK_LIMIT, '{32'd9, 32'd77}, 32'd78, 0, "cfg_rst_n before cfg_ack of a BLOCK_LIMIT write");
    fork
      u_cfg.access(1'b1, REG_BLOCK_LIMIT, 32'd79, 12, value, done);
      begin
        @(posedge cfg_ack);
        @(negedge cfg_clk);
        #(1.0);
        cfg_rst_n = 1'b0;
        u_cfg.abort = 1'b1;
      end
    join
    cfg_reset_tail(REG_BLOCK_LIMIT, '{32'd79, 32'd79}, LIMIT_RESET, 0, "cfg_rst_n after cfg_ack of a BLOCK_LIMIT write");
    limit_now = LIMIT_RESET;
  endtask

  // The front end holds cfg_ack low in reset, and the first access after it must complete. With
  // stopped above 0 the caller has stopped clk, which restarts that many cfg_clk cycles after the
  // release, with no request in between. The front end then leaves reset while the clk side still
  // holds the acknowledge of the access that the reset cut short.
  task automatic cfg_reset_tail(input logic [7:0] address, input logic [31:0] allowed [2], input logic [31:0] follow,
                                input int stopped, input string what);
    logic [31:0] value;
    bit done;
    repeat (3) @(negedge cfg_clk);
    if (cfg_ack !== 1'b0) begin
      error($sformatf("%s: cfg_ack %b in reset", what, cfg_ack));
    end
    @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b1;
    u_cfg.abort = 1'b0;
    if (stopped > 0) begin
      repeat (stopped) @(negedge cfg_clk);
      clk_enable = 1'b1;
    end
    u_cfg.access(1'b0, address, '0, 14, value, done);
    if (value !== allowed[0] && value !== allowed[1]) begin
      error($sformatf("%s: register %h reads %h, expected %h or %h", what, address, value, allowed[0], allowed[1]));
    end
    u_cfg.write(address, follow);
    expect_register(address, follow, {what, ", then a write"});
  endtask

  task automatic run_bist_tests();
    logic [103:0] status;
    int marker;

    // In traffic, at the case's markers
    u_streams.load_case("bist_traffic");
    if (u_streams.marker_count() < 3) begin
      fatal($sformatf("bist_traffic holds only %0d BIST markers, and three are needed", u_streams.marker_count()));
    end
    wait_ready();
    u_streams.start_case(0, 100);
    marker = 0;
    while (!u_streams.complete) begin
      wait (u_streams.paused || u_streams.complete);
      if (u_streams.paused) begin
        case (marker)
          0: bist_once(10'h3ff, -1, 0, "BIST in traffic");
          1: run_bist_abort("TRST* during BIST in traffic");
          2: begin
            write_test_setup(16'h02a5, TEST_SETUP_RESET, "subset");
            bist_once(10'h2a5, -1, 0, "BIST of a subset in traffic");
            write_test_setup(TEST_SETUP_RESET, 16'h02a5, "subset");
          end
          default: bist_once(10'h3ff, -1, 0, "BIST in traffic");
        endcase
        marker++;
        u_streams.paused = 1'b0;
      end
    end
    finish_case();
    check_counters("bist_traffic", u_streams.block_count);
    run_bist_drain();

    // A stuck bit in every SRAM. March C- first reads the faulty word at its own address,
    // whichever value the bit is stuck at, so that address is the first failing one. The first and
    // last words and bits are among them, and most runs follow the integration notes' procedure.
    inject_fault("u_token_ram1", 8'h5b, 200, 1'b1);
    bist_once(10'h3ff, 1, 8'h5b, "stuck-at-1 in u_token_ram1");
    inject_fault("u_work_ram0", 8'hc4, 17, 1'b0);
    bist_once(10'h3ff, 6, 8'hc4, "stuck-at-0 in u_work_ram0");
    inject_fault("u_code_ram1", 8'h3e, 63, 1'b1);
    bist_once(10'h3ff, 9, 8'h3e, "stuck-at-1 in u_code_ram1");
    inject_fault("u_token_ram0", 8'hff, 255, 1'b0);
    bist_procedure(10'h3ff, 0, 8'hff, "stuck-at-0 in u_token_ram0");
    inject_fault("u_token_ram3", 8'h00, 0, 1'b1);
    bist_procedure(10'h3ff, 3, 8'h00, "stuck-at-1 in u_token_ram3");
    inject_fault("u_hist_ram1", 8'h7f, 0, 1'b1);
    bist_procedure(10'h3ff, 5, 8'h7f, "stuck-at-1 in u_hist_ram1");
    inject_fault("u_work_ram1", 8'h80, 63, 1'b0);
    bist_procedure(10'h3ff, 7, 8'h80, "stuck-at-0 in u_work_ram1");
    inject_fault("u_code_ram0", 8'h00, 40, 1'b0);
    bist_procedure(10'h3ff, 8, 8'h00, "stuck-at-0 in u_code_ram0");

    // A fault in an SRAM that TEST_SETUP leaves out
    inject_fault("u_token_ram2", 8'h10, 3, 1'b1);
    write_test_setup(16'h03fb, TEST_SETUP_RESET, "subset without u_token_ram2");
    bist_once(10'h3fb, 2, 8'h10, "fault outside the subset");
    write_test_setup(TEST_SETUP_RESET, 16'h03fb, "subset without u_token_ram2");

    // rst_n between done and the readback keeps the results
    inject_fault("u_hist_ram0", 8'h45, 31, 1'b0);
    set_bist_request(1'b1);
    wait_bist_state(2, "rst_n after BIST");
    pulse_rst_n();
    repeat (2 * CLEAR_CYCLES) @(negedge clk);
    read_bist_status(status);
    check_bist_status(status, 10'h3ff, 4, 8'h45, "rst_n between BIST done and readback");
    set_bist_request(1'b0);
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("BIST_STATUS %h after the request fell", status));
    end
    remove_fault();
    run_bist_reset();

    // TEST_SETUP bit 10 resets an encoder whose output never drains
    run_bist_encoder_reset();

    // Register reads through a whole run, the histogram clear included
    bist_watching_status("STATUS through BIST");

    // A request that rises again while an aborted run winds down
    bist_restart("BIST_RUN raised again in an aborted run");

    run_bist_limits();

    // The counters through encoder resets that meet traffic, then one cycle of internal reset
    // during March C-
    limit_write(LIMIT_RESET);
    write_test_setup(16'h07ff, TEST_SETUP_RESET, "encoder reset in traffic");
    encoder_reset_in_traffic(0, 1, "encoder reset with the output stalled");
    encoder_reset_in_traffic(100, RESET_ATTEMPTS, "encoder reset with beats taken");
    write_test_setup(TEST_SETUP_RESET, 16'h07ff, "encoder reset in traffic");
    bist_single_cycle_reset("one cycle of reset during March C-");
  endtask

  // A BIST run with TEST_SETUP bit 10 requested at full rate, with m_axis_tready held low or high.
  // The counters must hold every token, byte and stall cycle seen at the ports. Tokens are taken
  // until the encoder reset acts, so with ready high the run is repeated, one cycle later each
  // time, until a beat is taken in the cycle of the last token too.
  task automatic encoder_reset_in_traffic(input int ready, input int attempts, input string what);
    int tokens;
    int runs;
    bit met;
    met = 1'b0;
    runs = 0;
    for (int attempt = 0; attempt < attempts && !met; attempt++) begin
      runs++;
      wait_ready();
      clear_counters();
      select_instruction(IR_BIST_RUN);
      repeat (attempt) @(negedge clk);
      u_streams.hold_check = 1'b0;
      tokens = u_streams.tokens_taken;
      u_streams.start_filler(ready);
      for (int count = 0; u_streams.tokens_taken < tokens + RESET_TOKENS; count++) begin
        @(negedge clk);
        if (count > 2 * RESET_TOKENS) begin
          fatal($sformatf("%s: %0d of %0d tokens taken", what, u_streams.tokens_taken - tokens, RESET_TOKENS));
        end
      end
      set_bist_request(1'b1);
      wait_bist_state(2, what);
      u_streams.stop_source();
      complete_bist(10'h3ff, -1, 0, what);
      u_streams.hold_check = 1'b1;
      met = u_streams.token_cycle == (ready == 0 ? u_streams.stall_cycle : u_streams.beat_taken_cycle);
      expect_register(REG_TOKENS_IN, u_streams.tokens_taken, {what, ", TOKENS_IN"});
      expect_register(REG_BYTES_OUT, u_streams.bytes_taken, {what, ", BYTES_OUT"});
      expect_register(REG_STALL_CYCLES, u_streams.stall_cycles, {what, ", STALL_CYCLES"});
    end
    if (!met) begin
      error($sformatf("%s: in %0d runs the last token was never taken in the cycle of a %s", what, runs,
                      ready == 0 ? "stalled beat" : "beat taken"));
    end
    $display("%s: %0d runs", what, runs);
  endtask

  // A low pulse of rst_n over exactly one rising edge of clk gives one cycle of internal reset, as a
  // two-cycle pulse can when both of its edges fall in the synchronizer's sampling window. During
  // March C- it must stop the run like any rst_n, so that the token port and register port open
  // after the histogram clear and a stream then encodes.
  task automatic bist_single_cycle_reset(input string what);
    logic [103:0] status;
    logic [31:0] value;
    set_bist_request(1'b1);
    wait_bist_state(1, what);
    port_held = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    mark_release();
    for (int count = 0; count < READY_CYCLES && !u_streams.ready_seen; count++) begin
      @(negedge clk);
    end
    if (!u_streams.ready_seen) begin
      error($sformatf("%s: s_axis_tready still low %0d cycles after the reset", what, READY_CYCLES));
    end
    u_cfg.read(REG_ID, value);
    if (value !== ID_VALUE) begin
      error($sformatf("%s: ID reads %h", what, value));
    end
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("%s: BIST_STATUS %h after the reset", what, status));
    end
    set_bist_request(1'b0);
    run_stream("after_reset", 0, 100);
    bist_once(10'h3ff, -1, 0, {what, ", then a full run"});
  endtask

  // BIST at limits of 9 and 1 with closed blocks waiting for the header builder, and the encoder
  // reset of TEST_SETUP bit 10 at a limit of 1 with the output stalled. BLOCK_LIMIT must come
  // through each run, and the traffic after it must follow at that limit.
  task automatic run_bist_limits();
    logic [31:0] status;
    int tokens;
    int still;

    clear_counters();
    start_limit_case("limit_bist", 0, 100, 1'b0);
    while (!u_streams.complete) begin
      wait (u_streams.paused || u_streams.complete);
      if (u_streams.paused) begin
        u_cfg.read(REG_STATUS, status);
        if (status[6:4] == 3'd0) begin
          fatal($sformatf("case limit_bist: STATUS %h with no block in flight at a BIST marker", status));
        end
        bist_once(10'h3ff, -1, 0, $sformatf("BIST at a limit of %0d", limit_now));
        expect_register(REG_BLOCK_LIMIT, limit_now, "BLOCK_LIMIT after BIST");
        u_streams.paused = 1'b0;
      end
    end
    finish_case();
    check_counters("limit_bist", u_streams.block_count);

    // Encoder reset before BIST at a limit of 1
    limit_write(32'd1);
    wait_ready();
    tokens = u_streams.tokens_taken;
    u_streams.hold_check = 1'b0;
    u_streams.start_filler(0);
    still = 0;
    for (int count = 0; count < 20000 && still < 2000; count++) begin
      @(negedge clk);
      still = u_streams.tokens_taken == tokens ? still + 1 : 0;
      tokens = u_streams.tokens_taken;
    end
    u_streams.stop_source();
    if (still < 2000 || m_axis_tvalid !== 1'b1) begin
      error($sformatf("tokens still taken or m_axis_tvalid %b with the output stalled at a limit of 1", m_axis_tvalid));
    end
    write_test_setup(16'h07ff, TEST_SETUP_RESET, "encoder reset before BIST at a limit of 1");
    bist_once(10'h3ff, -1, 0, "BIST with encoder reset at a limit of 1");
    write_test_setup(TEST_SETUP_RESET, 16'h07ff, "encoder reset before BIST at a limit of 1");
    repeat (4) @(posedge sample);
    if (m_axis_tvalid !== 1'b0) begin
      error("m_axis_tvalid high after an encoder reset at a limit of 1");
    end
    u_streams.hold_check = 1'b1;
    clear_counters();
    start_limit_case("limit_one", 0, 100, 1'b1);
    finish_case();
    check_unstalled_case();
    check_counters("limit_one after the encoder reset", u_streams.block_count);
  endtask

  // A BIST close of a block of whole ring words, then an unchecked stream end and a checked case,
  // which must find the ring in step. In that case a request follows the last token, and the run
  // must wait while the case's last beat is held.
  task automatic run_bist_drain();
    logic [TAP_BITS-1:0] captured;
    int beats;

    // Close on a word boundary
    wait_ready();
    u_streams.send_filler(50 * WORD_TOKENS, 1'b0);
    bist_once(10'h3ff, -1, 0, "BIST closing whole ring words");
    beats = u_streams.ended_beats;
    u_streams.send_filler(1, 1'b1);
    wait (u_streams.ended_beats > beats);

    // Request behind the last token
    clear_counters();
    u_streams.hold_final = 1'b1;
    start_case("after_reset", 0, 100);
    wait (u_streams.next_token == u_streams.token_count);
    set_bist_request(1'b1);
    wait_bist_state(0, "BIST behind a stream's end");
    if (u_streams.next_beat == u_streams.beat_count - 1 && m_axis_tvalid === 1'b1) begin
      fatal("the last beat of after_reset came before BIST was waiting");
    end
    wait (u_streams.next_beat == u_streams.beat_count - 1 && m_axis_tvalid === 1'b1);
    select_instruction(IR_BIST_STATUS);
    for (int poll = 0; poll < HELD_POLLS; poll++) begin
      scan_data(3, '0, captured);
      if (captured[2:0] !== 3'b001) begin
        error($sformatf("BIST state %b while the stream's last beat is held", captured[2:0]));
        break;
      end
    end
    expect_register(REG_STATUS, STATUS_BIST_HOLD, "STATUS while the stream's last beat is held");
    u_streams.hold_final = 1'b0;
    complete_bist(10'h3ff, -1, 0, "BIST behind a stream's end");
    finish_case();
    check_counters("after_reset behind BIST", u_streams.block_count);
  endtask

  task automatic run_bist_encoder_reset();
    int tokens;
    wait_ready();
    tokens = u_streams.tokens_taken;
    u_streams.hold_check = 1'b0;
    u_streams.start_filler(0);
    for (int count = 0; count < 12000 && u_streams.tokens_taken < tokens + 7000; count++) begin
      @(negedge clk);
    end
    u_streams.stop_source();
    if (u_streams.tokens_taken < tokens + 7000 || m_axis_tvalid !== 1'b1) begin
      error($sformatf("%0d tokens taken and m_axis_tvalid %b with the output stalled",
                      u_streams.tokens_taken - tokens, m_axis_tvalid));
    end
    write_test_setup(16'h07ff, TEST_SETUP_RESET, "encoder reset before BIST");
    bist_once(10'h3ff, -1, 0, "BIST with encoder reset");
    write_test_setup(TEST_SETUP_RESET, 16'h07ff, "encoder reset before BIST");
    repeat (4) @(posedge sample);
    if (m_axis_tvalid !== 1'b0) begin
      error("m_axis_tvalid high after an encoder reset");
    end
    u_streams.hold_check = 1'b1;
    clear_counters();
    run_stream("after_reset", 0, 100);
  endtask

  task automatic run_tap();
    logic [TAP_BITS-1:0] captured;
    logic [103:0] status;
    logic [3:0] unknown [11];
    logic [63:0] walked;

    // IDCODE after the power-up reset, and the register lengths
    expect_idcode("after power-up");
    check_length(32, '0, "IDCODE");

    // IR capture, the instruction register's length, BYPASS and unknown codes
    u_tap.scan(1'b1, 8, TAP_BITS'(8'b1111_0110), 0, captured);
    if (captured[7:0] !== 8'b0110_0001) begin
      error($sformatf("an 8-bit IR scan gave %b, expected 0110 after 0001", captured[7:0]));
    end
    instruction = IR_BYPASS;
    check_bypass("BYPASS");
    unknown = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (unknown[index]) begin
      load_instruction(unknown[index]);
      check_bypass($sformatf("code %b", unknown[index]));
    end

    // Pause states keep the scan
    load_instruction(IR_IDCODE);
    u_tap.scan(1'b0, 32, '0, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("IDCODE through Pause-DR reads %h", captured[31:0]));
    end
    u_tap.scan(1'b1, 4, TAP_BITS'(IR_BYPASS), 2, captured);
    if (captured[3:0] !== 4'b0001) begin
      error($sformatf("Capture-IR through Pause-IR gave %b", captured[3:0]));
    end
    instruction = IR_BYPASS;
    check_bypass("BYPASS through Pause-IR");

    // Every arc of the controller
    u_tap.walk_tdo(WALK_PATH, WALK_STEPS, walked);
    if (walked !== WALK_TDO) begin
      error($sformatf("tdo along the walk of every arc was %h, expected %h", walked, WALK_TDO));
    end
    instruction = 4'b0000;
    check_bypass("after the walk of every arc");

    // Five tms cycles from Shift-DR select IDCODE
    u_tap.walk(16'b001, 3);
    u_tap.reset_by_tms();
    after_tap_reset();
    expect_idcode("after a tms reset");

    // TEST_SETUP
    write_test_setup(16'hffff, TEST_SETUP_RESET, "TEST_SETUP");
    write_test_setup(16'h0000, 16'h07ff, "TEST_SETUP");
    write_test_setup(16'h5aaa, 16'h0000, "TEST_SETUP");
    write_test_setup(16'h0155, 16'h02aa, "TEST_SETUP");
    u_tap.scan(1'b0, 16, TAP_BITS'(16'h0421), 5, captured);
    if (captured[15:0] !== 16'h0155) begin
      error($sformatf("TEST_SETUP through Pause-DR captured %h", captured[15:0]));
    end
    write_test_setup(16'h0155, 16'h0421, "TEST_SETUP");
    check_length(16, 16'h0155, "TEST_SETUP");
    write_test_setup(16'h0155, 16'h0155, "TEST_SETUP after the length check");

    // BIST registers at rest
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("BIST_STATUS %h with no run", status));
    end
    check_length(104, '0, "BIST_STATUS");
    select_instruction(IR_BIST_RUN);
    check_length(1, '0, "BIST_RUN");
    set_bist_request(1'b0);

    // Ones shifted through the other registers change neither BIST_RUN nor TEST_SETUP, and
    // BIST_STATUS keeps its capture
    load_instruction(IR_IDCODE);
    scan_data(32, '1, captured);
    load_instruction(IR_BYPASS);
    scan_data(16, '1, captured);
    load_instruction(IR_BIST_STATUS);
    scan_data(104, '1, captured);
    read_bist_status(status);
    if (status !== '0) begin
      error($sformatf("BIST_STATUS %h after ones were shifted into it", status));
    end
    set_bist_request(1'b0);
    write_test_setup(16'h0155, 16'h0155, "TEST_SETUP after scans of the other registers");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after ones in every TAP register but BIST_RUN");

    // TRST* with tck stopped, and with it running, from a shift
    load_instruction(IR_BYPASS);
    u_tap.reset_by_trst(1'b1, 60.0);
    after_tap_reset();
    u_tap.idle(1);
    expect_idcode("after TRST* with tck stopped");
    write_test_setup(16'h0155, TEST_SETUP_RESET, "after TRST* with tck stopped");
    load_instruction(IR_BYPASS);
    u_tap.reset_in_shift(5);
    after_tap_reset();
    u_tap.idle(1);
    expect_idcode("after TRST* in Shift-DR");
    write_test_setup(TEST_SETUP_RESET, TEST_SETUP_RESET, "after TRST* in Shift-DR");

    // test_mode holds the TAP in Test-Logic-Reset, and the encoder is reset after it
    load_instruction(IR_BYPASS);
    test_mode = 1'b1;
    u_tap.held = 1'b1;
    u_tap.walk(16'b001, 3);
    u_tap.idle(8);
    test_mode = 1'b0;
    u_tap.held = 1'b0;
    after_tap_reset();
    u_tap.idle(1);
    expect_idcode("after test_mode");
    pulse_rst_n();
    check_clear_time("rst_n after test_mode");
    run_stream("after_reset", 0, 100);
  endtask

  // HEADER_LAST of each block, read once the beat holding its header's end is taken. The next
  // block's header can't end before this block's tokens have entered the packer at two a cycle,
  // so a read acknowledged sooner than that returns this block's time.
  task automatic check_each_header(input bit unstalled);
    logic [31:0] value;
    int header_taken;
    for (int block = 0; block < u_streams.block_count; block++) begin
      wait (u_streams.next_beat > u_streams.block_header_beat(block));
      header_taken = u_streams.beat_cycle[u_streams.block_header_beat(block)];
      u_cfg.read(REG_HEADER_LAST, value);
      if (block + 1 < u_streams.block_count && u_streams.cycle - header_taken
          >= (u_streams.block_last_token(block) - u_streams.block_first_token(block) + 1) / 2) begin
        continue;
      end
      if ($isunknown(value) || value > u_streams.header_span(block)
          || (unstalled && int'(value) < u_streams.header_latency(block) - HEADER_WAIT)) begin
        error($sformatf("case %s: HEADER_LAST %0d for block %0d, whose span is %0d and latency at the ports %0d",
                        u_streams.case_name, value, block, u_streams.header_span(block),
                        u_streams.header_latency(block)));
      end
    end
  endtask

  // Copies of one stream, each offered once the encoder is idle again with the output never
  // stalled. The header time then depends on the block alone, so every copy must report the first
  // one's HEADER_LAST, whichever descriptor slot and histogram it takes.
  task automatic check_repeated_headers();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first;
    int polls;
    for (int block = 0; block < u_streams.block_count; block++) begin
      wait (u_streams.paused && u_streams.next_beat > u_streams.block_end_beat(block));
      polls = 0;
      do begin
        u_cfg.read(REG_STATUS, status);
        polls++;
      end while (status !== STATUS_IDLE && polls < HELD_POLLS);
      if (status !== STATUS_IDLE) begin
        error($sformatf("case %s: STATUS %h after every beat of block %0d was taken", u_streams.case_name,
                        status, block));
      end

      u_cfg.read(REG_HEADER_LAST, value);
      if ($isunknown(value) || value > u_streams.header_span(block)
          || int'(value) < u_streams.header_latency(block) - HEADER_WAIT) begin
        error($sformatf("case %s: HEADER_LAST %0d for block %0d, whose span is %0d and latency at the ports %0d",
                        u_streams.case_name, value, block, u_streams.header_span(block),
                        u_streams.header_latency(block)));
      end
      if (block == 0) begin
        first = value;
      end else if (value !== first) begin
        error($sformatf("case %s: HEADER_LAST %0d for block %0d, a copy of block 0 that read %0d",
                        u_streams.case_name, value, block, first));
      end
      u_streams.paused = 1'b0;
    end
    $display("case %s: HEADER_LAST of block 0 is %0d", u_streams.case_name, first);
  endtask

  // ring_words goes first, because its timing is worked out from the ring's state after reset.
  task automatic run_datapath();
    run_stream("ring_words", 0, 100);

    clear_counters();
    run_stream("deep_codes", 0, 100);

    clear_counters();
    start_case("block_edges", 0, 100);
    fork
      finish_case();
      check_each_header(1'b1);
    join
    check_unstalled_case();
    check_counters("block_edges", u_streams.block_count);

    clear_counters();
    run_stream("short_runs", 0, 100);
    clear_counters();
    start_case("wide_runs", 0, 35);
    fork
      finish_case();
      check_each_header(1'b0);
    join
    check_counters("wide_runs", u_streams.block_count);

    clear_counters();
    start_case("repeat_blocks", 0, 100);
    fork
      finish_case();
      check_repeated_headers();
    join
    u_streams.check_headers();
    check_counters("repeat_blocks", u_streams.block_count);

    // Every limit edge, and writes between streams and into open blocks
    clear_counters();
    start_limit_case("limit_edges", 0, 100, 1'b0);
    finish_case();
    check_unstalled_case();
    check_counters("limit_edges", u_streams.block_count);
  endtask

  // The workload's blocks at a limit of 512 are short blocks, taken at the short-block bound
  task automatic run_short_limit();
    int cycles;
    int worst;
    int worst_block;
    real rate;
    real bound;
    clear_counters();
    start_limit_case("workload_512", 0, 100, 1'b0);
    finish_case();
    cycles = u_streams.intake_cycles();
    worst = u_streams.worst_header(worst_block);
    rate = real'(u_streams.token_count) / real'(cycles);
    bound = real'(u_streams.token_count) / real'(u_streams.block_count * SHORT_BLOCK_CYCLES + SHORT_RUN_CYCLES);
    $display("FIGURE tokens_per_cycle_512 %0.4f", rate);
    $display("FIGURE header_cycles_512 %0d", worst);
    if (rate < bound) begin
      error($sformatf("workload_512: %0.4f tokens a cycle, below the short-block bound's %0.4f", rate, bound));
    end
    if (worst > HEADER_LIMIT) begin
      error($sformatf("workload_512: header latency %0d cycles at block %0d", worst, worst_block));
    end
    check_unstalled_case();
    check_counters("workload_512", u_streams.block_count);
  endtask

  // Run selection
  initial begin
    string test;
    release_cycle = 0;
    span_bound = 0;
    latency_floor = 0;
    last_floor = 0;
    instruction = IR_IDCODE;
    bist_request = 1'b0;
    test = "";
    void'($value$plusargs("test=%s", test));
    power_up();
    check_clear_time("power-up");
    case (test)
      "workload": run_workload();
      "random": run_stream("random", 30, 60);
      "short_blocks": begin
        run_stream("short_blocks", 0, 100);
        run_short_limit();
        limit_write(LIMIT_RESET);
        clear_counters();
        run_stream("late_tables", 0, 100);
      end
      "sparse": run_stream("sparse", 0, 100);
      "neighbours": run_stream("neighbours", 0, 100);
      "wide_codes": run_stream("wide_codes", 0, 75);
      "registers": run_registers();
      "resets": run_resets();
      "bist": run_bist_tests();
      "tap": run_tap();
      "datapath": run_datapath();
      default: fatal($sformatf("no run named '%s'", test));
    endcase
    $display("FIGURE cycles %0d", u_streams.cycle);
    verdict();
  end

endmodule
