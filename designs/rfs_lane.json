{
  "top": "rfs_lane",
  "files": [
    "rtl/common/rfs_pkg.sv",
    "rtl/common/rfs_clock_gate.sv",
    "rtl/common/rfs_sram_64x256.sv",
    "rtl/common/rfs_sram_64x28.sv",
    "rtl/lane/rfs_desc_queue.sv",
    "rtl/lane/rfs_footprint.sv",
    "rtl/lane/rfs_footprint_axis.sv",
    "rtl/lane/rfs_footprint_stepper.sv",
    "rtl/lane/rfs_l1_bank.sv",
    "rtl/lane/rfs_lane.sv",
    "rtl/lane/rfs_lookup_issue.sv",
    "rtl/lane/rfs_miss_table.sv",
    "rtl/lane/rfs_prefetch.sv",
    "rtl/lane/rfs_window_buffer.sv",
    "rtl/lane/rfs_window_out.sv",
    "rtl/lane/rfs_window_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfs_lane_tb",
    "files": [
      "model/rfs_ref_pkg.sv",
      "tb/lane/rfs_lane_tb_pkg.sv",
      "tb/lane/rfs_lane_l2.sv",
      "tb/lane/rfs_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hit",
      "+test=miss +seed=1",
      "+test=collide",
      "+test=block64",
      "+test=stride",
      "+test=error",
      "+test=invalid",
      "+test=edges",
      "+test=invalidate",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rfs_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rfs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_cycles_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}