// Spine register banks

module issue_spine
  import vis_pkg::*;
(
  input  logic                             clk,
  input  logic                             west_rst_n,
  input  logic                             scan_en,
  input  logic [4*SLOT_W-1:0]              slot_data,
  input  logic [3*LANES-1:0]               lane_sel,
  input  logic [HARTS-1:0]                 load_grant,
  input  logic                             store_valid,
  input  logic                             store_scalar,
  input  logic [1:0]                       store_hart,
  input  logic [RSP_INDEX_W-1:0]           store_index,
  input  logic [8*LANES-1:0]               load_data,
  input  logic [8*LANES-1:0]               tile_out_data,
  input  logic [LANES-1:0]                 tile_out_valid,
  output logic [TILES-1:0]                 tile_rst_n,
  output logic [COLUMNS-1:0][4*SLOT_W-1:0] column_slot_data,
  output logic [3*LANES-1:0]               tile_lane_sel,
  output logic [8*LANES-1:0]               tile_load_data,
  output logic [8*LANES-1:0]               return_data,
  output logic [LANES-1:0]                 return_valid,
  output logic                             east_rst_n,
  output logic [LANES-1:0][1:0]            east_lane_slot,
  output logic [HARTS-1:0]                 east_load_grant,
  output logic                             east_store_valid,
  output logic                             east_store_scalar,
  output logic [1:0]                       east_store_hart,
  output logic [RSP_INDEX_W-1:0]           east_store_index
);

  localparam int TILE_LANES = LANES_PER_TILE;

  logic lane_slot_clk;

  // Column c feeds tile c below the spine and tile c + 4 above it
  for (genvar column = 0; column < COLUMNS; column++) begin : column_bank
    localparam int BOTTOM = column * TILE_LANES;
    localparam int TOP = (column + COLUMNS) * TILE_LANES;

    logic                          column_rst_n;
    logic [HARTS-1:0]              slot_valid;
    logic [HARTS-1:0][SLOT_W-2:0]  slot_body;
    logic [TILE_LANES-1:0]         bottom_valid;
    logic [TILE_LANES-1:0]         top_valid;
    logic [TILE_LANES-1:0][1:0]    bottom_slot;
    logic [TILE_LANES-1:0][1:0]    top_slot;

    // Stage the reset
    always_ff @(posedge clk) begin
      column_rst_n <= west_rst_n;
    end

    assign tile_rst_n[column] = column_rst_n;
    assign tile_rst_n[column + COLUMNS] = column_rst_n;

    // Register the slots at edge 1
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < HARTS; slot++) begin
        if (!column_rst_n) begin
          slot_valid[slot] <= 1'b0;
        end else begin
          slot_valid[slot] <= slot_data[SLOT_W*slot + SLOT_VALID];
        end
      end
    end

    for (genvar slot = 0; slot < HARTS; slot++) begin : slot_layout
      logic body_clk;

      clock_gate u_body_gate (
        .clk        (clk),
        .enable     (slot_data[SLOT_W*slot + SLOT_VALID]),
        .test_enable(scan_en),
        .gated_clk  (body_clk)
      );

      always_ff @(posedge body_clk) begin
        slot_body[slot] <= slot_data[SLOT_W*slot + 1 +: SLOT_W-1];
      end

      assign column_slot_data[column][SLOT_W*slot +: SLOT_W] = {slot_body[slot], slot_valid[slot]};
    end

    // Register the lane selects at edge 1
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        if (!column_rst_n) begin
          bottom_valid[lane] <= 1'b0;
          top_valid[lane] <= 1'b0;
        end else begin
          bottom_valid[lane] <= lane_sel[3*(BOTTOM+lane)];
          top_valid[lane] <= lane_sel[3*(TOP+lane)];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        bottom_slot[lane] <= lane_sel[3*(BOTTOM+lane)+1 +: 2];
        top_slot[lane] <= lane_sel[3*(TOP+lane)+1 +: 2];
      end
    end

    for (genvar lane = 0; lane < TILE_LANES; lane++) begin : lane_select
      assign tile_lane_sel[3*(BOTTOM+lane) +: 3] = {bottom_slot[lane], bottom_valid[lane]};
      assign tile_lane_sel[3*(TOP+lane) +: 3] = {top_slot[lane], top_valid[lane]};
    end

    // Register load bytes at edge 3
    always_ff @(posedge clk) begin
      tile_load_data[8*BOTTOM +: 8*TILE_LANES] <= load_data[8*BOTTOM +: 8*TILE_LANES];
      tile_load_data[8*TOP +: 8*TILE_LANES] <= load_data[8*TOP +: 8*TILE_LANES];
    end

    // Register returned bytes at edge 7
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        return_valid[BOTTOM +: TILE_LANES] <= '0;
        return_valid[TOP +: TILE_LANES] <= '0;
      end else begin
        return_valid[BOTTOM +: TILE_LANES] <= tile_out_valid[BOTTOM +: TILE_LANES];
        return_valid[TOP +: TILE_LANES] <= tile_out_valid[TOP +: TILE_LANES];
      end
    end

    always_ff @(posedge clk) begin
      return_data[8*BOTTOM +: 8*TILE_LANES] <= tile_out_data[8*BOTTOM +: 8*TILE_LANES];
      return_data[8*TOP +: 8*TILE_LANES] <= tile_out_data[8*TOP +: 8*TILE_LANES];
    end
  end

  // East bank at edge 1
  always_ff @(posedge clk) begin
    east_rst_n <= west_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      east_load_grant <= '0;
      east_store_valid <= 1'b0;
    end else begin
      east_load_grant <= load_grant;
      east_store_valid <= store_valid;
    end
  end

  clock_gate u_lane_slot_gate (
    .clk        (clk),
    .enable     (|load_grant),
    .test_enable(scan_en),
    .gated_clk  (lane_slot_clk)
  );

  always_ff @(posedge lane_slot_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      east_lane_slot[lane] <= lane_sel[3*lane+1 +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      east_store_scalar <= store_scalar;
      east_store_hart <= store_hart;
      east_store_index <= store_index;
    end
  end

endmodule
