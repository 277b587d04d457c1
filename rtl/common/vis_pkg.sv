// Cluster parameters and encodings

package vis_pkg;

  // Sizing
  localparam int LANES_PER_TILE = 4;
  localparam int TILES = 8;
  localparam int HARTS = 4;
  localparam int LANES = 8 * LANES_PER_TILE;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int VLEN = 8 * LANES;
  localparam int BEATS = (VLEN > 128) ? VLEN / 128 : 1;
  localparam int BEAT_BYTES = (VLEN > 128) ? 16 : LANES;

  // Scan chains, one per 350 flops at most
  localparam int TILE_CHAINS = (LANES_PER_TILE == 4) ? 14 : (LANES_PER_TILE == 2) ? 8 : 4;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;

  // Links
  localparam int CMD_W = 80;
  localparam int RSP_W = 33;
  localparam int MEM_W = 128;
  localparam int RSP_DEPTH = 12;

  // Packet kinds
  localparam logic [1:0] KIND_VECTOR = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Operations
  localparam logic [4:0] OP_VADD = 5'd0;
  localparam logic [4:0] OP_VSUB = 5'd1;
  localparam logic [4:0] OP_VRSUB = 5'd2;
  localparam logic [4:0] OP_VAND = 5'd3;
  localparam logic [4:0] OP_VOR = 5'd4;
  localparam logic [4:0] OP_VXOR = 5'd5;
  localparam logic [4:0] OP_VSLL = 5'd6;
  localparam logic [4:0] OP_VSRL = 5'd7;
  localparam logic [4:0] OP_VSRA = 5'd8;
  localparam logic [4:0] OP_VMSEQ = 5'd9;
  localparam logic [4:0] OP_VMSNE = 5'd10;
  localparam logic [4:0] OP_VMSLTU = 5'd11;
  localparam logic [4:0] OP_VMSLT = 5'd12;
  localparam logic [4:0] OP_VMSLEU = 5'd13;
  localparam logic [4:0] OP_VMSLE = 5'd14;
  localparam logic [4:0] OP_VMSGTU = 5'd15;
  localparam logic [4:0] OP_VMSGT = 5'd16;
  localparam logic [4:0] OP_VMUL = 5'd17;
  localparam logic [4:0] OP_VMACC = 5'd18;
  localparam logic [4:0] OP_VNMSAC = 5'd19;
  localparam logic [4:0] OP_VMV_V = 5'd20;
  localparam logic [4:0] OP_VMV_X_S = 5'd21;
  localparam logic [4:0] OP_VLE8 = 5'd22;
  localparam logic [4:0] OP_VSE8 = 5'd23;
  localparam logic [4:0] OP_VSADDU = 5'd24;
  localparam logic [4:0] OP_VSADD = 5'd25;
  localparam logic [4:0] OP_VSSUBU = 5'd26;
  localparam logic [4:0] OP_VSSUB = 5'd27;

  // Grant slot toward the tiles
  localparam int SLOT_W = 34;
  localparam int SLOT_VALID = 0;
  localparam int SLOT_OP = 1;
  localparam int SLOT_VX = 6;
  localparam int SLOT_VM = 7;
  localparam int SLOT_VD = 8;
  localparam int SLOT_VS1 = 13;
  localparam int SLOT_VS2 = 18;
  localparam int SLOT_HART = 23;
  localparam int SLOT_SCALAR = 25;

  // Configuration addresses
  localparam logic [7:0] CFG_BASE = 8'h00;
  localparam logic [7:0] CFG_WEIGHT = 8'h04;
  localparam logic [7:0] CFG_ENABLE = 8'h08;
  localparam logic [7:0] CFG_PARAMS = 8'h09;

  // Command packet fields
  localparam int CMD_KIND = 78;
  localparam int CMD_OP = 73;
  localparam int CMD_VX = 72;
  localparam int CMD_VM = 71;
  localparam int CMD_VD = 66;
  localparam int CMD_VS1 = 61;
  localparam int CMD_VS2 = 56;
  localparam int CMD_VL = 48;
  localparam int CMD_ADDR = 40;
  localparam int CMD_TAG = 32;
  localparam int CMD_SCALAR = 0;

  // Top queues, buffers and placement
  localparam int VECTOR_REGISTERS = 32;
  localparam int COLUMNS = TILES / 2;
  localparam int SKID_DEPTH = 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int STORE_DEPTH = 4;
  localparam int RSP_INDEX_W = $clog2(RSP_DEPTH);
  localparam int BEAT_INDEX_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int CFG_VALUE_W = (LANE_BITS > 4) ? LANE_BITS : 4;

  // Response buffer entry kinds
  localparam logic [1:0] RESULT_COMPLETION = 2'd0;
  localparam logic [1:0] RESULT_SIGNED = 2'd1;
  localparam logic [1:0] RESULT_UNSIGNED = 2'd2;
  localparam logic [1:0] RESULT_PARAMS = 2'd3;

  // Pre-decoded command in a hart queue
  typedef struct packed {
    logic vector;
    logic config_write;
    logic config_read;
    logic error;
    logic load;
    logic store;
    logic move;
    logic reads_vs1;
    logic reads_vs2;
    logic reads_vd;
    logic reads_v0;
    logic writes_vd;
    logic [4:0] op;
    logic vx;
    logic vm;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [7:0] scalar;
    logic [7:0] tag;
    logic [7:0] addr;
    logic [LANE_BITS:0] count;
  } queue_entry_t;

endpackage
