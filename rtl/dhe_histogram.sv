// Ping-pong symbol histograms
// Literal/length counts live in two register files, four 16-bit counts a word, and are updated by a
// read-increment-write one token a cycle. An update takes its word from the youngest update still in
// flight to the same histogram and word, if there is one. Distance counts live in flops. The header
// builder reads and clears a released histogram word by word, and the histogram becomes free again
// once all 80 words have been read.
module dhe_histogram
  import dhe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                macro_hold,
  input  logic                bist_select,

  // Update port, registered by the ingest
  input  logic                update_valid,
  input  logic                update_hist,
  input  logic [8:0]          update_literal,
  input  logic                update_distance_v,
  input  logic [4:0]          update_distance,

  // Read-and-clear port
  input  logic                read_enable,
  input  logic                read_hist,
  input  logic [6:0]          read_address,
  output logic [63:0]         read_data,

  // Ownership and clear
  input  logic                build_start,
  input  logic                build_hist,
  input  logic                clear_start,
  output logic                clearing,
  output logic [1:0]          hist_free,
  output logic [1:0]          hist_busy,

  // Register files
  output logic [1:0]          file_read_enable,
  output logic [1:0][6:0]     file_read_address,
  input  logic [1:0][63:0]    file_read_data,
  output logic [1:0]          file_write_enable,
  output logic [1:0][6:0]     file_write_address,
  output logic [1:0][63:0]    file_write_data
);

  localparam int DISTANCE_WORD = 72;
  localparam int HIST_WORDS = 80;
  localparam logic [6:0] END_OF_BLOCK_WORD = 7'(END_OF_BLOCK / 4);

  // Clear
  // The clear waits while the wrappers are held or in BIST, so that no write of it is dropped.
  logic       clear_pending;
  logic       clear_running;
  logic [6:0] clear_address;
  logic       clear_step;
  logic       clear_begin;
  logic       clear_end;

  assign clear_step = !macro_hold && !bist_select;
  assign clear_begin = clear_pending && !clear_running && clear_step;
  assign clear_end = clear_running && clear_step && clear_address == 7'd127;
  assign clearing = clear_pending || clear_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_address <= 7'd0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_begin) begin
        clear_pending <= 1'b0;
      end
      if (clear_begin) begin
        clear_running <= 1'b1;
      end else if (clear_end) begin
        clear_running <= 1'b0;
      end
      if (clear_running && clear_step) begin
        clear_address <= clear_address + 7'd1;
      end
    end
  end

  // Update pipeline, stage k in cycle t + k of the read issued in cycle t
  logic [3:1] stage_valid;
  logic [3:1] stage_hist;
  logic [6:0] stage_word [3:1];
  logic [1:0] stage_field [3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:1], update_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_hist <= {stage_hist[2:1], update_hist};
    stage_word[1] <= update_literal[8:2];
    stage_word[2] <= stage_word[1];
    stage_word[3] <= stage_word[2];
    stage_field[1] <= update_literal[1:0];
    stage_field[2] <= stage_field[1];
    stage_field[3] <= stage_field[2];
  end

  // Writes of the last three cycles
  // A write reaches the register file only for reads issued after it, so the three writes driven
  // while a read is in flight are forwarded to it.
  logic [2:1] written_valid;
  logic [2:1] written_hist;
  logic [6:0] written_word [2:1];
  logic [63:0] written_data [3:1];
  logic [63:0] new_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 2'd0;
    end else begin
      written_valid <= {written_valid[1], stage_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    written_hist <= {written_hist[1], stage_hist[3]};
    written_word[1] <= stage_word[3];
    written_word[2] <= written_word[1];
    written_data[1] <= new_data;
    written_data[2] <= written_data[1];
    written_data[3] <= written_data[2];
  end

  // Forward selects, compared a cycle early against the writes that stage 3 will see
  logic [3:1] forward;

  always_ff @(posedge clk) begin
    forward[1] <= stage_valid[3] && stage_hist[3] == stage_hist[2] && stage_word[3] == stage_word[2];
    forward[2] <= written_valid[1] && written_hist[1] == stage_hist[2] && written_word[1] == stage_word[2];
    forward[3] <= written_valid[2] && written_hist[2] == stage_hist[2] && written_word[2] == stage_word[2];
  end

  // Increment
  logic [63:0] base_data;

  always_comb begin
    if (forward[1]) begin
      base_data = written_data[1];
    end else if (forward[2]) begin
      base_data = written_data[2];
    end else if (forward[3]) begin
      base_data = written_data[3];
    end else begin
      base_data = file_read_data[stage_hist[3]];
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      new_data[16*field +: 16] = {3'd0, base_data[16*field +: COUNT_BITS] + COUNT_BITS'(stage_field[3] == 2'(field))};
    end
  end

  // Read pipeline of the header builder, stage k in cycle t + k
  logic [3:1] fetch_valid;
  logic [3:1] fetch_hist;
  logic [6:0] fetch_address [3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 3'd0;
    end else begin
      fetch_valid <= {fetch_valid[2:1], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    fetch_hist <= {fetch_hist[2:1], read_hist};
    fetch_address[1] <= read_address;
    fetch_address[2] <= fetch_address[1];
    fetch_address[3] <= fetch_address[2];
  end

  // Register file ports
  always_comb begin
    for (int hist = 0; hist < 2; hist++) begin
      file_read_enable[hist] = (update_valid && update_hist == 1'(hist)) || (read_enable && read_hist == 1'(hist));
      file_read_address[hist] = (update_valid && update_hist == 1'(hist)) ? update_literal[8:2] : read_address;
      if (clear_running) begin
        file_write_enable[hist] = clear_step;
        file_write_address[hist] = clear_address;
        file_write_data[hist] = 64'd0;
      end else if (stage_valid[3] && stage_hist[3] == 1'(hist)) begin
        file_write_enable[hist] = 1'b1;
        file_write_address[hist] = stage_word[3];
        file_write_data[hist] = new_data;
      end else begin
        file_write_enable[hist] = read_enable && read_hist == 1'(hist);
        file_write_address[hist] = read_address;
        file_write_data[hist] = 64'd0;
      end
    end
  end

  // Distance counts
  logic [COUNT_BITS-1:0] distance_count [2][DISTANCE_SYMBOLS];
  logic [COUNT_BITS-1:0] distance_current [32];
  logic [COUNT_BITS-1:0] distance_next;
  logic                  distance_read;
  logic [2:0]            distance_word;

  always_comb begin
    for (int symbol = 0; symbol < 32; symbol++) begin
      distance_current[symbol] = (symbol < DISTANCE_SYMBOLS) ? distance_count[update_hist][symbol] : '0;
    end
  end

  assign distance_next = distance_current[update_distance] + COUNT_BITS'(1);
  assign distance_read = fetch_valid[3] && fetch_address[3] >= 7'(DISTANCE_WORD);
  assign distance_word = fetch_address[3][2:0];

  // A read clears its four counts when it samples them, three cycles after the request, and the
  // histogram is not given out again until that has happened.
  always_ff @(posedge clk) begin
    for (int hist = 0; hist < 2; hist++) begin
      for (int symbol = 0; symbol < DISTANCE_SYMBOLS; symbol++) begin
        if (clear_begin) begin
          distance_count[hist][symbol] <= '0;
        end else if (distance_read && fetch_hist[3] == 1'(hist) && distance_word == 3'(symbol / 4)) begin
          distance_count[hist][symbol] <= '0;
        end else if (update_distance_v && update_hist == 1'(hist) && update_distance == 5'(symbol)) begin
          distance_count[hist][symbol] <= distance_next;
        end
      end
    end
  end

  // Read data
  logic [63:0] fetch_data;
  logic [4:0]  fetch_symbol;

  always_comb begin
    fetch_data = file_read_data[fetch_hist[3]];
    fetch_symbol = 5'd0;
    if (distance_read) begin
      fetch_data = 64'd0;
      for (int index = 0; index < 4; index++) begin
        fetch_symbol = {distance_word, 2'(index)};
        if (fetch_symbol < 5'(DISTANCE_SYMBOLS)) begin
          fetch_data[16*index +: COUNT_BITS] = distance_count[fetch_hist[3]][fetch_symbol];
        end
      end
    end else if (fetch_address[3] == END_OF_BLOCK_WORD) begin
      // Symbol 256 is counted once per block here rather than through the update port, which
      // carries one token every cycle and has no slot for it.
      fetch_data[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= fetch_data;
  end

  // Ownership
  // A histogram is taken by the first update of a block, released to the header builder by
  // build_start, and free again once all of its words have been read and cleared. The builder reads
  // each word exactly once, so we count the reads.
  logic [1:0] owned;
  logic [1:0] reading;
  logic [6:0] words_read [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= 2'd0;
      reading <= 2'd0;
    end else begin
      for (int hist = 0; hist < 2; hist++) begin
        if (clear_end) begin
          owned[hist] <= 1'b0;
          reading[hist] <= 1'b0;
        end else if (build_start && build_hist == 1'(hist)) begin
          owned[hist] <= 1'b0;
          reading[hist] <= 1'b1;
        end else begin
          if (update_valid && update_hist == 1'(hist)) begin
            owned[hist] <= 1'b1;
          end
          if (words_read[hist] == 7'(HIST_WORDS)) begin
            reading[hist] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int hist = 0; hist < 2; hist++) begin
      if (build_start && build_hist == 1'(hist)) begin
        words_read[hist] <= 7'd0;
      end else if (read_enable && read_hist == 1'(hist)) begin
        words_read[hist] <= words_read[hist] + 7'd1;
      end
    end
  end

  always_comb begin
    for (int hist = 0; hist < 2; hist++) begin
      hist_free[hist] = !clearing && !owned[hist] && !reading[hist]
                     && !(|(fetch_valid & {fetch_hist[3] == 1'(hist), fetch_hist[2] == 1'(hist), fetch_hist[1] == 1'(hist)}));
      hist_busy[hist] = (update_valid && update_hist == 1'(hist))
                     || (|(stage_valid & {stage_hist[3] == 1'(hist), stage_hist[2] == 1'(hist), stage_hist[1] == 1'(hist)}));
    end
  end

endmodule
