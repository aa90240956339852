{
  "top": "sapajou_rfs",
  "files": [
    "rtl/common/rfs_pkg.sv",
    "rtl/common/rfs_clock_gate.sv",
    "rtl/common/rfs_sync.sv",
    "rtl/common/rfs_reset_sync.sv",
    "rtl/common/rfs_sram_64x256.sv",
    "rtl/common/rfs_sram_64x28.sv",
    "rtl/common/rfs_sram_256x256.sv",
    "rtl/common/rfs_sram_256x32.sv",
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
    "rtl/lane/rfs_window_track.sv",
    "rtl/top/rfs_apb_bridge.sv",
    "rtl/top/rfs_dispatch.sv",
    "rtl/top/rfs_invalidate.sv",
    "rtl/top/rfs_job_queue.sv",
    "rtl/top/rfs_l2.sv",
    "rtl/top/rfs_regs.sv",
    "rtl/top/rfs_reset_ctrl.sv",
    "rtl/top/rfs_warp_shear.sv",
    "rtl/top/sapajou_rfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sapajou_rfs_tb",
    "files": [
      "model/rfs_ref_pkg.sv",
      "tb/common/rfs_clock_reset.sv",
      "tb/top/rfs_top_tb_pkg.sv",
      "tb/top/rfs_axi_memory.sv",
      "tb/top/rfs_window_sink.sv",
      "tb/top/sapajou_rfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=planes",
      "+test=collision",
      "+test=cases",
      "+test=errors",
      "+test=invalidate",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stalls",
      "+test=model_counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rfs_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "rfs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/sapajou_rfs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}