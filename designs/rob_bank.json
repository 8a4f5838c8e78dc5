{
  "top": "rob_bank",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_64x64.sv",
    "rtl/rob_bank_freemap.sv",
    "rtl/rob_bank_entries.sv",
    "rtl/rob_bank_gather.sv",
    "rtl/rob_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_sram_32x46.sv",
      "rtl/rob_index_list.sv",
      "rtl/rob_dispatch.sv",
      "rtl/rob_retire.sv",
      "rtl/rob_completion.sv",
      "rtl/rob_flush.sv",
      "rtl/rob_occupancy.sv",
      "rtl/rob_config.sv",
      "rtl/rob_top.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=stalled",
      "+test=empty",
      "+test=flush",
      "+test=exception",
      "+test=caps",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=pool",
      "+test=config",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
