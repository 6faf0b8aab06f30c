// Sorter of the code construction, which puts the keys of one alphabet in ascending order.
// Key words are gathered into blocks for a SORT_WIDTH-wide sorting network, and three merges in
// flops turn the sorted blocks into runs of 8 * SORT_WIDTH keys at two keys a cycle. A distance
// or code-length list is then complete and is kept in flops. Literal/length runs go to work RAM 0
// and are merged in passes between the two work RAMs, and the last pass leaves the list in place
// until the next literal/length sort.
module dhe_sorter
  import dhe_pkg::KEY_BITS;
  import dhe_pkg::DISTANCE_SYMBOLS;
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
#(
  parameter int SORT_WIDTH = dhe_pkg::SORT_WIDTH
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  sort_start,
  input  logic [1:0]            sort_alphabet,
  output logic                  sort_idle,
  input  logic [3:0]            key_valid,
  input  logic [4*KEY_BITS-1:0] key_data,
  input  logic                  key_last,
  output logic                  key_ready,
  output logic                  sort_done,
  output logic [8:0]            sort_count,

  input  logic                  list_read,
  input  logic [1:0]            list_alphabet,
  input  logic [7:0]            list_address,
  output logic [2*KEY_BITS-1:0] list_data,
  output logic                  list_ready,

  output logic                  work0_enable,
  output logic                  work0_write,
  output logic [7:0]            work0_address,
  output logic [63:0]           work0_write_data,
  input  logic [63:0]           work0_read_data,
  output logic                  work1_enable,
  output logic                  work1_write,
  output logic [7:0]            work1_address,
  output logic [63:0]           work1_write_data,
  input  logic [63:0]           work1_read_data
);

  localparam int COUNT_BITS_BLOCK = $clog2(SORT_WIDTH + 1);

  // Each side of a merge holds a whole input run and four keys more, which keeps the merges
  // at two keys a cycle while the next run arrives.
  localparam int DEPTH_1 = SORT_WIDTH + 4;
  localparam int DEPTH_2 = 2 * SORT_WIDTH + 4;
  localparam int DEPTH_3 = 4 * SORT_WIDTH + 4;
  localparam int FILL_BITS_3 = $clog2(DEPTH_3 + 1);
  localparam int DISTANCE_PAIRS = (DISTANCE_SYMBOLS + 1) / 2;
  localparam int CODE_LENGTH_PAIRS = (CODE_LENGTH_SYMBOLS + 1) / 2;
  localparam logic [KEY_BITS-1:0] NO_KEY = '1;
  localparam logic [1:0] LITERAL = 2'd0;
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    FRONT,
    PASS
  } state_t;

  state_t state;
  logic [1:0] alphabet;
  logic begin_sort, front_done, pass_done, finish;
  logic [8:0] total;
  logic drained;

  assign sort_idle = state == IDLE;
  assign begin_sort = sort_start && sort_idle;

  // Gather and network
  logic block_valid, block_ready, block_final;
  logic [SORT_WIDTH-1:0][KEY_BITS-1:0] block_keys;
  logic [COUNT_BITS_BLOCK-1:0] block_count;

  dhe_sort_gather #(
    .WIDTH(SORT_WIDTH)
  ) u_gather (
    .clk(clk),
    .rst(rst),
    .start(begin_sort),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_last(key_last),
    .key_ready(key_ready),
    .block_valid(block_valid),
    .block_keys(block_keys),
    .block_count(block_count),
    .block_final(block_final),
    .block_ready(block_ready),
    .total(total),
    .drained(drained)
  );

  logic pair_valid, pair_side, pair_two, pair_last, pair_final, pair_ready;
  logic [1:0][KEY_BITS-1:0] pair_keys;

  dhe_sort_network #(
    .WIDTH(SORT_WIDTH)
  ) u_network (
    .clk(clk),
    .rst(rst),
    .start(begin_sort),
    .block_valid(block_valid),
    .block_keys(block_keys),
    .block_count(block_count),
    .block_final(block_final),
    .block_ready(block_ready),
    .pair_valid(pair_valid),
    .pair_side(pair_side),
    .pair_two(pair_two),
    .pair_keys(pair_keys),
    .pair_last(pair_last),
    .pair_final(pair_final),
    .pair_ready(pair_ready)
  );

  // Merges in flops, from runs of W keys to runs of 8W
  logic run2_valid, run2_side, run2_two, run2_last, run2_final, run2_ready;
  logic [1:0][KEY_BITS-1:0] run2_keys;
  logic run4_valid, run4_side, run4_two, run4_last, run4_final, run4_ready;
  logic [1:0][KEY_BITS-1:0] run4_keys;

  dhe_sort_merge #(
    .DEPTH(DEPTH_1)
  ) u_merge_1 (
    .clk(clk),
    .rst(rst),
    .start(begin_sort),
    .in_valid(pair_valid),
    .in_side(pair_side),
    .in_two(pair_two),
    .in_keys(pair_keys),
    .in_last(pair_last),
    .in_final(pair_final),
    .in_ready(pair_ready),
    .closed_a(1'b0),
    .closed_b(1'b0),
    .fill_a(),
    .fill_b(),
    .out_valid(run2_valid),
    .out_side(run2_side),
    .out_two(run2_two),
    .out_keys(run2_keys),
    .out_last(run2_last),
    .out_final(run2_final),
    .out_ready(run2_ready)
  );

  dhe_sort_merge #(
    .DEPTH(DEPTH_2)
  ) u_merge_2 (
    .clk(clk),
    .rst(rst),
    .start(begin_sort),
    .in_valid(run2_valid),
    .in_side(run2_side),
    .in_two(run2_two),
    .in_keys(run2_keys),
    .in_last(run2_last),
    .in_final(run2_final),
    .in_ready(run2_ready),
    .closed_a(1'b0),
    .closed_b(1'b0),
    .fill_a(),
    .fill_b(),
    .out_valid(run4_valid),
    .out_side(run4_side),
    .out_two(run4_two),
    .out_keys(run4_keys),
    .out_last(run4_last),
    .out_final(run4_final),
    .out_ready(run4_ready)
  );

  // The third merge also serves the workspace passes
  logic merge_3_start, merge_3_valid, merge_3_side, merge_3_two, merge_3_last, merge_3_final;
  logic merge_3_ready;
  logic [1:0][KEY_BITS-1:0] merge_3_keys;
  logic [FILL_BITS_3-1:0] fill_a, fill_b;
  logic merged_valid, merged_two, merged_final;
  logic [1:0][KEY_BITS-1:0] merged_keys;

  logic pass_merge_start, push_valid, push_side, push_two, push_last, push_final;
  logic closed_a, closed_b;
  logic [1:0][KEY_BITS-1:0] push_keys;

  assign merge_3_start = begin_sort || pass_merge_start;
  assign merge_3_valid = (state == PASS) ? push_valid : run4_valid;
  assign merge_3_side = (state == PASS) ? push_side : run4_side;
  assign merge_3_two = (state == PASS) ? push_two : run4_two;
  assign merge_3_keys = (state == PASS) ? push_keys : run4_keys;
  assign merge_3_last = (state == PASS) ? push_last : run4_last;
  assign merge_3_final = (state == PASS) ? push_final : run4_final;
  assign run4_ready = merge_3_ready && state == FRONT;

  dhe_sort_merge #(
    .DEPTH(DEPTH_3)
  ) u_merge_3 (
    .clk(clk),
    .rst(rst),
    .start(merge_3_start),
    .in_valid(merge_3_valid),
    .in_side(merge_3_side),
    .in_two(merge_3_two),
    .in_keys(merge_3_keys),
    .in_last(merge_3_last),
    .in_final(merge_3_final),
    .in_ready(merge_3_ready),
    .closed_a(state == PASS && closed_a),
    .closed_b(state == PASS && closed_b),
    .fill_a(fill_a),
    .fill_b(fill_b),
    .out_valid(merged_valid),
    .out_side(),
    .out_two(merged_two),
    .out_keys(merged_keys),
    .out_last(),
    .out_final(merged_final),
    .out_ready(1'b1)
  );

  // Workspace passes
  logic pass_start, source, list_ram;
  logic pass_read_enable, pass_write_enable;
  logic [7:0] pass_read_address, pass_write_address;
  logic [63:0] pass_write_data;

  assign pass_start = state == FRONT && front_done && alphabet == LITERAL && total != '0;

  dhe_sort_pass #(
    .FIRST_RUN(8 * SORT_WIDTH),
    .DEPTH(DEPTH_3)
  ) u_pass (
    .clk(clk),
    .rst(rst),
    .start(pass_start),
    .key_count(total),
    .done(pass_done),
    .list_ram(list_ram),
    .source(source),
    .read_enable(pass_read_enable),
    .read_address(pass_read_address),
    .read_data(source ? work1_read_data[2*KEY_BITS-1:0] : work0_read_data[2*KEY_BITS-1:0]),
    .write_enable(pass_write_enable),
    .write_address(pass_write_address),
    .write_data(pass_write_data),
    .merge_start(pass_merge_start),
    .push_valid(push_valid),
    .push_side(push_side),
    .push_two(push_two),
    .push_keys(push_keys),
    .push_last(push_last),
    .push_final(push_final),
    .closed_a(closed_a),
    .closed_b(closed_b),
    .fill_a(fill_a),
    .fill_b(fill_b),
    .merged_valid(merged_valid),
    .merged_keys(merged_keys),
    .merged_final(merged_final)
  );

  // Sequence
  assign front_done = (merged_valid && merged_final) || (drained && total == '0);
  assign finish = (state == FRONT && front_done && (alphabet != LITERAL || total == '0))
      || (state == PASS && pass_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sort_done <= 1'b0;
    end else begin
      sort_done <= finish;
      if (finish)
        state <= IDLE;
      else if (begin_sort)
        state <= FRONT;
      else if (pass_start)
        state <= PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      alphabet <= LITERAL;
    else if (begin_sort)
      alphabet <= sort_alphabet;
  end

  // List sizes
  logic [8:0] literal_count, distance_count, code_length_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_count <= '0;
      literal_count <= '0;
      distance_count <= '0;
      code_length_count <= '0;
    end else if (finish) begin
      sort_count <= total;
      if (alphabet == LITERAL)
        literal_count <= total;
      if (alphabet == DISTANCE)
        distance_count <= total;
      if (alphabet == CODE_LENGTH)
        code_length_count <= total;
    end
  end

  // Front-end runs to work RAM 0 or to the lists in flops
  logic front_write;
  logic [7:0] front_address;
  logic [2*KEY_BITS-1:0] front_pair;
  logic [2*KEY_BITS-1:0] distance_list [DISTANCE_PAIRS];
  logic [2*KEY_BITS-1:0] code_length_list [CODE_LENGTH_PAIRS];

  assign front_write = state == FRONT && merged_valid;
  assign front_pair = {merged_two ? merged_keys[1] : NO_KEY, merged_keys[0]};

  always_ff @(posedge clk) begin
    if (begin_sort)
      front_address <= '0;
    else if (front_write)
      front_address <= front_address + 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < DISTANCE_PAIRS; pair++)
      if (front_write && alphabet == DISTANCE && front_address == 8'(pair))
        distance_list[pair] <= front_pair;
    for (int pair = 0; pair < CODE_LENGTH_PAIRS; pair++)
      if (front_write && alphabet == CODE_LENGTH && front_address == 8'(pair))
        code_length_list[pair] <= front_pair;
  end

  // Workspace ports
  logic front_write_0, list_fetch;

  assign front_write_0 = front_write && alphabet == LITERAL;
  assign list_fetch = list_read && list_ready && list_alphabet == LITERAL;

  assign work0_enable = front_write_0 || (pass_read_enable && !source)
      || (pass_write_enable && source) || (list_fetch && !list_ram);
  assign work0_write = front_write_0 || (pass_write_enable && source);
  assign work0_address = front_write_0 ? front_address
      : (pass_read_enable && !source) ? pass_read_address
      : (pass_write_enable && source) ? pass_write_address
      : list_address;
  assign work0_write_data = front_write_0
      ? {{(64 - 2 * KEY_BITS){1'b0}}, front_pair} : pass_write_data;

  assign work1_enable = (pass_read_enable && source) || (pass_write_enable && !source)
      || (list_fetch && list_ram);
  assign work1_write = pass_write_enable && !source;
  assign work1_address = (pass_read_enable && source) ? pass_read_address
      : (pass_write_enable && !source) ? pass_write_address
      : list_address;
  assign work1_write_data = pass_write_data;

  // List reads, data three cycles after the read
  assign list_ready = list_alphabet != LITERAL || !(state != IDLE && alphabet == LITERAL);

  logic [1:0] fetch_alphabet [1:3];
  logic fetch_ram [1:3];
  logic [7:0] fetch_address;
  logic [2*KEY_BITS-1:0] fetch_pair [2:3];
  logic [1:0] fetch_keep [2:3];
  logic [8:0] fetch_count;
  logic [2*KEY_BITS-1:0] stored_pair, fetched;

  assign fetch_count = (fetch_alphabet[1] == LITERAL) ? literal_count
      : (fetch_alphabet[1] == DISTANCE) ? distance_count
      : (fetch_alphabet[1] == CODE_LENGTH) ? code_length_count : 9'd0;

  always_comb begin
    stored_pair = {2 * KEY_BITS{1'b1}};
    if (fetch_alphabet[1] == DISTANCE) begin
      for (int pair = 0; pair < DISTANCE_PAIRS; pair++)
        if (fetch_address == 8'(pair))
          stored_pair = distance_list[pair];
    end else begin
      for (int pair = 0; pair < CODE_LENGTH_PAIRS; pair++)
        if (fetch_address == 8'(pair))
          stored_pair = code_length_list[pair];
    end
  end

  always_ff @(posedge clk) begin
    fetch_alphabet[1] <= list_alphabet;
    fetch_ram[1] <= list_ram;
    fetch_address <= list_address;

    fetch_alphabet[2] <= fetch_alphabet[1];
    fetch_ram[2] <= fetch_ram[1];
    fetch_pair[2] <= stored_pair;
    fetch_keep[2][0] <= {1'b0, fetch_address, 1'b0} < {1'b0, fetch_count};
    fetch_keep[2][1] <= {1'b0, fetch_address, 1'b1} < {1'b0, fetch_count};

    fetch_alphabet[3] <= fetch_alphabet[2];
    fetch_ram[3] <= fetch_ram[2];
    fetch_pair[3] <= fetch_pair[2];
    fetch_keep[3] <= fetch_keep[2];
  end

  assign fetched = (fetch_alphabet[3] != LITERAL) ? fetch_pair[3]
      : fetch_ram[3] ? work1_read_data[2*KEY_BITS-1:0] : work0_read_data[2*KEY_BITS-1:0];
  assign list_data[KEY_BITS-1:0] = fetch_keep[3][0] ? fetched[KEY_BITS-1:0] : NO_KEY;
  assign list_data[2*KEY_BITS-1:KEY_BITS] = fetch_keep[3][1]
      ? fetched[2*KEY_BITS-1:KEY_BITS] : NO_KEY;

endmodule
