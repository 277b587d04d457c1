// Lane vector register file

module lane_regfile
  import vis_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic [6:0] read_address_a,
  input  logic [6:0] read_address_b,
  input  logic [6:0] read_address_c,
  input  logic [1:0] mask_hart,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data_a,
  output logic [7:0] read_data_b,
  output logic [7:0] read_data_c,
  output logic       mask_bit
);

  localparam int REGISTERS = 32;
  localparam int ENTRIES = HARTS * REGISTERS;

  logic [7:0] entries [ENTRIES];
  logic [HARTS-1:0] mask_taps;

  // Gate each entry clock on its write
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic entry_write;
    logic entry_clk;
    logic [7:0] stored;

    assign entry_write = write_enable && (write_address == 7'(entry));

    clock_gate gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[entry] = stored;
  end

  // Read the three ports
  assign read_data_a = entries[read_address_a];
  assign read_data_b = entries[read_address_b];
  assign read_data_c = entries[read_address_c];

  // Tap bit 0 of each hart's v0
  for (genvar hart = 0; hart < HARTS; hart++) begin : gen_mask
    assign mask_taps[hart] = entries[hart*REGISTERS][0];
  end

  assign mask_bit = mask_taps[mask_hart];

endmodule
