{
  "top": "rro_lane",
  "files": [
    "rtl/rro_pkg.sv",
    "rtl/rro_clock_gate.sv",
    "rtl/rro_lane_classify.sv",
    "rtl/rro_lane_counters.sv",
    "rtl/rro_lane_key.sv",
    "rtl/rro_lane_queue.sv",
    "rtl/rro_lane_range.sv",
    "rtl/rro_lane_release.sv",
    "rtl/rro_lane_seqmap.sv",
    "rtl/rro_lane_timer.sv",
    "rtl/rro_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rro_tb",
    "files": [
      "rtl/rro_clock_mux.sv",
      "rtl/rro_clocks.sv",
      "rtl/rro_ctrl.sv",
      "rtl/rro_desc_store.sv",
      "rtl/rro_dispatch.sv",
      "rtl/rro_egress.sv",
      "rtl/rro_idle.sv",
      "rtl/rro_ingress.sv",
      "rtl/rro_merge.sv",
      "rtl/rro_reset_sync.sv",
      "rtl/rro_sram.sv",
      "rtl/rro_sync.sv",
      "rtl/rro_top.sv",
      "rtl/rro_xbar.sv",
      "tb/rro_ref_model.sv",
      "tb/rro_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slots",
      "+test=stage3",
      "+test=pn",
      "+test=idle",
      "+test=rules",
      "+test=axi",
      "+test=clocks",
      "+test=resets",
      "+test=resetlen",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rro_lane/config.mk",
    "sdc": [
      "constraints/rro_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
