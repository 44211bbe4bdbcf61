{
  "top": "rxm_top",
  "files": [
    "rtl/rxm_pkg.sv",
    "rtl/rxm_sync.sv",
    "rtl/rxm_reset_sync.sv",
    "rtl/rxm_clock_gate.sv",
    "rtl/rxm_sram_256x128.sv",
    "rtl/rxm_sram_256x64.sv",
    "rtl/rxm_sram_256x256.sv",
    "rtl/rxm_crc32.sv",
    "rtl/rxm_ingress.sv",
    "rtl/rxm_delay.sv",
    "rtl/rxm_wildcard.sv",
    "rtl/rxm_match.sv",
    "rtl/rxm_command.sv",
    "rtl/rxm_tracker.sv",
    "rtl/rxm_unexpected.sv",
    "rtl/rxm_payload.sv",
    "rtl/rxm_event.sv",
    "rtl/rxm_regs.sv",
    "rtl/rxm_reg_bridge.sv",
    "rtl/rxm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxm_tb",
    "files": [
      "tb/sram/fakeram_256x128.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x256.sv",
      "model/rxm_model_pkg.sv",
      "tb/rxm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=findings",
      "+test=review",
      "+test=limits",
      "+test=errors",
      "+test=registers",
      "+test=unexpected_space",
      "+test=contention",
      "+test=register_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rxm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
