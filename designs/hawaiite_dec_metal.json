{
  "top": "hawaiite_dec",
  "files": [
    "build/flow/metal/source/rtl/arith_tables.sv",
    "build/flow/metal/source/rtl/clock_gate.sv",
    "build/flow/metal/source/rtl/sync_2ff.sv",
    "build/flow/metal/source/rtl/reset_sync.sv",
    "build/flow/metal/source/rtl/sram_512x32.sv",
    "build/flow/metal/source/rtl/stream_in.sv",
    "build/flow/metal/source/rtl/arith.sv",
    "build/flow/metal/source/rtl/group_finder.sv",
    "build/flow/metal/source/rtl/state_array.sv",
    "build/flow/metal/source/rtl/list_reader.sv",
    "build/flow/metal/source/rtl/list_writer.sv",
    "build/flow/metal/source/rtl/setpart.sv",
    "build/flow/metal/source/rtl/lists.sv",
    "build/flow/metal/source/rtl/bank.sv",
    "build/flow/metal/source/rtl/lane.sv",
    "build/flow/metal/source/rtl/lift_addr.sv",
    "build/flow/metal/source/rtl/lift_ctrl.sv",
    "build/flow/metal/source/rtl/pixel_out.sv",
    "build/flow/metal/source/rtl/ring_node.sv",
    "build/flow/metal/source/rtl/ring_regs.sv",
    "build/flow/metal/source/rtl/ring_link.sv",
    "build/flow/metal/source/rtl/ring_core_link.sv",
    "build/flow/metal/source/rtl/ring_counters.sv",
    "build/flow/metal/source/rtl/ring.sv",
    "build/flow/metal/source/rtl/hawaiite_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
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
      "build/flow/metal/source/tb/ring_node_model.sv",
      "build/flow/metal/source/tb/hawaiite_dec_tb.sv"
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
