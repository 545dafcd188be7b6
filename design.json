{
  "top": "ridgeback_fre",
  "files": [
    "rtl/fre_clock_gate.v",
    "rtl/fre_sync.v",
    "rtl/fre_clock_divider.v",
    "rtl/fre_axil_regs.v",
    "rtl/fre_park_ingress.v",
    "rtl/fre_park_unit.v",
    "rtl/fre_order_tracker.v",
    "rtl/fre_fault_reporter.v",
    "rtl/fre_replay_arbiter.v",
    "rtl/fre_sram_payload.v",
    "rtl/fre_sram_header.v",
    "rtl/fre_sram_link.v",
    "rtl/fre_bank_station.v",
    "rtl/fre_replay_egress.v",
    "rtl/ridgeback_fre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ridgeback_fre_tb",
    "files": [
      "tb/fre_reference.sv",
      "tb/ridgeback_fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=late_append",
      "+test=stall",
      "+test=resume_race",
      "+test=parked_rule",
      "+test=phase",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fre_reference.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ridgeback_fre.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
