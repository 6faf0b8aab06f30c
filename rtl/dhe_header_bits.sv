// Header bits: run-length events into chunks for the packer
// Each event of the sending pass becomes its code-length codes and extra bits, the two events of a
// cycle are joined into one chunk, and chunks wait in a four-entry queue for header_ready. The fixed
// fields enter the same queue as whole chunks ahead of the events. The run-length coder may advance
// only while every chunk that it can still cause has a free entry. The last chunk also waits until the
// block's code tables are written.
module dhe_header_bits
  import dhe_pkg::CODE_LENGTH_SYMBOLS;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                fixed_valid,
  input  logic [63:0]                         fixed_bits,
  input  logic [6:0]                          fixed_count,

  input  logic [1:0]                          event_valid,
  input  logic [1:0][1:0]                     event_kind,
  input  logic [1:0][3:0]                     event_value,
  input  logic [1:0][7:0]                     event_count,
  input  logic [1:0]                          event_first,
  input  logic                                event_last,

  input  logic [CODE_LENGTH_SYMBOLS-1:0][6:0] code_length_codes,
  input  logic [CODE_LENGTH_SYMBOLS-1:0][2:0] code_length_lengths,
  output logic                                advance_allow,

  output logic                                header_valid,
  output logic [63:0]                         header_bits,
  output logic [6:0]                          header_count,
  input  logic                                header_ready,
  output logic                                header_done,
  input  logic                                tables_done
);

  localparam logic [1:0] REPEAT = 2'd0;
  localparam logic [1:0] PREVIOUS = 2'd1;
  localparam logic [1:0] ZEROS_SHORT = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // Bits of one event
  // The length's code goes out up to three times, then a run code with its extra bits, if any.
  logic [1:0][20:0] piece_bits;
  logic [1:0][4:0]  piece_count;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [6:0]  value_code;
      logic [2:0]  value_length;
      logic [6:0]  run_code;
      logic [2:0]  run_length;
      logic [6:0]  extra;
      logic [2:0]  extra_length;
      logic [1:0]  repeats;
      logic [13:0] run_field;
      value_code = code_length_codes[event_value[slot]];
      value_length = code_length_lengths[event_value[slot]];
      case (event_kind[slot])
        REPEAT: begin
          run_code = '0;
          run_length = '0;
          extra = '0;
          extra_length = '0;
          repeats = event_count[slot][1:0];
        end
        PREVIOUS: begin
          run_code = code_length_codes[16];
          run_length = code_length_lengths[16];
          extra = 7'(event_count[slot] - 8'd3);
          extra_length = 3'd2;
          repeats = 2'(event_first[slot]);
        end
        ZEROS_SHORT: begin
          run_code = code_length_codes[17];
          run_length = code_length_lengths[17];
          extra = 7'(event_count[slot] - 8'd3);
          extra_length = 3'd3;
          repeats = '0;
        end
        default: begin
          run_code = code_length_codes[18];
          run_length = code_length_lengths[18];
          extra = 7'(event_count[slot] - 8'd11);
          extra_length = 3'd7;
          repeats = '0;
        end
      endcase
      piece_bits[slot] = '0;
      piece_count[slot] = '0;
      for (int copy = 0; copy < 3; copy++) begin
        if (2'(copy) < repeats) begin
          piece_bits[slot] = piece_bits[slot] | (21'(value_code) << piece_count[slot]);
          piece_count[slot] = piece_count[slot] + 5'(value_length);
        end
      end
      run_field = 14'(run_code) | (14'(extra) << run_length);
      piece_bits[slot] = piece_bits[slot] | (21'(run_field) << piece_count[slot]);
      piece_count[slot] = piece_count[slot] + 5'(run_length) + 5'(extra_length);
    end
  end

  // Pieces of the cycle's two events
  logic                   stage_valid;
  logic                   stage_last;
  logic [1:0][20:0]       stage_bits;
  logic [1:0][4:0]        stage_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= |event_valid;
      stage_last <= event_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      stage_bits[slot] <= event_valid[slot] ? piece_bits[slot] : '0;
      stage_count[slot] <= event_valid[slot] ? piece_count[slot] : '0;
    end
  end

  // Chunk queue
  logic [63:0] queue_bits [QUEUE_DEPTH];
  logic [6:0]  queue_count [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        push;
  logic        pop;
  logic [63:0] push_bits;
  logic [6:0]  push_count;
  logic        push_last;

  assign push = fixed_valid || stage_valid;
  assign push_bits = fixed_valid ? fixed_bits : 64'(stage_bits[0]) | (64'(stage_bits[1]) << stage_count[0]);
  assign push_count = fixed_valid ? fixed_count : 7'(stage_count[0]) + 7'(stage_count[1]);
  assign push_last = !fixed_valid && stage_last;
  assign pop = header_valid && header_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_bits[write_pointer] <= push_bits;
      queue_count[write_pointer] <= push_count;
      queue_last[write_pointer] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // The tables are single-buffered and may still hold the previous block's codes, so we hold the
  // header's end until they are written and the lanes can follow it at once.
  assign header_valid = fill != '0 && (tables_done || !queue_last[read_pointer]);
  assign header_bits = queue_bits[read_pointer];
  assign header_count = queue_count[read_pointer];
  assign header_done = pop && queue_last[read_pointer];

  // Queue room
  // Every event and stage in flight, and a step in this cycle, can each add one chunk.
  assign advance_allow = 3'(fill) + 3'(|event_valid) + 3'(stage_valid) < 3'(QUEUE_DEPTH);

endmodule
