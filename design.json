{
  "top": "amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sram_lb.sv",
    "rtl/amo_sram_od.sv",
    "rtl/amo_sram_lock.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_lane.sv",
    "rtl/amo_lock.sv",
    "rtl/amo_context.sv",
    "rtl/amo_ingress.sv",
    "rtl/amo_mem_port.sv",
    "rtl/amo_commit.sv",
    "rtl/amo_egress.sv",
    "rtl/amo_regs.sv",
    "rtl/amo_apb.sv",
    "rtl/amo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "amo_tb",
    "files": ["tb/amo_inject_pkg.sv", "tb/amo_model_pkg.sv", "tb/amo_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=opcodes",
      "+test=cas",
      "+test=contention",
      "+test=memory",
      "+test=errors",
      "+test=lock_parity",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seeds=2",
      "+test=handoff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/amo_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/amo_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
