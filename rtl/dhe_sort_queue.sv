// Queue of sort entries, two in and up to two out a cycle.
// Entries are written into a circular body and moved from there into a head of five entries,
// which alone shifts by the number popped, so the merge compare and its pop reach only the head.
// The body refills the head by two whenever the head holds three entries or fewer, which keeps
// at least two entries at the head while the body has any.
module dhe_sort_queue #(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 24,
  localparam int FILL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic                       push,
  input  logic                       push_two,
  input  logic [1:0][ENTRY_BITS-1:0] push_entries,
  input  logic [1:0]                 pop,
  output logic [FILL_BITS-1:0]       fill,
  output logic [2:0]                 available,
  output logic [1:0][ENTRY_BITS-1:0] head
);

  // The head holds two entries or more whenever the body is nearly full, so the body can be two
  // entries short of DEPTH.
  localparam int HEAD = 5;
  localparam int BODY = DEPTH - 2;
  localparam int POINTER_BITS = $clog2(BODY);
  localparam int BODY_FILL_BITS = $clog2(BODY + 1);

  logic [HEAD-1:0][ENTRY_BITS-1:0] front;
  logic [BODY-1:0][ENTRY_BITS-1:0] body;
  logic [POINTER_BITS-1:0] write_pointer, read_pointer;
  logic [BODY_FILL_BITS-1:0] body_fill;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, int step);
    return (int'(pointer) + step >= BODY) ? POINTER_BITS'(int'(pointer) + step - BODY)
                                          : POINTER_BITS'(int'(pointer) + step);
  endfunction

  // Body
  logic [POINTER_BITS-1:0] write_second, read_second;
  logic [1:0] pushed, moved;
  logic [1:0][ENTRY_BITS-1:0] refill;

  assign write_second = advance(write_pointer, 1);
  assign read_second = advance(read_pointer, 1);
  assign pushed = push ? (push_two ? 2'd2 : 2'd1) : 2'd0;
  assign moved = (available > 3'd3 || body_fill == '0) ? 2'd0
      : (body_fill == BODY_FILL_BITS'(1)) ? 2'd1 : 2'd2;

  always_comb begin
    refill = '0;
    for (int slot = 0; slot < BODY; slot++) begin
      refill[0] = refill[0] | ({ENTRY_BITS{read_pointer == POINTER_BITS'(slot)}} & body[slot]);
      refill[1] = refill[1] | ({ENTRY_BITS{read_second == POINTER_BITS'(slot)}} & body[slot]);
    end
  end

  for (genvar slot = 0; slot < BODY; slot++) begin : g_body
    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER_BITS'(slot))
        body[slot] <= push_entries[0];
      else if (push && push_two && write_second == POINTER_BITS'(slot))
        body[slot] <= push_entries[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      body_fill <= '0;
    end else begin
      write_pointer <= advance(write_pointer, int'(pushed));
      read_pointer <= advance(read_pointer, int'(moved));
      body_fill <= body_fill + BODY_FILL_BITS'(pushed) - BODY_FILL_BITS'(moved);
    end
  end

  // Head shift and refill
  logic [2:0] kept;

  assign kept = available - 3'(pop);
  assign head = front[1:0];

  for (genvar slot = 0; slot < HEAD; slot++) begin : g_head
    logic [ENTRY_BITS-1:0] shifted;

    if (slot + 2 < HEAD) begin : g_shift_two
      assign shifted = (pop == 2'd2) ? front[slot + 2]
          : (pop == 2'd1) ? front[slot + 1] : front[slot];
    end else if (slot + 1 < HEAD) begin : g_shift_one
      assign shifted = (pop == 2'd1) ? front[slot + 1] : front[slot];
    end else begin : g_shift_none
      assign shifted = front[slot];
    end

    always_ff @(posedge clk) begin
      if (moved != 2'd0 && kept == 3'(slot))
        front[slot] <= refill[0];
      else if (moved == 2'd2 && kept + 3'd1 == 3'(slot))
        front[slot] <= refill[1];
      else
        front[slot] <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      available <= '0;
      fill <= '0;
    end else begin
      available <= kept + 3'(moved);
      fill <= fill + FILL_BITS'(pushed) - FILL_BITS'(pop);
    end
  end

endmodule
