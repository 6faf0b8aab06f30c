// IEEE 1149.1 test access port
// The controller, instruction register, TEST_SETUP, the BIST request and the falling-edge tdo flops
// use an asynchronous reset, so that trst_n acts without tck. test_mode holds the same flops in
// reset, which keeps the TAP in Test-Logic-Reset during scan. The data registers share one shift
// register of 104 bits, whose length follows the instruction.
module dhe_tap
  import dhe_pkg::*;
(
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     test_mode,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     tdo_en,

  // BIST control, to the clk domain
  output logic                     bist_request,
  output logic [15:0]              test_setup,

  // BIST status, from the clk domain
  input  logic                     bist_waiting,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic [BIST_MACROS-1:0]   bist_result_done,
  input  logic [BIST_MACROS-1:0]   bist_result_fail,
  input  logic [8*BIST_MACROS-1:0] bist_result_address
);

  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_0001;
  localparam int STATUS_BITS = 24 + 8 * BIST_MACROS;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_RUN = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_TEST_SETUP = 4'b1010;

  localparam logic [10:0] TEST_SETUP_RESET = 11'h3FF;

  // Internal reset
  // trst_n and test_mode are combined into one asynchronous clear. test_mode is static in every
  // mode, so the OR gate can't glitch the clear.
  logic tap_reset;

  assign tap_reset = ~trst_n | test_mode;

  // Controller
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Unlisted codes select BYPASS
  logic select_idcode;
  logic select_bist_run;
  logic select_bist_status;
  logic select_test_setup;

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_bist_run = instruction == INSTRUCTION_BIST_RUN;
  assign select_bist_status = instruction == INSTRUCTION_BIST_STATUS;
  assign select_test_setup = instruction == INSTRUCTION_TEST_SETUP;

  // BIST status crossing
  // Only waiting, running and done are synchronized. The per-SRAM fields change only while done is
  // 0, so they are taken as data once the synchronized done is 1.
  logic status_waiting;
  logic status_running;
  logic status_done;

  dhe_sync #(.WIDTH(3)) u_status_sync (
    .clk      (tck),
    .rst      (1'b0),
    .data_in  ({bist_done, bist_running, bist_waiting}),
    .data_out ({status_done, status_running, status_waiting})
  );

  logic [STATUS_BITS-1:0] status_value;
  logic [BIST_MACROS-1:0] status_sram_done;
  logic [BIST_MACROS-1:0] status_sram_fail;

  assign status_sram_done = status_done ? bist_result_done : '0;
  assign status_sram_fail = status_done ? bist_result_fail : '0;
  assign status_value[0] = status_waiting;
  assign status_value[1] = status_running;
  assign status_value[2] = status_done;
  assign status_value[3] = |status_sram_fail;
  assign status_value[13:4] = status_sram_done;
  assign status_value[23:14] = status_sram_fail;
  assign status_value[STATUS_BITS-1:24] = status_done ? bist_result_address : '0;

  // Data registers
  // tdi enters at the top bit of the selected register.
  logic [10:0]            setup;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] data_capture;
  logic [STATUS_BITS-1:0] data_next;

  always_comb begin
    data_capture = '0;
    if (select_idcode) begin
      data_capture[31:0] = IDCODE_VALUE;
    end else if (select_bist_run) begin
      data_capture[0] = bist_request;
    end else if (select_bist_status) begin
      data_capture = status_value;
    end else if (select_test_setup) begin
      data_capture[10:0] = setup;
    end
  end

  always_comb begin
    data_next = {tdi, data_shift[STATUS_BITS-1:1]};
    if (select_idcode) begin
      data_next[31] = tdi;
    end else if (select_test_setup) begin
      data_next[15] = tdi;
    end else if (!select_bist_status) begin
      data_next[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_next;
    end
  end

  // Update stages
  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_bist_run) begin
      bist_request <= data_shift[0];
    end
  end

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      setup <= TEST_SETUP_RESET;
    end else if (state == TEST_LOGIC_RESET) begin
      setup <= TEST_SETUP_RESET;
    end else if (state == UPDATE_DR && select_test_setup) begin
      setup <= data_shift[10:0];
    end
  end

  assign test_setup = {5'b0, setup};

  // Test data out, on the falling edge
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR && instruction_shift[0]) || (state == SHIFT_DR && data_shift[0]);
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
