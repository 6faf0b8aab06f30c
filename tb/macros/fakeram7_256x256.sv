// Behavioural model of fakeram7_256x256 with the pins of its LEF
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 256;

  // Contents start unknown
  logic [BITS-1:0] memory [WORDS];

  // Fault of dhe_fault_pkg
  string path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [BITS-1:0] with_fault(logic [BITS-1:0] word, int address);
    logic [BITS-1:0] result;
    result = word;
    if (dhe_fault_pkg::stuck_bit < BITS && dhe_fault_pkg::stuck_here(path, address)) begin
      result[dhe_fault_pkg::stuck_bit % BITS] = dhe_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // Access
  // An unknown enable, write or address loses the whole array, as the real SRAM may.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (int index = 0; index < WORDS; index++) begin
          memory[index] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= with_fault(memory[addr_in], int'(addr_in));
      end
    end
  end

endmodule
