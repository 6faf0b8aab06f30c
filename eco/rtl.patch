Revision 2 RTL: BLOCK_LIMIT register (0x0A) and the limit carried with each token into the ingest's block close, ID and IDCODE at version 2
diff -ruN a/rtl/dhe.sv b/rtl/dhe.sv
--- a/rtl/dhe.sv
+++ b/rtl/dhe.sv
@@ -97,6 +97,7 @@
   logic [2:0]  queue_count;
   logic        ingest_busy;
   logic        packer_busy;
+  logic [11:0] limit_last;
 
   // Ingest
   logic [1:0]   hist_free;
@@ -123,6 +124,7 @@
     .bist_hold         (bist_hold),
     .clearing          (clearing),
     .hist_free         (hist_free),
+    .limit_last        (limit_last),
     .released_words    (released_words),
     .word_valid        (word_valid),
     .word_data         (word_data),
@@ -701,7 +703,8 @@
     .output_stall        (output_stall),
     .header_cycles_valid (header_cycles_valid),
     .header_cycles       (header_cycles),
-    .status              ({queue_count, bist_hold, clearing, encoder_idle})
+    .status              ({queue_count, bist_hold, clearing, encoder_idle}),
+    .limit_last          (limit_last)
   );
 
 endmodule
diff -ruN a/rtl/dhe_ingest.sv b/rtl/dhe_ingest.sv
--- a/rtl/dhe_ingest.sv
+++ b/rtl/dhe_ingest.sv
@@ -1,9 +1,10 @@
 // Token ingest
 // We register the token port at the pins, decode each token into its literal/length and distance
 // symbols with their extra bits, and queue it in a four-entry FIFO that absorbs the tokens still
-// arriving while s_axis_tready, driven from a flop, catches up. From the FIFO each token is counted
-// into the histogram of its block and packed eight to a ring word, and each closed block leaves a
-// descriptor for block control.
+// arriving while s_axis_tready, driven from a flop, catches up. Each token enters the FIFO with the
+// block limit in force, and a block closes at the limit of its first token. From the FIFO each token
+// is counted into the histogram of its block and packed eight to a ring word, and each closed block
+// leaves a descriptor for block control.
 module dhe_ingest
   import dhe_pkg::*;
 (
@@ -21,6 +22,9 @@
   input  logic         clearing,
   input  logic [1:0]   hist_free,
 
+  // Block limit, less one
+  input  logic [11:0]  limit_last,
+
   // Ring
   input  logic [10:0]  released_words,
   output logic         word_valid,
@@ -164,7 +168,10 @@
   end
 
   // Token FIFO
-  logic [41:0] fifo_entry [4];
+  // An entry holds {limit is one, limit less one [53:42], tlast, literal/length symbol, ring token}.
+  // The limit is taken as the token enters, so a block that waits here for a free histogram keeps the
+  // limit of the cycle in which its first token was taken.
+  logic [54:0] fifo_entry [4];
   logic [1:0]  fifo_write;
   logic [1:0]  fifo_read;
   logic [2:0]  fifo_count;
@@ -172,11 +179,14 @@
   logic [31:0] head_token;
   logic [8:0]  head_symbol;
   logic        head_last;
+  logic [11:0] head_limit;
+  logic        head_limit_one;
   logic        pop;
 
   always_ff @(posedge clk) begin
     if (pin_valid) begin
-      fifo_entry[fifo_write] <= {pin_last, literal_symbol, distance_extra, distance_symbol, length_extra, table_word, table_field};
+      fifo_entry[fifo_write] <= {limit_last == 12'd0, limit_last, pin_last, literal_symbol, distance_extra, distance_symbol,
+                                 length_extra, table_word, table_field};
     end
   end
 
@@ -196,6 +206,8 @@
   assign head_token = fifo_entry[fifo_read][31:0];
   assign head_symbol = fifo_entry[fifo_read][40:32];
   assign head_last = fifo_entry[fifo_read][41];
+  assign head_limit = fifo_entry[fifo_read][53:42];
+  assign head_limit_one = fifo_entry[fifo_read][54];
 
   // Ready, one cycle ahead
   // The flop sees neither the token on the pins nor the one that it admits next, so we keep room
@@ -219,6 +231,8 @@
   logic        current_hist;
   logic [12:0] block_count;
   logic        block_full;
+  logic [11:0] block_last;
+  logic [11:0] limit_now;
   logic [2:0]  slot;
   logic [10:0] allocated_words;
   logic        ring_room;
@@ -226,7 +240,9 @@
   logic        queue_room;
   logic        flush;
 
-  assign closing = head_last || block_full;
+  // The first token of a block closes it at a limit of one.
+  assign closing = head_last || (block_open ? block_full : head_limit_one);
+  assign limit_now = block_open ? block_last : head_limit;
   assign queue_room = 3'(queue_count + 3'(block_valid)) < 3'd4;
 
   assign pop = head_valid
