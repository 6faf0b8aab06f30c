// Sort keys of one alphabet for the sorter
// Literal/length and distance counts are read from the block's histogram, one word of four counts a
// cycle, and code-length counts are taken from the run-length coder's histogram. Every non-zero count
// gives a key {count, symbol}, and each word with a key goes to the sorter through a short queue. The
// used symbols are only known at the end of the alphabet, so a last word carries key_last and the
// keys that the padding rule adds, if any.
module dhe_header_keys
  import dhe_pkg::COUNT_BITS;
  import dhe_pkg::SYMBOL_BITS;
  import dhe_pkg::KEY_BITS;
  import dhe_pkg::LITERAL_SYMBOLS;
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
  import dhe_pkg::HIST_READ_LATENCY;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                start,
  input  logic [1:0]                          start_alphabet,
  input  logic                                start_hist,

  output logic                                hist_read_enable,
  output logic                                hist_read_hist,
  output logic [6:0]                          hist_read_address,
  input  logic [63:0]                         hist_read_data,

  input  logic [CODE_LENGTH_SYMBOLS-1:0][8:0] code_length_counts,

  output logic [3:0]                          key_valid,
  output logic [4*KEY_BITS-1:0]               key_data,
  output logic                                key_last,
  input  logic                                key_ready
);

  localparam int LITERAL_WORDS = (LITERAL_SYMBOLS + 3) / 4;
  localparam int DISTANCE_WORDS = 8;
  localparam int CODE_LENGTH_WORDS = (CODE_LENGTH_SYMBOLS + 3) / 4;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] LITERAL = 2'd0;
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;

  typedef struct packed {
    logic [3:0]               valid;
    logic [3:0][KEY_BITS-1:0] keys;
    logic                     last;
  } word_t;

  // Word reads
  // The code-length counts take the same delay as the histogram words.
  logic       reading;
  logic [1:0] alphabet;
  logic [6:0] read_word;
  logic [6:0] last_word;
  logic [HIST_READ_LATENCY-1:0] read_pending;
  logic [6:0] read_number [HIST_READ_LATENCY];
  logic [2:0] read_flight;
  logic [2:0] fill;
  logic       issue;

  always_comb begin
    read_flight = '0;
    for (int stage = 0; stage < HIST_READ_LATENCY; stage++) begin
      read_flight = read_flight + 3'(read_pending[stage]);
    end
  end

  // Every word in flight may push one key word.
  logic form_valid;

  assign issue = reading && 4'(fill) + 4'(read_flight) + 4'(form_valid) < 4'(QUEUE_DEPTH);
  assign hist_read_enable = issue && alphabet != CODE_LENGTH;
  assign hist_read_address = read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (issue && read_word == last_word) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      alphabet <= start_alphabet;
      hist_read_hist <= start_hist;
      read_word <= (start_alphabet == DISTANCE) ? 7'(LITERAL_WORDS) : 7'd0;
      last_word <= (start_alphabet == LITERAL) ? 7'(LITERAL_WORDS - 1)
          : (start_alphabet == DISTANCE) ? 7'(LITERAL_WORDS + DISTANCE_WORDS - 1) : 7'(CODE_LENGTH_WORDS - 1);
    end else if (issue) begin
      read_word <= read_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[HIST_READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_number[0] <= read_word;
    for (int stage = 1; stage < HIST_READ_LATENCY; stage++) begin
      read_number[stage] <= read_number[stage-1];
    end
  end

  // Key word of the returned counts
  logic [6:0]       arrived_word;
  logic [63:0]      counts;
  logic [6:0]       word_in_alphabet;
  logic [3:0]       nonzero;
  logic [3:0][KEY_BITS-1:0] arrived_keys;

  assign arrived_word = read_number[HIST_READ_LATENCY-1];
  assign word_in_alphabet = (alphabet == DISTANCE) ? arrived_word - 7'(LITERAL_WORDS) : arrived_word;

  // Code-length counts as histogram words, symbol 19 reading zero
  logic [63:0] code_length_words [8];

  for (genvar word = 0; word < 8; word++) begin : g_code_length_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (4 * word + lane < CODE_LENGTH_SYMBOLS) begin : g_used
        assign code_length_words[word][16*lane +: 16] = 16'(code_length_counts[4*word + lane]);
      end else begin : g_unused
        assign code_length_words[word][16*lane +: 16] = '0;
      end
    end
  end

  always_comb begin
    counts = (alphabet == CODE_LENGTH) ? code_length_words[arrived_word[2:0]] : hist_read_data;
    for (int lane = 0; lane < 4; lane++) begin
      nonzero[lane] = counts[16*lane +: COUNT_BITS] != '0;
      arrived_keys[lane] = {counts[16*lane +: COUNT_BITS], SYMBOL_BITS'({word_in_alphabet, 2'(lane)})};
    end
  end

  logic                     form_last;
  logic [3:0]               form_nonzero;
  logic [3:0][KEY_BITS-1:0] form_keys;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      form_valid <= 1'b0;
      form_last <= 1'b0;
    end else begin
      form_valid <= read_pending[HIST_READ_LATENCY-1];
      form_last <= read_pending[HIST_READ_LATENCY-1] && arrived_word == last_word;
    end
  end

  always_ff @(posedge clk) begin
    form_nonzero <= nonzero;
    form_keys <= arrived_keys;
  end

  // Used symbols and the last word
  // Only while fewer than two symbols are used does the padding rule add keys, and then the
  // highest used symbol is the single one seen.
  logic [1:0]             used;
  logic [SYMBOL_BITS-1:0] single_symbol;
  logic [2:0]             form_used;
  logic                   closing;
  logic                   push;
  word_t                  push_word;
  word_t                  last_word_out;
  logic [SYMBOL_BITS-1:0] pad_symbol;

  assign form_used = 3'(form_nonzero[0]) + 3'(form_nonzero[1]) + 3'(form_nonzero[2]) + 3'(form_nonzero[3]);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      used <= '0;
    end else if (form_valid) begin
      used <= (3'(used) + form_used >= 3'd2) ? 2'd2 : 2'(3'(used) + form_used);
    end
  end

  always_ff @(posedge clk) begin
    if (form_valid && used == 2'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (form_nonzero[lane]) begin
          single_symbol <= form_keys[lane][SYMBOL_BITS-1:0];
        end
      end
    end
  end

  // The last word waits for a free entry.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      closing <= 1'b0;
    end else if (form_valid && form_last) begin
      closing <= 1'b1;
    end else if (fill != 3'(QUEUE_DEPTH)) begin
      closing <= 1'b0;
    end
  end

  assign pad_symbol = (single_symbol < SYMBOL_BITS'(2)) ? single_symbol + SYMBOL_BITS'(1) : '0;

  always_comb begin
    last_word_out = '0;
    last_word_out.last = 1'b1;
    if (used == 2'd0) begin
      last_word_out.valid = 4'b0011;
      last_word_out.keys[0] = {COUNT_BITS'(1), SYMBOL_BITS'(0)};
      last_word_out.keys[1] = {COUNT_BITS'(1), SYMBOL_BITS'(1)};
    end else if (used == 2'd1) begin
      last_word_out.valid = 4'b0001;
      last_word_out.keys[0] = {COUNT_BITS'(1), pad_symbol};
    end
  end

  assign push = (closing && fill != 3'(QUEUE_DEPTH)) || (form_valid && form_nonzero != '0);
  assign push_word = closing ? last_word_out : '{valid: form_nonzero, keys: form_keys, last: 1'b0};

  // Queue to the sorter
  word_t      queue [QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       pop;

  assign pop = fill != '0 && key_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  assign key_valid = (fill != '0) ? queue[read_pointer].valid : 4'b0000;
  assign key_data = queue[read_pointer].keys;
  assign key_last = fill != '0 && queue[read_pointer].last;

endmodule
