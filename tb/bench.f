rtl/common/vis_pkg.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/sync_cell.sv
rtl/tile/tile_issue.sv
rtl/tile/lane_regfile.sv
rtl/tile/lane_alu.sv
rtl/tile/tile_output.sv
rtl/tile/vis_tile.sv
rtl/top/hart_queue.sv
rtl/top/config_regs.sv
rtl/top/scoreboard.sv
rtl/top/fusion_arbiter.sv
rtl/top/result_unit.sv
rtl/top/issue_spine.sv
rtl/top/load_unit.sv
rtl/top/store_unit.sv
rtl/top/vis_cluster.sv
tb/cells/ICGx1_ASAP7_75t_L.v
model/vis_model.sv
tb/vis_tb_pkg.sv
tb/vis_tb.sv
