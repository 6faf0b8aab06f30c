// Key words packed into blocks of WIDTH keys for the sorting network.
// Valid lanes of each key word are compacted behind the keys already held. A block leaves once
// more than WIDTH keys are held, so the block that closes the alphabet can still be marked final
// when the last key word brings no keys at all. The remainder after key_last leaves as a short
// block padded with all ones.
module dhe_sort_gather
  import dhe_pkg::*;
#(
  parameter int WIDTH = SORT_WIDTH,
  localparam int COUNT_BITS_BLOCK = $clog2(WIDTH + 1)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           start,

  input  logic [3:0]                     key_valid,
  input  logic [4*KEY_BITS-1:0]          key_data,
  input  logic                           key_last,
  output logic                           key_ready,

  output logic                           block_valid,
  output logic [WIDTH-1:0][KEY_BITS-1:0] block_keys,
  output logic [COUNT_BITS_BLOCK-1:0]    block_count,
  output logic                           block_final,
  input  logic                           block_ready,

  output logic [8:0]                     total,
  output logic                           drained
);

  localparam int CAPACITY = WIDTH + 4;
  localparam int FILL_BITS = $clog2(CAPACITY + 1);
  localparam logic [KEY_BITS-1:0] NO_KEY = '1;

  logic collecting;
  logic [CAPACITY-1:0][KEY_BITS-1:0] held;
  logic [FILL_BITS-1:0] fill;

  assign key_ready = collecting && fill <= FILL_BITS'(WIDTH);
  assign drained = !collecting && fill == '0;

  // Outgoing block
  logic launch;

  assign block_valid = (fill > FILL_BITS'(WIDTH)) || (!collecting && fill != '0);
  assign block_count = (fill > FILL_BITS'(WIDTH))
      ? COUNT_BITS_BLOCK'(WIDTH) : COUNT_BITS_BLOCK'(fill);
  assign block_final = !collecting && fill <= FILL_BITS'(WIDTH);
  assign launch = block_valid && block_ready;

  for (genvar slot = 0; slot < WIDTH; slot++) begin : g_block
    assign block_keys[slot] = (FILL_BITS'(slot) < fill) ? held[slot] : NO_KEY;
  end

  // Lane positions after compaction
  logic [2:0] offset [4];
  logic [2:0] taken;
  logic [FILL_BITS-1:0] base;

  always_comb begin
    offset[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++)
      offset[lane] = offset[lane - 1] + 3'(key_valid[lane - 1]);
  end

  assign taken = key_ready ? offset[3] + 3'(key_valid[3]) : 3'd0;
  assign base = launch ? fill - FILL_BITS'(block_count) : fill;

  for (genvar slot = 0; slot < CAPACITY; slot++) begin : g_slot
    logic [KEY_BITS-1:0] kept;
    logic [3:0] hit;

    if (slot + WIDTH < CAPACITY) begin : g_shift
      assign kept = launch ? held[slot + WIDTH] : held[slot];
    end else begin : g_hold
      assign kept = held[slot];
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign hit[lane] = key_ready && key_valid[lane]
          && base + FILL_BITS'(offset[lane]) == FILL_BITS'(slot);
    end

    always_ff @(posedge clk) begin
      if (hit[0])
        held[slot] <= key_data[0 +: KEY_BITS];
      else if (hit[1])
        held[slot] <= key_data[KEY_BITS +: KEY_BITS];
      else if (hit[2])
        held[slot] <= key_data[2*KEY_BITS +: KEY_BITS];
      else if (hit[3])
        held[slot] <= key_data[3*KEY_BITS +: KEY_BITS];
      else
        held[slot] <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      fill <= '0;
    end else if (start) begin
      collecting <= 1'b1;
      fill <= '0;
    end else begin
      if (key_ready && key_last)
        collecting <= 1'b0;
      fill <= base + FILL_BITS'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      total <= '0;
    else
      total <= total + 9'(taken);
  end

endmodule
