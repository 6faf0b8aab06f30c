// Code lengths of a block's three alphabets, in flops
module dhe_header_length_table
  import dhe_pkg::LITERAL_SYMBOLS;
  import dhe_pkg::DISTANCE_SYMBOLS;
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
  import dhe_pkg::TABLE_WORDS;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                clear,
  input  logic [1:0]                          write_enable,
  input  logic [1:0]                          write_alphabet,
  input  logic [1:0][8:0]                     write_symbol,
  input  logic [1:0][3:0]                     write_length,

  input  logic                                pair_alphabet,
  input  logic [7:0]                          pair_index,
  output logic [1:0][3:0]                     pair_lengths,

  input  logic                                word_alphabet,
  input  logic [6:0]                          word_index,
  output logic [2:0][3:0]                     word_lengths,

  output logic [CODE_LENGTH_SYMBOLS-1:0][2:0] code_length_lengths,
  output logic [8:0]                          literal_last,
  output logic [4:0]                          distance_last
);

  localparam int LITERAL_PAIRS = (LITERAL_SYMBOLS + 1) / 2;
  localparam int DISTANCE_PAIRS = (DISTANCE_SYMBOLS + 1) / 2;
  localparam int DISTANCE_WORDS = (DISTANCE_SYMBOLS + 2) / 3;
  localparam logic [1:0] LITERAL = 2'd0;
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;

  logic clear_all;

  assign clear_all = rst || clear;

  // Writes, two symbols a cycle
  logic [3:0] literal_length [LITERAL_SYMBOLS];
  logic [3:0] distance_length [DISTANCE_SYMBOLS];

  for (genvar symbol = 0; symbol < LITERAL_SYMBOLS; symbol++) begin : g_literal
    always_ff @(posedge clk) begin
      if (clear_all) begin
        literal_length[symbol] <= '0;
      end else if (write_enable[0] && write_alphabet == LITERAL && write_symbol[0] == 9'(symbol)) begin
        literal_length[symbol] <= write_length[0];
      end else if (write_enable[1] && write_alphabet == LITERAL && write_symbol[1] == 9'(symbol)) begin
        literal_length[symbol] <= write_length[1];
      end
    end
  end

  for (genvar symbol = 0; symbol < DISTANCE_SYMBOLS; symbol++) begin : g_distance
    always_ff @(posedge clk) begin
      if (clear_all) begin
        distance_length[symbol] <= '0;
      end else if (write_enable[0] && write_alphabet == DISTANCE && write_symbol[0] == 9'(symbol)) begin
        distance_length[symbol] <= write_length[0];
      end else if (write_enable[1] && write_alphabet == DISTANCE && write_symbol[1] == 9'(symbol)) begin
        distance_length[symbol] <= write_length[1];
      end
    end
  end

  for (genvar symbol = 0; symbol < CODE_LENGTH_SYMBOLS; symbol++) begin : g_code_length
    always_ff @(posedge clk) begin
      if (clear_all) begin
        code_length_lengths[symbol] <= '0;
      end else if (write_enable[0] && write_alphabet == CODE_LENGTH && write_symbol[0] == 9'(symbol)) begin
        code_length_lengths[symbol] <= write_length[0][2:0];
      end else if (write_enable[1] && write_alphabet == CODE_LENGTH && write_symbol[1] == 9'(symbol)) begin
        code_length_lengths[symbol] <= write_length[1][2:0];
      end
    end
  end

  // Highest symbol with a length, for HLIT and HDIST
  logic [8:0] written_last;

  always_comb begin
    written_last = '0;
    if (write_enable[0]) begin
      written_last = write_symbol[0];
    end
    if (write_enable[1] && write_symbol[1] > written_last) begin
      written_last = write_symbol[1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_all) begin
      literal_last <= '0;
      distance_last <= '0;
    end else if (write_alphabet == LITERAL && written_last > literal_last) begin
      literal_last <= written_last;
    end else if (write_alphabet == DISTANCE && written_last[4:0] > distance_last) begin
      distance_last <= written_last[4:0];
    end
  end

  // Pair read for the run-length coder
  // Symbols past the alphabet read as length 0, and so do pairs past the last one.
  logic [1:0][3:0] literal_pairs [256];
  logic [1:0][3:0] distance_pairs [16];

  for (genvar pair = 0; pair < 256; pair++) begin : g_literal_pair
    if (pair < LITERAL_PAIRS) begin : g_used
      assign literal_pairs[pair][0] = literal_length[2 * pair];
      if (2 * pair + 1 < LITERAL_SYMBOLS) begin : g_second
        assign literal_pairs[pair][1] = literal_length[2 * pair + 1];
      end else begin : g_none
        assign literal_pairs[pair][1] = '0;
      end
    end else begin : g_unused
      assign literal_pairs[pair] = '0;
    end
  end

  for (genvar pair = 0; pair < 16; pair++) begin : g_distance_pair
    if (pair < DISTANCE_PAIRS) begin : g_used
      assign distance_pairs[pair][0] = distance_length[2 * pair];
      if (2 * pair + 1 < DISTANCE_SYMBOLS) begin : g_second
        assign distance_pairs[pair][1] = distance_length[2 * pair + 1];
      end else begin : g_none
        assign distance_pairs[pair][1] = '0;
      end
    end else begin : g_unused
      assign distance_pairs[pair] = '0;
    end
  end

  assign pair_lengths = pair_alphabet ? distance_pairs[pair_index[3:0]] : literal_pairs[pair_index];

  // Word read for the canonical coder, three symbols a word
  logic [2:0][3:0] literal_words [128];
  logic [2:0][3:0] distance_words [16];

  for (genvar word = 0; word < 128; word++) begin : g_literal_word
    for (genvar field = 0; field < 3; field++) begin : g_field
      if (word < TABLE_WORDS && 3 * word + field < LITERAL_SYMBOLS) begin : g_used
        assign literal_words[word][field] = literal_length[3 * word + field];
      end else begin : g_unused
        assign literal_words[word][field] = '0;
      end
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_distance_word
    for (genvar field = 0; field < 3; field++) begin : g_field
      if (word < DISTANCE_WORDS && 3 * word + field < DISTANCE_SYMBOLS) begin : g_used
        assign distance_words[word][field] = distance_length[3 * word + field];
      end else begin : g_unused
        assign distance_words[word][field] = '0;
      end
    end
  end

  assign word_lengths = word_alphabet ? distance_words[word_index[3:0]] : literal_words[word_index];

endmodule
