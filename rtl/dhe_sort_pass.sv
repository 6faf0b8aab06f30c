// Merge passes of the literal/length runs between the two workspace RAMs.
// Each pass reads pairs of runs from one RAM, a word of two keys a cycle, into the two sides of
// the merge, and writes the merged runs to the other RAM at the same rate. A read goes to the
// side with fewer keys queued or in flight, and only while its queue has room for the word, so
// the read latency never overflows it. Passes repeat with the run length doubled until one run
// holds every key.
module dhe_sort_pass
  import dhe_pkg::*;
#(
  parameter int FIRST_RUN = 8 * SORT_WIDTH,
  parameter int DEPTH = 4 * SORT_WIDTH + 4,
  localparam int FILL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [8:0]               key_count,
  output logic                     done,
  output logic                     list_ram,
  output logic                     source,

  output logic                     read_enable,
  output logic [7:0]               read_address,
  input  logic [2*KEY_BITS-1:0]    read_data,
  output logic                     write_enable,
  output logic [7:0]               write_address,
  output logic [63:0]              write_data,

  output logic                     merge_start,
  output logic                     push_valid,
  output logic                     push_side,
  output logic                     push_two,
  output logic [1:0][KEY_BITS-1:0] push_keys,
  output logic                     push_last,
  output logic                     push_final,
  output logic                     closed_a,
  output logic                     closed_b,
  input  logic [FILL_BITS-1:0]     fill_a,
  input  logic [FILL_BITS-1:0]     fill_b,
  input  logic                     merged_valid,
  input  logic [1:0][KEY_BITS-1:0] merged_keys,
  input  logic                     merged_final
);

  localparam int OFFSET_BITS = 11;

  logic active;
  logic [OFFSET_BITS-1:0] run_length, next_length, double_length, count;
  logic begin_pass, finish, pass_end;

  assign count = OFFSET_BITS'(key_count);
  assign pass_end = active && merged_valid && merged_final;
  assign next_length = start ? OFFSET_BITS'(FIRST_RUN) : {run_length[OFFSET_BITS-2:0], 1'b0};
  assign double_length = {next_length[OFFSET_BITS-2:0], 1'b0};
  assign begin_pass = (start || pass_end) && next_length < count;
  assign finish = (start || pass_end) && next_length >= count;
  assign merge_start = begin_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
      source <= 1'b0;
      list_ram <= 1'b0;
    end else begin
      done <= finish;
      if (begin_pass) begin
        active <= 1'b1;
        source <= !start && !source;
      end else if (finish) begin
        active <= 1'b0;
        list_ram <= !start && !source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_pass)
      run_length <= next_length;
  end

  // In-flight reads, from the registered request to the read data
  localparam int FLIGHT = SRAM_LATENCY + 1;

  logic [FLIGHT-1:0] flight_valid, flight_side, flight_two, flight_last, flight_final;

  assign read_enable = flight_valid[0];

  // Read cursors of sides A and B: next key, end of its run, start of the side's next run
  logic [1:0][OFFSET_BITS-1:0] next, run_end, later;
  logic [1:0][OFFSET_BITS-1:0] moved_next, moved_end, moved_later;
  logic [1:0][FILL_BITS-1:0] credit;
  logic [1:0] exhausted, moved_exhausted, word_two, word_last, can, in_flight;

  for (genvar side = 0; side < 2; side++) begin : g_side
    always_comb begin
      credit[side] = (side == 0) ? fill_a : fill_b;
      in_flight[side] = 1'b0;
      for (int stage = 0; stage < FLIGHT; stage++)
        if (flight_valid[stage] && flight_side[stage] == 1'(side)) begin
          credit[side] = credit[side] + (flight_two[stage] ? FILL_BITS'(2) : FILL_BITS'(1));
          in_flight[side] = 1'b1;
        end
    end

    assign can[side] = !exhausted[side] && credit[side] <= FILL_BITS'(DEPTH - 2);
    assign word_two[side] = next[side] + 1'b1 < run_end[side];
    assign word_last[side] = next[side] + OFFSET_BITS'(2) >= run_end[side];
    assign moved_exhausted[side] = word_last[side] && later[side] >= count;

    always_comb begin
      if (word_last[side]) begin
        moved_next[side] = later[side];
        moved_end[side] = (later[side] + run_length < count) ? later[side] + run_length : count;
        moved_later[side] = later[side] + {run_length[OFFSET_BITS-2:0], 1'b0};
      end else begin
        moved_next[side] = next[side] + OFFSET_BITS'(2);
        moved_end[side] = run_end[side];
        moved_later[side] = later[side];
      end
    end
  end

  // A side with every read done and pushed has no keys to come
  assign closed_a = exhausted[0] && !in_flight[0];
  assign closed_b = exhausted[1] && !in_flight[1];

  // Side to read
  logic issue, pick;

  assign pick = can[1] && (!can[0] || credit[1] < credit[0]);
  assign issue = can[0] || can[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      exhausted <= 2'b11;
    end else if (begin_pass) begin
      exhausted <= 2'b00;
    end else if (issue) begin
      exhausted[pick] <= moved_exhausted[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      next[0] <= '0;
      run_end[0] <= (next_length < count) ? next_length : count;
      later[0] <= double_length;
      next[1] <= next_length;
      run_end[1] <= (double_length < count) ? double_length : count;
      later[1] <= next_length + double_length;
    end else if (issue) begin
      next[pick] <= moved_next[pick];
      run_end[pick] <= moved_end[pick];
      later[pick] <= moved_later[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_address <= next[pick][8:1];
  end

  always_ff @(posedge clk) begin
    if (rst || begin_pass)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[FLIGHT-2:0], issue};
  end

  // The last read of the pass carries the final flag
  always_ff @(posedge clk) begin
    flight_side <= {flight_side[FLIGHT-2:0], pick};
    flight_two <= {flight_two[FLIGHT-2:0], word_two[pick]};
    flight_last <= {flight_last[FLIGHT-2:0], word_last[pick]};
    flight_final <= {flight_final[FLIGHT-2:0], moved_exhausted[pick] && exhausted[!pick]};
  end

  // Read data into the merge
  assign push_valid = flight_valid[FLIGHT-1];
  assign push_side = flight_side[FLIGHT-1];
  assign push_two = flight_two[FLIGHT-1];
  assign push_last = flight_last[FLIGHT-1];
  assign push_final = flight_final[FLIGHT-1];
  assign push_keys[0] = read_data[KEY_BITS-1:0];
  assign push_keys[1] = read_data[2*KEY_BITS-1:KEY_BITS];

  // Merged words out
  always_ff @(posedge clk) begin
    if (begin_pass)
      write_address <= '0;
    else if (merged_valid)
      write_address <= write_address + 1'b1;
  end

  assign write_enable = active && merged_valid;
  assign write_data = {{(64 - 2 * KEY_BITS){1'b0}}, merged_keys[1], merged_keys[0]};

endmodule
