// Reset synchronizer, asynchronous low-active pin to synchronous high-active reset
module dhe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic rst
);

  // The pin is sampled as data because the ASAP7 scan flop has no asynchronous reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
