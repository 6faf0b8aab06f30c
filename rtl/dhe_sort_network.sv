// Sorting network over blocks of WIDTH keys, read out two keys a cycle.
// The network is Batcher's odd-even merge sort on the next power of two, without the comparators
// of the lines above WIDTH, whose all-ones padding never moves. A register follows every
// LAYERS_PER_STAGE layers, and a stage loads whenever it is empty or its block moves on, so gaps
// in the key input close up before the read-out.
module dhe_sort_network
  import dhe_pkg::*;
#(
  parameter int WIDTH = SORT_WIDTH,
  parameter int LAYERS_PER_STAGE = 2,
  localparam int COUNT_BITS_BLOCK = $clog2(WIDTH + 1)
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             start,

  input  logic                             block_valid,
  input  logic [WIDTH-1:0][KEY_BITS-1:0]   block_keys,
  input  logic [COUNT_BITS_BLOCK-1:0]      block_count,
  input  logic                             block_final,
  output logic                             block_ready,

  output logic                             pair_valid,
  output logic                             pair_side,
  output logic                             pair_two,
  output logic [1:0][KEY_BITS-1:0]         pair_keys,
  output logic                             pair_last,
  output logic                             pair_final,
  input  logic                             pair_ready
);

  localparam int LINES = 2 ** $clog2(WIDTH);
  localparam int LEVELS = $clog2(LINES);
  localparam int LAYERS = LEVELS * (LEVELS + 1) / 2;
  localparam int STAGES = (LAYERS + LAYERS_PER_STAGE - 1) / LAYERS_PER_STAGE;
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam int POSITION_BITS = $clog2(PAIRS);
  localparam logic [KEY_BITS-1:0] NO_KEY = '1;

  // Merge size (p) and compare distance (k) of each layer, in Batcher's order
  function automatic int layer_size(int layer);
    int index = 0;
    for (int size = 1; size < LINES; size = size * 2)
      for (int distance = size; distance > 0; distance = distance / 2) begin
        if (index == layer)
          return size;
        index++;
      end
    return 1;
  endfunction

  function automatic int layer_distance(int layer);
    int index = 0;
    for (int size = 1; size < LINES; size = size * 2)
      for (int distance = size; distance > 0; distance = distance / 2) begin
        if (index == layer)
          return distance;
        index++;
      end
    return 1;
  endfunction

  // Line takes the smaller key of a comparator whose other end is a real line
  function automatic bit lower_end(int layer, int line);
    int size = layer_size(layer);
    int distance = layer_distance(layer);
    int offset = line - (distance % size);
    return offset >= 0 && (offset % (2 * distance)) < distance && line + distance < WIDTH
        && line / (2 * size) == (line + distance) / (2 * size);
  endfunction

  logic [STAGES-1:0] load;

  // Comparator layers
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int DISTANCE = layer_distance(layer);
    logic [KEY_BITS-1:0] node [WIDTH];
    logic [KEY_BITS-1:0] result [WIDTH];
    logic [KEY_BITS-1:0] sorted [WIDTH];

    for (genvar line = 0; line < WIDTH; line++) begin : g_line
      if (layer == 0) begin : g_first
        assign node[line] = block_keys[line];
      end else begin : g_next
        assign node[line] = g_layer[layer - 1].sorted[line];
      end

      if (lower_end(layer, line)) begin : g_lower
        assign result[line] = (node[line] > node[line + DISTANCE])
            ? node[line + DISTANCE] : node[line];
      end else if (line >= DISTANCE && lower_end(layer, line - DISTANCE)) begin : g_upper
        assign result[line] = (node[line - DISTANCE] > node[line])
            ? node[line - DISTANCE] : node[line];
      end else begin : g_through
        assign result[line] = node[line];
      end
    end

    if (layer % LAYERS_PER_STAGE == LAYERS_PER_STAGE - 1 || layer == LAYERS - 1) begin : g_register
      always_ff @(posedge clk) begin
        if (load[layer / LAYERS_PER_STAGE])
          sorted <= result;
      end
    end else begin : g_wire
      assign sorted = result;
    end
  end

  // Block state along the stages
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_final;
  logic [COUNT_BITS_BLOCK-1:0] stage_count [STAGES];

  logic finishing;

  always_comb begin
    load[STAGES-1] = !stage_valid[STAGES-1] || finishing;
    for (int stage = STAGES - 2; stage >= 0; stage--)
      load[stage] = !stage_valid[stage] || load[stage + 1];
  end

  assign block_ready = load[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= '0;
    end else begin
      if (load[0])
        stage_valid[0] <= block_valid;
      for (int stage = 1; stage < STAGES; stage++)
        if (load[stage])
          stage_valid[stage] <= stage_valid[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      stage_final[0] <= block_final;
      stage_count[0] <= block_count;
    end
    for (int stage = 1; stage < STAGES; stage++)
      if (load[stage]) begin
        stage_final[stage] <= stage_final[stage - 1];
        stage_count[stage] <= stage_count[stage - 1];
      end
  end

  // Read-out of the sorted block by pairs
  logic [POSITION_BITS-1:0] position;
  logic [COUNT_BITS_BLOCK:0] first, count;

  assign count = {1'b0, stage_count[STAGES-1]};
  assign first = (COUNT_BITS_BLOCK + 1)'({position, 1'b0});
  assign pair_valid = stage_valid[STAGES-1];
  assign pair_two = first + 1'b1 < count;
  assign pair_last = first + (COUNT_BITS_BLOCK + 1)'(2) >= count;
  assign pair_final = pair_last && stage_final[STAGES-1];
  assign finishing = pair_valid && pair_ready && pair_last;

  logic [PAIRS-1:0][1:0][KEY_BITS-1:0] sorted_pairs;

  for (genvar line = 0; line < 2 * PAIRS; line++) begin : g_pair_line
    if (line < WIDTH) begin : g_key
      assign sorted_pairs[line / 2][line % 2] = g_layer[LAYERS - 1].sorted[line];
    end else begin : g_padding
      assign sorted_pairs[line / 2][line % 2] = NO_KEY;
    end
  end

  always_comb begin
    pair_keys = sorted_pairs[0];
    for (int pair = 1; pair < PAIRS; pair++)
      if (position == POSITION_BITS'(pair))
        pair_keys = sorted_pairs[pair];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position <= '0;
      pair_side <= 1'b0;
    end else if (pair_valid && pair_ready) begin
      position <= pair_last ? '0 : position + 1'b1;
      pair_side <= pair_side ^ pair_last;
    end
  end

endmodule
