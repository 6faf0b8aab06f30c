`timescale 1ns/1ps
// Error count and verdict of a bench run
package dhe_tb_report;

  int errors = 0;
  int error_limit = 10;
  bit stopped = 1'b0;

  function automatic void error(string message);
    if (stopped) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      stopped = 1'b1;
      $fatal(1);
    end
  endfunction

  // Time-outs and broken inputs end the run at once. A failing run exits with 1.
  function automatic void fatal(string message);
    if (stopped) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %0d errors", errors);
    stopped = 1'b1;
    $fatal(1);
  endfunction

  function automatic void verdict();
    if (stopped) begin
      return;
    end
    stopped = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  endfunction

endpackage
