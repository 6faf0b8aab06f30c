`timescale 1ns/1ps
// Token source and output checker on clk, fed by the model's case files
module dhe_tb_streams (
  input  logic        clk,
  input  logic        sample,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic [7:0]  m_axis_tkeep,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  import dhe_tb_report::*;

  localparam int TOKEN_DEPTH = 1 << 16;
  localparam int BEAT_DEPTH = 1 << 15;
  localparam int BLOCK_DEPTH = 1 << 10;
  localparam int LIMIT_DEPTH = 1 << 8;
  localparam int PROGRESS_CYCLES = 20000;
  localparam int HEADER_LIMIT = 2048;

  // Cycles that the lanes' and packer's pipelines may add to a block's tokens after its header
  localparam int PACE_SLACK = 16;

  typedef enum logic [1:0] {SOURCE_IDLE, SOURCE_CASE, SOURCE_FILLER} source_mode_t;

  // Case files, entry 0 holding the count
  logic [35:0] token_file [TOKEN_DEPTH];
  logic [75:0] beat_file [BEAT_DEPTH];
  logic [95:0] block_file [BLOCK_DEPTH];
  logic [47:0] limit_file [LIMIT_DEPTH];
  string case_dir;
  string case_name;
  int token_count;
  int beat_count;
  int block_count;
  int limit_count;

  // Cycle stamps of the case
  int offered_cycle [TOKEN_DEPTH];
  int taken_cycle [TOKEN_DEPTH];
  int beat_cycle [BEAT_DEPTH];

  // Source
  source_mode_t source_mode;
  source_mode_t bus_mode;
  bit restart;
  bit offer_open;
  int next_token;
  int gap_percent;
  bit paused;
  bit complete;
  bit stream_open;
  int streams_ended;
  int filler_left;
  bit filler_ends;
  int filler_gap_percent;
  int filler_end_permille;

  // The source offers no token with this index until the bench moves it on (-1 for none)
  int hold_at;

  // Sink
  int ready_percent;
  bit hold_final;
  int ended_beats;
  bit checking;
  int next_beat;
  bit stalled;
  logic [63:0] stalled_data;
  logic [7:0] stalled_keep;
  logic stalled_last;

  // Supervision
  int cycle;
  bit armed;
  bit in_reset;
  bit hold_check;
  bit watch_progress;
  int last_progress;
  int ready_rise_cycle;
  bit ready_seen;
  realtime first_taken_time;
  realtime last_taken_time;
  int seed;
  logic [31:0] random_state;

  // Traffic since the counters were last cleared
  int tokens_taken;
  int bytes_taken;
  int stall_cycles;

  // Cycles of the latest token taken, beat taken and stalled beat
  int token_cycle;
  int beat_taken_cycle;
  int stall_cycle;

  // Every token taken and beat sent while logging, for runs whose output is decoded
  bit logging;
  int log_count;
  int log_streams;
  logic [32:0] log_token [TOKEN_DEPTH];
  realtime log_time [TOKEN_DEPTH];
  int capture_count;
  int capture_streams;
  logic [72:0] capture_beat [BEAT_DEPTH];

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_name = "";
    token_count = 0;
    beat_count = 0;
    block_count = 0;
    source_mode = SOURCE_IDLE;
    bus_mode = SOURCE_IDLE;
    restart = 1'b0;
    offer_open = 1'b0;
    next_token = 0;
    gap_percent = 0;
    paused = 1'b0;
    complete = 1'b0;
    stream_open = 1'b0;
    streams_ended = 0;
    filler_left = -1;
    filler_ends = 1'b0;
    filler_gap_percent = 0;
    filler_end_permille = 0;
    hold_at = -1;
    limit_count = 0;
    logging = 1'b0;
    log_count = 0;
    log_streams = 0;
    capture_count = 0;
    capture_streams = 0;
    ready_percent = 100;
    hold_final = 1'b0;
    ended_beats = 0;
    checking = 1'b0;
    next_beat = 0;
    stalled = 1'b0;
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 1'b0;
    cycle = 0;
    armed = 1'b0;
    in_reset = 1'b0;
    hold_check = 1'b1;
    watch_progress = 1'b0;
    last_progress = 0;
    ready_rise_cycle = 0;
    ready_seen = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    tokens_taken = 0;
    bytes_taken = 0;
    stall_cycles = 0;
    token_cycle = -1;
    beat_taken_cycle = -1;
    stall_cycle = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Random numbers, the same in every simulator
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Case loading
  function automatic int checked_count(logic [95:0] entry, int depth, string file);
    if ($isunknown(entry) || entry == 0 || entry > depth - 2) begin
      fatal($sformatf("%s: entry count %h is missing or outside 1 to %0d", file, entry, depth - 2));
    end
    return int'(entry);
  endfunction

  // Loading, served by a single process so that its code exists once
  bit load_pending;

  initial begin
    string file;
    int descriptor;
    logic [23:0] last_token;
    logic [23:0] header_beat;
    logic [23:0] end_beat;
    logic [23:0] previous_last;
    logic [23:0] previous_end;
    load_pending = 1'b0;
    forever begin
      wait (load_pending);
      for (int index = 0; index < TOKEN_DEPTH; index++) begin
        token_file[index] = '1;
      end
      for (int index = 0; index < BEAT_DEPTH; index++) begin
        beat_file[index] = '1;
      end
      for (int index = 0; index < BLOCK_DEPTH; index++) begin
        block_file[index] = '1;
      end

      // Tokens
      file = {case_dir, "/", case_name, ".tokens.hex"};
      $readmemh(file, token_file);
      token_count = checked_count(96'(token_file[0]), TOKEN_DEPTH, file);
      for (int index = 1; index <= token_count; index++) begin
        if ($isunknown(token_file[index]) || token_file[index][35:34] != 2'b00) begin
          fatal($sformatf("%s: entry %0d is %h", file, index - 1, token_file[index]));
        end
      end
      if (token_file[token_count + 1] !== '1) begin
        fatal($sformatf("%s: more entries than the count %0d", file, token_count));
      end
      if (!token_file[token_count][32]) begin
        fatal($sformatf("%s: the last token does not end a stream", file));
      end

      // Beats
      file = {case_dir, "/", case_name, ".beats.hex"};
      $readmemh(file, beat_file);
      beat_count = checked_count(96'(beat_file[0]), BEAT_DEPTH, file);
      for (int index = 1; index <= beat_count; index++) begin
        if ($isunknown(beat_file[index]) || beat_file[index][75:73] != 3'b000
            || (!beat_file[index][72] && beat_file[index][71:64] != 8'hff)
            || !(beat_file[index][71:64] inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff})) begin
          fatal($sformatf("%s: entry %0d is %h", file, index - 1, beat_file[index]));
        end
      end
      if (beat_file[beat_count + 1] !== '1 || !beat_file[beat_count][72]) begin
        fatal($sformatf("%s: the count %0d does not end on the last beat of a stream", file, beat_count));
      end

      // Blocks
      file = {case_dir, "/", case_name, ".blocks.hex"};
      $readmemh(file, block_file);
      block_count = checked_count(block_file[0], BLOCK_DEPTH, file);
      previous_last = '1;
      previous_end = '0;
      for (int index = 1; index <= block_count; index++) begin
        {last_token, header_beat, end_beat} = block_file[index][95:24];
        if ($isunknown(block_file[index]) || block_file[index][23:1] != 0
            || (index == 1 && block_file[index][0])
            || (index > 1 && last_token <= previous_last)
            || int'(last_token) >= token_count
            || header_beat > end_beat || int'(end_beat) >= beat_count
            || end_beat < previous_end
            || (block_file[index][0] && header_beat < previous_end)) begin
          fatal($sformatf("%s: entry %0d is %h", file, index - 1, block_file[index]));
        end
        previous_last = last_token;
        previous_end = end_beat;
      end
      if (block_file[block_count + 1] !== '1 || int'(previous_last) != token_count - 1
          || int'(previous_end) != beat_count - 1) begin
        fatal($sformatf("%s: the blocks do not cover the %0d tokens and %0d beats", file, token_count, beat_count));
      end

      // BLOCK_LIMIT writes, in cases that have them
      file = {case_dir, "/", case_name, ".limits.hex"};
      limit_count = 0;
      descriptor = $fopen(file, "r");
      if (descriptor != 0) begin
        $fclose(descriptor);
        for (int index = 0; index < LIMIT_DEPTH; index++) begin
          limit_file[index] = '1;
        end
        $readmemh(file, limit_file);
        limit_count = checked_count(96'(limit_file[0]), LIMIT_DEPTH, file);
        for (int index = 1; index <= limit_count; index++) begin
          if ($isunknown(limit_file[index]) || int'(limit_file[index][47:32]) >= token_count
              || (index > 1 && limit_file[index][47:32] < limit_file[index - 1][47:32])) begin
            fatal($sformatf("%s: entry %0d is %h", file, index - 1, limit_file[index]));
          end
        end
        if (limit_file[limit_count + 1] !== '1) begin
          fatal($sformatf("%s: more entries than the count %0d", file, limit_count));
        end
      end
      load_pending = 1'b0;
    end
  end

  task automatic load_case(input string name);
    case_name = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  // Block fields
  function automatic int block_last_token(int block);
    return int'(block_file[block + 1][95:72]);
  endfunction

  function automatic int block_first_token(int block);
    return block == 0 ? 0 : block_last_token(block - 1) + 1;
  endfunction

  function automatic int block_header_beat(int block);
    return int'(block_file[block + 1][71:48]);
  endfunction

  function automatic int block_end_beat(int block);
    return int'(block_file[block + 1][47:24]);
  endfunction

  function automatic bit block_follows(int block);
    return block_file[block + 1][0];
  endfunction

  function automatic int limit_token(int entry);
    return int'(limit_file[entry + 1][47:32]);
  endfunction

  function automatic logic [31:0] limit_value(int entry);
    return limit_file[entry + 1][31:0];
  endfunction

  function automatic int marker_count();
    int markers;
    markers = 0;
    for (int index = 1; index <= token_count; index++) begin
      markers += token_file[index][33];
    end
    return markers;
  endfunction

  // Run control, applied at the next falling edge
  task automatic start_case(input int gaps, input int ready);
    gap_percent = gaps;
    ready_percent = ready;
    next_token = 0;
    next_beat = 0;
    paused = 1'b0;
    complete = 1'b0;
    checking = 1'b1;
    source_mode = SOURCE_CASE;
    restart = 1'b1;
    last_progress = cycle;
    watch_progress = 1'b1;
  endtask

  task automatic start_log();
    log_count = 0;
    log_streams = 0;
    capture_count = 0;
    capture_streams = 0;
    logging = 1'b1;
  endtask

  task automatic start_filler(input int ready);
    gap_percent = 0;
    ready_percent = ready;
    checking = 1'b0;
    filler_left = -1;
    source_mode = SOURCE_FILLER;
    restart = 1'b1;
    last_progress = cycle;
    watch_progress = ready > 0;
  endtask

  // Exactly count filler tokens at full rate, the last one with tlast when ends is set
  task automatic send_filler(input int count, input bit ends);
    start_filler(100);
    filler_left = count;
    filler_ends = ends;
    wait (filler_left == 0);
    stop_source();
  endtask

  task automatic stop_source();
    source_mode = SOURCE_IDLE;
    restart = 1'b1;
    watch_progress = 1'b0;
  endtask

  function automatic bit case_complete();
    return source_mode == SOURCE_CASE && next_token == token_count && next_beat == beat_count;
  endfunction

  function automatic void clear_totals();
    tokens_taken = 0;
    bytes_taken = 0;
    stall_cycles = 0;
  endfunction

  // Drive
  always @(negedge clk) begin
    if (restart) begin
      restart = 1'b0;
      offer_open = 1'b0;
    end
    if (!offer_open) begin
      s_axis_tvalid = 1'b0;
      bus_mode = source_mode;
      if (source_mode == SOURCE_CASE && !paused && next_token < token_count && next_token != hold_at
          && !chance(gap_percent)) begin
        s_axis_tdata = token_file[next_token + 1][31:0];
        s_axis_tlast = token_file[next_token + 1][32];
        s_axis_tvalid = 1'b1;
        offered_cycle[next_token] = cycle;
        offer_open = 1'b1;
      end else if (source_mode == SOURCE_FILLER && filler_left != 0
                   && (filler_gap_percent == 0 || !chance(filler_gap_percent))) begin
        s_axis_tdata = random_word();
        s_axis_tlast = (filler_ends && filler_left == 1)
                       || (filler_end_permille > 0 && filler_left < 0 && random_word() % 1000 < filler_end_permille);
        s_axis_tvalid = 1'b1;
        offer_open = 1'b1;
      end
    end
    if (hold_final && checking && m_axis_tvalid === 1'b1 && next_beat == beat_count - 1) begin
      m_axis_tready = 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else begin
      m_axis_tready = chance(ready_percent);
    end
  end

  // Beat check
  function automatic void check_beat();
    logic [75:0] expected;
    if (next_beat >= beat_count) begin
      error($sformatf("case %s: beat %0d at cycle %0d beyond the %0d expected: tdata %h tkeep %h tlast %b",
                      case_name, next_beat, cycle, beat_count, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
    end else begin
      expected = beat_file[next_beat + 1];
      if (m_axis_tdata !== expected[63:0] || m_axis_tkeep !== expected[71:64] || m_axis_tlast !== expected[72]) begin
        error($sformatf("case %s: beat %0d at cycle %0d: expected tdata %h tkeep %h tlast %b, got %h %h %b",
                        case_name, next_beat, cycle, expected[63:0], expected[71:64], expected[72],
                        m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      end
      beat_cycle[next_beat] = cycle;
    end
    next_beat++;
  endfunction

  // Sample just before each rising edge of clk
  always @(posedge sample) begin
    if (armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      error($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                      s_axis_tready, m_axis_tvalid, m_axis_tlast));
    end
    if (in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      error($sformatf("s_axis_tready %b or m_axis_tvalid %b high in reset", s_axis_tready, m_axis_tvalid));
    end
    if (s_axis_tready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      ready_rise_cycle = cycle;
    end

    // Token taken
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      offer_open = 1'b0;
      tokens_taken++;
      token_cycle = cycle;
      last_progress = cycle;
      stream_open = !s_axis_tlast;
      streams_ended += s_axis_tlast;
      if (logging && log_count >= TOKEN_DEPTH) begin
        fatal($sformatf("more than %0d tokens in a decoded run", TOKEN_DEPTH));
      end
      if (logging) begin
        log_token[log_count] = {s_axis_tlast, s_axis_tdata};
        log_time[log_count] = $realtime;
        log_count++;
        log_streams += s_axis_tlast;
      end
      if (bus_mode == SOURCE_CASE) begin
        taken_cycle[next_token] = cycle;
        if (next_token == 0) begin
          first_taken_time = $realtime;
        end
        last_taken_time = $realtime;
        paused = token_file[next_token + 1][33];
        next_token++;
      end else if (bus_mode == SOURCE_FILLER && filler_left > 0) begin
        filler_left--;
      end
    end

    // Beat taken
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      bytes_taken += $countones(m_axis_tkeep);
      beat_taken_cycle = cycle;
      ended_beats += m_axis_tlast;
      last_progress = cycle;
      if (logging && capture_count >= BEAT_DEPTH) begin
        fatal($sformatf("more than %0d beats in a decoded run", BEAT_DEPTH));
      end
      if (logging) begin
        capture_beat[capture_count] = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
        capture_count++;
        capture_streams += m_axis_tlast;
      end
      if (checking) begin
        check_beat();
      end
    end

    // A stalled beat must stay, unchanged
    if (armed && hold_check && !in_reset && stalled
        && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data || m_axis_tkeep !== stalled_keep
            || m_axis_tlast !== stalled_last)) begin
      error($sformatf("stalled beat changed at cycle %0d: %h %h %b to valid %b %h %h %b", cycle,
                      stalled_data, stalled_keep, stalled_last, m_axis_tvalid, m_axis_tdata, m_axis_tkeep,
                      m_axis_tlast));
    end
    stalled = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    stalled_data = m_axis_tdata;
    stalled_keep = m_axis_tkeep;
    stalled_last = m_axis_tlast;
    stall_cycles += stalled;
    if (stalled) begin
      stall_cycle = cycle;
    end

    complete = case_complete();

    // Progress
    if (paused || !watch_progress) begin
      last_progress = cycle;
    end else if (cycle - last_progress > PROGRESS_CYCLES) begin
      fatal($sformatf("case %s: nothing moved for %0d cycles, at token %0d of %0d and beat %0d of %0d",
                      case_name, PROGRESS_CYCLES, next_token, token_count, next_beat, beat_count));
    end
  end

  // Figures of the case, in cycles
  function automatic int header_latency(int block);
    int start;
    start = taken_cycle[block_last_token(block)];
    if (block > 0 && beat_cycle[block_end_beat(block - 1)] > start) begin
      start = beat_cycle[block_end_beat(block - 1)];
    end
    return beat_cycle[block_header_beat(block)] - start;
  endfunction

  // A short block closed by its limit inside a stream can end in the beat that holds its header's
  // end. That beat then also waits for the next block's header, so its latency at the ports says
  // nothing about the header time counted inside.
  function automatic bit header_beat_own(int block);
    return block_header_beat(block) != block_end_beat(block) || block + 1 == block_count || !block_follows(block + 1);
  endfunction

  // The block's own part, an upper bound of the header time counted inside
  function automatic int header_span(int block);
    return beat_cycle[block_header_beat(block)] - taken_cycle[block_last_token(block)];
  endfunction

  function automatic int worst_header(output int worst_block);
    int worst;
    worst = -1;
    worst_block = 0;
    for (int block = 0; block < block_count; block++) begin
      if (header_latency(block) > worst) begin
        worst = header_latency(block);
        worst_block = block;
      end
    end
    return worst;
  endfunction

  function automatic int worst_span();
    int worst;
    worst = 0;
    for (int block = 0; block < block_count; block++) begin
      if (header_span(block) > worst) begin
        worst = header_span(block);
      end
    end
    return worst;
  endfunction

  function automatic int intake_cycles();
    return taken_cycle[token_count - 1] - offered_cycle[0] + 1;
  endfunction

  function automatic void check_headers();
    for (int block = 0; block < block_count; block++) begin
      if (header_latency(block) > HEADER_LIMIT) begin
        error($sformatf("case %s: header latency of block %0d is %0d cycles", case_name, block, header_latency(block)));
      end
    end
  endfunction

  // Blocks i to j of at most k tokens each must be taken within
  // (j - i + 1) * max(k, 2048) + 4096 cycles of block i's first token being offered.
  function automatic void check_short_block_bound();
    int longest;
    int bound;
    int span;
    for (int first = 0; first < block_count; first++) begin
      longest = 0;
      for (int last = first; last < block_count; last++) begin
        if (block_last_token(last) - block_first_token(last) + 1 > longest) begin
          longest = block_last_token(last) - block_first_token(last) + 1;
        end
        bound = (last - first + 1) * (longest > 2048 ? longest : 2048) + 4096;
        span = taken_cycle[block_last_token(last)] - offered_cycle[block_first_token(first)];
        if (span > bound) begin
          error($sformatf("case %s: blocks %0d to %0d (at most %0d tokens) took %0d cycles, bound %0d",
                          case_name, first, last, longest, span, bound));
          return;
        end
      end
    end
  endfunction

  // Most bits that a token can take under any code: a 15-bit literal/length code, then for a
  // match its length extra bits, a 15-bit distance code and the distance extra bits
  function automatic int token_bits_bound(logic [31:0] data);
    int length_extra;
    int distance_extra;
    if (!data[31]) begin
      return 15;
    end
    length_extra = 0;
    if (data[7:0] != 8'hff) begin
      for (int bit_index = 3; bit_index < 8; bit_index++) begin
        if (data[bit_index]) begin
          length_extra = bit_index - 2;
        end
      end
    end
    distance_extra = 0;
    for (int bit_index = 2; bit_index < 15; bit_index++) begin
      if (data[8 + bit_index]) begin
        distance_extra = bit_index - 1;
      end
    end
    return 30 + length_extra + distance_extra;
  endfunction

  // After its header a block's tokens enter the packer two a cycle, and the packer sends 64 bits a
  // cycle. From the beat that holds the header's end to the beat that holds the block's last code
  // bits, each pair of codes (the end-of-block code paired like a token) therefore takes one cycle,
  // or its worst-case bits over 64. A block that is not the last of its stream ends in a beat that
  // also waits for the next header, so its second-last beat is taken instead.
  function automatic void check_token_pace();
    int first;
    int codes;
    int stop_beat;
    int need;
    int pair_bits;
    int span;
    int excess;
    int worst;
    bit measured;
    measured = 1'b0;
    worst = 0;
    for (int block = 0; block < block_count; block++) begin
      first = block_first_token(block);
      codes = block_last_token(block) - first + 2;
      stop_beat = block + 1 < block_count && block_follows(block + 1) ? block_end_beat(block) - 1 : block_end_beat(block);
      if (stop_beat <= block_header_beat(block)) begin
        continue;
      end
      need = 0;
      for (int code = 0; code < codes; code += 2) begin
        pair_bits = 0;
        for (int lane = code; lane < code + 2 && lane < codes; lane++) begin
          pair_bits += lane == codes - 1 ? 15 : token_bits_bound(token_file[first + lane + 1][31:0]);
        end
        need += pair_bits > 64 ? pair_bits : 64;
      end
      span = beat_cycle[stop_beat] - beat_cycle[block_header_beat(block)];
      excess = span - (need + 63) / 64;
      if (!measured || excess > worst) begin
        worst = excess;
      end
      measured = 1'b1;
      if (excess > PACE_SLACK) begin
        error($sformatf("case %s: block %0d of %0d tokens took %0d cycles from its header's beat %0d to beat %0d, %0d over two a cycle",
                        case_name, block, codes - 1, span, block_header_beat(block), stop_beat, excess));
      end
    end
    if (measured) begin
      $display("case %s: tokens after a header took at most %0d cycles over two a cycle", case_name, worst);
    end
  endfunction

  function automatic int case_bytes();
    int bytes;
    bytes = 0;
    for (int index = 1; index <= beat_count; index++) begin
      bytes += $countones(beat_file[index][71:64]);
    end
    return bytes;
  endfunction

endmodule
