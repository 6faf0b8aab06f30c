// March C- BIST of the ten SRAMs
// We take the request from the TAP, hold the token port and let the encoder drain, then switch
// every SRAM wrapper to its BIST port and run March C- on the enabled SRAMs at once, with one
// sequencer for the 256-word SRAMs and one for the 128-word register files. Every change of the
// select is wrapped in a hold of all SRAM enables, and the histograms are cleared after a run.
module dhe_bist
  import dhe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // TAP, tck domain
  input  logic                     bist_request,
  input  logic [15:0]              test_setup,

  // Datapath
  input  logic                     encoder_idle,
  input  logic                     clearing,
  output logic                     bist_hold,
  output logic                     encoder_reset,
  output logic                     clear_start,

  // SRAM wrappers, indexed as in BIST_STATUS
  // bist_enable is the access enable of a single-port SRAM and the read enable of a register
  // file, bist_write its write or write enable.
  output logic                     macro_hold,
  output logic                     bist_select,
  output logic [BIST_MACROS-1:0]   bist_enable,
  output logic [BIST_MACROS-1:0]   bist_write,
  output logic [7:0]               bist_address,
  output logic                     bist_data,
  output logic                     bist_expect,
  output logic [6:0]               bist_file_address,
  output logic                     bist_file_data,
  output logic                     bist_file_expect,
  output logic [BIST_MACROS-1:0]   bist_compare,
  input  logic [BIST_MACROS-1:0]   bist_fail,

  // Status to the TAP
  output logic                     waiting,
  output logic                     running,
  output logic                     done,
  output logic [BIST_MACROS-1:0]   result_done,
  output logic [BIST_MACROS-1:0]   result_fail,
  output logic [8*BIST_MACROS-1:0] result_address
);

  // Register files: histograms 4, 5 and code tables 8, 9
  localparam logic [BIST_MACROS-1:0] FILE_SRAMS = 10'b11_0011_0000;

  // The select change falls one cycle into the hold, so the enables at the SRAM pins stay off for
  // the full MACRO_HOLD_CYCLES after it.
  localparam logic [4:0] HOLD_LOAD = 5'(MACRO_HOLD_CYCLES + 1);

  // encoder_idle and clearing are registered in the datapath and lag the hold and clear_start, so
  // we read them only after this many cycles.
  localparam logic [3:0] SETTLE_LOAD = 4'd15;

  // Request and setup crossings
  // These synchronizers are not reset by rst, because the results must survive rst and are
  // cleared only while the synchronized request is low.
  logic        request;
  logic [10:0] setup;

  dhe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (bist_request),
    .data_out (request)
  );

  dhe_sync #(.WIDTH(11)) u_setup_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (test_setup[10:0]),
    .data_out (setup)
  );

  // States
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_LEAVE,
    STATE_CLEAR,
    STATE_DONE
  } state_t;

  state_t state;
  state_t state_next;

  // Rising edge of the request
  // The previous request resets to 1, so a request held high across a reset starts no run. An edge
  // seen while an aborted run winds down is kept pending until the sequencer is idle.
  logic request_previous;
  logic request_pending;
  logic start;

  assign start = state == STATE_IDLE && request && (request_pending || !request_previous);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous <= 1'b1;
      request_pending <= 1'b0;
    end else begin
      request_previous <= request;
      if (!request || start) begin
        request_pending <= 1'b0;
      end else if (!request_previous) begin
        request_pending <= 1'b1;
      end
    end
  end

  // Setup of the run
  logic [BIST_MACROS-1:0] sram_enabled;

  always_ff @(posedge clk) begin
    if (start) begin
      sram_enabled <= setup[BIST_MACROS-1:0];
    end
  end

  // Sequence
  logic [4:0] hold_count;
  logic [3:0] settle_count;
  logic       aborted;
  logic       march_finished;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!request) begin
          state_next = STATE_IDLE;
        end else if (settle_count == 0 && encoder_idle && !clearing) begin
          state_next = STATE_ENTER;
        end
      end
      STATE_ENTER: begin
        if (!request) begin
          state_next = STATE_LEAVE;
        end else if (hold_count == 0) begin
          state_next = STATE_MARCH;
        end
      end
      STATE_MARCH: begin
        if (!request || march_finished) begin
          state_next = STATE_LEAVE;
        end
      end
      STATE_LEAVE: begin
        if (hold_count == 0) begin
          state_next = STATE_CLEAR;
        end
      end
      STATE_CLEAR: begin
        if (settle_count == 0 && !clearing) begin
          state_next = aborted ? STATE_IDLE : STATE_DONE;
        end
      end
      STATE_DONE: begin
        if (!request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_next == STATE_IDLE) begin
      aborted <= 1'b0;
    end else if (!request && (state == STATE_ENTER || state == STATE_MARCH)) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (state_next != state && (state_next == STATE_DRAIN || state_next == STATE_CLEAR)) begin
      settle_count <= SETTLE_LOAD;
    end else if (settle_count != 0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // Macro hold and select
  // A reset that finds the hold down loads one cycle more, so that the select can still change
  // inside the hold after a reset of a single cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= macro_hold ? 5'(MACRO_HOLD_CYCLES) : HOLD_LOAD;
      macro_hold <= 1'b1;
    end else if (state_next != state && (state_next == STATE_ENTER || state_next == STATE_LEAVE)) begin
      hold_count <= HOLD_LOAD;
      macro_hold <= 1'b1;
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 1'b1;
      macro_hold <= hold_count != 1;
    end
  end

  // On rst the select changes only once the hold is up, so that no access issued before the reset
  // meets the new select.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (macro_hold) begin
        bist_select <= 1'b0;
      end
    end else if (hold_count == HOLD_LOAD) begin
      bist_select <= state == STATE_ENTER;
    end
  end

  // Datapath controls
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_hold <= 1'b0;
      encoder_reset <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      bist_hold <= state_next != STATE_IDLE;
      encoder_reset <= start && setup[10];
      clear_start <= state == STATE_LEAVE && state_next == STATE_CLEAR;
    end
  end

  // Status
  // Results are kept across rst, so that a reset alone never turns a finished failing run into a
  // pass. They clear at a start and while the request is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      running <= 1'b0;
    end else begin
      waiting <= state_next == STATE_DRAIN;
      running <= state_next inside {STATE_ENTER, STATE_MARCH, STATE_LEAVE, STATE_CLEAR};
    end
  end

  always_ff @(posedge clk) begin
    if (!request || start) begin
      done <= 1'b0;
    end else if (!rst && state == STATE_CLEAR && state_next == STATE_DONE) begin
      done <= 1'b1;
    end
  end

  // March C- sequencers, group 0 for 256 words and group 1 for 128 words
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  logic       march_start;
  logic [1:0] issue_read;
  logic [1:0] issue_write;
  logic [1:0] issue_value;
  logic [1:0] operation_read;
  logic [1:0] operation_value;
  logic [1:0] group_finished;
  logic [1:0] group_complete;
  logic [1:0] compare_valid;
  logic [1:0] fail_valid;
  logic [7:0] fail_address [2];

  assign march_start = state == STATE_ENTER && state_next == STATE_MARCH;
  assign march_finished = &group_finished;

  for (genvar group = 0; group < 2; group++) begin : g_march
    localparam logic [7:0] LAST_ADDRESS = group == 0 ? 8'd255 : 8'd127;

    logic       active;
    logic [2:0] element;
    logic [7:0] address;
    logic       second;
    logic       descending;
    logic       address_end;
    logic       address_done;
    logic       issue_last;

    assign descending = element == 3'd3 || element == 3'd4;
    assign address_end = descending ? address == 8'd0 : address == LAST_ADDRESS;
    assign address_done = element == 3'd0 || element == 3'd5 || second;
    assign issue_write[group] = active && (element == 3'd0 || second);
    assign issue_read[group] = active && element != 3'd0 && !second;
    assign issue_value[group] = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    assign issue_last = active && element == 3'd5 && address_end;

    // Address and element
    always_ff @(posedge clk) begin
      if (rst || !(state == STATE_MARCH || march_start)) begin
        active <= 1'b0;
        element <= 3'd0;
        address <= 8'd0;
        second <= 1'b0;
      end else if (march_start) begin
        active <= 1'b1;
      end else if (active) begin
        if (!address_done) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!address_end) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else begin
            element <= element + 1'b1;
            address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 8'd0;
            active <= !issue_last;
          end
        end
      end
    end

    // Issued operation
    // The collars take their write data from the element alone, so that their data trees and the SRAM
    // inputs stay still through the reads of an element. Writes of element 0, 2 and 4 write 0, and
    // those of element 1 and 3 write 1, which issue_value gives too.
    logic [7:0] operation_address;
    logic       write_value;

    always_ff @(posedge clk) begin
      operation_address <= address;
      operation_value[group] <= issue_value[group];
      write_value <= element == 3'd1 || element == 3'd3;
    end

    // Compare and fail pipeline, stage k valid in cycle t + k of an operation issued at t
    logic [4:1] read_pipe;
    logic [4:1] last_pipe;
    logic [7:0] address_pipe [4:1];
    logic [2:1] expect_pipe;
    logic       last_issued;

    always_ff @(posedge clk) begin
      if (rst) begin
        operation_read[group] <= 1'b0;
        last_issued <= 1'b0;
        read_pipe <= '0;
        last_pipe <= '0;
      end else begin
        operation_read[group] <= issue_read[group];
        last_issued <= issue_last;
        read_pipe <= {read_pipe[3:1], operation_read[group]};
        last_pipe <= {last_pipe[3:1], last_issued};
      end
    end

    always_ff @(posedge clk) begin
      address_pipe[1] <= operation_address;
      address_pipe[2] <= address_pipe[1];
      address_pipe[3] <= address_pipe[2];
      address_pipe[4] <= address_pipe[3];
      expect_pipe[1] <= operation_value[group];
      expect_pipe[2] <= expect_pipe[1];
    end

    assign compare_valid[group] = read_pipe[2];
    assign fail_valid[group] = read_pipe[4];
    assign fail_address[group] = address_pipe[4];
    assign group_complete[group] = last_pipe[4];

    always_ff @(posedge clk) begin
      if (rst || march_start) begin
        group_finished[group] <= 1'b0;
      end else if (last_pipe[4]) begin
        group_finished[group] <= 1'b1;
      end
    end

    // Shared wrapper inputs of the group
    if (group == 0) begin : g_ram
      assign bist_address = operation_address;
      assign bist_data = write_value;

      always_ff @(posedge clk) begin
        bist_expect <= expect_pipe[2];
      end
    end else begin : g_file
      assign bist_file_address = operation_address[6:0];
      assign bist_file_data = write_value;

      always_ff @(posedge clk) begin
        bist_file_expect <= expect_pipe[2];
      end
    end
  end

  // Per SRAM enables and results
  for (genvar index = 0; index < BIST_MACROS; index++) begin : g_sram
    localparam int GROUP = FILE_SRAMS[index] ? 1 : 0;

    always_ff @(posedge clk) begin
      if (rst) begin
        bist_enable[index] <= 1'b0;
        bist_write[index] <= 1'b0;
        bist_compare[index] <= 1'b0;
      end else begin
        if (GROUP == 1) begin
          bist_enable[index] <= sram_enabled[index] && issue_read[GROUP];
        end else begin
          bist_enable[index] <= sram_enabled[index] && (issue_read[GROUP] || issue_write[GROUP]);
        end
        bist_write[index] <= sram_enabled[index] && issue_write[GROUP];
        bist_compare[index] <= sram_enabled[index] && compare_valid[GROUP];
      end
    end

    always_ff @(posedge clk) begin
      if (!request || start) begin
        result_done[index] <= 1'b0;
        result_fail[index] <= 1'b0;
        result_address[8*index +: 8] <= 8'd0;
      end else begin
        if (sram_enabled[index] && group_complete[GROUP]) begin
          result_done[index] <= 1'b1;
        end
        if (sram_enabled[index] && fail_valid[GROUP] && bist_fail[index] && !result_fail[index]) begin
          result_fail[index] <= 1'b1;
          result_address[8*index +: 8] <= fail_address[GROUP];
        end
      end
    end
  end

endmodule
