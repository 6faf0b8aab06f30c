// Code lengths from the tree: depths, bl_count, repair and lengths to symbols
// Internal nodes are made in order of weight, so the nodes of each depth form one range just below
// those of the depth above, and the internal nodes at depth d + 1 number the sum of the internal
// children over depth d. We walk the child counts from the root down, up to eight a cycle, and count
// the leaves of depth d + 1 as twice the nodes at depth d less the nodes at d + 1. The repair then runs
// one step a cycle, and the sorted list is read again to give the lengths to the symbols two a cycle.
module dhe_code_lengths
  import dhe_pkg::KEY_BITS;
  import dhe_pkg::SYMBOL_BITS;
  import dhe_pkg::LITERAL_SYMBOLS;
  import dhe_pkg::DISTANCE_SYMBOLS;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  node_write,
  input  logic [1:0]            node_alphabet,
  input  logic [8:0]            node_index,
  input  logic [1:0]            node_children,

  input  logic                  start,
  input  logic [1:0]            start_alphabet,
  input  logic [8:0]            start_count,

  input  logic                  list_grant,
  output logic                  list_request,
  output logic                  list_read,
  output logic [1:0]            list_alphabet,
  output logic [7:0]            list_address,
  input  logic [2*KEY_BITS-1:0] list_data,

  output logic [1:0]            length_write,
  output logic [1:0]            length_alphabet,
  output logic [1:0][8:0]       length_symbol,
  output logic [1:0][3:0]       length_value,

  output logic                  count_done,
  output logic [1:0]            count_alphabet,
  output logic                  done,
  output logic [1:0]            done_alphabet,
  output logic [15:0][8:0]      length_count
);

  // Child counts, eight nodes a row
  // The distance tree is kept in the rows above the literal/length tree.
  localparam int LITERAL_ROWS = (LITERAL_SYMBOLS - 1 + 7) / 8;
  localparam int DISTANCE_ROWS = (DISTANCE_SYMBOLS - 1 + 7) / 8;
  localparam int ROWS = LITERAL_ROWS + DISTANCE_ROWS;
  localparam logic [5:0] DISTANCE_BASE = 6'(LITERAL_ROWS);
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    DRAIN,
    KRAFT,
    REPAIR,
    THRESHOLD,
    ASSIGN
  } phase_t;

  phase_t phase;

  logic [7:0][1:0] child_row [ROWS];
  logic [5:0]      write_row;

  assign write_row = node_index[8:3] + ((node_alphabet == DISTANCE) ? DISTANCE_BASE : 6'd0);

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int position = 0; position < 8; position++) begin
        if (node_write && write_row == 6'(row) && node_index[2:0] == 3'(position)) begin
          child_row[row][position] <= node_children;
        end
      end
    end
  end

  // Alphabet of the run
  logic [8:0] key_count;
  logic [3:0] limit;
  logic [5:0] row_base;
  logic [8:0] root;

  assign root = start_count - 9'd2;

  always_ff @(posedge clk) begin
    if (start) begin
      list_alphabet <= start_alphabet;
      key_count <= start_count;
      limit <= (start_alphabet == CODE_LENGTH) ? 4'd7 : 4'd15;
      row_base <= (start_alphabet == DISTANCE) ? DISTANCE_BASE : 6'd0;
    end
  end

  // Walk from the root down
  logic [5:0] walk_row;
  logic [2:0] walk_position;
  logic [8:0] level_remaining;
  logic [8:0] level_sum;
  logic [8:0] level_nodes;
  logic [3:0] depth;
  logic [3:0] child_depth;
  logic       level_end;
  logic       walk_end;
  logic [3:0] taken;
  logic [3:0] remaining_near;
  logic [7:0] in_level;
  logic [4:0] row_sum;
  logic [8:0] sum_next;
  logic [7:0][1:0] row_children;

  // Rows past the store read as no children
  logic [7:0][1:0] child_view [64];

  for (genvar row = 0; row < 64; row++) begin : g_view
    if (row < ROWS) begin : g_used
      assign child_view[row] = child_row[row];
    end else begin : g_unused
      assign child_view[row] = '0;
    end
  end

  assign row_children = child_view[walk_row];
  assign remaining_near = (level_remaining > 9'd8) ? 4'd8 : level_remaining[3:0];
  assign level_end = level_remaining <= 9'(walk_position) + 9'd1;
  assign taken = level_end ? level_remaining[3:0] : 4'(walk_position) + 4'd1;
  assign walk_end = level_end && walk_row == row_base && taken == 4'(walk_position) + 4'd1;
  assign child_depth = (depth >= limit - 4'd1) ? limit : depth + 4'd1;

  always_comb begin
    row_sum = '0;
    for (int position = 0; position < 8; position++) begin
      in_level[position] = 3'(position) <= walk_position
          && 5'(position) + 5'(remaining_near) > 5'(walk_position);
      if (in_level[position]) begin
        row_sum = row_sum + 5'(row_children[position]);
      end
    end
  end

  assign sum_next = level_sum + 9'(row_sum);

  always_ff @(posedge clk) begin
    if (start) begin
      walk_row <= root[8:3] + ((start_alphabet == DISTANCE) ? DISTANCE_BASE : 6'd0);
      walk_position <= root[2:0];
      level_remaining <= 9'd1;
      level_sum <= '0;
      level_nodes <= 9'd1;
      depth <= '0;
    end else if (phase == WALK) begin
      {walk_row, walk_position} <= {walk_row, walk_position} - 9'(taken);
      if (level_end) begin
        level_remaining <= sum_next;
        level_sum <= '0;
        level_nodes <= sum_next;
        depth <= child_depth;
      end else begin
        level_remaining <= level_remaining - 9'(taken);
        level_sum <= sum_next;
      end
    end
  end

  // Leaves of each depth into bl_count and the Kraft sum
  logic        level_valid;
  logic [8:0]  level_upper;
  logic [8:0]  level_lower;
  logic [3:0]  level_depth;
  logic        leaves_valid;
  logic [9:0]  leaves;
  logic [3:0]  leaves_depth;
  logic [17:0] kraft;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      leaves_valid <= 1'b0;
    end else begin
      level_valid <= phase == WALK && level_end;
      leaves_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_upper <= level_nodes;
    level_lower <= sum_next;
    level_depth <= child_depth;
    leaves <= {level_upper, 1'b0} - 10'(level_lower);
    leaves_depth <= level_depth;
  end

  // Repair, one step a cycle
  logic [8:0]  excess;
  logic [14:1] movable;
  logic [14:1] pick;
  logic [15:0][8:0] repaired;

  always_comb begin
    for (int length = 1; length < 15; length++) begin
      movable[length] = length_count[length] != '0 && 4'(length) < limit;
    end
    pick = '0;
    for (int length = 1; length < 15; length++) begin
      if (movable[length]) begin
        pick = '0;
        pick[length] = 1'b1;
      end
    end
    for (int length = 0; length < 16; length++) begin
      repaired[length] = length_count[length];
      if (length >= 1 && length < 15 && pick[length]) begin
        repaired[length] = repaired[length] - 9'd1;
      end
      if (length >= 2 && pick[length-1]) begin
        repaired[length] = repaired[length] + 9'd2;
      end
      if (4'(length) == limit) begin
        repaired[length] = repaired[length] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length_count <= '0;
      kraft <= '0;
    end else if (leaves_valid) begin
      length_count[leaves_depth] <= length_count[leaves_depth] + 9'(leaves);
      kraft <= kraft + (18'(leaves) << (limit - leaves_depth));
    end else if (phase == REPAIR && excess != '0) begin
      length_count <= repaired;
    end
  end

  // Thresholds: the leaves of length L or more, two lengths a cycle
  // They are formed from the limit down and shift up two places a cycle, so that each one ends at
  // its own length.
  logic [15:0][8:0] threshold;
  logic [3:0]       threshold_length;
  logic [8:0]       threshold_upper;
  logic [8:0]       threshold_lower;
  logic [8:0]       threshold_sum;

  assign threshold_upper = threshold_sum + length_count[threshold_length];
  assign threshold_lower = threshold_upper + length_count[threshold_length - 4'd1];

  always_ff @(posedge clk) begin
    if (start) begin
      threshold <= '0;
      threshold_sum <= '0;
    end else if (phase == THRESHOLD) begin
      threshold <= {threshold[13:0], threshold_upper, threshold_lower};
      threshold_sum <= threshold_lower;
    end
  end

  // Lengths to symbols
  logic [7:0] pair_count;
  logic [7:0] read_pointer;
  logic [2:0] read_pending;
  logic [7:0] read_address [3];
  logic       data_valid;
  logic       data_second;
  logic [8:0] data_position;
  logic [1:0][SYMBOL_BITS-1:0] data_symbol;

  logic       reading;

  // Reads start four cycles before the thresholds are complete, because their data comes back four
  // cycles later.
  assign pair_count = 8'((key_count + 9'd1) >> 1);
  assign reading = phase == ASSIGN || (phase == THRESHOLD && threshold_length <= 4'd7);
  assign list_request = reading && read_pointer != pair_count;
  assign list_read = list_request && list_grant;
  assign list_address = read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      data_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], list_read};
      data_valid <= read_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    read_address[0] <= read_pointer;
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];
    data_position <= {read_address[2], 1'b0};
    data_second <= {read_address[2], 1'b1} < key_count;
    data_symbol[0] <= list_data[SYMBOL_BITS-1:0];
    data_symbol[1] <= list_data[KEY_BITS+SYMBOL_BITS-1:KEY_BITS];
  end

  function automatic logic [3:0] length_at(input logic [8:0] position, input logic [15:0][8:0] bound);
    logic [15:1] longer;
    for (int length = 1; length < 16; length++) begin
      longer[length] = bound[length] > position;
    end
    length_at[3] = longer[8];
    length_at[2] = (longer[4] && !longer[8]) || longer[12];
    length_at[1] = (longer[2] && !longer[4]) || (longer[6] && !longer[8]) || (longer[10] && !longer[12])
        || longer[14];
    length_at[0] = (longer[1] && !longer[2]) || (longer[3] && !longer[4]) || (longer[5] && !longer[6])
        || (longer[7] && !longer[8]) || (longer[9] && !longer[10]) || (longer[11] && !longer[12])
        || (longer[13] && !longer[14]) || longer[15];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      length_write <= '0;
    end else begin
      length_write <= {data_valid && data_second, data_valid};
    end
  end

  always_ff @(posedge clk) begin
    length_alphabet <= list_alphabet;
    length_symbol <= data_symbol;
    length_value[0] <= length_at(data_position, threshold);
    length_value[1] <= length_at(data_position + 9'd1, threshold);
  end

  // Sequence
  logic [1:0] drain_count;
  logic       assign_end;

  assign assign_end = read_pointer == pair_count && read_pending == '0 && !data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
      count_done <= 1'b0;
    end else begin
      done <= phase == ASSIGN && assign_end;
      count_done <= phase == REPAIR && excess == '0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 2'd1) begin
            phase <= KRAFT;
          end
        end
        KRAFT: begin
          phase <= REPAIR;
        end
        REPAIR: begin
          if (excess == '0) begin
            phase <= THRESHOLD;
          end
        end
        THRESHOLD: begin
          if (threshold_length <= 4'd2) begin
            phase <= ASSIGN;
          end
        end
        ASSIGN: begin
          if (assign_end) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WALK) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == KRAFT) begin
      excess <= (kraft > (18'd1 << limit)) ? 9'(kraft - (18'd1 << limit)) : 9'd0;
    end else if (phase == REPAIR && excess != '0) begin
      excess <= excess - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase != THRESHOLD) begin
      threshold_length <= limit;
    end else begin
      threshold_length <= threshold_length - 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reading) begin
      read_pointer <= '0;
    end else if (list_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    count_alphabet <= list_alphabet;
    if (phase == ASSIGN && assign_end) begin
      done_alphabet <= list_alphabet;
    end
  end

endmodule
