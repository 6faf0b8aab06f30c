`timescale 1ns/1ps
// IEEE 1149.1 host on tck, with a reference controller that checks tdo and tdo_en
module dhe_tb_tap_host (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  input  logic tdo_en
);

  import dhe_tb_report::*;

  localparam int MAX_BITS = 2048;
  localparam realtime HALF_PERIOD = 10.0;
  localparam realtime FIRST_EDGE = 3.13;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit clock_on;
  bit armed;
  bit held;
  realtime last_fall;
  realtime last_reset_edge;

  // Power-up with TRST* asserted
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    armed = 1'b0;
    held = 1'b0;
    state = TEST_LOGIC_RESET;
    last_fall = 0.0;
    last_reset_edge = 0.0;
  end

  // Clock
  initial begin
    tck = 1'b0;
    clock_on = 1'b1;
    #(FIRST_EDGE);
    forever begin
      if (!clock_on) begin
        @(posedge clock_on);
      end
      #(HALF_PERIOD) tck = 1'b1;
      #(HALF_PERIOD) tck = 1'b0;
    end
  end

  // Reference controller
  function automatic tap_state_t next_state(tap_state_t current, logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The outputs seen at a rising edge were set at the falling edge before it, from the state
  // entered at the rising edge before that, which is what the reference holds here.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else if (held) begin
      state <= TEST_LOGIC_RESET;
      if (armed && (tdo_en !== 1'b0 || tdo !== 1'b0)) begin
        error($sformatf("tdo_en %b and tdo %b with the TAP held in Test-Logic-Reset", tdo_en, tdo));
      end
    end else begin
      if (armed) begin
        if ($isunknown({tdo, tdo_en})) begin
          error($sformatf("tdo %b or tdo_en %b unknown in %s", tdo, tdo_en, state.name()));
        end else if (tdo_en != (state == SHIFT_DR || state == SHIFT_IR)) begin
          error($sformatf("tdo_en is %b in %s", tdo_en, state.name()));
        end else if (!tdo_en && tdo) begin
          error($sformatf("tdo is 1 in %s", state.name()));
        end
      end
      state <= next_state(state, tms);
    end
  end

  // Output edges
  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(trst_n) begin
    last_reset_edge = $realtime;
  end

  always @(tdo or tdo_en) begin
    if (armed && trst_n === 1'b1 && $realtime != last_fall && $realtime != last_reset_edge) begin
      error($sformatf("tdo or tdo_en changed %0.3f ns after the falling edge of tck", $realtime - last_fall));
    end
  end

  // One tck cycle from the low phase, tdo sampled at the rising edge
  task automatic step(input logic select, input logic data, output logic captured);
    tms = select;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    @(negedge tck);
  endtask

  task automatic low_phase();
    if (tck === 1'b1) begin
      @(negedge tck);
    end
  endtask

  // Release just before a falling edge, so that the caller's next step is the first cycle after reset
  task automatic release_trst();
    @(posedge tck);
    #(HALF_PERIOD - 1.0);
    trst_n = 1'b1;
    tms = 1'b1;
    @(negedge tck);
  endtask

  // TRST* acts at once, with or without tck
  task automatic enter_trst();
    trst_n = 1'b0;
    #(1.0);
    if (tdo_en !== 1'b0 || tdo !== 1'b0) begin
      error($sformatf("tdo_en %b and tdo %b 1 ns into TRST*", tdo_en, tdo));
    end
  endtask

  // Operations, served one at a time by a single process so that their code exists once
  typedef enum logic [2:0] {DO_IDLE, DO_WALK, DO_SCAN, DO_TMS_RESET, DO_TRST, DO_TRST_IN_SHIFT} operation_t;

  operation_t operation;
  bit pending;
  logic scan_instruction;
  int scan_length;
  int scan_pause;
  logic [MAX_BITS-1:0] shift_data;
  logic [MAX_BITS-1:0] shift_result;
  logic [63:0] walk_path;
  int count;
  bit stop_clock;
  realtime reset_width;

  initial begin
    logic captured;
    pending = 1'b0;
    forever begin
      wait (pending);
      low_phase();
      case (operation)
        DO_IDLE: begin
          repeat (count) begin
            step(1'b0, 1'b0, captured);
          end
        end

        // tms along a path, first bit first, with tdi low and tdo kept
        DO_WALK: begin
          shift_result = '0;
          for (int index = 0; index < count; index++) begin
            step(walk_path[index], 1'b0, captured);
            shift_result[index] = captured;
          end
        end

        // From Run-Test/Idle back to Run-Test/Idle, least significant bit first. With scan_pause
        // set to n, the scan passes through Pause after n bits, which must leave the register as it is.
        DO_SCAN: begin
          if (state != RUN_TEST_IDLE) begin
            error($sformatf("scan started in %s", state.name()));
          end
          shift_result = '0;
          step(1'b1, 1'b0, captured);
          if (scan_instruction) begin
            step(1'b1, 1'b0, captured);
          end
          step(1'b0, 1'b0, captured);
          step(1'b0, 1'b0, captured);
          for (int index = 0; index < scan_length; index++) begin
            step(index == scan_length - 1 || index == scan_pause - 1, shift_data[index], captured);
            shift_result[index] = captured;
            if (index == scan_pause - 1 && index != scan_length - 1) begin
              step(1'b0, 1'b0, captured);
              step(1'b0, 1'b0, captured);
              step(1'b1, 1'b0, captured);
              step(1'b0, 1'b0, captured);
            end
          end
          step(1'b1, 1'b0, captured);
          step(1'b0, 1'b0, captured);
        end

        // Five cycles with tms high, then Run-Test/Idle
        DO_TMS_RESET: begin
          repeat (5) begin
            step(1'b1, 1'b0, captured);
          end
          if (state != TEST_LOGIC_RESET) begin
            error($sformatf("five cycles with tms high ended in %s", state.name()));
          end
          step(1'b0, 1'b0, captured);
        end

        // TRST* after some bits of a Shift-DR, or from Run-Test/Idle with tck stopped low or running
        default: begin
          if (operation == DO_TRST_IN_SHIFT) begin
            step(1'b1, 1'b0, captured);
            step(1'b0, 1'b0, captured);
            step(1'b0, 1'b0, captured);
            repeat (count) begin
              step(1'b0, 1'b1, captured);
            end
            if (state != SHIFT_DR) begin
              error($sformatf("the reset shift reached %s", state.name()));
            end
          end
          if (stop_clock) begin
            @(posedge tck);
            clock_on = 1'b0;
            @(negedge tck);
            #(3.0);
            enter_trst();
            #(reset_width);
            trst_n = 1'b1;
            tms = 1'b1;
            #(3.0);
            clock_on = 1'b1;
          end else begin
            #(3.0);
            enter_trst();
            #(reset_width);
            release_trst();
          end
        end
      endcase
      pending = 1'b0;
    end
  end

  task automatic serve(input operation_t what);
    operation = what;
    pending = 1'b1;
    wait (!pending);
  endtask

  task automatic idle(input int cycles);
    count = cycles;
    serve(DO_IDLE);
  endtask

  task automatic walk(input logic [63:0] path, input int length);
    walk_path = path;
    count = length;
    serve(DO_WALK);
  endtask

  task automatic walk_tdo(input logic [63:0] path, input int length, output logic [63:0] data_out);
    walk(path, length);
    data_out = shift_result[63:0];
  endtask

  task automatic scan(input logic instruction, input int length, input logic [MAX_BITS-1:0] data_in,
                      input int pause_after, output logic [MAX_BITS-1:0] data_out);
    scan_instruction = instruction;
    scan_length = length;
    shift_data = data_in;
    scan_pause = pause_after;
    serve(DO_SCAN);
    data_out = shift_result;
  endtask

  task automatic reset_by_tms();
    serve(DO_TMS_RESET);
  endtask

  task automatic reset_by_trst(input bit stopped, input realtime width);
    stop_clock = stopped;
    reset_width = width;
    serve(DO_TRST);
  endtask

  task automatic reset_in_shift(input int bits);
    count = bits;
    stop_clock = 1'b0;
    reset_width = 45.0;
    serve(DO_TRST_IN_SHIFT);
  endtask

endmodule
