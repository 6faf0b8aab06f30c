{
  "top": "dhe",
  "files": [
    "build/eco/src/rtl/dhe_pkg.sv",
    "build/eco/src/rtl/dhe.sv",
    "build/eco/src/rtl/dhe_bist.sv",
    "build/eco/src/rtl/dhe_block_ctrl.sv",
    "build/eco/src/rtl/dhe_canonical.sv",
    "build/eco/src/rtl/dhe_cfg_port.sv",
    "build/eco/src/rtl/dhe_clock_gate.sv",
    "build/eco/src/rtl/dhe_code_lengths.sv",
    "build/eco/src/rtl/dhe_encoder_lane.sv",
    "build/eco/src/rtl/dhe_header.sv",
    "build/eco/src/rtl/dhe_header_bits.sv",
    "build/eco/src/rtl/dhe_header_keys.sv",
    "build/eco/src/rtl/dhe_header_length_table.sv",
    "build/eco/src/rtl/dhe_header_run_length.sv",
    "build/eco/src/rtl/dhe_histogram.sv",
    "build/eco/src/rtl/dhe_ingest.sv",
    "build/eco/src/rtl/dhe_packer.sv",
    "build/eco/src/rtl/dhe_regs.sv",
    "build/eco/src/rtl/dhe_reset_sync.sv",
    "build/eco/src/rtl/dhe_sort_gather.sv",
    "build/eco/src/rtl/dhe_sort_merge.sv",
    "build/eco/src/rtl/dhe_sort_network.sv",
    "build/eco/src/rtl/dhe_sort_pass.sv",
    "build/eco/src/rtl/dhe_sort_queue.sv",
    "build/eco/src/rtl/dhe_sorter.sv",
    "build/eco/src/rtl/dhe_sram_rf128x64.sv",
    "build/eco/src/rtl/dhe_sram_sp256x256.sv",
    "build/eco/src/rtl/dhe_sram_sp256x64.sv",
    "build/eco/src/rtl/dhe_sync.sv",
    "build/eco/src/rtl/dhe_tap.sv",
    "build/eco/src/rtl/dhe_token_buffer.sv",
    "build/eco/src/rtl/dhe_tree_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dhe_tb",
    "files": [
      "build/eco/src/tb/dhe_fault_pkg.sv",
      "build/eco/src/tb/dhe_tb_report.sv",
      "build/eco/src/tb/dhe_tb_inflate.sv",
      "build/eco/src/tb/dhe_tb_streams.sv",
      "build/eco/src/tb/dhe_tb_cfg_host.sv",
      "build/eco/src/tb/dhe_tb_tap_host.sv",
      "build/eco/src/tb/dhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=random +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases",
      "+test=short_blocks +cases=build/eco/src/tests/cases",
      "+test=sparse +cases=build/eco/src/tests/cases",
      "+test=neighbours +cases=build/eco/src/tests/cases",
      "+test=wide_codes +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=bist +cases=build/eco/src/tests/cases",
      "+test=tap +cases=build/eco/src/tests/cases",
      "+test=datapath +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dhe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
