{
  "top": "jacamar_dsra",
  "files": [
    "rtl/dsra_pkg.sv",
    "rtl/dsra_band_sum.sv",
    "rtl/dsra_bitload_lane.sv",
    "rtl/dsra_capacity_engine.sv",
    "rtl/dsra_capacity_store.sv",
    "rtl/dsra_clock_gate.sv",
    "rtl/dsra_clock_mux.sv",
    "rtl/dsra_config_regs.sv",
    "rtl/dsra_credit_engine.sv",
    "rtl/dsra_grant_queue.sv",
    "rtl/dsra_ingress.sv",
    "rtl/dsra_mbist.sv",
    "rtl/dsra_port_register.sv",
    "rtl/dsra_queue_config.sv",
    "rtl/dsra_regfile_128x64.sv",
    "rtl/dsra_reset_sync.sv",
    "rtl/dsra_ring_node.sv",
    "rtl/dsra_run_control.sv",
    "rtl/dsra_sram_128x64.sv",
    "rtl/dsra_sram_256x128.sv",
    "rtl/dsra_sram_256x64.sv",
    "rtl/dsra_steering.sv",
    "rtl/dsra_sweep.sv",
    "rtl/dsra_sync2.sv",
    "rtl/dsra_update_decoder.sv",
    "rtl/jacamar_dsra.sv"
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
      "tb/dsra_model_pkg.sv",
      "tb/dsra_plan_pkg.sv",
      "tb/tb_jacamar_dsra.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=windows",
      "+test=switch",
      "+test=capacity",
      "+test=bist",
      "+test=bist_fault +bist_fault=fakeregfile_128x64",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dsra_model_pkg.sv",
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
