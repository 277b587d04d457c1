// Four-state reset of the final netlist

`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CLOCK_HALF_PERIOD = 0.588;

  // Reset timing of the interface: rst_n low for at least 16 cycles, every
  // ready and valid at 0 from the fourth edge after it falls
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACT_EDGES = 4;
  localparam int CYCLES_AFTER = 64;

  logic           clk = 1'b0;
  logic           scan_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [135:0]   scan_in = 'x;
  wire  [135:0]   scan_out;
  logic [3:0]     cmd_valid = 'x;
  logic [79:0]    cmd_data [4] = '{default: 'x};
  wire  [3:0]     cmd_ready;
  wire  [3:0]     rsp_valid;
  wire  [32:0]    rsp_data [4];
  logic [3:0]     rsp_ready = 'x;
  logic           mem_ld_valid = 1'bx;
  logic [127:0]   mem_ld_data = 'x;
  logic [1:0]     mem_ld_hart = 'x;
  wire  [3:0]     mem_ld_ready;
  wire            mem_st_valid;
  wire  [127:0]   mem_st_data;
  wire  [1:0]     mem_st_hart;
  wire  [15:0]    mem_st_strb;
  logic           mem_st_ready = 1'bx;

  vis_cluster dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_ready(cmd_ready[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_ready(cmd_ready[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_ready(cmd_ready[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_ready(cmd_ready[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_ready(rsp_ready[3]),
    .mem_ld_valid(mem_ld_valid),
    .mem_ld_data(mem_ld_data),
    .mem_ld_hart(mem_ld_hart),
    .mem_ld_ready(mem_ld_ready),
    .mem_st_valid(mem_st_valid),
    .mem_st_data(mem_st_data),
    .mem_st_hart(mem_st_hart),
    .mem_st_strb(mem_st_strb),
    .mem_st_ready(mem_st_ready)
  );

  always #(CLOCK_HALF_PERIOD) clk = ~clk;

  // Every valid and ready output, in one vector
  wire [12:0] control = {cmd_ready, rsp_valid, mem_ld_ready, mem_st_valid};

  int errors = 0;

  task automatic check_control(input string phase, input int edge_count, input bit must_be_zero);
    if ($isunknown(control) || (must_be_zero && control != '0)) begin
      if (errors < 10) begin
        $display("reset_state: %s, edge %0d: cmd_ready %b, rsp_valid %b, mem_ld_ready %b, mem_st_valid %b",
                 phase, edge_count, cmd_ready, rsp_valid, mem_ld_ready, mem_st_valid);
      end
      errors++;
    end
  endtask

  initial begin
    $display("reset_state: rst_n low for %0d cycles, every other input and register unknown", RESET_CYCLES);

    // Hold reset with unknown inputs, and sample between edges
    for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count == 1) begin
        $display("reset_state: edge 1, control outputs %b", control);
      end
      if (edge_count >= RESET_ACT_EDGES) begin
        check_control("in reset", edge_count, 1'b1);
      end
    end

    // Release reset with the senders idle and the receivers ready
    rst_n = 1'b1;
    cmd_valid = '0;
    mem_ld_valid = 1'b0;
    rsp_ready = '1;
    mem_st_ready = 1'b1;
    $display("reset_state: rst_n released, valids 0, readies 1, data still unknown");
    for (int edge_count = 1; edge_count <= CYCLES_AFTER; edge_count++) begin
      @(negedge clk);
      check_control("after reset", edge_count, 1'b0);
    end
    $display("reset_state: after %0d cycles cmd_ready %b, rsp_valid %b, mem_ld_ready %b, mem_st_valid %b",
             CYCLES_AFTER, cmd_ready, rsp_valid, mem_ld_ready, mem_st_valid);

    if (errors != 0) begin
      $display("reset_state: FAIL %0d samples with a control output unknown or active", errors);
      $error("reset state check failed");
    end else begin
      $display("reset_state: PASS every valid and ready known after reset");
    end
    $finish;
  end

endmodule
