{
  "top": "dhe",
  "files": [
    "rtl/dhe_pkg.sv",
    "rtl/dhe.sv",
    "rtl/dhe_bist.sv",
    "rtl/dhe_block_ctrl.sv",
    "rtl/dhe_canonical.sv",
    "rtl/dhe_cfg_port.sv",
    "rtl/dhe_clock_gate.sv",
    "rtl/dhe_code_lengths.sv",
    "rtl/dhe_encoder_lane.sv",
    "rtl/dhe_header.sv",
    "rtl/dhe_header_bits.sv",
    "rtl/dhe_header_keys.sv",
    "rtl/dhe_header_length_table.sv",
    "rtl/dhe_header_run_length.sv",
    "rtl/dhe_histogram.sv",
    "rtl/dhe_ingest.sv",
    "rtl/dhe_packer.sv",
    "rtl/dhe_regs.sv",
    "rtl/dhe_reset_sync.sv",
    "rtl/dhe_sort_gather.sv",
    "rtl/dhe_sort_merge.sv",
    "rtl/dhe_sort_network.sv",
    "rtl/dhe_sort_pass.sv",
    "rtl/dhe_sort_queue.sv",
    "rtl/dhe_sorter.sv",
    "rtl/dhe_sram_rf128x64.sv",
    "rtl/dhe_sram_sp256x256.sv",
    "rtl/dhe_sram_sp256x64.sv",
    "rtl/dhe_sync.sv",
    "rtl/dhe_tap.sv",
    "rtl/dhe_token_buffer.sv",
    "rtl/dhe_tree_builder.sv"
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
      "tb/dhe_fault_pkg.sv",
      "tb/dhe_tb_report.sv",
      "tb/dhe_tb_inflate.sv",
      "tb/dhe_tb_streams.sv",
      "tb/dhe_tb_cfg_host.sv",
      "tb/dhe_tb_tap_host.sv",
      "tb/dhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=random +cases=tests/cases",
      "+test=random +seed=2 +cases=tests/cases",
      "+test=short_blocks +cases=tests/cases",
      "+test=sparse +cases=tests/cases",
      "+test=neighbours +cases=tests/cases",
      "+test=wide_codes +cases=tests/cases",
      "+test=registers +cases=tests/cases",
      "+test=resets +cases=tests/cases",
      "+test=bist +cases=tests/cases",
      "+test=tap +cases=tests/cases",
      "+test=datapath +cases=tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dhe_model.py",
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
