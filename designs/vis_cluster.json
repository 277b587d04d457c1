{
  "top": "vis_cluster",
  "files": [
    "rtl/common/vis_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_cell.sv",
    "rtl/tile/tile_issue.sv",
    "rtl/tile/lane_regfile.sv",
    "rtl/tile/lane_alu.sv",
    "rtl/tile/tile_output.sv",
    "rtl/tile/vis_tile.sv",
    "rtl/top/hart_queue.sv",
    "rtl/top/config_regs.sv",
    "rtl/top/scoreboard.sv",
    "rtl/top/fusion_arbiter.sv",
    "rtl/top/result_unit.sv",
    "rtl/top/issue_spine.sv",
    "rtl/top/load_unit.sv",
    "rtl/top/store_unit.sv",
    "rtl/top/vis_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
  "bench": {
    "top": "vis_tb",
    "files": [
      "model/vis_model.sv",
      "tb/vis_tb_pkg.sv",
      "tb/vis_tb.sv"
    ],
    "inc": [],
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
  "model": "model/vis_model.sv",
  "macros": [
    "vis_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vis_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
