// Token ring over the four token SRAMs
// Word w of the 1,024-word ring sits in SRAM w mod 4 at address w / 4. Words are written in order
// from a launch register beside the ingest and read in order into a two-word buffer beside the
// lanes, which take one pair of tokens a cycle from it. A read has the SRAM first, and the write
// waits in the launch register, unless the ingest already has the next word for it, in which case
// the read waits one cycle instead.
module dhe_token_buffer
  import dhe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Ingest
  input  logic                  word_valid,
  input  logic [255:0]          word_data,
  output logic [10:0]           released_words,

  // Lanes
  output logic                  pair_valid,
  output logic [63:0]           pair_data,
  input  logic                  pair_take,
  input  logic                  pair_last,

  // SRAM wrappers
  output logic [3:0]            ram_enable,
  output logic [3:0]            ram_write,
  output logic [3:0][7:0]       ram_address,
  output logic [255:0]          ram_write_data,
  input  logic [3:0][255:0]     ram_read_data
);

  // Launch register
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [10:0]  written_words;
  logic         write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= word_valid || (hold_valid && !write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      hold_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_words <= 11'd0;
    end else begin
      written_words <= written_words + 11'(write_go);
    end
  end

  // Read issue
  // Buffered and requested words together never exceed the two buffer entries.
  logic [10:0] read_words;
  logic [1:0]  reserved;
  logic        read_wanted;
  logic        same_ram;
  logic        read_go;
  logic        word_pop;

  assign read_wanted = reserved != 2'd2 && read_words != written_words;
  assign same_ram = written_words[1:0] == read_words[1:0];
  assign write_go = hold_valid && (!(read_wanted && same_ram) || word_valid);
  assign read_go = read_wanted && !(write_go && same_ram);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_words <= 11'd0;
      reserved <= 2'd0;
    end else begin
      read_words <= read_words + 11'(read_go);
      reserved <= reserved + 2'(read_go) - 2'(word_pop);
    end
  end

  // SRAM requests
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_write[ram] = write_go && written_words[1:0] == 2'(ram);
      ram_enable[ram] = ram_write[ram] || (read_go && read_words[1:0] == 2'(ram));
      ram_address[ram] = ram_write[ram] ? written_words[9:2] : read_words[9:2];
    end
  end

  assign ram_write_data = hold_data;

  // Read returns, valid three cycles after the request
  logic [3:1] return_valid;
  logic [1:0] return_ram [3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[2:1], read_go};
    end
  end

  always_ff @(posedge clk) begin
    return_ram[1] <= read_words[1:0];
    return_ram[2] <= return_ram[1];
    return_ram[3] <= return_ram[2];
  end

  // Lane-side buffer
  logic [255:0] entry [2];
  logic [1:0]   entry_valid;
  logic         fill_index;
  logic         head_index;
  logic [1:0]   pair_index;

  always_ff @(posedge clk) begin
    if (return_valid[3]) begin
      entry[fill_index] <= ram_read_data[return_ram[3]];
    end
  end

  assign word_pop = pair_take && (pair_index == 2'd3 || pair_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'd0;
      fill_index <= 1'b0;
      head_index <= 1'b0;
      pair_index <= 2'd0;
      released_words <= 11'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (return_valid[3] && fill_index == 1'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (word_pop && head_index == 1'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      fill_index <= fill_index ^ return_valid[3];
      head_index <= head_index ^ word_pop;
      if (word_pop) begin
        pair_index <= 2'd0;
      end else if (pair_take) begin
        pair_index <= pair_index + 2'd1;
      end
      released_words <= released_words + 11'(word_pop);
    end
  end

  assign pair_valid = entry_valid[head_index];
  assign pair_data = entry[head_index][64*pair_index +: 64];

endmodule
