// Canonical codes of the three alphabets, three symbols a cycle
// Each alphabet's bl_count is kept once it is repaired, and next_code is formed from it one length a
// cycle. Once the lengths of both alphabets are in the table and the lanes have freed the tables, the
// literal/length table is written one word of three symbols a cycle into both lanes' tables, and the
// distance table into flops after it. The code-length codes take a path of their own, so that the
// header never waits for the lanes.
module dhe_canonical
  import dhe_pkg::CODE_BITS;
  import dhe_pkg::TABLE_WORDS;
  import dhe_pkg::DISTANCE_SYMBOLS;
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                block_start,
  input  logic                                count_done,
  input  logic [1:0]                          count_alphabet,
  input  logic [15:0][8:0]                    length_count,
  input  logic                                length_done,
  input  logic [1:0]                          length_alphabet,

  input  logic                                tables_free,
  output logic                                word_alphabet,
  output logic [6:0]                          word_index,
  input  logic [2:0][3:0]                     word_lengths,
  input  logic [CODE_LENGTH_SYMBOLS-1:0][2:0] code_length_lengths,

  output logic                                table_write,
  output logic [6:0]                          table_address,
  output logic [63:0]                         table_data,
  output logic [DISTANCE_SYMBOLS*19-1:0]      distance_table,
  output logic                                tables_ready,

  output logic [CODE_LENGTH_SYMBOLS-1:0][6:0] code_length_codes,
  output logic                                code_length_ready
);

  localparam int DISTANCE_TABLE_WORDS = (DISTANCE_SYMBOLS + 2) / 3;
  localparam int CODE_LENGTH_GROUPS = (CODE_LENGTH_SYMBOLS + 2) / 3;
  localparam logic [1:0] LITERAL = 2'd0;
  localparam logic [1:0] DISTANCE = 2'd1;
  localparam logic [1:0] CODE_LENGTH = 2'd2;

  // bl_count of each alphabet, kept once it is repaired
  logic [15:0][8:0] literal_count;
  logic [15:0][4:0] distance_count;
  logic [7:0][4:0]  code_length_count;
  logic             code_length_counted;
  logic             literal_written;
  logic             distance_written;
  logic             code_length_written;

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      code_length_counted <= 1'b0;
    end else if (count_done && count_alphabet == CODE_LENGTH) begin
      code_length_counted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      literal_written <= 1'b0;
      distance_written <= 1'b0;
      code_length_written <= 1'b0;
    end else if (length_done) begin
      literal_written <= literal_written || length_alphabet == LITERAL;
      distance_written <= distance_written || length_alphabet == DISTANCE;
      code_length_written <= code_length_written || length_alphabet == CODE_LENGTH;
    end
  end

  always_ff @(posedge clk) begin
    if (count_done && count_alphabet == LITERAL) begin
      literal_count <= length_count;
    end
    if (count_done && count_alphabet == DISTANCE) begin
      for (int length = 0; length < 16; length++) begin
        distance_count[length] <= length_count[length][4:0];
      end
    end
    if (count_done && count_alphabet == CODE_LENGTH) begin
      for (int length = 0; length < 8; length++) begin
        code_length_count[length] <= length_count[length][4:0];
      end
    end
  end

  // Table sequence
  typedef enum logic [2:0] {
    IDLE,
    LITERAL_NEXT,
    LITERAL_WORDS,
    GAP,
    DISTANCE_NEXT,
    DISTANCE_WORDS,
    FLUSH,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [3:0] step_length;
  logic [6:0] issue_word;
  logic [1:0] flush_count;
  logic       issue;
  logic       issue_end;

  assign issue = phase == LITERAL_WORDS || phase == DISTANCE_WORDS;
  assign issue_end = (phase == LITERAL_WORDS) ? issue_word == 7'(TABLE_WORDS - 1)
      : issue_word == 7'(DISTANCE_TABLE_WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (literal_written && distance_written && tables_free) begin
            phase <= LITERAL_NEXT;
          end
        end
        LITERAL_NEXT: begin
          if (step_length == 4'd15) begin
            phase <= LITERAL_WORDS;
          end
        end
        LITERAL_WORDS: begin
          if (issue_end) begin
            phase <= GAP;
          end
        end
        GAP: begin
          phase <= DISTANCE_NEXT;
        end
        DISTANCE_NEXT: begin
          if (step_length == 4'd15) begin
            phase <= DISTANCE_WORDS;
          end
        end
        DISTANCE_WORDS: begin
          if (issue_end) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == 2'd2) begin
            phase <= FINISHED;
          end
        end
        default: begin
          phase <= FINISHED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= phase == FLUSH && flush_count == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FLUSH) begin
      flush_count <= flush_count + 2'd1;
    end else begin
      flush_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LITERAL_NEXT || phase == DISTANCE_NEXT) begin
      step_length <= step_length + 4'd1;
    end else begin
      step_length <= 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_word <= issue_word + 7'd1;
    end else begin
      issue_word <= '0;
    end
  end

  assign word_alphabet = phase == DISTANCE_WORDS;
  assign word_index = issue_word;

  // next_code, one length a cycle
  logic [15:0]      code_sum;
  logic [15:0]      code_start;
  logic [8:0]       count_below;
  logic [15:1][CODE_BITS-1:0] next_code;
  logic [15:0][CODE_BITS-1:0] next_code_view;

  assign next_code_view = {next_code, CODE_BITS'(0)};

  assign count_below = (phase == DISTANCE_NEXT) ? 9'(distance_count[step_length - 4'd1])
      : literal_count[step_length - 4'd1];
  assign code_start = (code_sum + 16'(count_below)) << 1;

  always_ff @(posedge clk) begin
    if (phase == LITERAL_NEXT || phase == DISTANCE_NEXT) begin
      code_sum <= code_start;
    end else begin
      code_sum <= '0;
    end
  end

  // Codes of one word
  // A later field of the same length as an earlier one takes the code after it.
  logic                  word_valid;
  logic                  word_distance;
  logic [6:0]            word_number;
  logic [2:0][3:0]       word_length;
  logic                  code_valid;
  logic                  code_distance;
  logic [6:0]            code_word;
  logic [2:0][3:0]       code_length;
  logic [2:0][CODE_BITS-1:0] code_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      word_valid <= issue;
      code_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_distance <= phase == DISTANCE_WORDS;
    word_number <= issue_word;
    word_length <= word_lengths;
  end

  always_ff @(posedge clk) begin
    for (int length = 1; length < 16; length++) begin
      if (phase == LITERAL_NEXT || phase == DISTANCE_NEXT) begin
        if (step_length == 4'(length)) begin
          next_code[length] <= CODE_BITS'(code_start);
        end
      end else if (word_valid) begin
        next_code[length] <= next_code[length] + CODE_BITS'(word_length[0] == 4'(length))
            + CODE_BITS'(word_length[1] == 4'(length)) + CODE_BITS'(word_length[2] == 4'(length));
      end
    end
  end

  always_ff @(posedge clk) begin
    code_distance <= word_distance;
    code_word <= word_number;
    code_length <= word_length;
    code_value[0] <= next_code_view[word_length[0]];
    code_value[1] <= next_code_view[word_length[1]] + CODE_BITS'(word_length[1] == word_length[0]);
    code_value[2] <= next_code_view[word_length[2]] + CODE_BITS'(word_length[2] == word_length[0])
        + CODE_BITS'(word_length[2] == word_length[1]);
  end

  // Table fields
  // A field holds the length and the code reversed, its first bit in bit 0.
  function automatic logic [CODE_BITS-1:0] reversed(input logic [CODE_BITS-1:0] code, input logic [3:0] length);
    logic [CODE_BITS-1:0] aligned;
    aligned = code << (4'd15 - length);
    for (int bit_index = 0; bit_index < CODE_BITS; bit_index++) begin
      reversed[bit_index] = aligned[CODE_BITS-1-bit_index];
    end
  endfunction

  logic [2:0][18:0] field;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      field[slot] = (code_length[slot] == '0) ? '0 : {code_length[slot], reversed(code_value[slot], code_length[slot])};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= code_valid && !code_distance;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= code_word;
    table_data <= {1'b0, 2'b00, field[2], 2'b00, field[1], 2'b00, field[0]};
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < DISTANCE_SYMBOLS; symbol++) begin
      if (rst) begin
        distance_table[19*symbol +: 19] <= '0;
      end else if (code_valid && code_distance && code_word == 7'(symbol / 3)) begin
        distance_table[19*symbol +: 19] <= field[symbol % 3];
      end
    end
  end

  // Code-length codes, beside the tables
  // The lengths of a group of three symbols are registered before their codes are formed.
  typedef enum logic [2:0] {
    CODE_LENGTH_IDLE,
    CODE_LENGTH_NEXT,
    CODE_LENGTH_WAIT,
    CODE_LENGTH_CODES,
    CODE_LENGTH_LAST,
    CODE_LENGTH_DONE
  } code_length_phase_t;

  code_length_phase_t code_length_phase;
  logic [2:0]         code_length_step;
  logic [7:0]         code_length_sum;
  logic [7:0]         code_length_start;
  logic [7:1][6:0]    code_length_next;
  logic [7:0][6:0]    code_length_view;
  logic [2:0][2:0]    code_length_groups [8];
  logic               group_valid;
  logic [2:0]         group_number;
  logic [2:0][2:0]    group_length;
  logic [2:0][6:0]    group_code;

  assign code_length_view = {code_length_next, 7'd0};

  for (genvar group = 0; group < 8; group++) begin : g_group
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      if (3 * group + slot < CODE_LENGTH_SYMBOLS) begin : g_used
        assign code_length_groups[group][slot] = code_length_lengths[3*group + slot];
      end else begin : g_unused
        assign code_length_groups[group][slot] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      code_length_phase <= CODE_LENGTH_IDLE;
    end else begin
      case (code_length_phase)
        CODE_LENGTH_IDLE: begin
          if (code_length_counted) begin
            code_length_phase <= CODE_LENGTH_NEXT;
          end
        end
        CODE_LENGTH_NEXT: begin
          if (code_length_step == 3'd7) begin
            code_length_phase <= CODE_LENGTH_WAIT;
          end
        end
        CODE_LENGTH_WAIT: begin
          if (code_length_written) begin
            code_length_phase <= CODE_LENGTH_CODES;
          end
        end
        CODE_LENGTH_CODES: begin
          if (code_length_step == 3'(CODE_LENGTH_GROUPS - 1)) begin
            code_length_phase <= CODE_LENGTH_LAST;
          end
        end
        default: begin
          code_length_phase <= CODE_LENGTH_DONE;
        end
      endcase
    end
  end

  assign code_length_ready = code_length_phase == CODE_LENGTH_DONE;

  always_ff @(posedge clk) begin
    if (code_length_phase == CODE_LENGTH_NEXT && code_length_step != 3'd7) begin
      code_length_step <= code_length_step + 3'd1;
    end else if (code_length_phase == CODE_LENGTH_NEXT || code_length_phase == CODE_LENGTH_WAIT) begin
      code_length_step <= '0;
    end else if (code_length_phase == CODE_LENGTH_CODES) begin
      code_length_step <= code_length_step + 3'd1;
    end else begin
      code_length_step <= 3'd1;
    end
  end

  assign code_length_start = (code_length_sum + 8'(code_length_count[code_length_step - 3'd1])) << 1;

  always_ff @(posedge clk) begin
    if (code_length_phase == CODE_LENGTH_NEXT) begin
      code_length_sum <= code_length_start;
    end else begin
      code_length_sum <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= code_length_phase == CODE_LENGTH_CODES;
    end
  end

  always_ff @(posedge clk) begin
    group_number <= code_length_step;
    group_length <= code_length_groups[code_length_step];
  end

  always_comb begin
    group_code[0] = code_length_view[group_length[0]];
    group_code[1] = code_length_view[group_length[1]] + 7'(group_length[1] == group_length[0]);
    group_code[2] = code_length_view[group_length[2]] + 7'(group_length[2] == group_length[0])
        + 7'(group_length[2] == group_length[1]);
  end

  always_ff @(posedge clk) begin
    for (int length = 1; length < 8; length++) begin
      if (code_length_phase == CODE_LENGTH_NEXT) begin
        if (code_length_step == 3'(length)) begin
          code_length_next[length] <= code_length_start[6:0];
        end
      end else if (group_valid) begin
        code_length_next[length] <= code_length_next[length] + 7'(group_length[0] == 3'(length))
            + 7'(group_length[1] == 3'(length)) + 7'(group_length[2] == 3'(length));
      end
    end
  end

  function automatic logic [6:0] reversed_short(input logic [6:0] code, input logic [2:0] length);
    logic [6:0] aligned;
    aligned = code << (3'd7 - length);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reversed_short[bit_index] = aligned[6-bit_index];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < CODE_LENGTH_SYMBOLS; symbol++) begin
      if (group_valid && group_number == 3'(symbol / 3)) begin
        code_length_codes[symbol] <= reversed_short(group_code[symbol % 3], group_length[symbol % 3]);
      end
    end
  end

endmodule
