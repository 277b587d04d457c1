// Stalled result links on the final netlists

`timescale 1ns / 1ps

module stall_tb;

  localparam real CLOCK_HALF_PERIOD = 0.588;
  localparam int RESET_CYCLES = 20;
  localparam int STALL_CYCLES = 24;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int IDLE_CYCLES = 32;
  localparam int MOST_PACKETS = 5;

  // PARAMS: REV 2, LPT 4, L 32
  localparam logic [32:0] PARAMS_DATA = {1'b1, 8'd0, 8'd2, 8'd4, 8'd32};

  logic           clk = 1'b0;
  logic           scan_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [135:0]   scan_in = '0;
  wire  [135:0]   scan_out;
  logic [3:0]     cmd_valid = '0;
  logic [79:0]    cmd_data [4] = '{default: '0};
  wire  [3:0]     cmd_ready;
  wire  [3:0]     rsp_valid;
  wire  [32:0]    rsp_data [4];
  logic [3:0]     rsp_ready = '0;
  wire  [3:0]     mem_ld_ready;
  wire            mem_st_valid;
  wire  [127:0]   mem_st_data;
  wire  [1:0]     mem_st_hart;
  wire  [15:0]    mem_st_strb;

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
    .mem_ld_valid(1'b0),
    .mem_ld_data(128'd0),
    .mem_ld_hart(2'd0),
    .mem_ld_ready(mem_ld_ready),
    .mem_st_valid(mem_st_valid),
    .mem_st_data(mem_st_data),
    .mem_st_hart(mem_st_hart),
    .mem_st_strb(mem_st_strb),
    .mem_st_ready(1'b1)
  );

  always #(CLOCK_HALF_PERIOD) clk = ~clk;

  // Packets of each hart and the responses they must return
  logic [79:0] packet [4][MOST_PACKETS];
  logic [32:0] expected [4][MOST_PACKETS];
  string       name [4][MOST_PACKETS];
  int          packet_count [4] = '{default: 0};
  logic [7:0]  element [4];

  function automatic logic [79:0] config_packet(input logic [1:0] kind, input logic [7:0] address,
                                                input logic [7:0] tag, input logic [31:0] value);
    return {kind, 5'd0, 1'b0, 1'b1, 5'd0, 5'd0, 5'd0, 8'd0, address, tag, value};
  endfunction

  function automatic logic [79:0] vector_packet(input logic [4:0] op, input logic vx, input logic [4:0] vd,
                                                input logic [4:0] vs2, input logic [7:0] tag, input logic [31:0] scalar);
    return {2'd0, op, vx, 1'b1, vd, 5'd0, vs2, 8'd32, 8'd0, tag, scalar};
  endfunction

  function automatic logic [32:0] completion(input logic error, input logic [7:0] tag);
    return {1'b0, 22'd0, 1'b0, error, tag};
  endfunction

  task automatic add(input int hart, input string label, input logic [79:0] command, input logic [32:0] response);
    packet[hart][packet_count[hart]] = command;
    expected[hart][packet_count[hart]] = response;
    name[hart][packet_count[hart]] = label;
    packet_count[hart]++;
  endtask

  // Link state
  int          sent [4] = '{default: 0};
  int          received [4] = '{default: 0};
  int          held [4] = '{default: 0};
  logic [32:0] held_data [4];
  int          errors = 0;

  task automatic report(input string message);
    if (errors < 20) begin
      $display("stall: %s", message);
    end
    errors++;
  endtask

  function automatic bit finished();
    for (int hart = 0; hart < 4; hart++) begin
      if (received[hart] != packet_count[hart]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Serve one cycle of the links
  // Called between edges: the outputs come from registers, so the values seen
  // here are those at the next rising edge, and a transfer is decided here.
  task automatic serve_links();
    for (int hart = 0; hart < 4; hart++) begin
      if (sent[hart] < packet_count[hart]) begin
        cmd_valid[hart] = 1'b1;
        cmd_data[hart] = packet[hart][sent[hart]];
        if (cmd_ready[hart] === 1'b1) begin
          sent[hart]++;
        end
      end else begin
        cmd_valid[hart] = 1'b0;
        cmd_data[hart] = '0;
      end

      rsp_ready[hart] = 1'b0;
      if ($isunknown(rsp_valid[hart])) begin
        report($sformatf("hart %0d rsp_valid unknown", hart));
      end else if (!rsp_valid[hart]) begin
        if (held[hart] != 0) begin
          report($sformatf("hart %0d rsp_valid fell after %0d cycles held, before the transfer", hart, held[hart]));
          held[hart] = 0;
        end
      end else if (received[hart] >= packet_count[hart]) begin
        report($sformatf("hart %0d extra response %h", hart, rsp_data[hart]));
        rsp_ready[hart] = 1'b1;
      end else if (held[hart] == 0) begin
        held_data[hart] = rsp_data[hart];
        held[hart] = 1;
      end else begin
        if (rsp_data[hart] !== held_data[hart]) begin
          report($sformatf("hart %0d %s: rsp%0d_data changed from %h to %h after %0d cycles held with ready 0",
                           hart, name[hart][received[hart]], hart, held_data[hart], rsp_data[hart], held[hart]));
          held_data[hart] = rsp_data[hart];
        end
        if (held[hart] < STALL_CYCLES) begin
          held[hart]++;
        end else begin
          rsp_ready[hart] = 1'b1;
          if (rsp_data[hart] !== expected[hart][received[hart]]) begin
            report($sformatf("hart %0d %s: took %h, expected %h", hart, name[hart][received[hart]],
                             rsp_data[hart], expected[hart][received[hart]]));
          end else begin
            $display("stall: hart %0d %s: %h after %0d cycles held", hart, name[hart][received[hart]],
                     rsp_data[hart], held[hart]);
          end
          received[hart]++;
          held[hart] = 0;
        end
      end
    end
  endtask

  initial begin
    // Hart 0: configuration reads and unlisted addresses
    add(0, "PARAMS read", config_packet(2'd2, 8'h09, 8'h01, 32'd0), PARAMS_DATA);
    add(0, "BASE[0] read", config_packet(2'd2, 8'h00, 8'h02, 32'd0), {1'b1, 32'd0});
    add(0, "read of 0x0A", config_packet(2'd2, 8'h0A, 8'h03, 32'd0), completion(1'b1, 8'h03));
    add(0, "write of 0xFF", config_packet(2'd1, 8'hFF, 8'h04, 32'hFFFF_FFFF), completion(1'b1, 8'h04));
    add(0, "PARAMS read again", config_packet(2'd2, 8'h09, 8'h05, 32'd0), PARAMS_DATA);

    // Harts 1 to 3: a negative element read back between completions
    for (int hart = 1; hart < 4; hart++) begin
      element[hart] = 8'h80 + 8'(hart * 'h11);
      add(hart, "vmv.v.x", vector_packet(5'd20, 1'b1, 5'd1, 5'd0, 8'(hart * 16 + 1), {24'd0, element[hart]}),
          completion(1'b0, 8'(hart * 16 + 1)));
      add(hart, "vmv.x.s", vector_packet(5'd21, 1'b0, 5'd0, 5'd1, 8'(hart * 16 + 2), 32'd0),
          {1'b1, {24{1'b1}}, element[hart]});
      add(hart, "configuration read", config_packet(2'd2, 8'h09, 8'(hart * 16 + 3), 32'd0),
          completion(1'b1, 8'(hart * 16 + 3)));
    end

    // Reset with the links idle
    $display("stall: rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("stall: rst_n released, each response held %0d cycles with ready 0 before it is taken", STALL_CYCLES);

    // Send every packet and take every response
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !finished(); cycle++) begin
      @(negedge clk);
      serve_links();
    end
    for (int hart = 0; hart < 4; hart++) begin
      if (received[hart] != packet_count[hart]) begin
        report($sformatf("hart %0d: %0d of %0d packets sent, %0d responses taken after %0d cycles",
                         hart, sent[hart], packet_count[hart], received[hart], TIMEOUT_CYCLES));
      end
    end

    // Watch for extra responses
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      serve_links();
    end

    if (errors != 0) begin
      $display("stall: FAIL %0d errors on the stalled result links", errors);
      $fatal(1, "stalled result link check failed");
    end else begin
      $display("stall: PASS %0d responses on 4 links stable while held and as specified",
               packet_count.sum());
    end
    $finish;
  end

endmodule
