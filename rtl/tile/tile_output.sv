// Tile output register

module tile_output
  import vis_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES_PER_TILE-1:0]      lane_enable,
  input  logic [LANES_PER_TILE-1:0][7:0] lane_result,
  output logic [8*LANES_PER_TILE-1:0]    out_data,
  output logic [LANES_PER_TILE-1:0]      out_valid
);

  // Register output valids
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= lane_enable;
  end

  // Register output bytes
  // Clear the byte of an idle lane, so the return wires stay still outside stores.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      out_data[8*lane +: 8] <= lane_enable[lane] ? lane_result[lane] : 8'd0;
    end
  end

endmodule
