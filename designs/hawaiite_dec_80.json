{
  "top": "hawaiite_dec",
  "files": [
    "rtl/arith_tables.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_in.sv",
    "rtl/arith.sv",
    "rtl/group_finder.sv",
    "rtl/state_array.sv",
    "rtl/list_reader.sv",
    "rtl/list_writer.sv",
    "rtl/setpart.sv",
    "rtl/lists.sv",
    "rtl/bank.sv",
    "rtl/lane.sv",
    "rtl/lift_addr.sv",
    "rtl/lift_ctrl.sv",
    "rtl/pixel_out.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_link.sv",
    "rtl/ring_core_link.sv",
    "rtl/ring_counters.sv",
    "rtl/ring.sv",
    "rtl/hawaiite_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawaiite_dec_tb",
    "files": [
      "tb/ring_node_model.sv",
      "tb/hawaiite_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=faults",
      "+test=hazard",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=backpressure +case=faults +seed=2",
      "+test=backpressure +case=hazard +repeat=3 +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_80.mk",
    "sdc": [
      "constraints/func_80.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
