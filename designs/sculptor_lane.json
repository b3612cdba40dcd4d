{
  "top": "sculptor_lane",
  "files": [
    "rtl/sculptor_pkg.sv",
    "rtl/sculptor_clock_gate.sv",
    "rtl/sculptor_lane_sram.sv",
    "rtl/sculptor_extract.sv",
    "rtl/sculptor_stager.sv",
    "rtl/sculptor_lane_staging.sv",
    "rtl/sculptor_pass_one.sv",
    "rtl/sculptor_lane_scales.sv",
    "rtl/sculptor_lane_store.sv",
    "rtl/sculptor_lane.sv"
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
    "sync": true
  },
  "bench": {
    "top": "sculptor_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/sculptor_sync.sv",
      "rtl/sculptor_reset_sync.sv",
      "rtl/sculptor_bank_sram.sv",
      "rtl/sculptor_apb_regs.sv",
      "rtl/sculptor_core_control.sv",
      "rtl/sculptor_gated_fifo.sv",
      "rtl/sculptor_distributor.sv",
      "rtl/sculptor_scale_merge.sv",
      "rtl/sculptor_scale_queue.sv",
      "rtl/sculptor_bank_writer.sv",
      "rtl/sculptor_feed.sv",
      "rtl/sculptor.sv",
      "tb/sculptor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all_a",
      "+test=all_b",
      "+test=r1",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=kinds",
      "+test=special",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sculptor_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/sculptor_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
