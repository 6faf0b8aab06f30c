// Flumendosa-DHE dynamic Huffman block encoder
module dhe
  import dhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Token stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Resets
  logic rst;
  logic encoder_reset;
  logic datapath_rst;

  dhe_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .rst        (rst)
  );

  // The encoder reset of a BIST run clears the datapath as rst does, but not the registers, the BIST
  // sequencer or the TAP. The datapath's flops of the register events take rst alone.
  assign datapath_rst = rst | encoder_reset;

  // BIST controls
  logic                     bist_hold;
  logic                     clear_start;
  logic                     macro_hold;
  logic                     bist_select;
  logic [BIST_MACROS-1:0]   bist_enable;
  logic [BIST_MACROS-1:0]   bist_write;
  logic [7:0]               bist_address;
  logic                     bist_data;
  logic                     bist_expect;
  logic [6:0]               bist_file_address;
  logic                     bist_file_data;
  logic                     bist_file_expect;
  logic [BIST_MACROS-1:0]   bist_compare;
  logic [BIST_MACROS-1:0]   bist_fail;
  logic                     bist_request;
  logic [15:0]              test_setup;
  logic                     bist_waiting;
  logic                     bist_running;
  logic                     bist_done;
  logic [BIST_MACROS-1:0]   bist_result_done;
  logic [BIST_MACROS-1:0]   bist_result_fail;
  logic [8*BIST_MACROS-1:0] bist_result_address;

  // Datapath status
  logic        encoder_idle;
  logic        clearing;
  logic        token_taken;
  logic        block_sent;
  logic [3:0]  beat_bytes;
  logic        output_stall;
  logic        header_cycles_valid;
  logic [11:0] header_cycles;
  logic [2:0]  queue_count;
  logic        ingest_busy;
  logic        packer_busy;
  logic [11:0] limit_last;

  // Ingest
  logic [1:0]   hist_free;
  logic [10:0]  released_words;
  logic         word_valid;
  logic [255:0] word_data;
  logic         update_valid;
  logic         update_hist;
  logic [8:0]   update_literal;
  logic         update_distance_v;
  logic [4:0]   update_distance;
  logic         block_valid;
  logic [12:0]  block_tokens;
  logic         block_final;
  logic         block_hist;

  dhe_ingest u_ingest (
    .clk               (clk),
    .rst               (datapath_rst),
    .event_rst         (rst),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .bist_hold         (bist_hold),
    .clearing          (clearing),
    .hist_free         (hist_free),
    .limit_last        (limit_last),
    .released_words    (released_words),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .update_valid      (update_valid),
    .update_hist       (update_hist),
    .update_literal    (update_literal),
    .update_distance_v (update_distance_v),
    .update_distance   (update_distance),
    .queue_count       (queue_count),
    .block_valid       (block_valid),
    .block_tokens      (block_tokens),
    .block_final       (block_final),
    .block_hist        (block_hist),
    .token_taken       (token_taken),
    .busy              (ingest_busy)
  );

  // Token ring
  logic                pair_valid;
  logic [63:0]         pair_data;
  logic                pair_take;
  logic                pair_last;
  logic [3:0]          token_ram_enable;
  logic [3:0]          token_ram_write;
  logic [3:0][7:0]     token_ram_address;
  logic [255:0]        token_ram_write_data;
  logic [3:0][255:0]   token_ram_read_data;

  dhe_token_buffer u_token_buffer (
    .clk            (clk),
    .rst            (datapath_rst),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .released_words (released_words),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_take      (pair_take),
    .pair_last      (pair_last),
    .ram_enable     (token_ram_enable),
    .ram_write      (token_ram_write),
    .ram_address    (token_ram_address),
    .ram_write_data (token_ram_write_data),
    .ram_read_data  (token_ram_read_data)
  );

  dhe_sram_sp256x256 u_token_ram0 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (token_ram_enable[0]),
    .func_write      (token_ram_write[0]),
    .func_address    (token_ram_address[0]),
    .func_write_data (token_ram_write_data),
    .func_read_data  (token_ram_read_data[0]),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write[0]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[0]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[0])
  );

  dhe_sram_sp256x256 u_token_ram1 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (token_ram_enable[1]),
    .func_write      (token_ram_write[1]),
    .func_address    (token_ram_address[1]),
    .func_write_data (token_ram_write_data),
    .func_read_data  (token_ram_read_data[1]),
    .bist_enable     (bist_enable[1]),
    .bist_write      (bist_write[1]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[1]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[1])
  );

  dhe_sram_sp256x256 u_token_ram2 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (token_ram_enable[2]),
    .func_write      (token_ram_write[2]),
    .func_address    (token_ram_address[2]),
    .func_write_data (token_ram_write_data),
    .func_read_data  (token_ram_read_data[2]),
    .bist_enable     (bist_enable[2]),
    .bist_write      (bist_write[2]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[2]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[2])
  );

  dhe_sram_sp256x256 u_token_ram3 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (token_ram_enable[3]),
    .func_write      (token_ram_write[3]),
    .func_address    (token_ram_address[3]),
    .func_write_data (token_ram_write_data),
    .func_read_data  (token_ram_read_data[3]),
    .bist_enable     (bist_enable[3]),
    .bist_write      (bist_write[3]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[3]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[3])
  );

  // Histograms
  logic             hist_read_enable;
  logic             hist_read_hist;
  logic [6:0]       hist_read_address;
  logic [63:0]      hist_read_data;
  logic             build_start;
  logic             build_hist;
  logic             build_final;
  logic             build_idle;
  logic [1:0]       hist_busy;
  logic [1:0]       hist_file_read_enable;
  logic [1:0][6:0]  hist_file_read_address;
  logic [1:0][63:0] hist_file_read_data;
  logic [1:0]       hist_file_write_enable;
  logic [1:0][6:0]  hist_file_write_address;
  logic [1:0][63:0] hist_file_write_data;

  dhe_histogram u_histogram (
    .clk                (clk),
    .rst                (datapath_rst),
    .macro_hold         (macro_hold),
    .bist_select        (bist_select),
    .update_valid       (update_valid),
    .update_hist        (update_hist),
    .update_literal     (update_literal),
    .update_distance_v  (update_distance_v),
    .update_distance    (update_distance),
    .read_enable        (hist_read_enable),
    .read_hist          (hist_read_hist),
    .read_address       (hist_read_address),
    .read_data          (hist_read_data),
    .build_start        (build_start),
    .build_hist         (build_hist),
    .clear_start        (clear_start),
    .clearing           (clearing),
    .hist_free          (hist_free),
    .hist_busy          (hist_busy),
    .file_read_enable   (hist_file_read_enable),
    .file_read_address  (hist_file_read_address),
    .file_read_data     (hist_file_read_data),
    .file_write_enable  (hist_file_write_enable),
    .file_write_address (hist_file_write_address),
    .file_write_data    (hist_file_write_data)
  );

  dhe_sram_rf128x64 u_hist_ram0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .macro_hold         (macro_hold),
    .bist_select        (bist_select),
    .func_read_enable   (hist_file_read_enable[0]),
    .func_read_address  (hist_file_read_address[0]),
    .func_read_data     (hist_file_read_data[0]),
    .func_write_enable  (hist_file_write_enable[0]),
    .func_write_address (hist_file_write_address[0]),
    .func_write_data    (hist_file_write_data[0]),
    .bist_read_enable   (bist_enable[4]),
    .bist_read_address  (bist_file_address),
    .bist_write_enable  (bist_write[4]),
    .bist_write_address (bist_file_address),
    .bist_data          (bist_file_data),
    .bist_compare       (bist_compare[4]),
    .bist_expect        (bist_file_expect),
    .bist_fail          (bist_fail[4])
  );

  dhe_sram_rf128x64 u_hist_ram1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .macro_hold         (macro_hold),
    .bist_select        (bist_select),
    .func_read_enable   (hist_file_read_enable[1]),
    .func_read_address  (hist_file_read_address[1]),
    .func_read_data     (hist_file_read_data[1]),
    .func_write_enable  (hist_file_write_enable[1]),
    .func_write_address (hist_file_write_address[1]),
    .func_write_data    (hist_file_write_data[1]),
    .bist_read_enable   (bist_enable[5]),
    .bist_read_address  (bist_file_address),
    .bist_write_enable  (bist_write[5]),
    .bist_write_address (bist_file_address),
    .bist_data          (bist_file_data),
    .bist_compare       (bist_compare[5]),
    .bist_expect        (bist_file_expect),
    .bist_fail          (bist_fail[5])
  );

  // Header builder
  logic                           work0_enable;
  logic                           work0_write;
  logic [7:0]                     work0_address;
  logic [63:0]                    work0_write_data;
  logic [63:0]                    work0_read_data;
  logic                           work1_enable;
  logic                           work1_write;
  logic [7:0]                     work1_address;
  logic [63:0]                    work1_write_data;
  logic [63:0]                    work1_read_data;
  logic                           tables_free;
  logic                           table_write;
  logic [6:0]                     table_address;
  logic [63:0]                    table_data;
  logic [DISTANCE_SYMBOLS*19-1:0] distance_table;
  logic                           tables_ready;
  logic                           header_valid;
  logic [63:0]                    header_bits;
  logic [6:0]                     header_count;
  logic                           header_ready;
  logic                           header_done;

  dhe_header u_header (
    .clk               (clk),
    .rst               (datapath_rst),
    .scan_en           (scan_en),
    .build_start       (build_start),
    .build_hist        (build_hist),
    .build_final       (build_final),
    .build_idle        (build_idle),
    .hist_read_enable  (hist_read_enable),
    .hist_read_hist    (hist_read_hist),
    .hist_read_address (hist_read_address),
    .hist_read_data    (hist_read_data),
    .work0_enable      (work0_enable),
    .work0_write       (work0_write),
    .work0_address     (work0_address),
    .work0_write_data  (work0_write_data),
    .work0_read_data   (work0_read_data),
    .work1_enable      (work1_enable),
    .work1_write       (work1_write),
    .work1_address     (work1_address),
    .work1_write_data  (work1_write_data),
    .work1_read_data   (work1_read_data),
    .tables_free       (tables_free),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .distance_table    (distance_table),
    .tables_ready      (tables_ready),
    .header_valid      (header_valid),
    .header_bits       (header_bits),
    .header_count      (header_count),
    .header_ready      (header_ready),
    .header_done       (header_done)
  );

  dhe_sram_sp256x64 u_work_ram0 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (work0_enable),
    .func_write      (work0_write),
    .func_address    (work0_address),
    .func_write_data (work0_write_data),
    .func_read_data  (work0_read_data),
    .bist_enable     (bist_enable[6]),
    .bist_write      (bist_write[6]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[6]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[6])
  );

  dhe_sram_sp256x64 u_work_ram1 (
    .clk             (clk),
    .test_mode       (test_mode),
    .macro_hold      (macro_hold),
    .bist_select     (bist_select),
    .func_enable     (work1_enable),
    .func_write      (work1_write),
    .func_address    (work1_address),
    .func_write_data (work1_write_data),
    .func_read_data  (work1_read_data),
    .bist_enable     (bist_enable[7]),
    .bist_write      (bist_write[7]),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare[7]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[7])
  );

  // Block control
  logic        lane0_valid;
  logic        lane0_eob;
  logic        lane1_valid;
  logic        lane1_eob;
  logic        lane_final;
  logic        lane0_code_valid;
  logic [47:0] lane0_code_bits;
  logic [5:0]  lane0_code_length;
  logic        lane0_code_eob;
  logic        lane0_code_final;
  logic        lane1_code_valid;
  logic [47:0] lane1_code_bits;
  logic [5:0]  lane1_code_length;
  logic        lane1_code_eob;
  logic        lane1_code_final;
  logic        pack_valid;
  logic [47:0] pack_bits0;
  logic [5:0]  pack_length0;
  logic [47:0] pack_bits1;
  logic [5:0]  pack_length1;
  logic        pack_end;
  logic        pack_pop;

  dhe_block_ctrl u_block_ctrl (
    .clk                 (clk),
    .rst                 (datapath_rst),
    .event_rst           (rst),
    .block_valid         (block_valid),
    .block_tokens        (block_tokens),
    .block_final         (block_final),
    .block_hist          (block_hist),
    .queue_count         (queue_count),
    .hist_busy           (hist_busy),
    .build_start         (build_start),
    .build_hist          (build_hist),
    .build_final         (build_final),
    .build_idle          (build_idle),
    .tables_free         (tables_free),
    .tables_ready        (tables_ready),
    .header_valid        (header_valid),
    .header_bits         (header_bits),
    .header_count        (header_count),
    .header_ready        (header_ready),
    .header_done         (header_done),
    .pair_valid          (pair_valid),
    .pair_take           (pair_take),
    .pair_last           (pair_last),
    .lane0_valid         (lane0_valid),
    .lane0_eob           (lane0_eob),
    .lane1_valid         (lane1_valid),
    .lane1_eob           (lane1_eob),
    .lane_final          (lane_final),
    .lane0_code_valid    (lane0_code_valid),
    .lane0_code_bits     (lane0_code_bits),
    .lane0_code_length   (lane0_code_length),
    .lane0_code_eob      (lane0_code_eob),
    .lane0_code_final    (lane0_code_final),
    .lane1_code_valid    (lane1_code_valid),
    .lane1_code_bits     (lane1_code_bits),
    .lane1_code_length   (lane1_code_length),
    .lane1_code_eob      (lane1_code_eob),
    .lane1_code_final    (lane1_code_final),
    .pack_valid          (pack_valid),
    .pack_bits0          (pack_bits0),
    .pack_length0        (pack_length0),
    .pack_bits1          (pack_bits1),
    .pack_length1        (pack_length1),
    .pack_end            (pack_end),
    .pack_pop            (pack_pop),
    .ingest_busy         (ingest_busy),
    .packer_busy         (packer_busy),
    .encoder_idle        (encoder_idle),
    .block_sent          (block_sent),
    .header_cycles_valid (header_cycles_valid),
    .header_cycles       (header_cycles)
  );

  // Encoder lanes
  logic        code0_read_enable;
  logic [6:0]  code0_read_address;
  logic [63:0] code0_read_data;
  logic        code1_read_enable;
  logic [6:0]  code1_read_address;
  logic [63:0] code1_read_data;

  dhe_encoder_lane u_lane0 (
    .clk                (clk),
    .rst                (datapath_rst),
    .token_valid        (lane0_valid),
    .token_eob          (lane0_eob),
    .token_final        (lane_final),
    .token_data         (pair_data[31:0]),
    .distance_table     (distance_table),
    .table_read_enable  (code0_read_enable),
    .table_read_address (code0_read_address),
    .table_read_data    (code0_read_data),
    .code_valid         (lane0_code_valid),
    .code_bits          (lane0_code_bits),
    .code_length        (lane0_code_length),
    .code_eob           (lane0_code_eob),
    .code_final         (lane0_code_final)
  );

  dhe_encoder_lane u_lane1 (
    .clk                (clk),
    .rst                (datapath_rst),
    .token_valid        (lane1_valid),
    .token_eob          (lane1_eob),
    .token_final        (lane_final),
    .token_data         (pair_data[63:32]),
    .distance_table     (distance_table),
    .table_read_enable  (code1_read_enable),
    .table_read_address (code1_read_address),
    .table_read_data    (code1_read_data),
    .code_valid         (lane1_code_valid),
    .code_bits          (lane1_code_bits),
    .code_length        (lane1_code_length),
    .code_eob           (lane1_code_eob),
    .code_final         (lane1_code_final)
  );

  dhe_sram_rf128x64 u_code_ram0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .macro_hold         (macro_hold),
    .bist_select        (bist_select),
    .func_read_enable   (code0_read_enable),
    .func_read_address  (code0_read_address),
    .func_read_data     (code0_read_data),
    .func_write_enable  (table_write),
    .func_write_address (table_address),
    .func_write_data    (table_data),
    .bist_read_enable   (bist_enable[8]),
    .bist_read_address  (bist_file_address),
    .bist_write_enable  (bist_write[8]),
    .bist_write_address (bist_file_address),
    .bist_data          (bist_file_data),
    .bist_compare       (bist_compare[8]),
    .bist_expect        (bist_file_expect),
    .bist_fail          (bist_fail[8])
  );

  dhe_sram_rf128x64 u_code_ram1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .macro_hold         (macro_hold),
    .bist_select        (bist_select),
    .func_read_enable   (code1_read_enable),
    .func_read_address  (code1_read_address),
    .func_read_data     (code1_read_data),
    .func_write_enable  (table_write),
    .func_write_address (table_address),
    .func_write_data    (table_data),
    .bist_read_enable   (bist_enable[9]),
    .bist_read_address  (bist_file_address),
    .bist_write_enable  (bist_write[9]),
    .bist_write_address (bist_file_address),
    .bist_data          (bist_file_data),
    .bist_compare       (bist_compare[9]),
    .bist_expect        (bist_file_expect),
    .bist_fail          (bist_fail[9])
  );

  // Packer
  dhe_packer u_packer (
    .clk           (clk),
    .rst           (datapath_rst),
    .event_rst     (rst),
    .pack_valid    (pack_valid),
    .pack_bits0    (pack_bits0),
    .pack_length0  (pack_length0),
    .pack_bits1    (pack_bits1),
    .pack_length1  (pack_length1),
    .pack_end      (pack_end),
    .pack_pop      (pack_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .beat_bytes    (beat_bytes),
    .output_stall  (output_stall),
    .busy          (packer_busy)
  );

  // BIST
  dhe_bist u_bist (
    .clk               (clk),
    .rst               (rst),
    .bist_request      (bist_request),
    .test_setup        (test_setup),
    .encoder_idle      (encoder_idle),
    .clearing          (clearing),
    .bist_hold         (bist_hold),
    .encoder_reset     (encoder_reset),
    .clear_start       (clear_start),
    .macro_hold        (macro_hold),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_file_address (bist_file_address),
    .bist_file_data    (bist_file_data),
    .bist_file_expect  (bist_file_expect),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail),
    .waiting           (bist_waiting),
    .running           (bist_running),
    .done              (bist_done),
    .result_done       (bist_result_done),
    .result_fail       (bist_result_fail),
    .result_address    (bist_result_address)
  );

  // TAP
  dhe_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .test_mode           (test_mode),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .bist_request        (bist_request),
    .test_setup          (test_setup),
    .bist_waiting        (bist_waiting),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_result_done    (bist_result_done),
    .bist_result_fail    (bist_result_fail),
    .bist_result_address (bist_result_address)
  );

  // Register port
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_busy;
  logic [31:0] access_read_data;

  dhe_cfg_port u_cfg_port (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ack            (cfg_ack),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_busy        (access_busy),
    .access_read_data   (access_read_data)
  );

  dhe_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_busy         (access_busy),
    .access_read_data    (access_read_data),
    .token_taken         (token_taken),
    .block_sent          (block_sent),
    .beat_bytes          (beat_bytes),
    .output_stall        (output_stall),
    .header_cycles_valid (header_cycles_valid),
    .header_cycles       (header_cycles),
    .status              ({queue_count, bist_hold, clearing, encoder_idle}),
    .limit_last          (limit_last)
  );

endmodule
