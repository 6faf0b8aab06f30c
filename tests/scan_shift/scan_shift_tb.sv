`timescale 1ns/1ps
// Scan shift of the stitched netlist, which measures the delay and inversion of every chain
module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam realtime PERIOD = 10.0;
  localparam realtime SAMPLE_LEAD = 1.0;

  // A delay counts only when it explains at least this many samples after the chain has filled
  localparam int MIN_WINDOW = 96;

  logic        tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire         tdo;
  wire         tdo_en;

  // One tester clock drives all three clock pins. The TAP stays in reset because its
  // asynchronous-reset flops are off the chains.
  dhe dut (
    .clk           (tester_clock),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .cfg_clk       (tester_clock),
    .cfg_rst_n     (1'b1),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .tck           (tester_clock),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycles;
  bit   shifted_in [CHAINS][];
  logic shifted_out [CHAINS][];

  // Pattern
  // Each chain gets its own xorshift sequence, so a bit can't be mistaken for a neighbour's.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Delay and inversion that explain every sample from the delay on
  function automatic bit explains(int chain, int delay, bit inversion);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - delay] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int fits;
    int length;
    int inversion;
    int unknown;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= MIN_WINDOW) begin
      $error("scan shift: +cycles=N with N above %0d is required", MIN_WINDOW);
      $finish;
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      shifted_in[chain] = new[cycles];
      shifted_out[chain] = new[cycles];
    end

    // Shift
    // scan_in changes in the low phase and scan_out is sampled just before the rising edge, so
    // sample k holds what the chain shows after k rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (state[chain]) begin
        state[chain] = next_state(state[chain]);
        shifted_in[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 2 - SAMPLE_LEAD);
      foreach (state[chain]) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
      #(SAMPLE_LEAD);
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
    end

    // Delay of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      fits = 0;
      length = -1;
      inversion = -1;
      for (int delay = 0; delay <= cycles - MIN_WINDOW; delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          if (explains(chain, delay, 1'(flip))) begin
            fits++;
            length = delay;
            inversion = flip;
          end
        end
      end
      unknown = 0;
      for (int cycle = cycles - MIN_WINDOW; cycle < cycles; cycle++) begin
        if ($isunknown(shifted_out[chain][cycle])) unknown++;
      end
      if (fits == 1) begin
        $display("CHAIN %0d LENGTH %0d INVERSION %0d", chain, length, inversion);
      end else begin
        $display("CHAIN %0d LENGTH none INVERSION none (%0d fits, %0d unknown in the last %0d samples)",
                 chain, fits, unknown, MIN_WINDOW);
      end
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
