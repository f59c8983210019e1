{
  "top": "jacamar_dsra",
  "files": [
    "build/jacamar_dsra_eco1/src/rtl/dsra_pkg.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_band_sum.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_bitload_lane.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_capacity_engine.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_capacity_store.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_clock_gate.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_clock_mux.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_config_regs.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_credit_engine.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_grant_queue.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_ingress.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_mbist.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_port_register.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_queue_config.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_regfile_128x64.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_reset_sync.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_ring_node.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_run_control.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_sram_128x64.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_sram_256x128.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_sram_256x64.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_steering.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_sweep.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_sync2.sv",
    "build/jacamar_dsra_eco1/src/rtl/dsra_update_decoder.sv",
    "build/jacamar_dsra_eco1/src/rtl/jacamar_dsra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tb_jacamar_dsra",
    "files": [
      "build/jacamar_dsra_eco1/src/tb/dsra_model_pkg.sv",
      "build/jacamar_dsra_eco1/src/tb/dsra_plan_pkg.sv",
      "build/jacamar_dsra_eco1/src/tb/tb_jacamar_dsra.sv"
    ],
    "inc": [
      "build/jacamar_dsra_eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=resets,reset_offsets",
      "+test=errors",
      "+test=backpressure",
      "+test=windows,zero_length",
      "+test=switch",
      "+test=capacity",
      "+test=bist",
      "+test=bist_fault +bist_fault=fakeregfile_128x64",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/jacamar_dsra_eco1/src/tb/dsra_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
