{
  "top": "vis_tile",
  "files": [
    "build/saturate/rtl/common/vis_pkg.sv",
    "build/saturate/rtl/common/clock_gate.sv",
    "build/saturate/rtl/tile/tile_issue.sv",
    "build/saturate/rtl/tile/lane_regfile.sv",
    "build/saturate/rtl/tile/lane_alu.sv",
    "build/saturate/rtl/tile/tile_output.sv",
    "build/saturate/rtl/tile/vis_tile.sv"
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
    "top": "vis_tb",
    "files": [
      "build/saturate/rtl/common/clock_mux.sv",
      "build/saturate/rtl/common/sync_cell.sv",
      "build/saturate/rtl/top/hart_queue.sv",
      "build/saturate/rtl/top/config_regs.sv",
      "build/saturate/rtl/top/scoreboard.sv",
      "build/saturate/rtl/top/fusion_arbiter.sv",
      "build/saturate/rtl/top/result_unit.sv",
      "build/saturate/rtl/top/issue_spine.sv",
      "build/saturate/rtl/top/load_unit.sv",
      "build/saturate/rtl/top/store_unit.sv",
      "build/saturate/rtl/top/vis_cluster.sv",
      "build/saturate/model/vis_model.sv",
      "build/saturate/tb/vis_tb_pkg.sv",
      "build/saturate/tb/vis_tb.sv"
    ],
    "inc": [],
    "instance": "dut.tile_slot[0].u_tile",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lanes",
      "+test=reset",
      "+test=restart +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=rebase",
      "+test=disable",
      "+test=discard",
      "+test=backpressure",
      "+test=memory",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/saturate/model/vis_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vis_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
