// Tile input registers and lane select

module tile_issue
  import vis_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [4*SLOT_W-1:0]                 slot_data,
  input  logic [3*LANES_PER_TILE-1:0]         lane_sel,
  input  logic [8*LANES_PER_TILE-1:0]         load_data,
  output logic                                local_rst_n,
  output logic [LANES_PER_TILE-1:0]           lane_valid,
  output logic [LANES_PER_TILE-1:0][4:0]      lane_op,
  output logic [LANES_PER_TILE-1:0]           lane_vx,
  output logic [LANES_PER_TILE-1:0]           lane_vm,
  output logic [LANES_PER_TILE-1:0][4:0]      lane_vd,
  output logic [LANES_PER_TILE-1:0][4:0]      lane_vs1,
  output logic [LANES_PER_TILE-1:0][4:0]      lane_vs2,
  output logic [LANES_PER_TILE-1:0][1:0]      lane_hart,
  output logic [LANES_PER_TILE-1:0][7:0]      lane_scalar,
  output logic [LANES_PER_TILE-1:0][7:0]      lane_load
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0][4:0] slot_op;
  logic [SLOTS-1:0] slot_vx;
  logic [SLOTS-1:0] slot_vm;
  logic [SLOTS-1:0][4:0] slot_vd;
  logic [SLOTS-1:0][4:0] slot_vs1;
  logic [SLOTS-1:0][4:0] slot_vs2;
  logic [SLOTS-1:0][1:0] slot_hart;
  logic [SLOTS-1:0][7:0] slot_scalar;
  logic [LANES_PER_TILE-1:0][1:0] select_slot;

  // Register reset at the pin
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Register grant slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_op[slot] <= slot_data[SLOT_W*slot + SLOT_OP +: 5];
      slot_vx[slot] <= slot_data[SLOT_W*slot + SLOT_VX];
      slot_vm[slot] <= slot_data[SLOT_W*slot + SLOT_VM];
      slot_vd[slot] <= slot_data[SLOT_W*slot + SLOT_VD +: 5];
      slot_vs1[slot] <= slot_data[SLOT_W*slot + SLOT_VS1 +: 5];
      slot_vs2[slot] <= slot_data[SLOT_W*slot + SLOT_VS2 +: 5];
      slot_hart[slot] <= slot_data[SLOT_W*slot + SLOT_HART +: 2];
      slot_scalar[slot] <= slot_data[SLOT_W*slot + SLOT_SCALAR +: 8];
    end
  end

  // Register lane selects
  // Bit 3j of lane_sel is the valid bit of lane j, and bits 3j+2 to 3j+1 name its slot.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      if (!local_rst_n)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= lane_sel[3*lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      select_slot[lane] <= lane_sel[3*lane + 1 +: 2];
    end
  end

  // Register load bytes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      lane_load[lane] <= load_data[8*lane +: 8];
    end
  end

  // Select each lane's slot
  always_comb begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      lane_op[lane] = slot_op[select_slot[lane]];
      lane_vx[lane] = slot_vx[select_slot[lane]];
      lane_vm[lane] = slot_vm[select_slot[lane]];
      lane_vd[lane] = slot_vd[select_slot[lane]];
      lane_vs1[lane] = slot_vs1[select_slot[lane]];
      lane_vs2[lane] = slot_vs2[select_slot[lane]];
      lane_hart[lane] = slot_hart[select_slot[lane]];
      lane_scalar[lane] = slot_scalar[select_slot[lane]];
    end
  end

endmodule
