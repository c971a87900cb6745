{
  "top": "jaufen_ldpc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/code_table.sv",
    "rtl/cn_lane.sv",
    "rtl/barrel_shifter.sv",
    "rtl/syndrome_check.sv",
    "rtl/input_stage.sv",
    "rtl/reveal_unit.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_file.sv",
    "rtl/key_output.sv",
    "rtl/sequencer.sv",
    "rtl/window_control.sv",
    "rtl/jaufen_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jaufen_ldpc_tb",
    "files": [
      "tb/jaufen_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reveal +seed=2",
      "+test=reveal_timeout +seed=3",
      "+test=link_faults +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=ahb_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=short_blocks +seed=9",
      "+test=final_columns +seed=10",
      "+test=lane_magnitude +seed=11",
      "+test=stalled_link +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jaufen_ldpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
