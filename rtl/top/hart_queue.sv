// Hart command queue

module hart_queue
  import vis_pkg::*;
#(
  parameter int HART = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 cmd_valid,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic                 cmd_ready,
  input  logic [LANE_BITS-1:0] base,
  input  logic                 rebase,
  input  logic                 pop,
  output logic                 head_valid,
  output queue_entry_t         head,
  output logic [LANES-1:0]     head_mask
);

  // The head register is the last queue entry, so the FIFO behind it holds the rest
  localparam int FIFO_DEPTH = SKID_DEPTH + QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int OCCUPANCY_W = $clog2(FIFO_DEPTH + 4);
  localparam int SPAN_W = LANE_BITS + 1;

  logic                            accept;
  logic                            link_clk;
  logic                            link_valid;
  logic [CMD_W-1:0]                link_data;
  logic [1:0]                      kind;
  logic [4:0]                      op;
  logic [7:0]                      length;
  logic                            lane_operation;
  logic                            saturating;
  logic                            listed;
  queue_entry_t                    incoming;
  queue_entry_t                    fifo [FIFO_DEPTH];
  queue_entry_t                    fifo_head;
  logic [POINTER_W-1:0]            read_pointer;
  logic [POINTER_W-1:0]            write_pointer;
  logic [COUNT_W-1:0]              fifo_count;
  logic                            fifo_empty;
  logic                            take;
  logic                            from_fifo;
  logic                            bypass;
  logic                            push;
  logic                            head_load;
  logic                            head_clk;
  logic                            mask_load;
  logic                            mask_clk;
  logic [OCCUPANCY_W-1:0]          occupancy;
  logic [SPAN_W-1:0]               span_count;
  logic [LANES-1:0][LANE_BITS-1:0] offset;
  logic [LANES-1:0]                lane_set;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(FIFO_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Capture the link
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= accept;
    end
  end

  // Load the data on any offered packet, so the gate enable comes straight from the pin. The
  // link register is read only in the cycle after an accepted packet.
  clock_gate u_link_gate (
    .clk        (clk),
    .enable     (cmd_valid),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= cmd_data;
  end

  // Pre-decode the packet
  assign kind = link_data[CMD_KIND +: 2];
  assign op = link_data[CMD_OP +: 5];
  assign length = link_data[CMD_VL +: 8];
  assign saturating = (op >= OP_VSADDU) && (op <= OP_VSSUB);
  assign lane_operation = (kind == KIND_VECTOR) && ((op <= OP_VSE8) || saturating);

  // From release 2.1, a configuration packet whose address the register table does
  // not list (above PARAMS) is neither a read nor a write, and so returns error
  assign listed = link_data[CMD_ADDR +: 8] <= CFG_PARAMS;

  always_comb begin
    incoming.vector = lane_operation;
    incoming.config_write = (HART == 0) && (kind == KIND_CFG_WRITE) && listed;
    incoming.config_read = (HART == 0) && (kind == KIND_CFG_READ) && listed;
    incoming.error = !lane_operation && !incoming.config_write && !incoming.config_read;
    incoming.load = lane_operation && (op == OP_VLE8);
    incoming.store = lane_operation && (op == OP_VSE8);
    incoming.move = lane_operation && (op == OP_VMV_X_S);
    incoming.reads_vs1 = lane_operation && ((op <= OP_VMV_V) || saturating) && !link_data[CMD_VX];
    incoming.reads_vs2 = lane_operation && ((op < OP_VMV_V) || (op == OP_VMV_X_S) || saturating);
    incoming.reads_vd = lane_operation && ((op == OP_VMACC) || (op == OP_VNMSAC) || (op == OP_VSE8));
    incoming.reads_v0 = lane_operation && !link_data[CMD_VM] && (op != OP_VMV_X_S);
    incoming.writes_vd = lane_operation && ((op <= OP_VMV_V) || (op == OP_VLE8) || saturating);
    incoming.op = op;
    incoming.vx = link_data[CMD_VX];
    incoming.vm = link_data[CMD_VM];
    incoming.vd = link_data[CMD_VD +: 5];
    incoming.vs1 = link_data[CMD_VS1 +: 5];
    incoming.vs2 = link_data[CMD_VS2 +: 5];
    incoming.scalar = link_data[CMD_SCALAR +: 8];
    incoming.tag = link_data[CMD_TAG +: 8];
    incoming.addr = (HART == 0) ? link_data[CMD_ADDR +: 8] : 8'd0;
    if (op == OP_VMV_X_S) begin
      incoming.count = SPAN_W'(1);
    end else if (length > 8'(LANES)) begin
      incoming.count = SPAN_W'(LANES);
    end else begin
      incoming.count = length[SPAN_W-1:0];
    end
  end

  // Move entries toward the head
  assign fifo_empty = fifo_count == '0;
  assign take = !head_valid || pop;
  assign from_fifo = take && !fifo_empty;
  assign bypass = take && fifo_empty && link_valid;
  assign push = link_valid && !bypass;

  // Write the link packet at the tail even when it bypasses to the head, so the gate enable
  // does not wait for the grant. The pointer does not move then, so the entry is free again.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo_entry
    logic         entry_clk;
    queue_entry_t stored;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (link_valid && (write_pointer == POINTER_W'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign fifo[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_fifo) begin
        read_pointer <= advance(read_pointer);
      end
      fifo_count <= fifo_count + COUNT_W'(push) - COUNT_W'(from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= !fifo_empty || link_valid;
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        fifo_head = fifo[entry];
      end
    end
  end

  // Load the head
  // The grant reaches only the gate enable, and the data select comes from the queue state.
  assign head_load = from_fifo || bypass;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_empty ? incoming : fifo_head;
  end

  // Form the head lane set
  // A held head is formed again when the base changes, and an entry that becomes head takes the
  // current base. A pop never meets a rebase, because the hart is stopped while its base changes.
  always_comb begin
    if (rebase && head_valid) begin
      span_count = head.count;
    end else if (!fifo_empty) begin
      span_count = fifo_head.count;
    end else begin
      span_count = incoming.count;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = LANE_BITS'(lane) - base;
      lane_set[lane] = {1'b0, offset[lane]} < span_count;
    end
  end

  assign mask_load = from_fifo || bypass || rebase;

  clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (mask_load),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    head_mask <= lane_set;
  end

  // Keep room for the packet in the link register and one more
  assign occupancy = OCCUPANCY_W'(head_valid) + OCCUPANCY_W'(fifo_count) + OCCUPANCY_W'(link_valid)
                   + OCCUPANCY_W'(accept);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (occupancy <= OCCUPANCY_W'(FIFO_DEPTH));
    end
  end

endmodule