@@ -251,7 +267,7 @@
       block_open <= !closing;
       current_hist <= current_hist ^ closing;
       block_count <= closing ? 13'd0 : block_count + 13'd1;
-      block_full <= !closing && block_count == 13'(BLOCK_TOKENS - 2);
+      block_full <= !closing && block_count + 13'd1 == 13'(limit_now);
       slot <= closing ? 3'd0 : slot + 3'd1;
       allocated_words <= allocated_words + 11'(slot == 3'd0);
     end else if (flush) begin
@@ -263,6 +279,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (pop && !block_open) begin
+      block_last <= head_limit;
+    end
+  end
+
   // Ring room
   // The flag sees a released word one cycle late, which only delays an allocation.
   logic [10:0] used_words;
diff -ruN a/rtl/dhe_regs.sv b/rtl/dhe_regs.sv
--- a/rtl/dhe_regs.sv
+++ b/rtl/dhe_regs.sv
@@ -22,10 +22,13 @@
   input  logic        output_stall,
   input  logic        header_cycles_valid,
   input  logic [11:0] header_cycles,
-  input  logic [5:0]  status
+  input  logic [5:0]  status,
+
+  // Block limit, less one
+  output logic [11:0] limit_last
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4448_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4448_4502;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
@@ -37,6 +40,7 @@
   localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h07;
   localparam logic [7:0] ADDRESS_HEADER_LAST = 8'h08;
   localparam logic [7:0] ADDRESS_HEADER_MAX = 8'h09;
+  localparam logic [7:0] ADDRESS_BLOCK_LIMIT = 8'h0A;
 
   // Request crossing
   logic request;
@@ -117,12 +121,19 @@
   logic write_control;
   logic write_scratch;
   logic count_clear;
+  logic limit_in_range;
+  logic write_limit;
 
   assign perform = state == ACCESS_PERFORM;
   assign write_control = perform && write && address == ADDRESS_CONTROL;
   assign write_scratch = perform && write && address == ADDRESS_SCRATCH;
   assign count_clear = write_control && write_data[0];
 
+  // A limit outside 1 to 4,096 is ignored.
+  assign limit_in_range = write_data[31:13] == 19'd0
+                        && (write_data[12] ? write_data[11:0] == 12'd0 : write_data[11:0] != 12'd0);
+  assign write_limit = perform && write && address == ADDRESS_BLOCK_LIMIT && limit_in_range;
+
   // Registers
   logic [31:0] scratch;
   logic [31:0] tokens_in;
@@ -141,6 +152,14 @@
   end
 
   always_ff @(posedge clk) begin
+    if (rst) begin
+      limit_last <= 12'hFFF;
+    end else if (write_limit) begin
+      limit_last <= write_data[11:0] - 12'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst || count_clear) begin
       tokens_in <= '0;
       blocks_out <= '0;
@@ -184,6 +203,7 @@
       ADDRESS_STALL_CYCLES: read_value = stall_cycles;
       ADDRESS_HEADER_LAST:  read_value = {20'd0, header_last};
       ADDRESS_HEADER_MAX:   read_value = {20'd0, header_max};
+      ADDRESS_BLOCK_LIMIT:  read_value = {19'd0, 13'(limit_last) + 13'd1};
       default:              read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/dhe_tap.sv b/rtl/dhe_tap.sv
--- a/rtl/dhe_tap.sv
+++ b/rtl/dhe_tap.sv
@@ -27,7 +27,7 @@
   input  logic [8*BIST_MACROS-1:0] bist_result_address
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1DE5_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_0001;
   localparam int STATUS_BITS = 24 + 8 * BIST_MACROS;
 
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
