// Vector issue and lane cluster

module vis_cluster
  import vis_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,
  input  logic                  cmd0_valid,
  input  logic [CMD_W-1:0]      cmd0_data,
  output logic                  cmd0_ready,
  input  logic                  cmd1_valid,
  input  logic [CMD_W-1:0]      cmd1_data,
  output logic                  cmd1_ready,
  input  logic                  cmd2_valid,
  input  logic [CMD_W-1:0]      cmd2_data,
  output logic                  cmd2_ready,
  input  logic                  cmd3_valid,
  input  logic [CMD_W-1:0]      cmd3_data,
  output logic                  cmd3_ready,
  output logic                  rsp0_valid,
  output logic [RSP_W-1:0]      rsp0_data,
  input  logic                  rsp0_ready,
  output logic                  rsp1_valid,
  output logic [RSP_W-1:0]      rsp1_data,
  input  logic                  rsp1_ready,
  output logic                  rsp2_valid,
  output logic [RSP_W-1:0]      rsp2_data,
  input  logic                  rsp2_ready,
  output logic                  rsp3_valid,
  output logic [RSP_W-1:0]      rsp3_data,
  input  logic                  rsp3_ready,
  input  logic                  mem_ld_valid,
  input  logic [MEM_W-1:0]      mem_ld_data,
  input  logic [1:0]            mem_ld_hart,
  output logic [HARTS-1:0]      mem_ld_ready,
  output logic                  mem_st_valid,
  output logic [MEM_W-1:0]      mem_st_data,
  output logic [1:0]            mem_st_hart,
  output logic [MEM_W/8-1:0]    mem_st_strb,
  input  logic                  mem_st_ready
);

  logic                              core_clk;
  logic                              sync_rst_n;
  logic                              west_rst_n;
  logic                              east_rst_n;
  logic                              east_port_rst_n;
  logic [TILES-1:0]                  tile_rst_n;

  logic [HARTS-1:0]                  cmd_valid;
  logic [HARTS-1:0][CMD_W-1:0]       cmd_data;
  logic [HARTS-1:0]                  cmd_ready;
  logic [HARTS-1:0]                  rsp_valid;
  logic [HARTS-1:0][RSP_W-1:0]       rsp_data;
  logic [HARTS-1:0]                  rsp_ready;

  logic [HARTS-1:0]                  head_valid;
  queue_entry_t [HARTS-1:0]          head;
  logic [HARTS-1:0][LANES-1:0]       head_mask;
  logic [HARTS-1:0]                  registers_clear;
  logic [HARTS-1:0]                  grant;
  logic [HARTS-1:0]                  pop;
  logic [HARTS-1:0]                  reserve_done;
  logic [HARTS-1:0]                  reserve_lanes;
  logic [HARTS-1:0][1:0]             reserve_kind;
  logic [HARTS-1:0][9:0]             reserve_value;
  logic [HARTS-1:0]                  slot_free;
  logic [HARTS-1:0][RSP_INDEX_W-1:0] write_index;

  logic [HARTS-1:0][LANE_BITS-1:0]   base;
  logic [HARTS-1:0][3:0]             weight;
  logic [HARTS-1:0]                  enable;
  logic [HARTS-1:0]                  block;
  logic [HARTS-1:0]                  rebase;
  logic                              config_done;
  logic [7:0]                        config_value;
  logic                              config_params;
  logic                              request_valid;
  logic [1:0]                        request_hart;
  logic [LANE_BITS-1:0]              request_base;

  logic [4*SLOT_W-1:0]               slot_data;
  logic [3*LANES-1:0]                lane_sel;
  logic [HARTS-1:0]                  load_grant;
  logic                              store_valid;
  logic                              store_scalar;
  logic [1:0]                        store_hart;
  logic [RSP_INDEX_W-1:0]            store_index;

  logic [COLUMNS-1:0][4*SLOT_W-1:0]  column_slot_data;
  logic [3*LANES-1:0]                tile_lane_sel;
  logic [8*LANES-1:0]                tile_load_data;
  logic [8*LANES-1:0]                tile_out_data;
  logic [LANES-1:0]                  tile_out_valid;
  logic [8*LANES-1:0]                return_data;
  logic [LANES-1:0]                  return_valid;
  logic [LANES-1:0][1:0]             east_lane_slot;
  logic [HARTS-1:0]                  east_load_grant;
  logic                              east_store_valid;
  logic                              east_store_scalar;
  logic [1:0]                        east_store_hart;
  logic [RSP_INDEX_W-1:0]            east_store_index;

  logic [8*LANES-1:0]                load_data;
  logic [HARTS-1:0]                  arrival;
  logic                              rebase_ack;
  logic [HARTS-1:0][LANE_BITS-1:0]   east_base;
  logic                              store_done_valid;
  logic [1:0]                        store_done_hart;
  logic [RSP_INDEX_W-1:0]            store_done_index;
  logic                              scalar_valid;
  logic [1:0]                        scalar_hart;
  logic [RSP_INDEX_W-1:0]            scalar_index;
  logic [7:0]                        scalar_data;

  // Select the clock at the pin
  clock_mux u_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  // Synchronize and stage the reset
  // Port flops take the reset one stage ahead of the west reset register, so every ready and
  // valid output is 0 from the first cycle of the internal reset. The east port flops leave
  // reset one edge later than the west ones, together with the east units behind them.
  sync_cell u_reset_sync (
    .clk(core_clk),
    .d  (rst_n),
    .q  (sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    west_rst_n <= sync_rst_n;
  end

  assign east_port_rst_n = sync_rst_n && west_rst_n;

  // Gather the core links
  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_data = {cmd3_data, cmd2_data, cmd1_data, cmd0_data};
  assign cmd0_ready = cmd_ready[0];
  assign cmd1_ready = cmd_ready[1];
  assign cmd2_ready = cmd_ready[2];
  assign cmd3_ready = cmd_ready[3];
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];
  assign rsp2_data = rsp_data[2];
  assign rsp3_data = rsp_data[3];
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  // West column
  for (genvar hart = 0; hart < HARTS; hart++) begin : hart_issue
    hart_queue #(
      .HART(hart)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (west_rst_n),
      .port_rst_n(sync_rst_n),
      .scan_en   (scan_en),
      .cmd_valid (cmd_valid[hart]),
      .cmd_data  (cmd_data[hart]),
      .cmd_ready (cmd_ready[hart]),
      .base      (base[hart]),
      .rebase    (rebase[hart]),
      .pop       (pop[hart]),
      .head_valid(head_valid[hart]),
      .head      (head[hart]),
      .head_mask (head_mask[hart])
    );

    scoreboard u_scoreboard (
      .clk      (core_clk),
      .rst_n    (west_rst_n),
      .grant    (grant[hart]),
      .reads_vs1(head[hart].reads_vs1),
      .reads_vs2(head[hart].reads_vs2),
      .reads_vd (head[hart].reads_vd),
      .reads_v0 (head[hart].reads_v0),
      .writes_vd(head[hart].writes_vd),
      .vd       (head[hart].vd),
      .vs1      (head[hart].vs1),
      .vs2      (head[hart].vs2),
      .clear    (registers_clear[hart])
    );
  end

  config_regs u_config (
    .clk          (core_clk),
    .rst_n        (west_rst_n),
    .head_valid   (head_valid[0]),
    .head_write   (head[0].config_write),
    .head_read    (head[0].config_read),
    .head_addr    (head[0].addr),
    .head_value   (head[0].scalar[CFG_VALUE_W-1:0]),
    .slot_free    (slot_free[0]),
    .rebase_ack   (rebase_ack),
    .base         (base),
    .weight       (weight),
    .enable       (enable),
    .block        (block),
    .rebase       (rebase),
    .done         (config_done),
    .read_value   (config_value),
    .read_params  (config_params),
    .request_valid(request_valid),
    .request_hart (request_hart),
    .request_base (request_base)
  );

  fusion_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head            (head),
    .head_mask       (head_mask),
    .registers_clear (registers_clear),
    .enable          (enable),
    .block           (block),
    .weight          (weight),
    .slot_free       (slot_free),
    .write_index     (write_index),
    .config_done     (config_done),
    .config_value    (config_value),
    .config_params   (config_params),
    .arrival         (arrival),
    .store_done_valid(store_done_valid),
    .scalar_valid    (scalar_valid),
    .grant           (grant),
    .pop             (pop),
    .reserve_done    (reserve_done),
    .reserve_lanes   (reserve_lanes),
    .reserve_kind    (reserve_kind),
    .reserve_value   (reserve_value),
    .slot_data       (slot_data),
    .lane_sel        (lane_sel),
    .load_grant      (load_grant),
    .store_valid     (store_valid),
    .store_scalar    (store_scalar),
    .store_hart      (store_hart),
    .store_index     (store_index)
  );

  result_unit u_result (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .port_rst_n      (sync_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .reserve         (pop),
    .reserve_done    (reserve_done),
    .reserve_lanes   (reserve_lanes),
    .reserve_kind    (reserve_kind),
    .reserve_value   (reserve_value),
    .store_done_valid(store_done_valid),
    .store_done_hart (store_done_hart),
    .store_done_index(store_done_index),
    .scalar_valid    (scalar_valid),
    .scalar_hart     (scalar_hart),
    .scalar_index    (scalar_index),
    .scalar_data     (scalar_data),
    .slot_free       (slot_free),
    .write_index     (write_index),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready)
  );

  // Spine
  issue_spine u_spine (
    .clk              (core_clk),
    .west_rst_n       (west_rst_n),
    .scan_en          (scan_en),
    .slot_data        (slot_data),
    .lane_sel         (lane_sel),
    .load_grant       (load_grant),
    .store_valid      (store_valid),
    .store_scalar     (store_scalar),
    .store_hart       (store_hart),
    .store_index      (store_index),
    .load_data        (load_data),
    .tile_out_data    (tile_out_data),
    .tile_out_valid   (tile_out_valid),
    .tile_rst_n       (tile_rst_n),
    .column_slot_data (column_slot_data),
    .tile_lane_sel    (tile_lane_sel),
    .tile_load_data   (tile_load_data),
    .return_data      (return_data),
    .return_valid     (return_valid),
    .east_rst_n       (east_rst_n),
    .east_lane_slot   (east_lane_slot),
    .east_load_grant  (east_load_grant),
    .east_store_valid (east_store_valid),
    .east_store_scalar(east_store_scalar),
    .east_store_hart  (east_store_hart),
    .east_store_index (east_store_index)
  );

  // Lane tiles
  for (genvar tile = 0; tile < TILES; tile++) begin : tile_slot
    localparam int FIRST_LANE = tile * LANES_PER_TILE;

    vis_tile u_tile (
      .clk      (core_clk),
      .rst_n    (tile_rst_n[tile]),
      .scan_en  (scan_en),
      .scan_in  (scan_in[tile*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out (scan_out[tile*TILE_CHAINS +: TILE_CHAINS]),
      .slot_data(column_slot_data[tile % COLUMNS]),
      .lane_sel (tile_lane_sel[3*FIRST_LANE +: 3*LANES_PER_TILE]),
      .load_data(tile_load_data[8*FIRST_LANE +: 8*LANES_PER_TILE]),
      .out_data (tile_out_data[8*FIRST_LANE +: 8*LANES_PER_TILE]),
      .out_valid(tile_out_valid[FIRST_LANE +: LANES_PER_TILE])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // East column
  load_unit u_load (
    .clk          (core_clk),
    .rst_n        (east_rst_n),
    .port_rst_n   (east_port_rst_n),
    .scan_en      (scan_en),
    .mem_ld_valid (mem_ld_valid),
    .mem_ld_data  (mem_ld_data),
    .mem_ld_hart  (mem_ld_hart),
    .mem_ld_ready (mem_ld_ready),
    .lane_slot    (east_lane_slot),
    .load_grant   (east_load_grant),
    .request_valid(request_valid),
    .request_hart (request_hart),
    .request_base (request_base),
    .load_data    (load_data),
    .arrival      (arrival),
    .rebase_ack   (rebase_ack),
    .base         (east_base)
  );

  store_unit u_store (
    .clk         (core_clk),
    .rst_n       (east_rst_n),
    .port_rst_n  (east_port_rst_n),
    .scan_en     (scan_en),
    .op_valid    (east_store_valid),
    .op_scalar   (east_store_scalar),
    .op_hart     (east_store_hart),
    .op_index    (east_store_index),
    .return_data (return_data),
    .return_valid(return_valid),
    .base        (east_base),
    .mem_st_valid(mem_st_valid),
    .mem_st_data (mem_st_data),
    .mem_st_hart (mem_st_hart),
    .mem_st_strb (mem_st_strb),
    .mem_st_ready(mem_st_ready),
    .done_valid  (store_done_valid),
    .done_hart   (store_done_hart),
    .done_index  (store_done_index),
    .scalar_valid(scalar_valid),
    .scalar_hart (scalar_hart),
    .scalar_index(scalar_index),
    .scalar_data (scalar_data)
  );

endmodule
