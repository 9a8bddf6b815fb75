{
  "top": "pte_lane",
  "files": [
    "rtl/pte_pkg.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_sram_256x128.sv",
    "rtl/pte_sram_256x64.sv",
    "rtl/pte_mult_shared.sv",
    "rtl/pte_lane_rx.sv",
    "rtl/pte_point_store.sv",
    "rtl/pte_issue.sv",
    "rtl/pte_project.sv",
    "rtl/pte_perspective.sv",
    "rtl/pte_sampler.sv",
    "rtl/pte_residual.sv",
    "rtl/pte_jacobian.sv",
    "rtl/pte_accumulate.sv",
    "rtl/pte_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pte_tb",
    "files": [
      "rtl/pte_reset_sync.sv",
      "rtl/pte_axi_regs.sv",
      "rtl/pte_sequencer.sv",
      "rtl/pte_fill_bcast.sv",
      "rtl/pte_point_dist.sv",
      "rtl/pte_reduce.sv",
      "rtl/pte_result_port.sv",
      "rtl/pte_top.sv",
      "tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=starts",
      "+test=resets",
      "+test=complement",
      "+test=edges",
      "+test=maxsum",
      "+test=backpressure",
      "+test=busy",
      "+test=overflow",
      "+test=posequeue",
      "+test=lanes",
      "+test=boundaries"
    ]
  },
  "spec": "doc/microarchitecture.rst",
  "model": "model/pte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pte_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
