{
  "top": "sculptor_lane",
  "files": [
    "rtl/sculptor_pkg.sv",
    "rtl/sculptor_clock_gate.sv",
    "rtl/sculptor_lane_sram.sv",
    "rtl/sculptor_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sculptor_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/sculptor_sync.sv",
      "rtl/sculptor_reset_sync.sv",
      "rtl/sculptor_bank_sram.sv",
      "rtl/sculptor.sv",
      "tb/sculptor_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/sculptor_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/sculptor_lane.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
