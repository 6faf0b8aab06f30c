`timescale 1ns/1ps
// Deflate reader for runs whose block boundaries are read back from the output
package dhe_tb_inflate;

  localparam int MAX_BITS = 15;
  localparam int CODE_LENGTHS = 0;
  localparam int LITERALS = 1;
  localparam int DISTANCES = 2;

  // One stream's bytes
  byte unsigned stream_bytes[$];

  // Tokens of every stream read since clear(), as s_axis_tdata with the reserved bits zero, and
  // each block's token count and BFINAL
  logic [31:0] tokens[$];
  int block_tokens[$];
  bit block_final[$];
  string fault;

  int bit_position;
  int code_count [3][MAX_BITS + 1];
  int code_symbol [3][320];
  int lengths [320];

  int length_base [29] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67,
                           83, 99, 115, 131, 163, 195, 227, 258};
  int length_extra [29] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
                            5, 5, 0};
  int distance_base [30] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513,
                             769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
  int distance_extra [30] = '{0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11,
                              11, 12, 12, 13, 13};
  int length_order [19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  function automatic void clear();
    tokens.delete();
    block_tokens.delete();
    block_final.delete();
    fault = "";
  endfunction

  function automatic void fail(string message);
    if (fault == "") begin
      fault = $sformatf("%s at bit %0d of %0d", message, bit_position, 8 * stream_bytes.size());
    end
  endfunction

  // Bits least significant first. Past the end they read 0 and set the fault.
  function automatic int bits(int count);
    int value;
    value = 0;
    for (int index = 0; index < count; index++) begin
      if (bit_position >= 8 * stream_bytes.size()) begin
        fail("stream ends inside a code");
        return 0;
      end
      value |= int'((stream_bytes[bit_position / 8] >> (bit_position % 8)) & 1) << index;
      bit_position++;
    end
    return value;
  endfunction

  // Canonical decode tables from lengths[0 .. size - 1]. The encoder always sends complete codes.
  function automatic void construct(int alphabet, int size, string what);
    int left;
    int offset [MAX_BITS + 2];
    for (int length = 0; length <= MAX_BITS; length++) begin
      code_count[alphabet][length] = 0;
    end
    for (int symbol = 0; symbol < size; symbol++) begin
      code_count[alphabet][lengths[symbol]]++;
    end
    left = 1;
    for (int length = 1; length <= MAX_BITS; length++) begin
      left = 2 * left - code_count[alphabet][length];
      if (left < 0) begin
        fail($sformatf("%s code is over-subscribed", what));
        return;
      end
    end
    if (left != 0) begin
      fail($sformatf("%s code is incomplete", what));
      return;
    end
    offset[1] = 0;
    for (int length = 1; length <= MAX_BITS; length++) begin
      offset[length + 1] = offset[length] + code_count[alphabet][length];
    end
    for (int symbol = 0; symbol < size; symbol++) begin
      if (lengths[symbol] != 0) begin
        code_symbol[alphabet][offset[lengths[symbol]]] = symbol;
        offset[lengths[symbol]]++;
      end
    end
  endfunction

  // Huffman codes arrive most significant bit first
  function automatic int decode(int alphabet);
    int code;
    int first;
    int index;
    code = 0;
    first = 0;
    index = 0;
    for (int length = 1; length <= MAX_BITS; length++) begin
      code |= bits(1);
      if (fault != "") begin
        return -1;
      end
      if (code - code_count[alphabet][length] < first) begin
        return code_symbol[alphabet][index + code - first];
      end
      index += code_count[alphabet][length];
      first = (first + code_count[alphabet][length]) << 1;
      code <<= 1;
    end
    fail("no code matches");
    return -1;
  endfunction

  function automatic bit read_header(output int literal_count);
    int distance_count;
    int length_count;
    int index;
    int symbol;
    int repeat_length;
    int repeats;
    if (bits(2) != 2) begin
      fail("block type is not dynamic");
      return 1'b0;
    end
    literal_count = bits(5) + 257;
    distance_count = bits(5) + 1;
    length_count = bits(4) + 4;
    if (literal_count > 286 || distance_count > 30) begin
      fail($sformatf("HLIT %0d or HDIST %0d too large", literal_count, distance_count));
      return 1'b0;
    end

    // Code-length code
    for (int position = 0; position < 19; position++) begin
      lengths[length_order[position]] = position < length_count ? bits(3) : 0;
    end
    construct(CODE_LENGTHS, 19, "code-length");

    // Run-length coded lengths of both alphabets
    index = 0;
    while (fault == "" && index < literal_count + distance_count) begin
      symbol = decode(CODE_LENGTHS);
      if (symbol < 16) begin
        lengths[index] = symbol;
        index++;
        continue;
      end
      if (symbol == 16) begin
        if (index == 0) begin
          fail("repeat with no length before it");
        end
        repeat_length = index > 0 ? lengths[index - 1] : 0;
        repeats = 3 + bits(2);
      end else begin
        repeat_length = 0;
        repeats = symbol == 17 ? 3 + bits(3) : 11 + bits(7);
      end
      if (index + repeats > literal_count + distance_count) begin
        fail("run past the code lengths");
      end
      for (int count = 0; count < repeats && index < literal_count + distance_count; count++) begin
        lengths[index] = repeat_length;
        index++;
      end
    end
    if (fault == "" && lengths[256] == 0) begin
      fail("end-of-block has no code");
    end
    if (fault != "") begin
      return 1'b0;
    end

    // Literal/length and distance codes
    construct(LITERALS, literal_count, "literal/length");
    for (int symbol_index = 0; symbol_index < distance_count; symbol_index++) begin
      lengths[symbol_index] = lengths[literal_count + symbol_index];
    end
    construct(DISTANCES, distance_count, "distance");
    return fault == "";
  endfunction

  // One whole stream from stream_bytes. Returns 0 with fault set when it is not a valid stream of
  // dynamic blocks ending in BFINAL, padded with zero bits to its last byte.
  function automatic bit read_stream();
    bit final_block;
    int literal_count;
    int symbol;
    int length;
    int distance;
    int count;
    fault = "";
    bit_position = 0;
    do begin
      final_block = bits(1);
      if (!read_header(literal_count)) begin
        return 1'b0;
      end
      count = 0;
      forever begin
        symbol = decode(LITERALS);
        if (fault != "") begin
          return 1'b0;
        end
        if (symbol == 256) begin
          break;
        end
        if (symbol < 256) begin
          tokens.push_back(32'(symbol));
        end else begin
          if (symbol > 285) begin
            fail($sformatf("literal/length symbol %0d", symbol));
            return 1'b0;
          end
          length = length_base[symbol - 257] + bits(length_extra[symbol - 257]);
          symbol = decode(DISTANCES);
          if (fault == "" && (length > 258 || symbol > 29)) begin
            fail($sformatf("length %0d or distance symbol %0d out of range", length, symbol));
          end
          if (fault != "") begin
            return 1'b0;
          end
          distance = distance_base[symbol] + bits(distance_extra[symbol]);
          tokens.push_back({1'b1, 8'h00, 15'(distance - 1), 8'(length - 3)});
        end
        count++;
      end
      block_tokens.push_back(count);
      block_final.push_back(final_block);
    end while (!final_block && fault == "");

    // Padding
    while (fault == "" && bit_position % 8 != 0) begin
      if (bits(1) != 0) begin
        fail("padding bit set after the final block");
      end
    end
    if (fault == "" && bit_position != 8 * stream_bytes.size()) begin
      fail("bytes after the final block");
    end
    return fault == "";
  endfunction

  // A token as the encoder sees it, without its reserved bits or a literal's bits 22:8
  function automatic logic [31:0] significant(logic [31:0] data);
    return data[31] ? (data & 32'h807f_ffff) : (data & 32'h0000_00ff);
  endfunction

endpackage
