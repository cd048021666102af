{
  "top": "pme_slice",
  "files": [
    "build/eco/src/rtl/pme_pkg.sv",
    "build/eco/src/rtl/pme_sram_256x64.sv",
    "build/eco/src/rtl/pme_sram_256x128.sv",
    "build/eco/src/rtl/pme_clock_gate.sv",
    "build/eco/src/rtl/pme_slice_bank.sv",
    "build/eco/src/rtl/pme_slice_lane.sv",
    "build/eco/src/rtl/pme_slice.sv"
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
      "build/eco/src/rtl/pme_reset_sync.sv",
      "build/eco/src/rtl/pme_front_gradient.sv",
      "build/eco/src/rtl/pme_front_particle.sv",
      "build/eco/src/rtl/pme_front.sv",
      "build/eco/src/rtl/pme_top_broadcast.sv",
      "build/eco/src/rtl/pme_top_control.sv",
      "build/eco/src/rtl/pme_top_density_mux.sv",
      "build/eco/src/rtl/pme_top_force_write.sv",
      "build/eco/src/rtl/pme_top_out_fifo.sv",
      "build/eco/src/rtl/pme_top_return.sv",
      "build/eco/src/rtl/pme_top_sequencer.sv",
      "build/eco/src/rtl/pme_top_tag_fifo.sv",
      "build/eco/src/rtl/pme_top.sv",
      "build/eco/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=faces +cases=build/eco/src/tests/cases",
      "+test=cluster +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=regport +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=random +seed=3 +cases=build/eco/src/tests/cases",
      "+test=force_scale +cases=build/eco/src/tests/cases",
      "+test=saturate +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pme_model.py",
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
