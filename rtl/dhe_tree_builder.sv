// Two-queue Huffman tree, one internal node a cycle
// The sorted keys are read two at a time into a short leaf queue, and every cycle the two lightest
// heads of the leaf and node queues make a new node, a leaf winning a tie. The heads and their three
// compares are registers and the three possible sums are formed beside the pick, so that pick, add and
// the next compares close in one cycle with the new node bypassed into the heads. For each node we
// record how many of its two children are internal nodes.
module dhe_tree_builder
  import dhe_pkg::COUNT_BITS;
  import dhe_pkg::KEY_BITS;
  import dhe_pkg::LITERAL_SYMBOLS;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  logic [1:0]            start_alphabet,
  input  logic [8:0]            start_count,

  input  logic                  list_grant,
  output logic                  list_read,
  output logic [1:0]            list_alphabet,
  output logic [7:0]            list_address,
  input  logic [2*KEY_BITS-1:0] list_data,

  output logic                  node_write,
  output logic [1:0]            node_alphabet,
  output logic [8:0]            node_index,
  output logic [1:0]            node_children,
  output logic                  done
);

  // A node queue never holds more than half the leaves.
  localparam int LEAF_SLOTS = 16;
  localparam int NODE_SLOTS = (LITERAL_SYMBOLS + 1) / 2 + 1;
  localparam int WEIGHT_BITS = COUNT_BITS + 1;
  localparam logic [WEIGHT_BITS-1:0] EMPTY = '1;

  logic       running;
  logic [8:0] key_count;
  logic [7:0] pair_count;
  logic [8:0] node_number;
  logic       fire;
  logic       last_node;

  // List reads
  // A read is issued only while the leaf queue has room for every pair still in flight.
  logic [7:0] read_pointer;
  logic [2:0] read_pending;
  logic [2:0] read_second;
  logic [4:0] leaf_count;
  logic [1:0] arrival_valid;
  logic [1:0][COUNT_BITS-1:0] arrival_weight;
  logic [5:0] leaf_room;
  logic [8:0] second_position;
  logic       list_request;

  assign leaf_room = 6'(leaf_count) + 6'(arrival_valid[0]) + 6'(arrival_valid[1])
      + 6'({read_pending[0], 1'b0}) + 6'({read_pending[1], 1'b0}) + 6'({read_pending[2], 1'b0});
  assign list_request = running && read_pointer != pair_count && leaf_room <= 6'(LEAF_SLOTS - 2);
  assign list_read = list_request && list_grant;
  assign list_address = read_pointer;
  assign second_position = {read_pointer, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], list_read};
    end
  end

  always_ff @(posedge clk) begin
    read_second <= {read_second[1:0], second_position < key_count};
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pointer <= '0;
    end else if (list_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= {read_pending[2] && read_second[2], read_pending[2]};
    end
  end

  always_ff @(posedge clk) begin
    arrival_weight[0] <= list_data[KEY_BITS-1 -: COUNT_BITS];
    arrival_weight[1] <= list_data[2*KEY_BITS-1 -: COUNT_BITS];
  end

  // Pick of the two lightest heads
  logic [WEIGHT_BITS-1:0] leaf_weight [LEAF_SLOTS];
  logic [COUNT_BITS-1:0]  node_head;
  logic [COUNT_BITS-1:0]  node_second;
  logic [7:0]             node_count;
  logic [8:0]             leaves_left;
  logic                   leaf_first;
  logic                   second_leaf_first;
  logic                   leaf_before_second_node;
  logic                   two_leaves;
  logic                   two_nodes;
  logic [1:0]             leaves_taken;
  logic [1:0]             nodes_taken;
  logic [COUNT_BITS-1:0]  sum_leaves;
  logic [COUNT_BITS-1:0]  sum_mixed;
  logic [COUNT_BITS-1:0]  sum_nodes;
  logic [COUNT_BITS-1:0]  new_weight;
  logic                   leaves_here;

  assign leaves_here = leaf_count >= 5'd2 || 9'(leaf_count) >= leaves_left;
  assign last_node = node_number == key_count - 9'd2;
  assign fire = running && leaves_here;

  assign two_leaves = leaf_first && second_leaf_first;
  assign two_nodes = !leaf_first && !leaf_before_second_node;
  assign leaves_taken = !fire ? 2'd0 : two_leaves ? 2'd2 : two_nodes ? 2'd0 : 2'd1;
  assign nodes_taken = !fire ? 2'd0 : two_nodes ? 2'd2 : two_leaves ? 2'd0 : 2'd1;

  assign sum_leaves = leaf_weight[0][COUNT_BITS-1:0] + leaf_weight[1][COUNT_BITS-1:0];
  assign sum_mixed = leaf_weight[0][COUNT_BITS-1:0] + node_head;
  assign sum_nodes = node_head + node_second;
  assign new_weight = two_leaves ? sum_leaves : two_nodes ? sum_nodes : sum_mixed;

  // Leaf queue
  // Slots past the count hold EMPTY, so arrivals are appended first and the queue then shifts by
  // the leaves taken, which keeps the pick out of the append.
  logic [WEIGHT_BITS-1:0] leaf_appended [LEAF_SLOTS + 2];
  logic [WEIGHT_BITS-1:0] leaf_next [LEAF_SLOTS];

  always_comb begin
    for (int slot = 0; slot < LEAF_SLOTS + 2; slot++) begin
      if (slot >= LEAF_SLOTS) begin
        leaf_appended[slot] = EMPTY;
      end else if (arrival_valid[0] && 5'(slot) == leaf_count) begin
        leaf_appended[slot] = {1'b0, arrival_weight[0]};
      end else if (arrival_valid[1] && 5'(slot) == leaf_count + 5'd1) begin
        leaf_appended[slot] = {1'b0, arrival_weight[1]};
      end else begin
        leaf_appended[slot] = leaf_weight[slot];
      end
    end
    for (int slot = 0; slot < LEAF_SLOTS; slot++) begin
      case (leaves_taken)
        2'd1: leaf_next[slot] = leaf_appended[slot + 1];
        2'd2: leaf_next[slot] = leaf_appended[slot + 2];
        default: leaf_next[slot] = leaf_appended[slot];
      endcase
    end
  end

  // A finished tree leaves every slot EMPTY, so only the reset has to clear them.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LEAF_SLOTS; slot++) begin
      if (rst) begin
        leaf_weight[slot] <= EMPTY;
      end else begin
        leaf_weight[slot] <= leaf_next[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      leaf_count <= '0;
    end else begin
      leaf_count <= leaf_count + 5'(arrival_valid[0]) + 5'(arrival_valid[1]) - 5'(leaves_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      leaves_left <= start_count;
    end else begin
      leaves_left <= leaves_left - 9'(leaves_taken);
    end
  end

  // Node queue
  // The two heads are registers. Every node is also written to one of two banks by the parity of
  // its number, so that the two nodes behind the heads are read from the banks in one cycle.
  localparam int BANK_WORDS = NODE_SLOTS / 2;

  logic [COUNT_BITS-1:0] even_bank [BANK_WORDS];
  logic [COUNT_BITS-1:0] odd_bank [BANK_WORDS];
  logic [6:0]            write_address;
  logic                  write_odd;
  logic [6:0]            even_address;
  logic [6:0]            odd_address;
  logic                  read_odd;
  logic [COUNT_BITS-1:0] even_word;
  logic [COUNT_BITS-1:0] odd_word;
  logic [COUNT_BITS-1:0] node_third;
  logic [COUNT_BITS-1:0] node_fourth;
  logic [3:0]            node_held;
  logic [COUNT_BITS-1:0] node_after [4];
  logic [COUNT_BITS-1:0] node_head_value;
  logic [COUNT_BITS-1:0] node_second_value;
  logic [7:0]            node_count_next;

  function automatic logic [6:0] bank_step(input logic [6:0] address);
    return (address == 7'(BANK_WORDS - 1)) ? 7'd0 : address + 7'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (fire && !write_odd) begin
      even_bank[write_address] <= new_weight;
    end
    if (fire && write_odd) begin
      odd_bank[write_address] <= new_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_odd <= 1'b0;
      write_address <= '0;
    end else if (fire) begin
      write_odd <= !write_odd;
      if (write_odd) begin
        write_address <= bank_step(write_address);
      end
    end
  end

  // Third and fourth nodes
  // The third node of the queue is in the bank that read_odd names and the fourth in the other.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_odd <= 1'b0;
      even_address <= 7'd1;
      odd_address <= 7'd1;
    end else if (nodes_taken == 2'd2) begin
      even_address <= bank_step(even_address);
      odd_address <= bank_step(odd_address);
    end else if (nodes_taken == 2'd1) begin
      read_odd <= !read_odd;
      if (read_odd) begin
        odd_address <= bank_step(odd_address);
      end else begin
        even_address <= bank_step(even_address);
      end
    end
  end

  // Bank reads, zero past the end
  logic [COUNT_BITS-1:0] even_view [128];
  logic [COUNT_BITS-1:0] odd_view [128];

  for (genvar address = 0; address < 128; address++) begin : g_view
    if (address < BANK_WORDS) begin : g_used
      assign even_view[address] = even_bank[address];
      assign odd_view[address] = odd_bank[address];
    end else begin : g_unused
      assign even_view[address] = '0;
      assign odd_view[address] = '0;
    end
  end

  assign even_word = even_view[even_address];
  assign odd_word = odd_view[odd_address];
  assign node_third = read_odd ? odd_word : even_word;
  assign node_fourth = read_odd ? even_word : odd_word;

  // Heads after the pick
  // A head is an older node, or the new one when the queue was that short.
  assign node_held = {node_count > 8'd3, node_count > 8'd2, node_count > 8'd1, node_count > 8'd0};
  assign node_after[0] = node_head;
  assign node_after[1] = node_second;
  assign node_after[2] = node_third;
  assign node_after[3] = node_fourth;
  assign node_head_value = node_held[nodes_taken] ? node_after[nodes_taken] : new_weight;
  assign node_second_value = node_held[nodes_taken + 2'd1] ? node_after[nodes_taken + 2'd1] : new_weight;
  assign node_count_next = node_count + 8'(fire) - 8'(nodes_taken);

  always_ff @(posedge clk) begin
    node_head <= node_head_value;
    node_second <= node_second_value;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      node_count <= '0;
    end else begin
      node_count <= node_count_next;
    end
  end

  // Compares of the next heads
  logic [WEIGHT_BITS-1:0] node_head_next;
  logic [WEIGHT_BITS-1:0] node_second_next;

  assign node_head_next = (node_count_next != 8'd0) ? {1'b0, node_head_value} : EMPTY;
  assign node_second_next = (node_count_next > 8'd1) ? {1'b0, node_second_value} : EMPTY;

  always_ff @(posedge clk) begin
    leaf_first <= leaf_next[0] <= node_head_next;
    second_leaf_first <= leaf_next[1] <= node_head_next;
    leaf_before_second_node <= leaf_next[0] <= node_second_next;
  end

  // Nodes out
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      node_write <= 1'b0;
    end else begin
      done <= fire && last_node;
      node_write <= fire;
      if (start) begin
        running <= 1'b1;
      end else if (fire && last_node) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      node_number <= '0;
    end else if (fire) begin
      node_number <= node_number + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    node_index <= node_number;
    node_children <= nodes_taken;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      list_alphabet <= start_alphabet;
      key_count <= start_count;
      pair_count <= 8'((start_count + 9'd1) >> 1);
    end
  end

  assign node_alphabet = list_alphabet;

endmodule
