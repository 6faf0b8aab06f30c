rtl/dhe_pkg.sv
rtl/dhe.sv
rtl/dhe_bist.sv
rtl/dhe_block_ctrl.sv
rtl/dhe_canonical.sv
rtl/dhe_cfg_port.sv
rtl/dhe_clock_gate.sv
rtl/dhe_code_lengths.sv
rtl/dhe_encoder_lane.sv
rtl/dhe_header.sv
rtl/dhe_header_bits.sv
rtl/dhe_header_keys.sv
rtl/dhe_header_length_table.sv
rtl/dhe_header_run_length.sv
rtl/dhe_histogram.sv
rtl/dhe_ingest.sv
rtl/dhe_packer.sv
rtl/dhe_regs.sv
rtl/dhe_reset_sync.sv
rtl/dhe_sort_gather.sv
rtl/dhe_sort_merge.sv
rtl/dhe_sort_network.sv
rtl/dhe_sort_pass.sv
rtl/dhe_sort_queue.sv
rtl/dhe_sorter.sv
rtl/dhe_sram_rf128x64.sv
rtl/dhe_sram_sp256x256.sv
rtl/dhe_sram_sp256x64.sv
rtl/dhe_sync.sv
rtl/dhe_tap.sv
rtl/dhe_token_buffer.sv
rtl/dhe_tree_builder.sv
