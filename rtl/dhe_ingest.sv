// Token ingest
// We register the token port at the pins, decode each token into its literal/length and distance
// symbols with their extra bits, and queue it in a four-entry FIFO that absorbs the tokens still
// arriving while s_axis_tready, driven from a flop, catches up. Each token enters the FIFO with the
// block limit in force, and a block closes at the limit of its first token. From the FIFO each token
// is counted into the histogram of its block and packed eight to a ring word, and each closed block
// leaves a descriptor for block control.
module dhe_ingest
  import dhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         event_rst,

  // Token stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Holds
  input  logic         bist_hold,
  input  logic         clearing,
  input  logic [1:0]   hist_free,

  // Block limit, less one
  input  logic [11:0]  limit_last,

  // Ring
  input  logic [10:0]  released_words,
  output logic         word_valid,
  output logic [255:0] word_data,

  // Histogram update
  output logic         update_valid,
  output logic         update_hist,
  output logic [8:0]   update_literal,
  output logic         update_distance_v,
  output logic [4:0]   update_distance,

  // Block descriptors
  input  logic [2:0]   queue_count,
  output logic         block_valid,
  output logic [12:0]  block_tokens,
  output logic         block_final,
  output logic         block_hist,

  // Status
  output logic         token_taken,
  output logic         busy
);

  // Pin registers
  // Bits 30:23 of a token are reserved and not kept.
  logic        pin_valid;
  logic        pin_match;
  logic [22:0] pin_data;
  logic        pin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_match <= s_axis_tdata[31];
    pin_data <= s_axis_tdata[22:0];
    pin_last <= s_axis_tlast;
  end

  // Token count
  // This flop sees rst alone, so that a token taken in the cycle of a BIST encoder reset still counts.
  always_ff @(posedge clk) begin
    if (event_rst) begin
      token_taken <= 1'b0;
    end else begin
      token_taken <= s_axis_tvalid && s_axis_tready;
    end
  end

  // Length symbol
  logic       is_match;
  logic [7:0] length_code;
  logic [2:0] length_group;
  logic [8:0] literal_symbol;
  logic [4:0] length_extra;
  logic [7:0] length_shifted;

  assign is_match = pin_match;
  assign length_code = pin_data[7:0];

  always_comb begin
    length_group = 3'd0;
    for (int bit_index = 3; bit_index < 8; bit_index++) begin
      if (length_code[bit_index]) begin
        length_group = 3'(bit_index - 2);
      end
    end
  end

  assign length_shifted = length_code >> length_group;

  always_comb begin
    if (!is_match) begin
      literal_symbol = {1'b0, length_code};
      length_extra = 5'd0;
    end else if (length_code == 8'd255) begin
      literal_symbol = 9'd285;
      length_extra = 5'd0;
    end else if (length_group == 3'd0) begin
      literal_symbol = 9'd257 + 9'(length_code[2:0]);
      length_extra = 5'd0;
    end else begin
      literal_symbol = 9'd261 + {4'd0, length_group, 2'd0} + 9'(length_shifted[1:0]);
      length_extra = 5'(length_code & ~(8'hFF << length_group));
    end
  end

  // Distance symbol
  logic [14:0] distance_code;
  logic [3:0]  distance_group;
  logic [4:0]  distance_symbol;
  logic [12:0] distance_extra;

  assign distance_code = pin_data[22:8];

  always_comb begin
    distance_group = 4'd0;
    for (int bit_index = 2; bit_index < 15; bit_index++) begin
      if (distance_code[bit_index]) begin
        distance_group = 4'(bit_index - 1);
      end
    end
  end

  always_comb begin
    if (!is_match) begin
      distance_symbol = 5'd0;
      distance_extra = 13'd0;
    end else if (distance_group == 4'd0) begin
      distance_symbol = {3'd0, distance_code[1:0]};
      distance_extra = 13'd0;
    end else begin
      distance_symbol = {distance_group, 1'b0} + 5'd2 + 5'((distance_code >> distance_group) & 15'd1);
      distance_extra = 13'(distance_code & ~(15'h7FFF << distance_group));
    end
  end

  // Code table position
  // A ring token holds {distance extra [31:19], distance symbol [18:14], length extra [13:9], table
  // word [8:2], table field [1:0]}, with the unused extra bits zero. The lanes find the code of
  // literal/length symbol s at word s / 3, field s mod 3 of their tables, and we work that out here,
  // where the timing is easy. Both divisions by three are exact multiplies for their ranges.
  logic [15:0] literal_scaled;
  logic [6:0]  literal_word;
  logic [5:0]  match_offset;
  logic [9:0]  match_scaled;
  logic [6:0]  table_word;
  logic [1:0]  table_field;

  assign literal_scaled = 16'(length_code) * 16'd171;
  assign literal_word = literal_scaled[15:9];
  assign match_offset = 6'(literal_symbol[4:0]) + 6'd1;
  assign match_scaled = 10'(match_offset) * 10'd11;

  always_comb begin
    if (!is_match) begin
      table_word = literal_word;
      table_field = 2'(length_code - 8'(literal_word) * 8'd3);
    end else begin
      table_word = 7'd85 + 7'(match_scaled[9:5]);
      table_field = 2'(match_offset - 6'(match_scaled[9:5]) * 6'd3);
    end
  end

  // Token FIFO
  // An entry holds {limit is one, limit less one [53:42], tlast, literal/length symbol, ring token}.
  // The limit is taken as the token enters, so a block that waits here for a free histogram keeps the
  // limit of the cycle in which its first token was taken.
  logic [54:0] fifo_entry [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        head_valid;
  logic [31:0] head_token;
  logic [8:0]  head_symbol;
  logic        head_last;
  logic [11:0] head_limit;
  logic        head_limit_one;
  logic        pop;

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      fifo_entry[fifo_write] <= {limit_last == 12'd0, limit_last, pin_last, literal_symbol, distance_extra, distance_symbol,
                                 length_extra, table_word, table_field};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write <= fifo_write + 2'(pin_valid);
      fifo_read <= fifo_read + 2'(pop);
      fifo_count <= fifo_count + 3'(pin_valid) - 3'(pop);
    end
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_token = fifo_entry[fifo_read][31:0];
  assign head_symbol = fifo_entry[fifo_read][40:32];
  assign head_last = fifo_entry[fifo_read][41];
  assign head_limit = fifo_entry[fifo_read][53:42];
  assign head_limit_one = fifo_entry[fifo_read][54];

  // Ready, one cycle ahead
  // The flop sees neither the token on the pins nor the one that it admits next, so we keep room
  // for both behind the FIFO's next count.
  logic [2:0] fifo_count_next;
  logic       ready_next;

  assign fifo_count_next = fifo_count + 3'(pin_valid) - 3'(pop);
  assign ready_next = !bist_hold && !clearing && (fifo_count_next + 3'(s_axis_tready) <= 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Block state
  logic        block_open;
  logic        current_hist;
  logic [12:0] block_count;
  logic        block_full;
  logic [11:0] block_last;
  logic [11:0] limit_now;
  logic [2:0]  slot;
  logic [10:0] allocated_words;
  logic        ring_room;
  logic        closing;
  logic        queue_room;
  logic        flush;

  // The first token of a block closes it at a limit of one.
  assign closing = head_last || (block_open ? block_full : head_limit_one);
  assign limit_now = block_open ? block_last : head_limit;
  assign queue_room = 3'(queue_count + 3'(block_valid)) < 3'd4;

  assign pop = head_valid
             && (block_open || hist_free[current_hist])
             && (slot != 3'd0 || ring_room)
             && (!closing || queue_room);

  // BIST close
  // Tokens taken before the hold still belong to the block, so we close it only once the pins,
  // the pin register and the FIFO are empty.
  assign flush = bist_hold && block_open && !head_valid && !pin_valid && !s_axis_tready && queue_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      current_hist <= 1'b0;
      block_count <= 13'd0;
      block_full <= 1'b0;
      slot <= 3'd0;
      allocated_words <= 11'd0;
    end else if (pop) begin
      block_open <= !closing;
      current_hist <= current_hist ^ closing;
      block_count <= closing ? 13'd0 : block_count + 13'd1;
      block_full <= !closing && block_count + 13'd1 == 13'(limit_now);
      slot <= closing ? 3'd0 : slot + 3'd1;
      allocated_words <= allocated_words + 11'(slot == 3'd0);
    end else if (flush) begin
      block_open <= 1'b0;
      current_hist <= !current_hist;
      block_count <= 13'd0;
      block_full <= 1'b0;
      slot <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !block_open) begin
      block_last <= head_limit;
    end
  end

  // Ring room
  // The flag sees a released word one cycle late, which only delays an allocation.
  logic [10:0] used_words;
  logic [10:0] used_after;

  assign used_words = allocated_words - released_words;
  assign used_after = allocated_words + 11'd1 - released_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_room <= 1'b1;
    end else if (pop && slot == 3'd0) begin
      ring_room <= !used_after[10];
    end else begin
      ring_room <= !used_words[10];
    end
  end

  // Word assembly
  // The token that completes a word goes straight into the ring word, so only seven slots are kept.
  logic [31:0] assembly [7];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (pop && slot == 3'(index)) begin
        assembly[index] <= head_token;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      word_data[32*index +: 32] = (slot == 3'(index)) ? head_token : assembly[index];
    end
    word_data[255:224] = head_token;
  end

  assign word_valid = (pop && (slot == 3'd7 || closing)) || (flush && slot != 3'd0);

  // Histogram update
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_distance_v <= 1'b0;
    end else begin
      update_valid <= pop;
      update_distance_v <= pop && head_symbol[8];
    end
  end

  always_ff @(posedge clk) begin
    update_hist <= current_hist;
    update_literal <= head_symbol;
    update_distance <= head_token[18:14];
  end

  // Descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= (pop && closing) || flush;
    end
  end

  always_ff @(posedge clk) begin
    block_tokens <= pop ? block_count + 13'd1 : block_count;
    block_final <= pop && head_last;
    block_hist <= current_hist;
  end

  assign busy = pin_valid || head_valid || block_open || block_valid;

endmodule
