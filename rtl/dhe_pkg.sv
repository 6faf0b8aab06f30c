// Shared sizes of the encoder
package dhe_pkg;

  // Sorting network width, 6 to 12
  parameter int SORT_WIDTH = 6;

  // Alphabets
  parameter int LITERAL_SYMBOLS = 286;
  parameter int DISTANCE_SYMBOLS = 30;
  parameter int CODE_LENGTH_SYMBOLS = 19;
  parameter int END_OF_BLOCK = 256;

  // Blocks and ring
  parameter int BLOCK_TOKENS = 4096;
  parameter int RING_WORDS = 1024;
  parameter int TOKENS_PER_WORD = 8;

  // Keys: count in 21:9, symbol in 8:0
  parameter int COUNT_BITS = 13;
  parameter int SYMBOL_BITS = 9;
  parameter int KEY_BITS = COUNT_BITS + SYMBOL_BITS;

  // Code table fields
  parameter int CODE_BITS = 15;
  parameter int FIELD_BITS = 21;
  parameter int TABLE_WORDS = 96;

  // SRAM wrapper read latency, request to data
  parameter int SRAM_LATENCY = 3;
  parameter int HIST_READ_LATENCY = 4;

  // SRAM enables held off after a select change or reset
  parameter int MACRO_HOLD_CYCLES = 16;

  // Number of SRAMs under BIST
  parameter int BIST_MACROS = 10;

endpackage
