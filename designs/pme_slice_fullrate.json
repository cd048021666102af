{
  "top": "pme_slice",
  "files": [
    "rtl/fullrate/pme_pkg.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/1300/pme_slice_bank.sv",
    "rtl/1300/pme_slice_lane.sv",
    "rtl/1300/pme_slice_prefix_adder.sv",
    "rtl/1300/pme_slice.sv"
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
      "rtl/1300/pme_front_particle.sv",
      "rtl/pme_front.sv",
      "rtl/1300/pme_top_broadcast.sv",
      "rtl/1300/pme_top_control.sv",
      "rtl/1300/pme_top_density_mux.sv",
      "rtl/pme_top_force_write.sv",
      "rtl/1300/pme_top_out_fifo.sv",
      "rtl/1300/pme_top_return.sv",
      "rtl/pme_top_sequencer.sv",
      "rtl/pme_top_tag_fifo.sv",
      "rtl/1300/pme_top_particle_pins.sv",
      "rtl/1300/pme_top.sv",
      "build/fullrate/src/tb_without_loads/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fullrate/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +cases=build/fullrate/src/tests/cases",
      "+test=faces +cases=build/fullrate/src/tests/cases",
      "+test=cluster +cases=build/fullrate/src/tests/cases",
      "+test=backpressure +cases=build/fullrate/src/tests/cases",
      "+test=regport +cases=build/fullrate/src/tests/cases",
      "+test=reset +cases=build/fullrate/src/tests/cases",
      "+test=random +seed=3 +cases=build/fullrate/src/tests/cases",
      "+test=force_scale +cases=build/fullrate/src/tests/cases",
      "+test=saturate +cases=build/fullrate/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fullrate/src/model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fullrate/pme_slice/config.mk",
    "sdc": [
      "constraints/fullrate/pme_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
