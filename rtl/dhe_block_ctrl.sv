// Block sequencing
// Closed blocks wait in a four-entry queue. The oldest block not yet built is handed to the header
// builder once its histogram updates have drained, and the oldest block not yet sent owns the packer
// input: first its header chunks, then, once its code tables are ready, its tokens in pairs from the
// ring through the two lanes, and last its end-of-block code. Everything entering the packer holds one
// of eight credits, returned as the packer takes it from its input queue, so the lanes never stall.
module dhe_block_ctrl
  import dhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         event_rst,

  // Descriptors from the ingest
  input  logic         block_valid,
  input  logic [12:0]  block_tokens,
  input  logic         block_final,
  input  logic         block_hist,
  output logic [2:0]   queue_count,

  // Histogram
  input  logic [1:0]   hist_busy,

  // Header builder
  output logic         build_start,
  output logic         build_hist,
  output logic         build_final,
  input  logic         build_idle,
  output logic         tables_free,
  input  logic         tables_ready,
  input  logic         header_valid,
  input  logic [63:0]  header_bits,
  input  logic [6:0]   header_count,
  output logic         header_ready,
  input  logic         header_done,

  // Token ring
  input  logic         pair_valid,
  output logic         pair_take,
  output logic         pair_last,

  // Lanes
  output logic         lane0_valid,
  output logic         lane0_eob,
  output logic         lane1_valid,
  output logic         lane1_eob,
  output logic         lane_final,
  input  logic         lane0_code_valid,
  input  logic [47:0]  lane0_code_bits,
  input  logic [5:0]   lane0_code_length,
  input  logic         lane0_code_eob,
  input  logic         lane0_code_final,
  input  logic         lane1_code_valid,
  input  logic [47:0]  lane1_code_bits,
  input  logic [5:0]   lane1_code_length,
  input  logic         lane1_code_eob,
  input  logic         lane1_code_final,

  // Packer input
  output logic         pack_valid,
  output logic [47:0]  pack_bits0,
  output logic [5:0]   pack_length0,
  output logic [47:0]  pack_bits1,
  output logic [5:0]   pack_length1,
  output logic         pack_end,
  input  logic         pack_pop,

  // Status
  input  logic         ingest_busy,
  input  logic         packer_busy,
  output logic         encoder_idle,
  output logic         block_sent,
  output logic         header_cycles_valid,
  output logic [11:0]  header_cycles
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [3:0] CREDITS = 4'd8;

  // Cycles from a block's last token on the pins to its descriptor in the queue
  localparam logic [11:0] CLOSE_DELAY = 12'd4;

  // Descriptor queue
  logic [12:0] entry_tokens [QUEUE_DEPTH];
  logic        entry_final [QUEUE_DEPTH];
  logic        entry_hist [QUEUE_DEPTH];
  logic [11:0] entry_age [QUEUE_DEPTH];
  logic [2:0]  tail;
  logic [2:0]  build_pointer;
  logic [2:0]  send_pointer;
  logic        send_advance;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      entry_tokens[tail[1:0]] <= block_tokens;
      entry_final[tail[1:0]] <= block_final;
      entry_hist[tail[1:0]] <= block_hist;
    end
  end

  // Header time of each queued block, counted from its last token
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (block_valid && tail[1:0] == 2'(index)) begin
        entry_age[index] <= CLOSE_DELAY;
      end else if (entry_age[index] != 12'hFFF) begin
        entry_age[index] <= entry_age[index] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 3'd0;
    end else begin
      tail <= tail + 3'(block_valid);
    end
  end

  assign queue_count = tail - send_pointer;

  // Build start
  // build_idle falls only in the cycle after build_start, so no start is issued in that cycle.
  logic build_go;

  assign build_go = build_pointer != tail && build_idle && !build_start && !hist_busy[entry_hist[build_pointer[1:0]]];

  always_ff @(posedge clk) begin
    if (rst) begin
      build_pointer <= 3'd0;
      build_start <= 1'b0;
    end else begin
      build_pointer <= build_pointer + 3'(build_go);
      build_start <= build_go;
    end
  end

  always_ff @(posedge clk) begin
    build_hist <= entry_hist[build_pointer[1:0]];
    build_final <= entry_final[build_pointer[1:0]];
  end

  // Packer credits
  logic [3:0] credit;
  logic       header_take;
  logic       issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 4'(header_take || issue) + 4'(pack_pop);
    end
  end

  // Send phase of the oldest block
  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_TOKENS,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase;
  logic [12:0] remaining;
  logic        tables_valid;
  logic        eob_issue;
  logic        eob_entered;

  assign header_ready = phase == PHASE_HEADER && credit != 4'd0;
  assign header_take = header_valid && header_ready;
  assign eob_entered = (lane0_code_valid && lane0_code_eob) || (lane1_code_valid && lane1_code_eob);
  assign send_advance = phase == PHASE_DRAIN && eob_entered;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_HEADER;
      send_pointer <= 3'd0;
    end else begin
      case (phase)
        PHASE_HEADER: begin
          if (header_done) begin
            phase <= PHASE_TOKENS;
          end
        end
        PHASE_TOKENS: begin
          if (eob_issue) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (eob_entered) begin
            phase <= PHASE_HEADER;
          end
        end
      endcase
      send_pointer <= send_pointer + 3'(send_advance);
    end
  end

  // Code tables
  // The tables belong to the block from tables_ready until its end-of-block code is looked up.
  always_ff @(posedge clk) begin
    if (rst) begin
      tables_valid <= 1'b0;
    end else if (tables_ready) begin
      tables_valid <= 1'b1;
    end else if (eob_issue) begin
      tables_valid <= 1'b0;
    end
  end

  assign tables_free = !tables_valid;

  // Token pairs
  // Lane 0 takes the even positions of the block and lane 1 the odd ones. The end-of-block code takes
  // the position after the last token.
  logic [12:0] remaining_next;
  logic        remaining_zero;
  logic        remaining_one;
  logic        remaining_pair;

  assign issue = phase == PHASE_TOKENS && tables_valid && credit != 4'd0 && (remaining_zero || pair_valid);
  assign eob_issue = issue && (remaining_zero || remaining_one);
  assign remaining_next = (header_done && phase == PHASE_HEADER) ? entry_tokens[send_pointer[1:0]] : remaining - 13'd2;

  // The position flags are kept in flops, because the token ring's word release hangs on them.
  always_ff @(posedge clk) begin
    if ((header_done && phase == PHASE_HEADER) || (issue && !eob_issue)) begin
      remaining <= remaining_next;
      remaining_zero <= remaining_next == 13'd0;
      remaining_one <= remaining_next == 13'd1;
      remaining_pair <= remaining_next == 13'd2;
    end
  end

  assign pair_take = issue && !remaining_zero;
  assign pair_last = remaining_one || remaining_pair;
  assign lane0_valid = issue;
  assign lane0_eob = remaining_zero;
  assign lane1_valid = issue && !remaining_zero;
  assign lane1_eob = remaining_one;
  assign lane_final = entry_final[send_pointer[1:0]];

  // Header chunks
  logic        chunk_valid;
  logic [63:0] chunk_bits;
  logic [6:0]  chunk_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      chunk_bits <= header_bits & ~({64{1'b1}} << header_count);
      chunk_count <= header_count;
    end
  end

  // Packer input
  // A header chunk is split at bit 48 over the two lane slots.
  logic chunk_wide;

  assign chunk_wide = chunk_count > 7'd48;

  always_comb begin
    if (chunk_valid) begin
      pack_valid = 1'b1;
      pack_bits0 = chunk_bits[47:0];
      pack_length0 = chunk_wide ? 6'd48 : chunk_count[5:0];
      pack_bits1 = {32'd0, chunk_bits[63:48]};
      pack_length1 = chunk_wide ? 6'(chunk_count - 7'd48) : 6'd0;
      pack_end = 1'b0;
    end else begin
      pack_valid = lane0_code_valid;
      pack_bits0 = lane0_code_bits;
      pack_length0 = lane0_code_length;
      pack_bits1 = lane1_code_bits;
      pack_length1 = lane1_code_length;
      pack_end = (lane0_code_eob && lane0_code_final) || (lane1_code_eob && lane1_code_final);
    end
  end

  // Header time
  // The header of the oldest unsent block is timed from the later of its last token and the previous
  // block's end-of-block code, in the same stream or not.
  logic [11:0] eob_age;
  logic        previous_sent;
  logic [11:0] block_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_sent <= 1'b0;
    end else if (send_advance) begin
      previous_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_advance) begin
      eob_age <= 12'd1;
    end else if (eob_age != 12'hFFF) begin
      eob_age <= eob_age + 12'd1;
    end
  end

  assign block_age = entry_age[send_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      header_cycles_valid <= 1'b0;
    end else begin
      header_cycles_valid <= header_done && phase == PHASE_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    header_cycles <= (previous_sent && eob_age < block_age) ? eob_age : block_age;
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      encoder_idle <= 1'b0;
    end else begin
      encoder_idle <= !ingest_busy && queue_count == 3'd0 && !packer_busy;
    end
  end

  // Block count
  // This flop sees rst alone, so that an end-of-block code that enters the packer in the cycle of a
  // BIST encoder reset still counts.
  always_ff @(posedge clk) begin
    if (event_rst) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= send_advance;
    end
  end

endmodule
