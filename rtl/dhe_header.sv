// Header builder: the codes and the header of one block at a time
// On build_start the block's histogram is read and cleared into the sorter, literal/length first and
// distance once the literal/length tree is built, and each alphabet then passes the tree builder and
// the code-length unit in turn. The lengths are run-length coded once to count the code-length
// alphabet, which takes the same path with a limit of 7, and once more to send the header bits. The
// canonical coder writes the code tables beside this as soon as the lanes free them.
module dhe_header
  import dhe_pkg::KEY_BITS;
  import dhe_pkg::DISTANCE_SYMBOLS;
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           build_start,
  input  logic                           build_hist,
  input  logic                           build_final,
  output logic                           build_idle,

  output logic                           hist_read_enable,
  output logic                           hist_read_hist,
  output logic [6:0]                     hist_read_address,
  input  logic [63:0]                    hist_read_data,

  output logic                           work0_enable,
  output logic                           work0_write,
  output logic [7:0]                     work0_address,
  output logic [63:0]                    work0_write_data,
  input  logic [63:0]                    work0_read_data,
  output logic                           work1_enable,
  output logic                           work1_write,
  output logic [7:0]                     work1_address,
  output logic [63:0]                    work1_write_data,
  input  logic [63:0]                    work1_read_data,

  input  logic                           tables_free,
  output logic                           table_write,
  output logic [6:0]                     table_address,
  output logic [63:0]                    table_data,
  output logic [DISTANCE_SYMBOLS*19-1:0] distance_table,
  output logic                           tables_ready,

  output logic                           header_valid,
  output logic [63:0]                    header_bits,
  output logic [6:0]                     header_count,
  input  logic                           header_ready,
  output logic                           header_done
);

  localparam logic [1:0] LITERAL = 2'd0;
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;
  localparam logic [1:0] NONE = 2'd3;

  // Clock gate, on the free-running clock
  // The gated logic sees a reset that is held one cycle longer than rst, because the gate opens
  // only in the cycle after rst rises.
  logic active;
  logic gate_enable;
  logic reset_held;
  logic block_hist;
  logic block_final;
  logic finished;
  logic gated_clk;
  logic gated_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (build_start && !active) begin
      active <= 1'b1;
    end else if (finished) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst || (build_start && !active) || (active && !finished);
    reset_held <= rst;
  end

  always_ff @(posedge clk) begin
    if (build_start && !active) begin
      block_hist <= build_hist;
      block_final <= build_final;
    end
  end

  assign build_idle = !active;
  assign gated_rst = rst || reset_held;

  dhe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Block start and end
  logic started;
  logic begin_block;
  logic header_sent;
  logic tables_sent;

  assign begin_block = active && !started && !finished;

  always_ff @(posedge gated_clk) begin
    if (gated_rst) begin
      started <= 1'b0;
      finished <= 1'b0;
      header_sent <= 1'b0;
      tables_sent <= 1'b0;
    end else if (finished) begin
      started <= 1'b0;
      finished <= 1'b0;
      header_sent <= 1'b0;
      tables_sent <= 1'b0;
    end else begin
      if (begin_block) begin
        started <= 1'b1;
      end
      if (header_done) begin
        header_sent <= 1'b1;
      end
      if (tables_ready) begin
        tables_sent <= 1'b1;
      end
      finished <= started && header_sent && tables_sent;
    end
  end

  // Sorter feed: literal/length, distance, and code-length once the lengths are counted
  typedef enum logic [2:0] {
    FEED_LITERAL,
    WAIT_LITERAL,
    FEED_DISTANCE,
    WAIT_DISTANCE,
    FEED_CODE_LENGTH,
    WAIT_CODE_LENGTH,
    FEED_DONE
  } feed_t;

  feed_t      feed;
  logic       sort_start;
  logic [1:0] sort_alphabet;
  logic       sort_idle;
  logic       sort_done;
  logic [8:0] sort_count;
  logic [3:0] key_valid;
  logic [4*KEY_BITS-1:0] key_data;
  logic       key_last;
  logic       key_ready;
  logic [2:0] sorted;
  logic [2:0] tree_built;
  logic [2:0] lengths_known;
  logic [8:0] key_count [3];
  logic [3:0] sorted_view;
  logic [3:0] built_view;
  logic [8:0] count_view [4];
  logic       counting_done;
  logic       feed_go;

  always_comb begin
    case (feed)
      FEED_LITERAL: feed_go = started;
      FEED_DISTANCE: feed_go = 1'b1;
      FEED_CODE_LENGTH: feed_go = counting_done;
      default: feed_go = 1'b0;
    endcase
  end

  assign sort_start = (feed == FEED_LITERAL || feed == FEED_DISTANCE || feed == FEED_CODE_LENGTH)
      && feed_go && sort_idle;

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      feed <= FEED_LITERAL;
    end else if (sort_start || (sort_done && feed != FEED_DONE)) begin
      feed <= feed_t'(feed + 3'd1);
    end
  end

  always_comb begin
    case (feed)
      FEED_LITERAL, WAIT_LITERAL: sort_alphabet = LITERAL;
      FEED_DISTANCE, WAIT_DISTANCE: sort_alphabet = DISTANCE;
      default: sort_alphabet = CODE_LENGTH;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      sorted <= '0;
    end else if (sort_done) begin
      sorted[sort_alphabet] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sort_done) begin
      key_count[sort_alphabet] <= sort_count;
    end
  end

  // Views indexed by a unit's next alphabet, NONE reading zero
  assign sorted_view = {1'b0, sorted};
  assign built_view = {1'b0, tree_built};
  assign count_view[LITERAL] = key_count[LITERAL];
  assign count_view[DISTANCE] = key_count[DISTANCE];
  assign count_view[CODE_LENGTH] = key_count[CODE_LENGTH];
  assign count_view[NONE] = '0;

  logic [CODE_LENGTH_SYMBOLS-1:0][8:0] code_length_counts;

  dhe_header_keys u_keys (
    .clk                (gated_clk),
    .rst                (gated_rst),
    .start              (sort_start),
    .start_alphabet     (sort_alphabet),
    .start_hist         (block_hist),
    .hist_read_enable   (hist_read_enable),
    .hist_read_hist     (hist_read_hist),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data),
    .code_length_counts (code_length_counts),
    .key_valid          (key_valid),
    .key_data           (key_data),
    .key_last           (key_last),
    .key_ready          (key_ready)
  );

  // Sorted lists, read by the code-length unit ahead of the tree builder
  // The code-length unit reads the literal/length list on the critical path, while the distance
  // tree that may overlap it has time to spare.
  logic                  list_read;
  logic [1:0]            list_alphabet;
  logic [7:0]            list_address;
  logic [2*KEY_BITS-1:0] list_data;
  logic                  list_ready;
  logic                  lengths_request;

  dhe_sorter u_sorter (
    .clk              (gated_clk),
    .rst              (gated_rst),
    .sort_start       (sort_start),
    .sort_alphabet    (sort_alphabet),
    .sort_idle        (sort_idle),
    .key_valid        (key_valid),
    .key_data         (key_data),
    .key_last         (key_last),
    .key_ready        (key_ready),
    .sort_done        (sort_done),
    .sort_count       (sort_count),
    .list_read        (list_read),
    .list_alphabet    (list_alphabet),
    .list_address     (list_address),
    .list_data        (list_data),
    .list_ready       (list_ready),
    .work0_enable     (work0_enable),
    .work0_write      (work0_write),
    .work0_address    (work0_address),
    .work0_write_data (work0_write_data),
    .work0_read_data  (work0_read_data),
    .work1_enable     (work1_enable),
    .work1_write      (work1_write),
    .work1_address    (work1_address),
    .work1_write_data (work1_write_data),
    .work1_read_data  (work1_read_data)
  );

  // Tree builder, one alphabet after the other
  logic       tree_start;
  logic [1:0] tree_alphabet;
  logic       tree_busy;
  logic       tree_read;
  logic [1:0] tree_list_alphabet;
  logic [7:0] tree_list_address;
  logic       tree_done;
  logic       node_write;
  logic [1:0] node_alphabet;
  logic [8:0] node_index;
  logic [1:0] node_children;

  assign tree_start = sorted_view[tree_alphabet] && !tree_busy;

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      tree_alphabet <= LITERAL;
      tree_busy <= 1'b0;
    end else if (tree_start) begin
      tree_alphabet <= tree_alphabet + 2'd1;
      tree_busy <= 1'b1;
    end else if (tree_done) begin
      tree_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      tree_built <= '0;
    end else if (tree_done) begin
      tree_built[node_alphabet] <= 1'b1;
    end
  end

  dhe_tree_builder u_tree_builder (
    .clk            (gated_clk),
    .rst            (gated_rst),
    .start          (tree_start),
    .start_alphabet (tree_alphabet),
    .start_count    (count_view[tree_alphabet]),
    .list_grant     (list_ready && !lengths_request),
    .list_read      (tree_read),
    .list_alphabet  (tree_list_alphabet),
    .list_address   (tree_list_address),
    .list_data      (list_data),
    .node_write     (node_write),
    .node_alphabet  (node_alphabet),
    .node_index     (node_index),
    .node_children  (node_children),
    .done           (tree_done)
  );

  // Code lengths, in the same order
  logic             lengths_start;
  logic [1:0]       lengths_alphabet;
  logic             lengths_busy;
  logic             lengths_read;
  logic [1:0]       lengths_list_alphabet;
  logic [7:0]       lengths_list_address;
  logic [1:0]       length_write;
  logic [1:0]       length_alphabet;
  logic [1:0][8:0]  length_symbol;
  logic [1:0][3:0]  length_value;
  logic             count_done;
  logic [1:0]       count_alphabet;
  logic             lengths_done;
  logic [1:0]       done_alphabet;
  logic [15:0][8:0] length_count;

  assign lengths_start = built_view[lengths_alphabet] && !lengths_busy;

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      lengths_alphabet <= LITERAL;
      lengths_busy <= 1'b0;
    end else if (lengths_start) begin
      lengths_alphabet <= lengths_alphabet + 2'd1;
      lengths_busy <= 1'b1;
    end else if (lengths_done) begin
      lengths_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      lengths_known <= '0;
    end else if (lengths_done) begin
      lengths_known[done_alphabet] <= 1'b1;
    end
  end

  dhe_code_lengths u_code_lengths (
    .clk             (gated_clk),
    .rst             (gated_rst),
    .node_write      (node_write),
    .node_alphabet   (node_alphabet),
    .node_index      (node_index),
    .node_children   (node_children),
    .start           (lengths_start),
    .start_alphabet  (lengths_alphabet),
    .start_count     (count_view[lengths_alphabet]),
    .list_request    (lengths_request),
    .list_grant      (list_ready),
    .list_read       (lengths_read),
    .list_alphabet   (lengths_list_alphabet),
    .list_address    (lengths_list_address),
    .list_data       (list_data),
    .length_write    (length_write),
    .length_alphabet (length_alphabet),
    .length_symbol   (length_symbol),
    .length_value    (length_value),
    .count_done      (count_done),
    .count_alphabet  (count_alphabet),
    .done            (lengths_done),
    .done_alphabet   (done_alphabet),
    .length_count    (length_count)
  );

  assign list_read = tree_read || lengths_read;
  assign list_alphabet = lengths_request ? lengths_list_alphabet : tree_list_alphabet;
  assign list_address = lengths_request ? lengths_list_address : tree_list_address;

  // Length table
  logic                                pair_alphabet;
  logic [7:0]                          pair_index;
  logic [1:0][3:0]                     pair_lengths;
  logic                                word_alphabet;
  logic [6:0]                          word_index;
  logic [2:0][3:0]                     word_lengths;
  logic [CODE_LENGTH_SYMBOLS-1:0][2:0] code_length_lengths;
  logic [8:0]                          literal_last;
  logic [4:0]                          distance_last;

  dhe_header_length_table u_length_table (
    .clk                 (gated_clk),
    .rst                 (gated_rst),
    .clear               (begin_block),
    .write_enable        (length_write),
    .write_alphabet      (length_alphabet),
    .write_symbol        (length_symbol),
    .write_length        (length_value),
    .pair_alphabet       (pair_alphabet),
    .pair_index          (pair_index),
    .pair_lengths        (pair_lengths),
    .word_alphabet       (word_alphabet),
    .word_index          (word_index),
    .word_lengths        (word_lengths),
    .code_length_lengths (code_length_lengths),
    .literal_last        (literal_last),
    .distance_last       (distance_last)
  );

  // Canonical codes
  logic [CODE_LENGTH_SYMBOLS-1:0][6:0] code_length_codes;
  logic                                code_length_ready;

  dhe_canonical u_canonical (
    .clk                 (gated_clk),
    .rst                 (gated_rst),
    .block_start         (begin_block),
    .count_done          (count_done),
    .count_alphabet      (count_alphabet),
    .length_count        (length_count),
    .length_done         (lengths_done),
    .length_alphabet     (done_alphabet),
    .tables_free         (tables_free),
    .word_alphabet       (word_alphabet),
    .word_index          (word_index),
    .word_lengths        (word_lengths),
    .code_length_lengths (code_length_lengths),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_data          (table_data),
    .distance_table      (distance_table),
    .tables_ready        (tables_ready),
    .code_length_codes   (code_length_codes),
    .code_length_ready   (code_length_ready)
  );

  // Run-length coding: the counting pass, then the sending pass
  typedef enum logic [2:0] {
    RUNS_WAIT,
    RUNS_COUNT,
    RUNS_CODES,
    RUNS_FIELDS,
    RUNS_LENGTHS,
    RUNS_SEND,
    RUNS_DONE
  } runs_t;

  runs_t      runs;
  logic       runs_start;
  logic       runs_counting;
  logic       runs_done;
  logic       advance_allow;
  logic [1:0] event_valid;
  logic [1:0][1:0] event_kind;
  logic [1:0][3:0] event_value;
  logic [1:0][7:0] event_count;
  logic [1:0] event_first;
  logic       event_last;
  logic [8:0] literal_count;
  logic [5:0] distance_count;

  assign literal_count = literal_last + 9'd1;
  assign distance_count = 6'(distance_last) + 6'd1;
  assign counting_done = runs == RUNS_CODES;

  // The sending pass starts with the fixed fields, which reach the queue before its first events.
  assign runs_start = (runs == RUNS_WAIT && lengths_known[LITERAL]) || runs == RUNS_FIELDS;
  assign runs_counting = runs == RUNS_WAIT || runs == RUNS_COUNT;

  always_ff @(posedge gated_clk) begin
    if (gated_rst || begin_block) begin
      runs <= RUNS_WAIT;
    end else begin
      case (runs)
        RUNS_WAIT: begin
          if (runs_start) begin
            runs <= RUNS_COUNT;
          end
        end
        RUNS_COUNT: begin
          if (runs_done) begin
            runs <= RUNS_CODES;
          end
        end
        RUNS_CODES: begin
          if (code_length_ready) begin
            runs <= RUNS_FIELDS;
          end
        end
        RUNS_FIELDS: begin
          runs <= RUNS_LENGTHS;
        end
        RUNS_LENGTHS: begin
          runs <= RUNS_SEND;
        end
        RUNS_SEND: begin
          if (runs_done) begin
            runs <= RUNS_DONE;
          end
        end
        default: begin
          runs <= RUNS_DONE;
        end
      endcase
    end
  end

  dhe_header_run_length u_run_length (
    .clk            (gated_clk),
    .rst            (gated_rst),
    .start          (runs_start),
    .counting       (runs_counting),
    .literal_count  (literal_count),
    .distance_count (distance_count),
    .distance_ready (lengths_known[DISTANCE]),
    .advance_allow  (advance_allow || runs_counting),
    .pair_alphabet  (pair_alphabet),
    .pair_index     (pair_index),
    .pair_lengths   (pair_lengths),
    .event_valid    (event_valid),
    .event_kind     (event_kind),
    .event_value    (event_value),
    .event_count    (event_count),
    .event_first    (event_first),
    .event_last     (event_last),
    .histogram      (code_length_counts),
    .done           (runs_done)
  );

  // Fixed fields: BFINAL, BTYPE, HLIT, HDIST and HCLEN, then the code-length code lengths
  // in the order 16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15
  localparam int ORDER [CODE_LENGTH_SYMBOLS] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  logic        fixed_valid;
  logic [63:0] fixed_bits;
  logic [6:0]  fixed_count;
  logic [4:0]  order_count;
  logic [3:0]  code_length_total;
  logic [56:0] ordered_lengths;

  always_comb begin
    order_count = 5'd4;
    for (int position = 0; position < CODE_LENGTH_SYMBOLS; position++) begin
      ordered_lengths[3*position +: 3] = code_length_lengths[ORDER[position]];
      if (code_length_lengths[ORDER[position]] != '0 && position >= 4) begin
        order_count = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (runs == RUNS_CODES) begin
      code_length_total <= 4'(order_count - 5'd4);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gated_rst) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= runs == RUNS_FIELDS || runs == RUNS_LENGTHS;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (runs == RUNS_FIELDS) begin
      fixed_bits <= 64'({code_length_total, distance_last, literal_last[4:0], 2'b10, block_final});
      fixed_count <= 7'd17;
    end else begin
      fixed_bits <= 64'(ordered_lengths) & ~({64{1'b1}} << (7'(code_length_total) * 7'd3 + 7'd12));
      fixed_count <= 7'(code_length_total) * 7'd3 + 7'd12;
    end
  end

  dhe_header_bits u_bits (
    .clk                 (gated_clk),
    .rst                 (gated_rst),
    .fixed_valid         (fixed_valid),
    .fixed_bits          (fixed_bits),
    .fixed_count         (fixed_count),
    .event_valid         (event_valid & {2{!runs_counting}}),
    .event_kind          (event_kind),
    .event_value         (event_value),
    .event_count         (event_count),
    .event_first         (event_first),
    .event_last          (event_last && !runs_counting),
    .code_length_codes   (code_length_codes),
    .code_length_lengths (code_length_lengths),
    .advance_allow       (advance_allow),
    .header_valid        (header_valid),
    .header_bits         (header_bits),
    .header_count        (header_count),
    .header_ready        (header_ready),
    .header_done         (header_done),
    .tables_done         (tables_sent)
  );

endmodule
