{
  "top": "pme_top",
  "files": [
    "build/metal/src/rtl/pme_pkg.sv",
    "build/metal/src/rtl/pme_sram_256x64.sv",
    "build/metal/src/rtl/pme_sram_256x128.sv",
    "build/metal/src/rtl/pme_clock_gate.sv",
    "build/metal/src/rtl/pme_reset_sync.sv",
    "build/metal/src/rtl/pme_front_gradient.sv",
    "build/metal/src/rtl/pme_front_particle.sv",
    "build/metal/src/rtl/pme_front.sv",
    "build/metal/src/rtl/pme_slice_bank.sv",
    "build/metal/src/rtl/pme_slice_lane.sv",
    "build/metal/src/rtl/pme_slice.sv",
    "build/metal/src/rtl/pme_top_broadcast.sv",
    "build/metal/src/rtl/pme_top_control.sv",
    "build/metal/src/rtl/pme_top_density_mux.sv",
    "build/metal/src/rtl/pme_top_force_write.sv",
    "build/metal/src/rtl/pme_top_out_fifo.sv",
    "build/metal/src/rtl/pme_top_return.sv",
    "build/metal/src/rtl/pme_top_sequencer.sv",
    "build/metal/src/rtl/pme_top_tag_fifo.sv",
    "build/metal/src/rtl/pme_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "pme_tb",
    "files": [
      "build/eco/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=faces +cases=build/metal/src/tests/cases",
      "+test=cluster +cases=build/metal/src/tests/cases",
      "+test=backpressure +cases=build/metal/src/tests/cases",
      "+test=regport +cases=build/metal/src/tests/cases",
      "+test=reset +cases=build/metal/src/tests/cases",
      "+test=random +seed=3 +cases=build/metal/src/tests/cases",
      "+test=force_scale +cases=build/metal/src/tests/cases",
      "+test=saturate +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "pme_slice",
    "pme_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top/config.mk",
    "sdc": [
      "constraints/pme_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
