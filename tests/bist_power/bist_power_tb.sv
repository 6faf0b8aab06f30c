`timescale 1ns/1ps
// The testbench around the netlist, with its activity dumped over one steady window of the run
module bist_power_tb;

  localparam int SRAMS = 10;
  localparam int SETTLE_CYCLES = 16;

  dhe_tb bench ();

  // SRAM accesses, in the order of BIST_STATUS
  logic [SRAMS-1:0] access;

  assign access[0] = bench.dut.\u_token_ram0.u_macro .ce_in === 1'b1;
  assign access[1] = bench.dut.\u_token_ram1.u_macro .ce_in === 1'b1;
  assign access[2] = bench.dut.\u_token_ram2.u_macro .ce_in === 1'b1;
  assign access[3] = bench.dut.\u_token_ram3.u_macro .ce_in === 1'b1;
  assign access[4] = bench.dut.\u_hist_ram0.u_macro .ren_in === 1'b1 || bench.dut.\u_hist_ram0.u_macro .wen_in === 1'b1;
  assign access[5] = bench.dut.\u_hist_ram1.u_macro .ren_in === 1'b1 || bench.dut.\u_hist_ram1.u_macro .wen_in === 1'b1;
  assign access[6] = bench.dut.\u_work_ram0.u_macro .ce_in === 1'b1;
  assign access[7] = bench.dut.\u_work_ram1.u_macro .ce_in === 1'b1;
  assign access[8] = bench.dut.\u_code_ram0.u_macro .ren_in === 1'b1 || bench.dut.\u_code_ram0.u_macro .wen_in === 1'b1;
  assign access[9] = bench.dut.\u_code_ram1.u_macro .ren_in === 1'b1 || bench.dut.\u_code_ram1.u_macro .wen_in === 1'b1;

  string test;
  string vcd;
  int start_token;
  int window_cycles;
  int cycle_before;
  int cycle_after;
  int tokens_before;
  int accesses [SRAMS];
  realtime from_time;
  realtime to_time;

  // Window
  // The workload window opens as token start_token of the workload case is taken and lasts
  // window_cycles cycles, or with none given until the last token is taken, which is the bench's
  // steady window. The BIST window opens once every SRAM has been accessed in each of SETTLE_CYCLES
  // cycles, which holds only while both March C- sequencers run on all ten, and closes at the first
  // cycle in which one SRAM is not accessed.
  task automatic open_window();
    int settled;
    if (test == "workload") begin
      wait (bench.u_streams.case_name == "workload" && bench.u_streams.next_token > start_token);
    end else begin
      settled = 0;
      while (settled < SETTLE_CYCLES) begin
        @(posedge bench.sample);
        settled = &access ? settled + 1 : 0;
      end
    end
  endtask

  function automatic void count_accesses();
    foreach (accesses[index]) begin
      accesses[index] += access[index];
    end
  endfunction

  function automatic void mark_end();
    to_time = $realtime;
    cycle_after = bench.u_streams.cycle;
  endfunction

  task automatic close_window();
    if (test == "workload" && window_cycles > 0) begin
      repeat (window_cycles) begin
        @(posedge bench.sample);
        count_accesses();
      end
      mark_end();
    end else if (test == "workload") begin
      fork
        forever begin
          @(posedge bench.sample);
          count_accesses();
        end
      join_none
      wait (bench.u_streams.next_token == bench.u_streams.token_count);
      disable fork;
      mark_end();
    end else begin
      forever begin
        @(posedge bench.sample);
        if (!(&access)) begin
          break;
        end
        count_accesses();
        mark_end();
      end
    end
  endtask

  initial begin
    test = "";
    vcd = "activity.vcd";
    start_token = 0;
    window_cycles = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("start_token=%d", start_token));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (test != "workload" && test != "bist") begin
      $fatal(1, "no power window for the run '%s'", test);
    end

    open_window();
    $dumpfile(vcd);
    $dumpvars(1, bench.dut);
    from_time = $realtime;
    cycle_before = bench.u_streams.cycle;
    tokens_before = bench.u_streams.tokens_taken;
    foreach (accesses[index]) begin
      accesses[index] = 0;
    end

    close_window();
    $dumpflush;
    $dumpoff;

    $display("WINDOW %s from_ps %0d to_ps %0d cycles %0d tokens %0d", test, longint'(from_time * 1000.0),
             longint'(to_time * 1000.0), cycle_after - cycle_before,
             bench.u_streams.tokens_taken - tokens_before);
    $write("WINDOW %s accesses", test);
    foreach (accesses[index]) begin
      $write(" %0d", accesses[index]);
    end
    $write("\n");

    // The bench checks the BIST results before it lets the stream resume. The rest of the run tests
    // faults and resets at TAP speed, which adds many minutes at gate level and no power window, so
    // we end the run there.
    if (test == "bist") begin
      wait (!bench.u_streams.paused);
      $display("WINDOW bist checked with %0d bench errors", dhe_tb_report::errors);
      $finish;
    end
  end

endmodule
