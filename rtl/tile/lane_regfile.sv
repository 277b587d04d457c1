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
  localparam int GROUP_ENTRIES = 16;
  localparam int GROUPS = ENTRIES / GROUP_ENTRIES;

  logic [7:0] entries [ENTRIES];
  logic [HARTS-1:0] mask_taps;

  // Gate each group of sixteen entries on its writes
  // A group's clock and data inputs stay still while another group is
  // written. Its data is forced to 0, not held, so that the write stays at
  // the same edge and no register is added.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic group_write;
    logic group_clk;
    logic [7:0] group_data;

    assign group_write = write_enable && (write_address[6:4] == 3'(group));
    assign group_data = write_data & {8{group_write}};

    clock_gate gate (
      .clk        (clk),
      .enable     (group_write),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    // Gate each entry clock on its write
    for (genvar offset = 0; offset < GROUP_ENTRIES; offset++) begin : gen_entry
      localparam int ENTRY = group * GROUP_ENTRIES + offset;
      logic entry_write;
      logic entry_clk;
      logic [7:0] stored;

      assign entry_write = write_enable && (write_address == 7'(ENTRY));

      clock_gate gate (
        .clk        (group_clk),
        .enable     (entry_write),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= group_data;
      end

      assign entries[ENTRY] = stored;
    end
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
