// Behavioural model of fakeregfile_128x64 with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;
  localparam int BITS = 64;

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

  // Read port
  // A read and a write of one address on the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= with_fault(memory[raddr_in], int'(raddr_in));
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (int index = 0; index < WORDS; index++) begin
          memory[index] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
