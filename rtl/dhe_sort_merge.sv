// Two-way merge of sorted runs at two keys a cycle.
// Runs arrive on one stream, alternating between the queues of side A and side B, and each key
// is flagged where its run ends. We compare the two head keys of both sides at once and emit the
// two smallest, so runs of L keys leave as runs of 2L and the pair parity tells the next merge
// which side to use. A side with nothing queued holds an empty run once the final key has
// arrived, or once its source closes it (the workspace passes fill the sides out of stream order).
module dhe_sort_merge
  import dhe_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int FILL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,

  input  logic                     in_valid,
  input  logic                     in_side,
  input  logic                     in_two,
  input  logic [1:0][KEY_BITS-1:0] in_keys,
  input  logic                     in_last,
  input  logic                     in_final,
  output logic                     in_ready,
  input  logic                     closed_a,
  input  logic                     closed_b,

  output logic [FILL_BITS-1:0]     fill_a,
  output logic [FILL_BITS-1:0]     fill_b,

  output logic                     out_valid,
  output logic                     out_side,
  output logic                     out_two,
  output logic [1:0][KEY_BITS-1:0] out_keys,
  output logic                     out_last,
  output logic                     out_final,
  input  logic                     out_ready
);

  localparam int ENTRY_BITS = KEY_BITS + 1;
  localparam int LAST = KEY_BITS;
  localparam logic [KEY_BITS-1:0] NO_KEY = '1;

  logic [1:0][ENTRY_BITS-1:0] head_a, head_b;
  logic [2:0] available_a, available_b;
  logic [1:0][ENTRY_BITS-1:0] push_entries;
  logic [1:0] pop_a, pop_b;
  logic push;

  logic done_a, done_b;
  logic ended;
  logic side;

  // Input to the queues
  assign in_ready = in_side ? (fill_b <= FILL_BITS'(DEPTH - 2)) : (fill_a <= FILL_BITS'(DEPTH - 2));
  assign push = in_valid && in_ready;
  assign push_entries[0] = {in_last && !in_two, in_keys[0]};
  assign push_entries[1] = {in_last, in_keys[1]};

  dhe_sort_queue #(
    .DEPTH(DEPTH),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_queue_a (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .push(push && !in_side),
    .push_two(in_two),
    .push_entries(push_entries),
    .pop(pop_a),
    .fill(fill_a),
    .available(available_a),
    .head(head_a)
  );

  dhe_sort_queue #(
    .DEPTH(DEPTH),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_queue_b (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .push(push && in_side),
    .push_two(in_two),
    .push_entries(push_entries),
    .pop(pop_b),
    .fill(fill_b),
    .available(available_b),
    .head(head_b)
  );

  // Heads of the current pair
  logic [KEY_BITS-1:0] a0, a1, b0, b1;
  logic empty_a, empty_b;
  logic ready_a, ready_b;
  logic [1:0] held_a, held_b;

  assign a0 = head_a[0][KEY_BITS-1:0];
  assign a1 = head_a[1][KEY_BITS-1:0];
  assign b0 = head_b[0][KEY_BITS-1:0];
  assign b1 = head_b[1][KEY_BITS-1:0];

  assign empty_a = done_a || (fill_a == '0 && (ended || closed_a));
  assign empty_b = done_b || (fill_b == '0 && (ended || closed_b));

  // A side is ready once its next two keys are queued, or its run ends sooner
  assign ready_a = empty_a ? 1'b1 : (available_a == 3'd0) ? 1'b0
      : head_a[0][LAST] ? 1'b1 : (available_a >= 3'd2);
  assign ready_b = empty_b ? 1'b1 : (available_b == 3'd0) ? 1'b0
      : head_b[0][LAST] ? 1'b1 : (available_b >= 3'd2);
  assign held_a = empty_a ? 2'd0 : head_a[0][LAST] ? 2'd1 : 2'd2;
  assign held_b = empty_b ? 2'd0 : head_b[0][LAST] ? 2'd1 : 2'd2;

  // Pick the two smallest
  logic go, two;
  logic a0_first, a1_before_b0, a0_before_b1;
  logic [1:0] take_a, take_b;
  logic [1:0][KEY_BITS-1:0] keys;

  assign go = ready_a && ready_b && !(empty_a && empty_b) && (!out_valid || out_ready);
  assign two = (held_a + held_b) >= 3'd2;

  assign a0_first = empty_a ? 1'b0 : empty_b ? 1'b1 : (a0 < b0);
  assign a1_before_b0 = (held_a != 2'd2) ? 1'b0 : empty_b ? 1'b1 : (a1 < b0);
  assign a0_before_b1 = empty_a ? 1'b0 : (held_b != 2'd2) ? 1'b1 : (a0 < b1);

  always_comb begin
    if (two) begin
      take_a = a0_first ? (a1_before_b0 ? 2'd2 : 2'd1) : (a0_before_b1 ? 2'd1 : 2'd0);
      take_b = 2'd2 - take_a;
      keys[0] = a0_first ? a0 : b0;
      keys[1] = a0_first ? (a1_before_b0 ? a1 : b0) : (a0_before_b1 ? a0 : b1);
    end else begin
      take_a = {1'b0, a0_first};
      take_b = {1'b0, !a0_first};
      keys[0] = a0_first ? a0 : b0;
      keys[1] = NO_KEY;
    end
  end

  assign pop_a = go ? take_a : 2'd0;
  assign pop_b = go ? take_b : 2'd0;

  // Ends of runs, and of the input once nothing is left queued
  logic last_a, last_b;
  logic pair_end, input_end;

  assign last_a = (take_a == 2'd1) ? head_a[0][LAST] : (take_a == 2'd2) ? head_a[1][LAST] : 1'b0;
  assign last_b = (take_b == 2'd1) ? head_b[0][LAST] : (take_b == 2'd2) ? head_b[1][LAST] : 1'b0;
  assign pair_end = (empty_a || last_a) && (empty_b || last_b);
  assign input_end = ended && fill_a == FILL_BITS'(take_a) && fill_b == FILL_BITS'(take_b);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      done_a <= 1'b0;
      done_b <= 1'b0;
      side <= 1'b0;
    end else if (go) begin
      done_a <= !pair_end && (empty_a || last_a);
      done_b <= !pair_end && (empty_b || last_b);
      side <= side ^ pair_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      ended <= 1'b0;
    else if (push && in_final)
      ended <= 1'b1;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || start)
      out_valid <= 1'b0;
    else if (go)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      out_side <= side;
      out_two <= two;
      out_keys <= keys;
      out_last <= pair_end;
      out_final <= pair_end && input_end;
    end
  end

endmodule
