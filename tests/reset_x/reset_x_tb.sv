`timescale 1ns/1ps
// Reset of the netlist from an unknown start, after which no control output may be unknown
module reset_x_tb;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime CFG_HALF = 5.0;
  localparam realtime TCK_HALF = 10.0;
  localparam realtime HOLD = 100.0;
  localparam realtime SAMPLE_LEAD = 0.02;

  // The outputs are watched from this many clk cycles after the release for as many again
  localparam int SETTLE_CYCLES = 300;
  localparam int WATCH_CYCLES = 300;

  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "cfg_ack", "tdo_en",
                                        "m_axis_tkeep"};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tck_running = 1'b0;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire         tdo;
  wire         tdo_en;
  wire  [23:0] scan_out;

  dhe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // The phases are unrelated so that no two clocks have an edge at the same time. tck stays low
  // while trst_n is asserted.
  initial begin
    #0.1;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  initial begin
    wait (tck_running);
    forever #(TCK_HALF) tck = ~tck;
  end

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(m_axis_tkeep), $isunknown(tdo_en), $isunknown(cfg_ack), $isunknown(m_axis_tlast),
            $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};
  endfunction

  initial begin
    logic [OUTPUTS-1:0] unknown;
    int unknown_samples [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    int failures;

    failures = 0;

    // Unknown start
    // Before the first clock edge the clk-domain outputs must still be unknown, or the run proves nothing.
    #(SAMPLE_LEAD);
    if (!$isunknown(s_axis_tready) || !$isunknown(m_axis_tvalid)) begin
      $display("KNOWN AT START s_axis_tready %b m_axis_tvalid %b, the registers did not start unknown",
               s_axis_tready, m_axis_tvalid);
      failures++;
    end

    // Resets asserted
    // Each port must refuse transfers by the end of the hold, when every synchronizer has long
    // passed the reset on.
    #(HOLD - SAMPLE_LEAD);
    if ({s_axis_tready, m_axis_tvalid, cfg_ack, tdo_en} !== 4'b0000) begin
      $display("IN RESET s_axis_tready %b m_axis_tvalid %b cfg_ack %b tdo_en %b, all must be 0",
               s_axis_tready, m_axis_tvalid, cfg_ack, tdo_en);
      failures++;
    end

    // Release
    trst_n = 1'b1;
    #0.3 rst_n = 1'b1;
    #0.4 cfg_rst_n = 1'b1;
    #(TCK_HALF) tck_running = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Watch
    foreach (unknown_samples[index]) begin
      unknown_samples[index] = 0;
    end
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
      #(2 * CLK_HALF - SAMPLE_LEAD);
      unknown = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("UNKNOWN %s from %0.3f ns, in %0d of %0d samples", NAMES[index], first_unknown[index],
                 unknown_samples[index], WATCH_CYCLES);
        failures++;
      end else begin
        $display("KNOWN %s in all %0d samples", NAMES[index], WATCH_CYCLES);
      end
    end

    if (failures != 0) begin
      $error("RESET X FAIL: %0d problems", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
