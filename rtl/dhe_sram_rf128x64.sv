// Wrapper of the 128x64 register file with its BIST collar
module dhe_sram_rf128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        macro_hold,
  input  logic        bist_select,
  input  logic        func_read_enable,
  input  logic [6:0]  func_read_address,
  output logic [63:0] func_read_data,
  input  logic        func_write_enable,
  input  logic [6:0]  func_write_address,
  input  logic [63:0] func_write_data,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  localparam int WIDTH = 64;

  // Request registers
  logic             ram_read_enable;
  logic [6:0]       ram_read_address;
  logic             ram_write_enable;
  logic [6:0]       ram_write_address;
  logic [WIDTH-1:0] ram_write_data;

  always_ff @(posedge clk) begin
    if (bist_select) begin
      ram_read_enable <= bist_read_enable & ~macro_hold;
      ram_read_address <= bist_read_address;
      ram_write_enable <= bist_write_enable & ~macro_hold;
      ram_write_address <= bist_write_address;
      ram_write_data <= {WIDTH{bist_data}};
    end else begin
      ram_read_enable <= func_read_enable & ~macro_hold;
      ram_read_address <= func_read_address;
      ram_write_enable <= func_write_enable & ~macro_hold;
      ram_write_address <= func_write_address;
      ram_write_data <= func_write_data;
    end
  end

  // SRAM
  logic [WIDTH-1:0] ram_read_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ram_read_enable),
    .raddr_in  (ram_read_address),
    .rdata_out (ram_read_data),
    .wclk      (clk),
    .wen_in    (ram_write_enable),
    .waddr_in  (ram_write_address),
    .wdata_in  (ram_write_data),
    .wmask_in  ({WIDTH{1'b1}})
  );

  // Read data register
  // In test_mode the SRAM output is unknown, so we load the request registers instead and keep
  // every scan flop observable.
  logic             read_issued;
  logic [15:0]      request_bits;
  logic [WIDTH-1:0] bypass_data;

  assign request_bits = {ram_read_enable, ram_read_address, ram_write_enable, ram_write_address};
  assign bypass_data = ram_write_data ^ {(WIDTH / 16){request_bits}} ^ {{(WIDTH - 1){1'b0}}, read_issued};

  always_ff @(posedge clk) begin
    read_issued <= ram_read_enable;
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
      ($past(bist_select, age + 1) != $past(bist_select, age + 2)) |-> !(ram_read_enable | ram_write_enable));
  end

endmodule
