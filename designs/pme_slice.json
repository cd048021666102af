{
  "top": "pme_slice",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_slice_bank.sv",
    "rtl/pme_slice_lane.sv",
    "rtl/pme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pme_tb",
    "files": [
      "rtl/pme_reset_sync.sv",
      "rtl/pme_front_gradient.sv",
      "rtl/pme_front_particle.sv",
      "rtl/pme_front.sv",
      "rtl/pme_top_broadcast.sv",
      "rtl/pme_top_control.sv",
      "rtl/pme_top_density_mux.sv",
      "rtl/pme_top_force_write.sv",
      "rtl/pme_top_out_fifo.sv",
      "rtl/pme_top_return.sv",
      "rtl/pme_top_sequencer.sv",
      "rtl/pme_top_tag_fifo.sv",
      "rtl/pme_top.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=faces",
      "+test=cluster",
      "+test=backpressure",
      "+test=regport",
      "+test=reset",
      "+test=random +seed=3",
      "+test=force_scale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_slice/config.mk",
    "sdc": [
      "constraints/pme_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
