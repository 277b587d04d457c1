// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and polarities traced from the final netlist
  `include "scan_chains.svh"

  // Shift every chain full, then check 64 bits past its length
  localparam int SHIFTS = LONGEST + 64;
  localparam real SCAN_HALF_PERIOD = 5.0;

  logic                clk = 1'b0;
  logic                scan_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [3:0]          cmd_ready;
  wire  [3:0]          rsp_valid;
  wire  [32:0]         rsp_data [4];
  wire  [3:0]          mem_ld_ready;
  wire                 mem_st_valid;
  wire  [127:0]        mem_st_data;
  wire  [1:0]          mem_st_hart;
  wire  [15:0]         mem_st_strb;

  vis_cluster dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd0_valid(1'b0),
    .cmd0_data(80'd0),
    .cmd0_ready(cmd_ready[0]),
    .cmd1_valid(1'b0),
    .cmd1_data(80'd0),
    .cmd1_ready(cmd_ready[1]),
    .cmd2_valid(1'b0),
    .cmd2_data(80'd0),
    .cmd2_ready(cmd_ready[2]),
    .cmd3_valid(1'b0),
    .cmd3_data(80'd0),
    .cmd3_ready(cmd_ready[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_ready(1'b0),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_ready(1'b0),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_ready(1'b0),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_ready(1'b0),
    .mem_ld_valid(1'b0),
    .mem_ld_data(128'd0),
    .mem_ld_hart(2'd0),
    .mem_ld_ready(mem_ld_ready),
    .mem_st_valid(mem_st_valid),
    .mem_st_data(mem_st_data),
    .mem_st_hart(mem_st_hart),
    .mem_st_strb(mem_st_strb),
    .mem_st_ready(1'b0)
  );

  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  logic [CHAINS-1:0] pattern [SHIFTS + 1];
  int                errors [CHAINS];
  int                checked;
  int                failed_chains;

  initial begin
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[shift][chain] = $urandom_range(1);
      end
    end
    foreach (errors[chain]) begin
      errors[chain] = 0;
    end
    checked = 0;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts", CHAINS, LONGEST, SHIFTS);
    scan_in = pattern[0];

    // Check each chain's output on the falling edge, then apply the next bit
    // After shift t the last flop of a chain of length n holds bit t - n.
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[shift - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("scan_shift: chain %0d, shift %0d: scan_out is %b, expected %b", chain, shift,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[shift];
      if (shift % 64 == 0) begin
        $display("scan_shift: %0d of %0d shifts", shift, SHIFTS);
      end
    end

    // Report
    failed_chains = 0;
    foreach (errors[chain]) begin
      if (errors[chain] != 0) begin
        failed_chains++;
        $display("scan_shift: chain %0d (%0d flops) gave %0d wrong bits", chain, CHAIN_LENGTH[chain], errors[chain]);
      end
    end
    if (failed_chains != 0 || checked == 0) begin
      $display("scan_shift: FAIL %0d of %0d chains shifted wrongly", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS %0d chains shifted, %0d bits checked", CHAINS, checked);
    end
    $finish;
  end

endmodule
