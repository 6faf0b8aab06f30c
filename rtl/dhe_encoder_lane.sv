// Encoder lane
// One token a cycle becomes up to 48 code bits, least significant bit first: the literal/length code,
// the length extra bits, the distance code and the distance extra bits. The literal/length code comes
// from the lane's own table three cycles after the lookup, so we join the other fields into one tail
// meanwhile and shift it past the code when it arrives. The pipeline never stalls, because block
// control issues a token only with room for its result in the packer.
module dhe_encoder_lane
  import dhe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Token from the ring, {distance extra, distance symbol, length extra, table word, table field}
  input  logic                                token_valid,
  input  logic                                token_eob,
  input  logic                                token_final,
  input  logic [31:0]                         token_data,

  // Code tables
  input  logic [DISTANCE_SYMBOLS*19-1:0]      distance_table,
  output logic                                table_read_enable,
  output logic [6:0]                          table_read_address,
  input  logic [63:0]                         table_read_data,

  // Packer
  output logic                                code_valid,
  output logic [47:0]                         code_bits,
  output logic [5:0]                          code_length,
  output logic                                code_eob,
  output logic                                code_final
);

  // Stage valids and marks
  logic [3:0] stage_valid;
  logic [3:0] stage_eob;
  logic [3:0] stage_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_eob <= {stage_eob[2:0], token_eob};
    stage_final <= {stage_final[2:0], token_final};
  end

  // Stage 0: table lookup and distance code
  // The table position {word, field} of a literal/length symbol grows with the symbol, so the length
  // symbols are the positions above that of the end-of-block symbol.
  localparam logic [8:0] END_OF_BLOCK_POSITION = {7'(END_OF_BLOCK / 3), 2'(END_OF_BLOCK % 3)};

  logic [31:0] token;
  logic [8:0]  position;
  logic [4:0]  length_extra;
  logic [4:0]  distance_symbol;
  logic [12:0] distance_extra;
  logic        is_match;
  logic [2:0]  length_extra_count;
  logic [18:0] distance_entry;
  logic [18:0] distance_entries [32];

  always_ff @(posedge clk) begin
    token <= token_eob ? 32'(END_OF_BLOCK_POSITION) : token_data;
  end

  assign position = token[8:0];
  assign length_extra = token[13:9];
  assign distance_symbol = token[18:14];
  assign distance_extra = token[31:19];
  assign is_match = position > END_OF_BLOCK_POSITION;

  assign table_read_enable = stage_valid[0];
  assign table_read_address = position[8:2];

  // Length symbols 265 to 284 carry 1 to 5 extra bits.
  always_comb begin
    length_extra_count = 3'd0;
    for (int symbol = 265; symbol < 285; symbol++) begin
      if (position == {7'(symbol / 3), 2'(symbol % 3)}) begin
        length_extra_count = 3'((symbol - 261) / 4);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      distance_entries[index] = (index < DISTANCE_SYMBOLS) ? distance_table[19*index +: 19] : 19'd0;
    end
  end

  assign distance_entry = distance_entries[distance_symbol];

  // Stage 1: distance code and its extra bits
  logic [1:0]  field_1;
  logic        match_1;
  logic [4:0]  length_extra_1;
  logic [2:0]  length_extra_count_1;
  logic [14:0] distance_code_1;
  logic [3:0]  distance_code_length_1;
  logic [12:0] distance_extra_1;
  logic [3:0]  distance_extra_count_1;

  always_ff @(posedge clk) begin
    field_1 <= position[1:0];
    match_1 <= is_match;
    length_extra_1 <= length_extra;
    length_extra_count_1 <= length_extra_count;
    distance_code_1 <= distance_entry[14:0];
    distance_code_length_1 <= distance_entry[18:15];
    distance_extra_1 <= distance_extra;
    distance_extra_count_1 <= (distance_symbol >= 5'd4) ? 4'((distance_symbol >> 1) - 5'd1) : 4'd0;
  end

  logic [27:0] distance_bits_1;
  logic [4:0]  distance_length_1;

  assign distance_bits_1 = 28'(distance_code_1) | (28'(distance_extra_1) << distance_code_length_1);
  assign distance_length_1 = 5'(distance_code_length_1) + 5'(distance_extra_count_1);

  // Stage 2: tail behind the literal/length code
  logic [1:0]  field_2;
  logic        match_2;
  logic [4:0]  length_extra_2;
  logic [2:0]  length_extra_count_2;
  logic [27:0] distance_bits_2;
  logic [4:0]  distance_length_2;

  always_ff @(posedge clk) begin
    field_2 <= field_1;
    match_2 <= match_1;
    length_extra_2 <= length_extra_1;
    length_extra_count_2 <= length_extra_count_1;
    distance_bits_2 <= distance_bits_1;
    distance_length_2 <= distance_length_1;
  end

  logic [32:0] tail_2;
  logic [5:0]  tail_length_2;

  assign tail_2 = match_2 ? (33'(length_extra_2) | (33'(distance_bits_2) << length_extra_count_2)) : 33'd0;
  assign tail_length_2 = match_2 ? 6'(length_extra_count_2) + 6'(distance_length_2) : 6'd0;

  // Stage 3: literal/length code
  logic [1:0]  field_3;
  logic [32:0] tail_3;
  logic [5:0]  tail_length_3;

  always_ff @(posedge clk) begin
    field_3 <= field_2;
    tail_3 <= tail_2;
    tail_length_3 <= tail_length_2;
  end

  logic [20:0] table_entry;
  logic [14:0] literal_code;
  logic [3:0]  literal_length;

  always_comb begin
    case (field_3)
      2'd0: table_entry = table_read_data[FIELD_BITS-1:0];
      2'd1: table_entry = table_read_data[2*FIELD_BITS-1:FIELD_BITS];
      default: table_entry = table_read_data[3*FIELD_BITS-1:2*FIELD_BITS];
    endcase
  end
  assign literal_code = table_entry[14:0];
  assign literal_length = table_entry[18:15];

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    code_bits <= stage_valid[3] ? 48'(literal_code) | (48'(tail_3) << literal_length) : 48'd0;
    code_length <= stage_valid[3] ? 6'(literal_length) + tail_length_3 : 6'd0;
    code_eob <= stage_eob[3];
    code_final <= stage_final[3];
  end

endmodule
