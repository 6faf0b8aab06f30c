// Run-length coder of the code lengths, two lengths a cycle
// The literal/length and then the distance lengths are read from the length table one pair a cycle,
// and two steps of the run-length procedure are made each cycle, with the first length of the next
// pair as look-ahead. Every flush leaves as an event, a repeated length or symbol 16, 17 or 18 with
// its count. The counting pass sums the events into the code-length histogram, and the sending pass
// gives them to the header bit packer, which holds the coder back while its queue is full.
module dhe_header_run_length
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                start,
  input  logic                                counting,
  input  logic [8:0]                          literal_count,
  input  logic [5:0]                          distance_count,
  input  logic                                distance_ready,
  input  logic                                advance_allow,

  output logic                                pair_alphabet,
  output logic [7:0]                          pair_index,
  input  logic [1:0][3:0]                     pair_lengths,

  output logic [1:0]                          event_valid,
  output logic [1:0][1:0]                     event_kind,
  output logic [1:0][3:0]                     event_value,
  output logic [1:0][7:0]                     event_count,
  output logic [1:0]                          event_first,
  output logic                                event_last,

  output logic [CODE_LENGTH_SYMBOLS-1:0][8:0] histogram,
  output logic                                done
);

  // Kinds of events
  localparam logic [1:0] REPEAT = 2'd0;
  localparam logic [1:0] PREVIOUS = 2'd1;
  localparam logic [1:0] ZEROS_SHORT = 2'd2;
  localparam logic [1:0] ZEROS_LONG = 2'd3;

  // Run limits by mode
  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_SAME = 2'd1;
  localparam logic [1:0] MODE_NEW = 2'd2;

  // Lengths carry a fifth bit, so that GUARD, which follows the last length, matches none.
  localparam logic [4:0] GUARD = 5'h10;

  // Pair fetch
  logic       fetching;
  logic       fetch_distance;
  logic [7:0] fetch_pair;
  logic [7:0] literal_pairs;
  logic [7:0] distance_pairs;
  logic [7:0] fetch_last;
  logic       fetch_possible;
  logic [8:0] fetch_second;
  logic [8:0] fetch_symbols;

  assign literal_pairs = 8'((literal_count + 9'd1) >> 1);
  assign distance_pairs = (8'(distance_count) + 8'd1) >> 1;
  assign fetch_last = fetch_distance ? distance_pairs - 8'd1 : literal_pairs - 8'd1;
  assign fetch_possible = fetching && (!fetch_distance || distance_ready);
  assign fetch_second = {fetch_pair, 1'b1};
  assign fetch_symbols = fetch_distance ? 9'(distance_count) : literal_count;
  assign pair_alphabet = fetch_distance;
  assign pair_index = fetch_pair;

  // Two-pair window
  // The current pair is coded with the first length of the next pair as look-ahead.
  logic            next_valid;
  logic [1:0][4:0] next_lengths;
  logic            next_first;
  logic            next_last;
  logic            next_distance;
  logic            current_valid;
  logic [1:0][4:0] current_lengths;
  logic            current_first;
  logic            current_last;
  logic            current_distance;
  logic            consume;
  logic            advance;
  logic            next_load;
  logic            fetch_take;

  assign consume = advance_allow && current_valid && (current_last || next_valid);
  assign advance = consume || !current_valid;
  assign next_load = advance || !next_valid;
  assign fetch_take = next_load && fetch_possible;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetching <= !rst;
      fetch_distance <= 1'b0;
      fetch_pair <= '0;
    end else if (fetch_take) begin
      if (fetch_pair == fetch_last) begin
        fetching <= !fetch_distance;
        fetch_distance <= 1'b1;
        fetch_pair <= '0;
      end else begin
        fetch_pair <= fetch_pair + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid <= fetch_take;
      end
      if (advance) begin
        current_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_lengths[0] <= {1'b0, pair_lengths[0]};
      next_lengths[1] <= (fetch_second < fetch_symbols) ? {1'b0, pair_lengths[1]} : GUARD;
      next_first <= fetch_pair == '0;
      next_last <= fetch_pair == fetch_last;
      next_distance <= fetch_distance;
    end
    if (advance) begin
      current_lengths <= next_lengths;
      current_first <= next_first;
      current_last <= next_last;
      current_distance <= next_distance;
    end
  end

  // One step of the run-length procedure
  typedef struct packed {
    logic       flush;
    logic [1:0] kind;
    logic [7:0] count;
    logic       first;
    logic [7:0] run;
    logic [4:0] previous;
    logic [1:0] mode;
  } step_t;

  function automatic step_t code_step(input logic [7:0] run, input logic [4:0] previous, input logic [1:0] mode,
                                      input logic [4:0] current, input logic [4:0] following);
    logic [7:0] counted;
    logic [7:0] run_limit;
    logic [7:0] run_minimum;
    step_t      result;
    counted = run + 8'd1;
    run_limit = (mode == MODE_ZERO) ? 8'd138 : (mode == MODE_SAME) ? 8'd6 : 8'd7;
    run_minimum = (mode == MODE_NEW) ? 8'd4 : 8'd3;
    result.first = current != previous;
    if (counted < run_limit && current == following) begin
      result.flush = 1'b0;
      result.kind = REPEAT;
      result.count = counted;
      result.run = counted;
      result.previous = previous;
      result.mode = mode;
    end else begin
      result.flush = 1'b1;
      if (counted < run_minimum) begin
        result.kind = REPEAT;
        result.count = counted;
      end else if (current != 5'd0) begin
        result.kind = PREVIOUS;
        result.count = result.first ? counted - 8'd1 : counted;
      end else if (counted <= 8'd10) begin
        result.kind = ZEROS_SHORT;
        result.count = counted;
      end else begin
        result.kind = ZEROS_LONG;
        result.count = counted;
      end
      result.run = '0;
      result.previous = current;
      result.mode = (following == 5'd0) ? MODE_ZERO : (current == following) ? MODE_SAME : MODE_NEW;
    end
    return result;
  endfunction

  logic [7:0] run;
  logic [4:0] previous;
  logic [1:0] mode;
  logic [7:0] run_start;
  logic [4:0] previous_start;
  logic [1:0] mode_start;
  logic [4:0] look_ahead;
  logic       second_step;
  step_t      step_one;
  step_t      step_two;

  assign run_start = current_first ? 8'd0 : run;
  assign previous_start = current_first ? GUARD : previous;
  assign mode_start = !current_first ? mode : (current_lengths[0] == 5'd0) ? MODE_ZERO : MODE_NEW;
  assign look_ahead = current_last ? GUARD : next_lengths[0];
  assign second_step = current_lengths[1] != GUARD;
  assign step_one = code_step(run_start, previous_start, mode_start, current_lengths[0], current_lengths[1]);
  assign step_two = code_step(step_one.run, step_one.previous, step_one.mode, current_lengths[1], look_ahead);

  always_ff @(posedge clk) begin
    if (consume) begin
      run <= second_step ? step_two.run : step_one.run;
      previous <= second_step ? step_two.previous : step_one.previous;
      mode <= second_step ? step_two.mode : step_one.mode;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst || start) begin
      event_valid <= '0;
      event_last <= 1'b0;
    end else begin
      event_valid[0] <= consume && step_one.flush;
      event_valid[1] <= consume && second_step && step_two.flush;
      event_last <= consume && current_last && current_distance;
    end
  end

  always_ff @(posedge clk) begin
    event_kind[0] <= step_one.kind;
    event_kind[1] <= step_two.kind;
    event_value[0] <= current_lengths[0][3:0];
    event_value[1] <= current_lengths[1][3:0];
    event_count[0] <= step_one.count;
    event_count[1] <= step_two.count;
    event_first[0] <= step_one.first;
    event_first[1] <= step_two.first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= event_last;
    end
  end

  // Code-length histogram of the counting pass
  logic [CODE_LENGTH_SYMBOLS-1:0][3:0] increment;

  always_comb begin
    increment = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (event_valid[slot]) begin
        case (event_kind[slot])
          REPEAT: increment[event_value[slot]] = increment[event_value[slot]] + event_count[slot][3:0];
          PREVIOUS: begin
            increment[event_value[slot]] = increment[event_value[slot]] + 4'(event_first[slot]);
            increment[16] = increment[16] + 4'd1;
          end
          ZEROS_SHORT: increment[17] = increment[17] + 4'd1;
          default: increment[18] = increment[18] + 4'd1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (start && counting)) begin
      histogram <= '0;
    end else if (counting) begin
      for (int symbol = 0; symbol < CODE_LENGTH_SYMBOLS; symbol++) begin
        histogram[symbol] <= histogram[symbol] + 9'(increment[symbol]);
      end
    end
  end

endmodule
