// Fusion arbiter and grant registers

module fusion_arbiter
  import vis_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [HARTS-1:0]                  head_valid,
  input  queue_entry_t [HARTS-1:0]          head,
  input  logic [HARTS-1:0][LANES-1:0]       head_mask,
  input  logic [HARTS-1:0]                  registers_clear,
  input  logic [HARTS-1:0]                  enable,
  input  logic [HARTS-1:0]                  block,
  input  logic [HARTS-1:0][3:0]             weight,
  input  logic [HARTS-1:0]                  slot_free,
  input  logic [HARTS-1:0][RSP_INDEX_W-1:0] write_index,
  input  logic                              config_done,
  input  logic [7:0]                        config_value,
  input  logic                              config_params,
  input  logic [HARTS-1:0]                  arrival,
  input  logic                              store_done_valid,
  input  logic                              scalar_valid,
  output logic [HARTS-1:0]                  grant,
  output logic [HARTS-1:0]                  pop,
  output logic [HARTS-1:0]                  reserve_done,
  output logic [HARTS-1:0]                  reserve_lanes,
  output logic [HARTS-1:0][1:0]             reserve_kind,
  output logic [HARTS-1:0][9:0]             reserve_value,
  output logic [4*SLOT_W-1:0]               slot_data,
  output logic [3*LANES-1:0]                lane_sel,
  output logic [HARTS-1:0]                  load_grant,
  output logic                              store_valid,
  output logic                              store_scalar,
  output logic [1:0]                        store_hart,
  output logic [RSP_INDEX_W-1:0]            store_index
);

  localparam int CREDIT_W = $clog2(STORE_DEPTH + 1);

  logic [HARTS-1:0]            shared;
  logic [HARTS-1:0]            move;
  logic [HARTS-1:0]            ready;
  logic [HARTS-1:0]            shared_ready;
  logic [HARTS-1:0]            shared_pick;
  logic [1:0]                  shared_first;
  logic [HARTS-1:0]            want;
  logic [HARTS-1:0]            dropped;
  logic [HARTS-1:0]            lanes_live;
  logic [HARTS-1:0]            issue_enable;
  logic [HARTS-1:0]            discard;
  logic [HARTS-1:0]            answer;
  logic [HARTS-1:0][HARTS-1:0] conflict;
  logic [HARTS-1:0][HARTS-1:0] order_grant;
  logic [1:0]                  first;
  logic [1:0]                  next_first;
  logic [3:0]                  turns;
  logic [3:0]                  turn_limit;
  logic                        last_turn;
  logic [HARTS-1:0]            arrival_notice;
  logic                        store_done_notice;
  logic                        scalar_notice;
  logic [HARTS-1:0]            load_arrived;
  logic [CREDIT_W-1:0]         credits;
  logic                        store_grant;
  logic [LANES-1:0]            lane_hit;
  logic [LANES-1:0][1:0]       lane_hart;
  logic [1:0]                  shared_hart;
  logic [RSP_INDEX_W-1:0]      shared_index;
  logic [HARTS-1:0]            slot_valid;
  logic [HARTS-1:0][4:0]       slot_op;
  logic [HARTS-1:0]            slot_vx;
  logic [HARTS-1:0]            slot_vm;
  logic [HARTS-1:0][4:0]       slot_vd;
  logic [HARTS-1:0][4:0]       slot_vs1;
  logic [HARTS-1:0][4:0]       slot_vs2;
  logic [HARTS-1:0][7:0]       slot_scalar;
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0][1:0]       lane_slot;
  logic                        lane_slot_clk;

  // Drop hart 0's instructions while it is disabled
  // A dropped vle8 or vse8 is still granted, with no lanes, so that it takes its load vector or
  // sends its store beats and memory stays aligned. Other dropped instructions are answered.
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      dropped[hart] = (hart == 0) && !enable[hart] && head[hart].vector;
      lanes_live[hart] = (hart != 0) || enable[hart];
      issue_enable[hart] = enable[hart] || ((hart == 0) && (head[hart].load || head[hart].store));
      discard[hart] = dropped[hart] && !head[hart].load && !head[hart].store;
    end
  end

  // Check each head
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      move[hart] = head[hart].move;
      shared[hart] = head[hart].store || head[hart].move;
      ready[hart] = head_valid[hart] && head[hart].vector && issue_enable[hart] && !block[hart]
                 && registers_clear[hart] && slot_free[hart]
                 && (!head[hart].load || load_arrived[hart]);
      shared_ready[hart] = ready[hart] && shared[hart] && (credits != '0);
    end
  end

  // Offer the store and scalar path to one hart
  // The path has a round robin of its own over all four harts, whose first place passes the
  // hart that took it, so that a vse8 or vmv.x.s head that stays ready is offered the path
  // before the path is granted a fourth time, a disabled hart 0's discarded vse8 included.
  // Only the offered head competes for lanes, in the weighted order below.
  always_comb begin
    logic [1:0] hart;
    logic       found;
    shared_pick = '0;
    found = 1'b0;
    for (int rank = 0; rank < HARTS; rank++) begin
      hart = 2'(shared_first + rank);
      if (shared_ready[hart] && !found) begin
        shared_pick[hart] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign want = ready & (~shared | shared_pick);

  // Find overlapping heads
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      for (int other = 0; other < HARTS; other++) begin
        conflict[hart][other] = (hart != other) && (|(head_mask[hart] & head_mask[other]))
                             && lanes_live[hart] && lanes_live[other];
      end
    end
  end

  // Grant greedily in each of the four orders
  // Every order is solved in parallel and the round robin register picks one, which keeps
  // the order out of the serial chain.
  always_comb begin
    logic [1:0] hart;
    logic [1:0] other;
    logic       taken;
    order_grant = '0;
    for (int start = 0; start < HARTS; start++) begin
      for (int rank = 0; rank < HARTS; rank++) begin
        hart = 2'(start + rank);
        taken = 1'b0;
        for (int earlier = 0; earlier < rank; earlier++) begin
          other = 2'(start + earlier);
          taken = taken || (order_grant[start][other] && conflict[hart][other]);
        end
        order_grant[start][hart] = want[hart] && !taken;
      end
    end
  end

  assign grant = order_grant[first];

  // Answer heads that take no lanes
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      answer[hart] = head_valid[hart] && !block[hart] && slot_free[hart]
                  && (discard[hart] || (head[hart].error && (enable[hart] || (hart == 0))));
    end
  end

  // Reserve response slots
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      pop[hart] = grant[hart] || answer[hart] || ((hart == 0) && config_done);
      reserve_done[hart] = answer[hart] || ((hart == 0) && config_done);
      reserve_lanes[hart] = grant[hart] && !shared[hart];
      if ((hart == 0) && head[hart].config_read) begin
        reserve_kind[hart] = config_params ? RESULT_PARAMS : RESULT_UNSIGNED;
        reserve_value[hart] = {2'd0, config_value};
      end else begin
        reserve_kind[hart] = (move[hart] && !dropped[hart]) ? RESULT_SIGNED : RESULT_COMPLETION;
        reserve_value[hart] = {dropped[hart], head[hart].error, head[hart].tag};
      end
    end
  end

  // Rotate the first place
  assign turn_limit = (weight[first] == 4'd0) ? 4'd0 : weight[first] - 4'd1;
  assign last_turn = turns >= turn_limit;

  always_comb begin
    next_first = first;
    for (int offset = HARTS - 1; offset >= 1; offset--) begin
      if (enable[2'(first + offset)]) begin
        next_first = 2'(first + offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      turns <= '0;
    end else if (!grant[first] || last_turn) begin
      first <= next_first;
      turns <= '0;
    end else begin
      turns <= turns + 4'd1;
    end
  end

  // Pass the store and scalar path's first place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_first <= '0;
    end else if (store_grant) begin
      shared_first <= shared_hart + 2'd1;
    end
  end

  // Capture the east notices
  // The notices cross the cluster in a cycle of their own, from a register at the east end to
  // these registers, with no logic on either side of the wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_notice <= '0;
      store_done_notice <= 1'b0;
      scalar_notice <= 1'b0;
    end else begin
      arrival_notice <= arrival;
      store_done_notice <= store_done_valid;
      scalar_notice <= scalar_valid;
    end
  end

  // Track arrived load vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_arrived <= '0;
    end else begin
      for (int hart = 0; hart < HARTS; hart++) begin
        if (arrival_notice[hart]) begin
          load_arrived[hart] <= 1'b1;
        end else if (grant[hart] && head[hart].load) begin
          load_arrived[hart] <= 1'b0;
        end
      end
    end
  end

  // Count store and scalar credits
  assign store_grant = |(grant & shared);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(STORE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(store_grant) + CREDIT_W'(store_done_notice) + CREDIT_W'(scalar_notice);
    end
  end

  // Select a slot for each lane
  always_comb begin
    lane_hit = '0;
    lane_hart = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int hart = 0; hart < HARTS; hart++) begin
        if (grant[hart] && lanes_live[hart] && head_mask[hart][lane]) begin
          lane_hit[lane] = 1'b1;
          lane_hart[lane] = lane_hart[lane] | 2'(hart);
        end
      end
    end
  end

  always_comb begin
    shared_hart = '0;
    shared_index = '0;
    for (int hart = 0; hart < HARTS; hart++) begin
      if (grant[hart] && shared[hart]) begin
        shared_hart = shared_hart | 2'(hart);
        shared_index = shared_index | write_index[hart];
      end
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      lane_valid <= '0;
      load_grant <= '0;
      store_valid <= 1'b0;
    end else begin
      slot_valid <= grant;
      lane_valid <= lane_hit;
      for (int hart = 0; hart < HARTS; hart++) begin
        load_grant[hart] <= grant[hart] && head[hart].load;
      end
      store_valid <= store_grant;
    end
  end

  for (genvar hart = 0; hart < HARTS; hart++) begin : slot_fields
    logic       slot_clk;
    logic [4:0] op;
    logic       vx;
    logic       vm;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [7:0] scalar;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (grant[hart]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      op <= head[hart].op;
      vx <= head[hart].vx;
      vm <= head[hart].vm;
      vd <= head[hart].vd;
      vs1 <= head[hart].vs1;
      vs2 <= head[hart].vs2;
      scalar <= head[hart].scalar;
    end

    assign slot_op[hart] = op;
    assign slot_vx[hart] = vx;
    assign slot_vm[hart] = vm;
    assign slot_vd[hart] = vd;
    assign slot_vs1[hart] = vs1;
    assign slot_vs2[hart] = vs2;
    assign slot_scalar[hart] = scalar;
  end

  clock_gate u_lane_slot_gate (
    .clk        (clk),
    .enable     (|grant),
    .test_enable(scan_en),
    .gated_clk  (lane_slot_clk)
  );

  always_ff @(posedge lane_slot_clk) begin
    lane_slot <= lane_hart;
  end

  always_ff @(posedge clk) begin
    if (store_grant) begin
      store_scalar <= |(grant & move);
      store_hart <= shared_hart;
      store_index <= shared_index;
    end
  end

  // Lay out slots and lane selects
  // Slot s always carries hart s, so a lane's slot number is its hart
  always_comb begin
    slot_data = '0;
    for (int hart = 0; hart < HARTS; hart++) begin
      slot_data[SLOT_W*hart + SLOT_VALID] = slot_valid[hart];
      slot_data[SLOT_W*hart + SLOT_OP +: 5] = slot_op[hart];
      slot_data[SLOT_W*hart + SLOT_VX] = slot_vx[hart];
      slot_data[SLOT_W*hart + SLOT_VM] = slot_vm[hart];
      slot_data[SLOT_W*hart + SLOT_VD +: 5] = slot_vd[hart];
      slot_data[SLOT_W*hart + SLOT_VS1 +: 5] = slot_vs1[hart];
      slot_data[SLOT_W*hart + SLOT_VS2 +: 5] = slot_vs2[hart];
      slot_data[SLOT_W*hart + SLOT_HART +: 2] = 2'(hart);
      slot_data[SLOT_W*hart + SLOT_SCALAR +: 8] = slot_scalar[hart];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sel[3*lane] = lane_valid[lane];
      lane_sel[3*lane+1 +: 2] = lane_slot[lane];
    end
  end

endmodule
