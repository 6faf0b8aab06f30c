// Bit packer
// The first stage merges the two code slots of an entry into up to 96 bits and puts them in an
// eight-entry queue that matches the credits of block control. The second shifts the queue head past
// the bits already held in the accumulator and sends out each full 64-bit beat. A stream's end is
// padded to a whole byte and sent with tlast. Beats leave through a two-entry buffer, so that
// m_axis_tready steers only its pointers.
module dhe_packer
  import dhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         event_rst,

  // Input entries
  input  logic         pack_valid,
  input  logic [47:0]  pack_bits0,
  input  logic [5:0]   pack_length0,
  input  logic [47:0]  pack_bits1,
  input  logic [5:0]   pack_length1,
  input  logic         pack_end,
  output logic         pack_pop,

  // Output stream
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Status
  output logic [3:0]   beat_bytes,
  output logic         output_stall,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SHIFT_COPIES = 4;
  localparam int READ_COPIES = 5;

  // Stage 1: lane merge into the input queue
  logic [95:0] input_bits;
  logic [6:0]  input_count;

  assign input_bits = 96'(pack_bits0) | (96'(pack_bits1) << pack_length0);
  assign input_count = 7'(pack_length0) + 7'(pack_length1);

  logic [95:0] queue_bits [QUEUE_DEPTH];
  logic [6:0]  queue_bit_count [QUEUE_DEPTH];
  logic        queue_end [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      queue_bits[queue_write] <= input_bits;
      queue_bit_count[queue_write] <= input_count;
      queue_end[queue_write] <= pack_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      pack_pop <= 1'b0;
    end else begin
      queue_write <= queue_write + 3'(pack_valid);
      queue_read <= queue_read + 3'(queue_pop);
      queue_count <= queue_count + 4'(pack_valid) - 4'(queue_pop);
      pack_pop <= queue_pop;
    end
  end

  // Queue head
  logic        merged_valid;
  logic [95:0] merged_bits;
  logic [6:0]  merged_count;
  logic        merged_end;
  logic        accept;

  assign queue_pop = queue_count != 4'd0 && (!merged_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
    end else if (queue_pop) begin
      merged_valid <= 1'b1;
    end else if (accept) begin
      merged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      merged_bits <= queue_bits[queue_read];
      merged_count <= queue_bit_count[queue_read];
      merged_end <= queue_end[queue_read];
    end
  end

  // Stage 2: accumulator
  // The fill level is the shift amount of every accumulator bit, so it is kept in one copy for each
  // slice of the shifter. Synthesis must keep the copies apart.
  logic [95:0] accumulator;
  logic [6:0]  fill;
  logic [5:0]  shift_copy [SHIFT_COPIES];
  logic        end_pending;
  logic        can_emit;
  logic [7:0]  total;
  logic        emit_full;
  logic        emit_last;
  logic        drain_full;
  logic        drain_last;
  logic        emit;
  logic [159:0] shifted;
  logic [159:0] combined;

  assign total = 8'(fill) + 8'(merged_count);
  assign accept = merged_valid && !end_pending && !fill[6] && (can_emit || (!merged_end && total < 8'd64));
  assign emit_last = accept && merged_end && total <= 8'd64;
  assign emit_full = accept && !emit_last && (merged_end || total >= 8'd64);
  assign drain_full = can_emit && (fill > 7'd64 || (fill == 7'd64 && !end_pending));
  assign drain_last = can_emit && end_pending && fill <= 7'd64;
  assign emit = emit_full || emit_last || drain_full || drain_last;

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift
    logic [159:0] slice;

    assign slice = 160'(merged_bits) << shift_copy[copy];
    assign shifted[40*copy +: 40] = slice[40*copy +: 40];
  end

  assign combined = shifted | 160'(accumulator[63:0]);

  logic [6:0] fill_next;

  always_comb begin
    if (emit_last || drain_last) begin
      fill_next = 7'd0;
    end else if (emit_full) begin
      fill_next = 7'(total - 8'd64);
    end else if (accept) begin
      fill_next = total[6:0];
    end else if (drain_full) begin
      fill_next = fill - 7'd64;
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= 96'd0;
      fill <= 7'd0;
      end_pending <= 1'b0;
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        shift_copy[copy] <= 6'd0;
      end
    end else begin
      if (emit_last || drain_last) begin
        accumulator <= 96'd0;
      end else if (emit_full) begin
        accumulator <= combined[159:64];
      end else if (accept) begin
        accumulator <= combined[95:0];
      end else if (drain_full) begin
        accumulator <= {64'd0, accumulator[95:64]};
      end
      if (emit_last || drain_last) begin
        end_pending <= 1'b0;
      end else if (emit_full && merged_end) begin
        end_pending <= 1'b1;
      end
      fill <= fill_next;
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        shift_copy[copy] <= fill_next[5:0];
      end
    end
  end

  // Beat
  logic [63:0] beat_data;
  logic [6:0]  last_bits;
  logic [3:0]  last_bytes;
  logic        beat_last;
  logic [3:0]  beat_size;
  logic [7:0]  beat_keep;

  assign beat_data = accept ? combined[63:0] : accumulator[63:0];
  assign last_bits = accept ? total[6:0] : fill;
  assign last_bytes = 4'((last_bits + 7'd7) >> 3);
  assign beat_last = emit_last || drain_last;
  assign beat_size = beat_last ? last_bytes : 4'd8;
  assign beat_keep = ~(8'hFF << beat_size);

  // Output buffer
  // The read pointer selects the output pins, which have little time left after the mux, so it is
  // kept in one copy for each quarter of the data and one for tkeep and tlast. Synthesis must keep the
  // copies apart.
  logic [63:0] out_data [2];
  logic [7:0]  out_keep [2];
  logic        out_last [2];
  logic [3:0]  out_size [2];
  logic        out_write;
  logic        out_read;
  logic        read_copy [READ_COPIES];
  logic [1:0]  out_count;
  logic        taken;
  logic [1:0]  out_count_next;

  assign can_emit = out_count != 2'd2;
  assign taken = m_axis_tvalid && m_axis_tready;
  assign out_count_next = out_count + 2'(emit) - 2'(taken);

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data[out_write] <= beat_data;
      out_size[out_write] <= beat_size;
    end
  end

  // tkeep and tlast are known from reset on, valid or not
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 2; entry++) begin
        out_keep[entry] <= 8'd0;
        out_last[entry] <= 1'b0;
      end
    end else if (emit) begin
      out_keep[out_write] <= beat_keep;
      out_last[out_write] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      for (int copy = 0; copy < READ_COPIES; copy++) begin
        read_copy[copy] <= 1'b0;
      end
      out_count <= 2'd0;
      m_axis_tvalid <= 1'b0;
    end else begin
      out_write <= out_write ^ emit;
      out_read <= out_read ^ taken;
      for (int copy = 0; copy < READ_COPIES; copy++) begin
        read_copy[copy] <= out_read ^ taken;
      end
      out_count <= out_count_next;
      m_axis_tvalid <= out_count_next != 2'd0;
    end
  end

  // Beat and stall counts
  // These flops see rst alone, so that the cycle of a BIST encoder reset still counts.
  always_ff @(posedge clk) begin
    if (event_rst) begin
      beat_bytes <= 4'd0;
      output_stall <= 1'b0;
    end else begin
      beat_bytes <= taken ? out_size[out_read] : 4'd0;
      output_stall <= m_axis_tvalid && !m_axis_tready;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_read
    assign m_axis_tdata[16*copy +: 16] = out_data[read_copy[copy]][16*copy +: 16];
  end

  assign m_axis_tkeep = out_keep[read_copy[4]];
  assign m_axis_tlast = out_last[read_copy[4]];

  assign busy = queue_count != 4'd0 || merged_valid || fill[6] || end_pending || out_count != 2'd0;

endmodule
