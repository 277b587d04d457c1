// Vector lane tile

module vis_tile
  import vis_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,
  input  logic [4*SLOT_W-1:0]           slot_data,
  input  logic [3*LANES_PER_TILE-1:0]   lane_sel,
  input  logic [8*LANES_PER_TILE-1:0]   load_data,
  output logic [8*LANES_PER_TILE-1:0]   out_data,
  output logic [LANES_PER_TILE-1:0]     out_valid
);

  logic local_rst_n;
  logic [LANES_PER_TILE-1:0] lane_valid;
  logic [LANES_PER_TILE-1:0][4:0] lane_op;
  logic [LANES_PER_TILE-1:0] lane_vx;
  logic [LANES_PER_TILE-1:0] lane_vm;
  logic [LANES_PER_TILE-1:0][4:0] lane_vd;
  logic [LANES_PER_TILE-1:0][4:0] lane_vs1;
  logic [LANES_PER_TILE-1:0][4:0] lane_vs2;
  logic [LANES_PER_TILE-1:0][1:0] lane_hart;
  logic [LANES_PER_TILE-1:0][7:0] lane_scalar;
  logic [LANES_PER_TILE-1:0][7:0] lane_load;
  logic [LANES_PER_TILE-1:0] lane_output;
  logic [LANES_PER_TILE-1:0][7:0] lane_result;

  // Tie chain outputs until the flow stitches them
  assign scan_out = '0;

  tile_issue issue (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_data  (slot_data),
    .lane_sel   (lane_sel),
    .load_data  (load_data),
    .local_rst_n(local_rst_n),
    .lane_valid (lane_valid),
    .lane_op    (lane_op),
    .lane_vx    (lane_vx),
    .lane_vm    (lane_vm),
    .lane_vd    (lane_vd),
    .lane_vs1   (lane_vs1),
    .lane_vs2   (lane_vs2),
    .lane_hart  (lane_hart),
    .lane_scalar(lane_scalar),
    .lane_load  (lane_load)
  );

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : gen_lane
    logic [7:0] read_data_a;
    logic [7:0] read_data_b;
    logic [7:0] read_data_c;
    logic mask_bit;
    logic write_enable;
    logic [6:0] write_address;

    lane_regfile regfile (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_address_a({lane_hart[lane], lane_vs2[lane]}),
      .read_address_b({lane_hart[lane], lane_vs1[lane]}),
      .read_address_c({lane_hart[lane], lane_vd[lane]}),
      .mask_hart     (lane_hart[lane]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (lane_result[lane]),
      .read_data_a   (read_data_a),
      .read_data_b   (read_data_b),
      .read_data_c   (read_data_c),
      .mask_bit      (mask_bit)
    );

    lane_alu alu (
      .clk          (clk),
      .rst_n        (local_rst_n),
      .valid        (lane_valid[lane]),
      .op           (lane_op[lane]),
      .vx           (lane_vx[lane]),
      .vm           (lane_vm[lane]),
      .hart         (lane_hart[lane]),
      .vd           (lane_vd[lane]),
      .scalar       (lane_scalar[lane]),
      .read_data_a  (read_data_a),
      .read_data_b  (read_data_b),
      .read_data_c  (read_data_c),
      .mask_bit     (mask_bit),
      .load_byte    (lane_load[lane]),
      .write_enable (write_enable),
      .write_address(write_address),
      .result       (lane_result[lane]),
      .output_enable(lane_output[lane])
    );
  end

  tile_output outputs (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .lane_enable(lane_output),
    .lane_result(lane_result),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

endmodule
