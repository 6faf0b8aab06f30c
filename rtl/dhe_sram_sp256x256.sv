// Wrapper of the 256x256 single-port SRAM with its BIST collar
module dhe_sram_sp256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         macro_hold,
  input  logic         bist_select,
  input  logic         func_enable,
  input  logic         func_write,
  input  logic [7:0]   func_address,
  input  logic [255:0] func_write_data,
  output logic [255:0] func_read_data,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic         bist_fail
);

  localparam int WIDTH = 256;

  // Request registers
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [WIDTH-1:0] ram_write_data;

  always_ff @(posedge clk) begin
    if (bist_select) begin
      ram_enable <= bist_enable & ~macro_hold;
      ram_write <= bist_write & ~macro_hold;
      ram_address <= bist_address;
      ram_write_data <= {WIDTH{bist_data}};
    end else begin
      ram_enable <= func_enable & ~macro_hold;
      ram_write <= func_write & ~macro_hold;
      ram_address <= func_address;
      ram_write_data <= func_write_data;
    end
  end

  // SRAM
  logic [WIDTH-1:0] ram_read_data;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

  // Read data register
  // In test_mode the SRAM output is unknown, so we load the request registers instead and keep
  // every scan flop observable.
  logic             read_issued;
  logic [WIDTH-1:0] bypass_data;

  assign bypass_data = ram_write_data ^ {(WIDTH / 8){ram_address}} ^ {{(WIDTH - 3){1'b0}}, read_issued, ram_enable, ram_write};

  always_ff @(posedge clk) begin
    read_issued <= ram_enable & ~ram_write;
  end

  always_ff @(posedge clk) begin
    if (test_mode) begin
      func_read_data <= bypass_data;
    end else if (read_issued) begin
      func_read_data <= ram_read_data;
    end
  end

  // BIST compare
  logic [WIDTH-1:0] mismatch;

  assign mismatch = func_read_data ^ {WIDTH{bist_expect}};

  always_ff @(posedge clk) begin
    bist_fail <= bist_compare & (|mismatch);
  end

  // Select change guard
  // The select reaches the collar muxes as a 16-cycle multicycle path, so no enable may reach the
  // SRAM in the 16 cycles after it changes. An enable sampled here was loaded from the inputs of
  // two cycles before, hence the offset of one in the select history.
  for (genvar age = 0; age < 16; age++) begin : g_select_guard
    select_guard: assert property (@(posedge clk) disable iff (test_mode)
      ($past(bist_select, age + 1) != $past(bist_select, age + 2)) |-> !(ram_enable));
  end

endmodule
