{
  "top": "lnu",
  "files": [
    "rtl/lnu_pkg.sv",
    "rtl/lnu_fp_pkg.sv",
    "rtl/lnu_lane_pkg.sv",
    "rtl/lnu_tables_pkg.sv",
    "rtl/lnu.sv",
    "rtl/lnu_axi_regs.sv",
    "rtl/lnu_bf16_to_fp32.sv",
    "rtl/lnu_clock_gate.sv",
    "rtl/lnu_clock_mux.sv",
    "rtl/lnu_clocking.sv",
    "rtl/lnu_config_derive.sv",
    "rtl/lnu_core_config.sv",
    "rtl/lnu_fp32_to_bf16.sv",
    "rtl/lnu_fp_add.sv",
    "rtl/lnu_fp_align.sv",
    "rtl/lnu_fp_csa_tree.sv",
    "rtl/lnu_fp_increment.sv",
    "rtl/lnu_fp_lzc.sv",
    "rtl/lnu_fp_mul.sv",
    "rtl/lnu_fp_prefix_add.sv",
    "rtl/lnu_int_to_fp32.sv",
    "rtl/lnu_lane.sv",
    "rtl/lnu_lane_dropout.sv",
    "rtl/lnu_lane_merge.sv",
    "rtl/lnu_lane_normalize.sv",
    "rtl/lnu_lane_params.sv",
    "rtl/lnu_lane_pass1.sv",
    "rtl/lnu_lane_pass2.sv",
    "rtl/lnu_lane_prefetch.sv",
    "rtl/lnu_lane_stations.sv",
    "rtl/lnu_lane_statistics.sv",
    "rtl/lnu_lane_welford.sv",
    "rtl/lnu_mask_hash.sv",
    "rtl/lnu_reset_sync.sv",
    "rtl/lnu_row_stats.sv",
    "rtl/lnu_seq_half.sv",
    "rtl/lnu_sram_256x32.sv",
    "rtl/lnu_sram_256x64.sv",
    "rtl/lnu_top_broadcast.sv",
    "rtl/lnu_top_feed.sv",
    "rtl/lnu_top_inport.sv",
    "rtl/lnu_top_outport.sv",
    "rtl/lnu_top_rows.sv",
    "rtl/lnu_top_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "spec": "doc/specification.rst",
  "model": "model/lnu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "lnu_lane"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "An Artificial Neural Network with a Custom Instruction Set Architecture for Embedded Applications"
    ]
  },
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lnu_tb",
    "files": [
      "tb/lnu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=forward",
      "+test=backward",
      "+test=widths",
      "+test=backpressure",
      "+test=narrow_after_wide",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=replay",
      "+test=workload",
      "+test=sustained_512",
      "+test=joint_reset"
    ]
  },
  "flow": {
    "config": "flow/lnu/config.mk",
    "sdc": [
      "constraints/lnu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  }
}
