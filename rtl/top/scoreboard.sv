// Pending register writes of one hart

module scoreboard
  import vis_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       grant,
  input  logic       reads_vs1,
  input  logic       reads_vs2,
  input  logic       reads_vd,
  input  logic       reads_v0,
  input  logic       writes_vd,
  input  logic [4:0] vd,
  input  logic [4:0] vs1,
  input  logic [4:0] vs2,
  output logic       clear
);

  // A bit set at grant edge p reads as clear from edge p + 3, so a dependent is granted
  // at edge p + 4 and reads at edge p + 7, after the write at edge p + 6
  localparam int PENDING_EDGES = 3;

  logic [VECTOR_REGISTERS-1:0] pending;
  logic [VECTOR_REGISTERS-1:0] set_bits;
  logic [VECTOR_REGISTERS-1:0] clear_bits;
  logic [PENDING_EDGES-1:0]    delay_valid;
  logic [4:0]                  delay_register [PENDING_EDGES];
  logic                        set;

  assign set = grant && writes_vd;

  // Decode set and clear
  // The head's bit is decoded ahead of the grant, which then gates it last
  always_comb begin
    set_bits = '0;
    set_bits[vd] = writes_vd;
  end

  always_comb begin
    clear_bits = '0;
    if (delay_valid[PENDING_EDGES-1]) begin
      clear_bits[delay_register[PENDING_EDGES-1]] = 1'b1;
    end
  end

  // Update pending bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~clear_bits) | (grant ? set_bits : '0);
    end
  end

  // Delay the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[PENDING_EDGES-2:0], set};
    end
  end

  always_ff @(posedge clk) begin
    delay_register[0] <= vd;
    for (int stage = 1; stage < PENDING_EDGES; stage++) begin
      delay_register[stage] <= delay_register[stage-1];
    end
  end

  // Check the head
  assign clear = !((reads_vs1 && pending[vs1]) || (reads_vs2 && pending[vs2])
                || ((reads_vd || writes_vd) && pending[vd]) || (reads_v0 && pending[0]));

endmodule
