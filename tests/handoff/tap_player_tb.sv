`timescale 1ns/1ps
// Replays a TAP procedure (SVF) on a TAP chain of dhe and compares tdo with the procedure's expected values
module tap_player_tb #(
  parameter int INSTANCES = 1
);

  localparam int MAX_BITS = 2048;
  localparam realtime CLK_HALF = 0.588;
  localparam realtime CFG_HALF = 5.0;
  localparam realtime TCK_HALF = 10.0;
  localparam int RESET_CYCLES = 200;
  localparam int REPORTED_BITS = 40;

  logic clk;
  logic cfg_clk;
  logic tck;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  tdo_en;
  wire  [INSTANCES:0] link;
  wire  [INSTANCES-1:0] enable;

  assign link[0] = tdi;
  assign tdo = link[INSTANCES];
  assign tdo_en = enable[INSTANCES-1];

  // Instance i shifts from link[i] to link[i + 1], as the accelerator chains them. The encoders are
  // idle with their outputs open, as after the accelerator has drained its streams.
  for (genvar index = 0; index < INSTANCES; index++) begin : chain
    dhe u_dhe (
      .clk           (clk),
      .rst_n         (rst_n),
      .s_axis_tdata  (32'd0),
      .s_axis_tvalid (1'b0),
      .s_axis_tlast  (1'b0),
      .s_axis_tready (),
      .m_axis_tdata  (),
      .m_axis_tkeep  (),
      .m_axis_tvalid (),
      .m_axis_tlast  (),
      .m_axis_tready (1'b1),
      .cfg_clk       (cfg_clk),
      .cfg_rst_n     (cfg_rst_n),
      .cfg_req       (1'b0),
      .cfg_we        (1'b0),
      .cfg_addr      (8'd0),
      .cfg_wdata     (32'd0),
      .cfg_rdata     (),
      .cfg_ack       (),
      .tck           (tck),
      .trst_n        (trst_n),
      .tms           (tms),
      .tdi           (link[index]),
      .tdo           (link[index + 1]),
      .tdo_en        (enable[index]),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (24'd0),
      .scan_out      ()
    );
  end

  // Clocks at unrelated phases
  initial begin
    clk = 1'b0;
    #(0.31);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(2.37);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  initial begin
    tck = 1'b0;
    #(3.13);
    forever #(TCK_HALF) tck = ~tck;
  end

  // TAP moves
  // tms and tdi change after a falling edge of tck, and tdo, which the block changes on the falling
  // edge, is taken at the rising edge.
  typedef enum {RESET, IDLE} place_t;

  place_t place = RESET;

  task automatic step(input logic select, input logic data, output logic seen, output logic seen_enable);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    seen = tdo;
    seen_enable = tdo_en;
  endtask

  task automatic walk(input logic select, input int cycles);
    logic seen;
    logic seen_enable;
    repeat (cycles) begin
      step(select, 1'b0, seen, seen_enable);
    end
  endtask

  task automatic go_idle();
    if (place == RESET) begin
      walk(1'b0, 1);
    end
    place = IDLE;
  endtask

  // From Run-Test/Idle through Shift to Run-Test/Idle, bit 0 first
  task automatic shift(input bit instruction, input int length, input logic [MAX_BITS-1:0] data_in,
                       output logic [MAX_BITS-1:0] data_out, output int enable_low);
    logic seen;
    logic seen_enable;
    go_idle();
    data_out = '0;
    enable_low = 0;
    walk(1'b1, instruction ? 2 : 1);
    walk(1'b0, 2);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], seen, seen_enable);
      data_out[index] = seen;
      if (seen_enable !== 1'b1) begin
        enable_low++;
      end
    end
    walk(1'b1, 1);
    walk(1'b0, 1);
  endtask

  // Procedure text
  string tokens[$];
  int line_number;
  int statement_line;

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  // Splits a statement into words and parenthesized values, which keep no spaces
  function automatic void split(string text);
    string word;
    bit opened;
    tokens.delete();
    word = "";
    opened = 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      byte character = text[index];
      if (character == "(") begin
        if (word.len()) tokens.push_back(word);
        word = "(";
        opened = 1'b1;
      end else if (character == ")") begin
        tokens.push_back({word, ")"});
        word = "";
        opened = 1'b0;
      end else if (is_space(character)) begin
        if (!opened && word.len()) begin
          tokens.push_back(word);
          word = "";
        end
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len()) tokens.push_back(word);
  endfunction

  function automatic bit blank(string text);
    for (int index = 0; index < text.len(); index++) begin
      if (!is_space(text[index])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void broken(string message);
    $display("PROCEDURE FAIL: line %0d: %s", statement_line, message);
    $fatal(1);
  endfunction

  function automatic int number(string text);
    int value;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9") broken($sformatf("'%s' is not a count", text));
    end
    value = text.atoi();
    return value;
  endfunction

  // A value in parentheses, in hex, whose bits beyond the length must be 0
  function automatic logic [MAX_BITS-1:0] hex_value(string text, int length);
    logic [MAX_BITS-1:0] value;
    logic [3:0] digit;
    if (text.len() < 3 || text[0] != "(" || text[text.len() - 1] != ")") broken($sformatf("'%s' is not a value", text));
    if (4 * (text.len() - 2) > MAX_BITS + 3) broken("value longer than the player takes");
    value = '0;
    for (int index = 1; index < text.len() - 1; index++) begin
      byte character = text[index];
      if (character >= "0" && character <= "9") digit = 4'(character - "0");
      else if (character >= "A" && character <= "F") digit = 4'(character - "A" + 10);
      else if (character >= "a" && character <= "f") digit = 4'(character - "a" + 10);
      else broken($sformatf("'%s' is not hex", text));
      value = {value[MAX_BITS-5:0], digit};
    end
    if (length < MAX_BITS && (value >> length) != 0) broken($sformatf("%s has bits beyond its %0d", text, length));
    return value;
  endfunction

  function automatic logic [MAX_BITS-1:0] ones(int length);
    logic [MAX_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < length; index++) value[index] = 1'b1;
    return value;
  endfunction

  // Replay
  // TDI and MASK carry over to the next scan of the same kind and length, TDO never does.
  int scans_compared;
  int bits_compared;
  int mismatches;
  int failed_scans;
  int previous_length [2] = '{-1, -1};
  logic [MAX_BITS-1:0] previous_tdi [2];
  logic [MAX_BITS-1:0] previous_mask [2];

  task automatic scan_statement(bit instruction);
    int length;
    int enable_low;
    int shown;
    bit compare;
    logic [MAX_BITS-1:0] data_in;
    logic [MAX_BITS-1:0] expected;
    logic [MAX_BITS-1:0] mask;
    logic [MAX_BITS-1:0] data_out;
    string kind;

    kind = instruction ? "SIR" : "SDR";
    if (tokens.size() < 2) broken({kind, " without a length"});
    length = number(tokens[1]);
    if (length < 1 || length > MAX_BITS) broken($sformatf("%s of %0d bits", kind, length));
    compare = 1'b0;
    data_in = previous_length[instruction] == length ? previous_tdi[instruction] : 'x;
    mask = previous_length[instruction] == length ? previous_mask[instruction] : ones(length);
    for (int index = 2; index < tokens.size(); index += 2) begin
      if (index + 1 >= tokens.size()) broken({tokens[index], " without a value"});
      case (tokens[index])
        "TDI": data_in = hex_value(tokens[index + 1], length);
        "TDO": begin
          expected = hex_value(tokens[index + 1], length);
          compare = 1'b1;
        end
        "MASK": mask = hex_value(tokens[index + 1], length);
        "SMASK": void'(hex_value(tokens[index + 1], length));
        default: broken($sformatf("%s takes no '%s'", kind, tokens[index]));
      endcase
    end
    if ($isunknown(data_in)) broken({kind, " without TDI"});
    previous_length[instruction] = length;
    previous_tdi[instruction] = data_in;
    previous_mask[instruction] = mask;

    shift(instruction, length, data_in, data_out, enable_low);
    if (enable_low) begin
      $display("MISMATCH line %0d %s: tdo_en low in %0d of %0d shift cycles", statement_line, kind, enable_low, length);
      mismatches += enable_low;
      failed_scans++;
    end
    if (!compare) return;
    scans_compared++;
    shown = 0;
    for (int index = 0; index < length; index++) begin
      if (mask[index]) begin
        bits_compared++;
        if (data_out[index] !== expected[index]) begin
          if (shown < REPORTED_BITS) begin
            $display("MISMATCH line %0d %s %0d: bit %0d expected %b, tdo %b", statement_line, kind, length, index,
                     expected[index], data_out[index]);
          end
          shown++;
        end
      end
    end
    if (shown) begin
      $display("MISMATCH line %0d %s %0d: %0d bits differ, tdo read %0h", statement_line, kind, length, shown,
               data_out & ones(length));
      mismatches += shown;
      failed_scans++;
    end
  endtask

  task automatic run_statement();
    int count;
    case (tokens[0])
      "TRST": begin
        if (tokens.size() != 2) broken("TRST takes ON or OFF");
        if (tokens[1] == "ON") begin
          @(negedge tck);
          trst_n = 1'b0;
          tms = 1'b1;
          repeat (2) @(negedge tck);
          place = RESET;
        end else if (tokens[1] == "OFF" || tokens[1] == "ABSENT") begin
          @(negedge tck);
          trst_n = 1'b1;
        end else begin
          broken({"TRST ", tokens[1]});
        end
      end
      "STATE": begin
        foreach (tokens[index]) begin
          if (index == 0) continue;
          if (tokens[index] == "RESET") begin
            walk(1'b1, 5);
            place = RESET;
          end else if (tokens[index] == "IDLE") begin
            go_idle();
          end else begin
            broken({"STATE ", tokens[index], " is not taken by the player"});
          end
        end
      end
      "ENDIR", "ENDDR": begin
        if (tokens.size() != 2 || tokens[1] != "IDLE") broken({tokens[0], " other than IDLE"});
      end
      "HIR", "HDR", "TIR", "TDR": begin
        if (tokens.size() < 2 || number(tokens[1]) != 0) broken({tokens[0], " of more than 0 bits"});
      end
      "FREQUENCY": begin
      end
      "SIR": scan_statement(1'b1);
      "SDR": scan_statement(1'b0);
      "RUNTEST": begin
        if (tokens.size() != 3) broken("RUNTEST takes a count and TCK or SCK");
        count = number(tokens[1]);
        go_idle();
        if (tokens[2] == "TCK") begin
          walk(1'b0, count);
        end else if (tokens[2] == "SCK") begin
          repeat (count) @(posedge clk);
        end else begin
          broken({"RUNTEST in ", tokens[2]});
        end
      end
      default: broken({"unknown statement ", tokens[0]});
    endcase
  endtask

  // Stuck bit of one SRAM, from the plusargs
  task automatic inject_fault();
    string sram;
    int address;
    int bit_index;
    int value;
    if (!$value$plusargs("fault=%s", sram)) return;
    if (!$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", bit_index)
        || !$value$plusargs("fault_value=%d", value)) begin
      $display("PROCEDURE FAIL: +fault needs +fault_address, +fault_bit and +fault_value");
      $fatal(1);
    end
    dhe_fault_pkg::stuck_instance = sram;
    dhe_fault_pkg::stuck_address = address;
    dhe_fault_pkg::stuck_bit = bit_index;
    dhe_fault_pkg::stuck_value = value[0];
    dhe_fault_pkg::stuck_enable = 1'b1;
    $display("FAULT %s address %0d bit %0d stuck at %0d", sram, address, bit_index, value);
  endtask

  initial begin
    string path;
    string line;
    string statement;
    int file;
    int statements;
    int semicolon;

    if (!$value$plusargs("procedure=%s", path)) begin
      $display("PROCEDURE FAIL: +procedure=FILE is required");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("PROCEDURE FAIL: cannot open %s", path);
      $fatal(1);
    end
    inject_fault();

    // Power-up: TRST* low, the encoder out of reset and idle before the procedure starts
    #(20.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    statement = "";
    statements = 0;
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "!" || (line[index] == "/" && index + 1 < line.len() && line[index + 1] == "/")) begin
          line = line.substr(0, index - 1);
          break;
        end
      end
      if (blank(statement)) statement_line = line_number;
      statement = {statement, " ", line};
      forever begin
        semicolon = -1;
        for (int index = 0; index < statement.len(); index++) begin
          if (statement[index] == ";") begin
            semicolon = index;
            break;
          end
        end
        if (semicolon < 0) break;
        split(statement.substr(0, semicolon - 1));
        statement = statement.substr(semicolon + 1, statement.len() - 1);
        if (tokens.size() == 0) continue;
        $display("STEP %0d at %0.1f ns: line %0d %s", statements, $realtime, statement_line, tokens[0]);
        run_statement();
        statements++;
        if (!blank(statement)) statement_line = line_number;
      end
    end
    $fclose(file);
    split(statement);
    if (tokens.size() != 0) broken("statement without its semicolon at the end");
    if (statements == 0 || scans_compared == 0) broken("no scan compared");

    if (mismatches == 0) begin
      $display("PROCEDURE PASS: %0d statements, %0d scans and %0d bits compared, %0.1f us", statements,
               scans_compared, bits_compared, $realtime / 1000.0);
      $finish;
    end
    $display("PROCEDURE FAIL: %0d bits differ in %0d of %0d scans", mismatches, failed_scans, scans_compared);
    $fatal(1);
  end

endmodule
