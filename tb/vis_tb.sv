// Cluster testbench

`timescale 1ns / 1ps

module vis_tb;

  import vis_pkg::*;
  import vis_model::*;
  import vis_tb_pkg::*;

  // The internal reset is active from at most 4 edges after rst_n falls, so
  // every ready and valid must be 0 after the fourth edge. An edge samples the
  // outputs of the cycle before it, so the check starts at the fifth. Counted
  // from the rise of rst_n, every command ready is 1 at exactly the fourth
  // edge and every load ready at the fifth, and each is 0 before its edge.
  localparam int RESET_ACT_EDGES = 4;
  localparam int COMMAND_READY_EDGE = 4;
  localparam int LOAD_READY_EDGE = 5;
  localparam int MIN_RESET_EDGES = 16;

  // A base change completes within 24 cycles of reaching the head of hart
  // 0's queue, and may hold the load readies at 0 for 4 of them
  localparam int BASE_CHANGE_CYCLES = 24;
  localparam int LOAD_PAUSE_CYCLES = 4;

  // Watchdog limits
  localparam int STALL_EDGES = 1500;
  localparam int RUN_EDGES = 30000;

  localparam int NO_LIMIT = -1;

  // Clock, reset and test controls
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire scan_clk = 1'b0;
  wire test_mode = 1'b0;
  wire scan_en = 1'b0;
  wire [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  // Testbench drive registers, forced to 0 at the pins while rst_n is low
  logic cmd_valid_drive [HARTS];
  packet_t cmd_data_drive [HARTS];
  logic rsp_ready_drive [HARTS];
  logic ld_valid_drive;
  logic [127:0] ld_data_drive;
  logic [1:0] ld_hart_drive;
  logic st_ready_drive;

  wire cmd_valid_pin [HARTS];
  wire [CMD_W-1:0] cmd_data_pin [HARTS];
  wire cmd_ready_pin [HARTS];
  wire rsp_valid_pin [HARTS];
  wire [RSP_W-1:0] rsp_data_pin [HARTS];
  wire rsp_ready_pin [HARTS];
  wire ld_valid_pin;
  wire [HARTS-1:0] ld_ready_pin;
  wire st_valid_pin;
  wire [127:0] st_data_pin;
  wire [1:0] st_hart_pin;
  wire [15:0] st_strb_pin;
  wire st_ready_pin;

  for (genvar h = 0; h < HARTS; h++) begin : g_link
    assign cmd_valid_pin[h] = cmd_valid_drive[h] & rst_n;
    assign cmd_data_pin[h] = cmd_data_drive[h];
    assign rsp_ready_pin[h] = rsp_ready_drive[h] & rst_n;
  end

  assign ld_valid_pin = ld_valid_drive & rst_n;
  assign st_ready_pin = st_ready_drive & rst_n;

  vis_cluster dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd0_valid(cmd_valid_pin[0]),
    .cmd0_data(cmd_data_pin[0]),
    .cmd0_ready(cmd_ready_pin[0]),
    .cmd1_valid(cmd_valid_pin[1]),
    .cmd1_data(cmd_data_pin[1]),
    .cmd1_ready(cmd_ready_pin[1]),
    .cmd2_valid(cmd_valid_pin[2]),
    .cmd2_data(cmd_data_pin[2]),
    .cmd2_ready(cmd_ready_pin[2]),
    .cmd3_valid(cmd_valid_pin[3]),
    .cmd3_data(cmd_data_pin[3]),
    .cmd3_ready(cmd_ready_pin[3]),
    .rsp0_valid(rsp_valid_pin[0]),
    .rsp0_data(rsp_data_pin[0]),
    .rsp0_ready(rsp_ready_pin[0]),
    .rsp1_valid(rsp_valid_pin[1]),
    .rsp1_data(rsp_data_pin[1]),
    .rsp1_ready(rsp_ready_pin[1]),
    .rsp2_valid(rsp_valid_pin[2]),
    .rsp2_data(rsp_data_pin[2]),
    .rsp2_ready(rsp_ready_pin[2]),
    .rsp3_valid(rsp_valid_pin[3]),
    .rsp3_data(rsp_data_pin[3]),
    .rsp3_ready(rsp_ready_pin[3]),
    .mem_ld_valid(ld_valid_pin),
    .mem_ld_data(ld_data_drive),
    .mem_ld_hart(ld_hart_drive),
    .mem_ld_ready(ld_ready_pin),
    .mem_st_valid(st_valid_pin),
    .mem_st_data(st_data_pin),
    .mem_st_hart(st_hart_pin),
    .mem_st_strb(st_strb_pin),
    .mem_st_ready(st_ready_pin)
  );

  // Model, stimulus and scoreboard
  vis_cluster_model model;
  vis_stimulus stim;
  vis_scoreboard board;
  vis_random traffic;
  string test_name;
  int seed;

  // Reset tracking
  int edge_count;
  bit in_reset;
  bit reset_acted;
  int reset_edges;
  int release_edge;
  int first_ready_edge [HARTS];
  int first_transfer_edge [HARTS];
  int first_load_ready_edge [HARTS];
  int first_load_edge [HARTS];

  // Link behaviour
  int cmd_gap_pct;
  bit cmd_hold [HARTS];
  int rsp_ready_pct [HARTS];
  int st_ready_pct;
  int ld_gap_pct;
  int ld_switch_pct;
  int ld_spacing;
  int ld_priority;
  int ld_allow [HARTS];

  // Link state between edges
  bit cmd_presented [HARTS];
  bit rsp_pending [HARTS];
  logic [RSP_W-1:0] rsp_held [HARTS];
  int rsp_first_valid [HARTS];
  bit st_pending;
  logic [127:0] st_held_data;
  logic [15:0] st_held_strb;
  logic [1:0] st_held_hart;
  bit ld_presenting;
  int ld_presented_hart;
  int ld_last_edge;
  int ld_taken [HARTS];
  int ld_replaced;
  logic [HARTS-1:0] ld_watch;
  int ld_low_cycles [HARTS];
  int stall_edges;
  bit progress;

  function automatic void fail(string message);
    bench_fail(edge_count, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", edge_count, test_name, message);
  endfunction

  // Drop all traffic, as cores and memory do at a reset
  function automatic void flush();
    model.reset();
    stim.clear();
    board.clear();
    for (int h = 0; h < HARTS; h++) begin
      cmd_presented[h] = 1'b0;
      rsp_pending[h] = 1'b0;
    end
    st_pending = 1'b0;
    ld_presenting = 1'b0;
  endfunction

  // Random link behaviour
  function automatic void random_links();
    cmd_gap_pct = stim.source.between(0, 40);
    for (int h = 0; h < HARTS; h++)
      rsp_ready_pct[h] = stim.source.between(30, 100);
    st_ready_pct = stim.source.between(30, 100);
    ld_gap_pct = stim.source.between(0, 50);
    ld_switch_pct = stim.source.between(0, 100);
    stim.early_pct = stim.source.between(0, 100);
  endfunction

  function automatic void steady_links();
    cmd_gap_pct = 0;
    for (int h = 0; h < HARTS; h++) begin
      rsp_ready_pct[h] = 100;
      cmd_hold[h] = 1'b0;
      ld_allow[h] = NO_LIMIT;
    end
    st_ready_pct = 100;
    ld_gap_pct = 0;
    ld_switch_pct = 100;
    ld_spacing = 0;
    ld_priority = -1;
    stim.early_pct = 100;
  endfunction

  // Port checks
  function automatic void check_quiet();
    for (int h = 0; h < HARTS; h++) begin
      if (cmd_ready_pin[h] !== 1'b0)
        fail($sformatf("cmd%0d_ready is %b in reset", h, cmd_ready_pin[h]));
      if (rsp_valid_pin[h] !== 1'b0)
        fail($sformatf("rsp%0d_valid is %b in reset", h, rsp_valid_pin[h]));
    end
    if (ld_ready_pin !== '0)
      fail($sformatf("mem_ld_ready is %b in reset", ld_ready_pin));
    if (st_valid_pin !== 1'b0)
      fail($sformatf("mem_st_valid is %b in reset", st_valid_pin));
  endfunction

  function automatic void check_known();
    for (int h = 0; h < HARTS; h++) begin
      if ($isunknown(cmd_ready_pin[h]) || $isunknown(rsp_valid_pin[h]))
        fail($sformatf("cmd%0d_ready or rsp%0d_valid unknown", h, h));
    end
    if ($isunknown(ld_ready_pin) || $isunknown(st_valid_pin))
      fail("mem_ld_ready or mem_st_valid unknown");
  endfunction

  // Check the reset exit, edge by edge after the rise of rst_n
  function automatic void check_release();
    int since;
    since = edge_count - release_edge;
    for (int h = 0; h < HARTS; h++) begin
      if (since < COMMAND_READY_EDGE && cmd_ready_pin[h] !== 1'b0)
        fail($sformatf("cmd%0d_ready is %b at edge %0d after rst_n rose, before the reset exit", h,
                       cmd_ready_pin[h], since));
      if (since == COMMAND_READY_EDGE && cmd_ready_pin[h] !== 1'b1)
        fail($sformatf("cmd%0d_ready is %b at edge %0d after rst_n rose", h, cmd_ready_pin[h], since));
      if (since < LOAD_READY_EDGE && ld_ready_pin[h] !== 1'b0)
        fail($sformatf("mem_ld_ready[%0d] is %b at edge %0d after rst_n rose, before the reset exit", h,
                       ld_ready_pin[h], since));
      if (since == LOAD_READY_EDGE && ld_ready_pin[h] !== 1'b1)
        fail($sformatf("mem_ld_ready[%0d] is %b at edge %0d after rst_n rose", h, ld_ready_pin[h], since));
      if (cmd_ready_pin[h] === 1'b1 && first_ready_edge[h] == NEVER)
        first_ready_edge[h] = edge_count;
      if (ld_ready_pin[h] === 1'b1 && first_load_ready_edge[h] == NEVER)
        first_load_ready_edge[h] = edge_count;
    end
  endfunction

  // Command links
  function automatic void watch_commands();
    packet_t packet;
    for (int h = 0; h < HARTS; h++) begin
      if (cmd_valid_pin[h] === 1'b1 && cmd_ready_pin[h] === 1'b1) begin
        packet = cmd_data_drive[h];
        if (stim.programs[h].size() == 0 || stim.programs[h][0] !== packet)
          fail($sformatf("testbench: cmd%0d sent a packet it did not plan", h));
        void'(stim.programs[h].pop_front());
        board.command(h, packet);
        if (first_transfer_edge[h] == NEVER)
          first_transfer_edge[h] = edge_count;
        cmd_presented[h] = 1'b0;
        progress = 1'b1;
      end
    end
  endfunction

  task automatic drive_commands();
    for (int h = 0; h < HARTS; h++) begin
      if (!cmd_presented[h]) begin
        if (stim.programs[h].size() > 0 && !cmd_hold[h] && !traffic.percent(cmd_gap_pct)) begin
          cmd_presented[h] = 1'b1;
          cmd_valid_drive[h] <= 1'b1;
          cmd_data_drive[h] <= stim.programs[h][0];
        end else begin
          cmd_valid_drive[h] <= 1'b0;
          cmd_data_drive[h] <= CMD_W'(traffic.beat());
        end
      end
    end
  endtask

  // Response links
  function automatic void watch_responses();
    for (int h = 0; h < HARTS; h++) begin
      if (rsp_pending[h] && (rsp_valid_pin[h] !== 1'b1 || rsp_data_pin[h] !== rsp_held[h]))
        fail($sformatf("rsp%0d: response %09h withdrawn or changed before its transfer", h, rsp_held[h]));
      if (rsp_valid_pin[h] === 1'b1) begin
        if (!rsp_pending[h])
          rsp_first_valid[h] = edge_count;
        if (rsp_ready_pin[h] === 1'b1) begin
          rsp_pending[h] = 1'b0;
          board.response(h, rsp_data_pin[h], rsp_first_valid[h]);
          progress = 1'b1;
        end else begin
          rsp_pending[h] = 1'b1;
          rsp_held[h] = rsp_data_pin[h];
        end
      end
    end
  endfunction

  task automatic drive_responses();
    for (int h = 0; h < HARTS; h++)
      rsp_ready_drive[h] <= traffic.percent(rsp_ready_pct[h]);
  endtask

  // Store port
  function automatic void watch_stores();
    if (st_pending && (st_valid_pin !== 1'b1 || st_data_pin !== st_held_data || st_strb_pin !== st_held_strb ||
                       st_hart_pin !== st_held_hart))
      fail("mem_st: beat withdrawn or changed before its transfer");
    st_pending = 1'b0;
    if (st_valid_pin !== 1'b1)
      return;
    if (st_ready_pin === 1'b1) begin
      board.store_beat(st_hart_pin, st_data_pin, st_strb_pin);
      progress = 1'b1;
    end else begin
      st_pending = 1'b1;
      st_held_data = st_data_pin;
      st_held_strb = st_strb_pin;
      st_held_hart = st_hart_pin;
    end
  endfunction

  task automatic drive_stores();
    st_ready_drive <= traffic.percent(st_ready_pct);
  endtask

  // Load port: one beat presented at a time, each hart's beats in order
  function automatic bit load_eligible(int hart);
    if (stim.load_beats[hart].size() == 0 || ld_allow[hart] == 0)
      return 1'b0;
    return stim.load_beats[hart][0].after_packet < board.sent_count[hart];
  endfunction

  function automatic int pick_load_hart(int exclude);
    int start;
    if (ld_priority >= 0 && ld_priority != exclude && load_eligible(ld_priority))
      return ld_priority;
    start = traffic.below(HARTS);
    for (int i = 0; i < HARTS; i++) begin
      if ((start + i) % HARTS != exclude && load_eligible((start + i) % HARTS))
        return (start + i) % HARTS;
    end
    return -1;
  endfunction

  function automatic void watch_loads();
    int hart;
    if (!ld_presenting)
      return;
    hart = ld_presented_hart;
    if (ld_ready_pin[hart] === 1'b1) begin
      void'(stim.load_beats[hart].pop_front());
      board.load_beat(hart);
      if (first_load_edge[hart] == NEVER)
        first_load_edge[hart] = edge_count;
      ld_taken[hart]++;
      if (ld_allow[hart] > 0)
        ld_allow[hart]--;
      ld_presenting = 1'b0;
      ld_last_edge = edge_count;
      progress = 1'b1;
    end
  endfunction

  task automatic drive_loads();
    int hart;
    hart = -1;

    // A waiting beat may give way only while its hart is not ready
    if (ld_presenting) begin
      if (ld_ready_pin[ld_presented_hart] === 1'b0 && traffic.percent(ld_switch_pct)) begin
        hart = pick_load_hart(ld_presented_hart);
        if (hart >= 0)
          ld_replaced++;
      end
    end else if (edge_count - ld_last_edge >= ld_spacing && !traffic.percent(ld_gap_pct)) begin
      hart = pick_load_hart(-1);
    end

    if (hart >= 0) begin
      ld_presenting = 1'b1;
      ld_presented_hart = hart;
      ld_valid_drive <= 1'b1;
      ld_data_drive <= stim.load_beats[hart][0].data;
      ld_hart_drive <= 2'(hart);
    end else if (!ld_presenting) begin
      ld_valid_drive <= 1'b0;
      ld_data_drive <= traffic.beat();
      ld_hart_drive <= 2'(traffic.below(HARTS));
    end
  endtask

  task automatic drive_idle();
    for (int h = 0; h < HARTS; h++) begin
      cmd_valid_drive[h] <= 1'b0;
      cmd_data_drive[h] <= '0;
      rsp_ready_drive[h] <= 1'b0;
    end
    ld_valid_drive <= 1'b0;
    ld_data_drive <= '0;
    ld_hart_drive <= '0;
    st_ready_drive <= 1'b0;
  endtask

  function automatic bit work_pending();
    for (int h = 0; h < HARTS; h++) begin
      if (!stim.idle(h) || !board.answered(h) || load_eligible(h))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sample every link at the edge, then drive the next cycle
  always @(posedge clk) begin
    edge_count++;
    board.edge_count = edge_count;
    if (edge_count > RUN_EDGES)
      fail($sformatf("watchdog: run longer than %0d edges", RUN_EDGES));
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        flush();
        drive_idle();
        in_reset = 1'b1;
        reset_edges = 0;
      end else begin
        // Present what is queued, so that it reaches the pins as rst_n rises
        drive_commands();
        if (!ld_presenting)
          drive_loads();
      end
      reset_edges++;
      if (reset_edges > RESET_ACT_EDGES) begin
        check_quiet();
        reset_acted = 1'b1;
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = edge_count - 1;
        for (int h = 0; h < HARTS; h++) begin
          first_ready_edge[h] = NEVER;
          first_transfer_edge[h] = NEVER;
          first_load_ready_edge[h] = NEVER;
          first_load_edge[h] = NEVER;
        end
      end
      if (reset_acted)
        check_known();
      check_release();
      progress = 1'b0;
      watch_commands();
      watch_responses();
      watch_stores();
      watch_loads();
      for (int h = 0; h < HARTS; h++) begin
        if (ld_watch[h] && ld_ready_pin[h] !== 1'b1)
          ld_low_cycles[h]++;
      end
      if (progress || !work_pending())
        stall_edges = 0;
      else
        stall_edges++;
      if (stall_edges > STALL_EDGES)
        fail($sformatf("watchdog: no transfer for %0d edges with work pending", STALL_EDGES));
      drive_commands();
      drive_responses();
      drive_stores();
      drive_loads();
    end
  end

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Test sequences run at falling edges
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit answered(int hart);
    return stim.idle(hart) && board.answered(hart);
  endfunction

  function automatic bit all_answered();
    for (int h = 0; h < HARTS; h++) begin
      if (!answered(h))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_hart(int hart, int limit, string what);
    int waited;
    waited = 0;
    while (!answered(hart)) begin
      tick(1);
      waited++;
      if (waited > limit)
        fail($sformatf("hart %0d not answered after %0d cycles (%s): %0d queued, %0d outstanding", hart, limit,
                       what, stim.programs[hart].size(), board.outstanding[hart].size()));
    end
  endtask

  task automatic wait_responses(int limit, string what);
    for (int h = 0; h < HARTS; h++)
      wait_hart(h, limit, what);
  endtask

  task automatic wait_idle(int limit, string what);
    wait_responses(limit, what);
    for (int h = 0; h < HARTS; h++) begin
      if (stim.load_beats[h].size() != 0)
        fail($sformatf("%0d load beats of hart %0d never taken (%s)", stim.load_beats[h].size(), h, what));
      if (board.store_beats[h].size() != 0)
        fail($sformatf("%0d store beats of hart %0d without a store (%s)", board.store_beats[h].size(), h, what));
    end
    note($sformatf("%s done", what));
  endtask

  task automatic wait_loads_taken(int hart, int count, int limit);
    int waited;
    waited = 0;
    while (ld_taken[hart] < count) begin
      tick(1);
      waited++;
      if (waited > limit)
        fail($sformatf("hart %0d load beats not taken after %0d cycles", hart, limit));
    end
  endtask

  // Packets waiting on every link when reset ends
  function automatic void queue_first_access();
    steady_links();
    ld_priority = 1;
    stim.config_read(CFG_PARAMS);
    stim.fill(0, 1, 8'h5A);
    stim.scalar_move(0, 1);
    for (int h = 1; h < HARTS; h++) begin
      stim.load(h, 2, LANES, 1'b1);
      stim.store(h, 2, LANES, 1'b1);
      stim.scalar_move(h, 2);
    end
  endfunction

  function automatic real random_offset();
    return period_ns * (0.1 + 0.8 * real'(stim.source.below(1000)) / 1000.0);
  endfunction

  // Release rst_n after more edges, at a point of the cycle
  task automatic release_reset(int more_edges, real offset);
    repeat (more_edges) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    note($sformatf("reset held %0d cycles", reset_edges));
    tick(1);
  endtask

  // Assert rst_n for a number of edges, from a random point of the cycle
  task automatic reset_cluster(int low_edges, bit first_access);
    real offset;
    offset = random_offset();
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;

    // Queue after the testbench has dropped its traffic at the first edge
    @(posedge clk);
    @(negedge clk);
    if (first_access)
      queue_first_access();
    release_reset(low_edges - 1, offset);
  endtask

  // Check that the first packets went in the first cycle of each ready
  function automatic void check_first_access();
    for (int h = 0; h < HARTS; h++) begin
      if (first_transfer_edge[h] != first_ready_edge[h])
        fail($sformatf("cmd%0d: first transfer at edge %0d, ready first at edge %0d", h, first_transfer_edge[h],
                       first_ready_edge[h]));
    end
    if (first_load_edge[1] != first_load_ready_edge[1])
      fail($sformatf("mem_ld: first beat of hart 1 at edge %0d, ready first at edge %0d", first_load_edge[1],
                     first_load_ready_edge[1]));
    note($sformatf("command links ready %0d edges after rst_n rose", first_ready_edge[0] - release_edge));
  endfunction

  // Workload: every hart runs vmacc across its quarter of the lanes
  task automatic test_workload();
    int count;
    int start_edge;
    int end_edge;
    longint start_ops;
    longint end_ops;
    real start_ns;
    real end_ns;
    real rate;
    count = 400;
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.config_read(CFG_BASE + h);
    for (int h = 0; h < HARTS; h++) begin
      for (int r = 16; r < 24; r++)
        stim.load(h, r, QUARTER, 1'b1);
      for (int r = 0; r < 8; r++)
        stim.xop(h, OP_VMV_V, r, 0, 8'(stim.source.word()), QUARTER, 1'b1);
    end
    wait_idle(2000, "workload sources");

    // Rotate over eight accumulators, so that no instruction waits on another
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < HARTS; h++)
        stim.random_vop(h, OP_VMACC, i % 8, 16, 8, QUARTER, 1'b1);
    end
    start_edge = 0;
    end_edge = 0;
    while (end_edge == 0) begin
      int low;
      int high;
      tick(1);
      low = board.macc_done[0];
      high = board.macc_done[0];
      for (int h = 1; h < HARTS; h++) begin
        if (board.macc_done[h] < low)
          low = board.macc_done[h];
        if (board.macc_done[h] > high)
          high = board.macc_done[h];
      end
      if (start_edge == 0 && low >= 40) begin
        start_edge = edge_count;
        start_ops = board.element_ops;
        start_ns = $realtime;
      end
      if (start_edge != 0 && high >= count - 40) begin
        end_edge = edge_count;
        end_ops = board.element_ops;
        end_ns = $realtime;
      end
      if (edge_count - start_edge > 4 * count && start_edge != 0)
        fail("workload window never closed");
    end
    wait_idle(2000, "workload vmacc");
    rate = real'(end_ops - start_ops) / real'(end_edge - start_edge);
    note($sformatf("%0d element operations in %0d cycles", end_ops - start_ops, end_edge - start_edge));
    $display("FIGURE ops_per_cycle %0.2f", rate);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);

    // Judge the accumulators
    for (int h = 0; h < HARTS; h++) begin
      for (int r = 0; r < 8; r++)
        stim.store(h, r, QUARTER, 1'b1);
      stim.scalar_move(h, 0);
    end
    wait_idle(2000, "workload results");
  endtask

  // Random traffic in phases, with random bases between them
  task automatic test_random();
    stim.random_enables = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      random_links();
      if (phase > 0) begin
        for (int h = 0; h < HARTS; h++) begin
          stim.config_write(CFG_BASE + h, stim.source.word());
          stim.config_read(CFG_BASE + h);
          stim.config_write(CFG_WEIGHT + h, stim.source.word());
        end
        stim.config_read(CFG_ENABLE);
        stim.config_read(CFG_PARAMS);
        wait_idle(500, $sformatf("phase %0d bases", phase));
      end
      for (int h = 0; h < HARTS; h++) begin
        stim.init_registers(h);
        stim.random_program(h, 110);
        stim.store_all(h);
      end
      stim.config_write(CFG_ENABLE, 32'hF);
      wait_idle(8000, $sformatf("phase %0d", phase));
    end
  endtask

  // Side by side and alternating issue
  task automatic timed_run(int harts, int length, int count, output int elapsed);
    int start_edge;
    int last;
    start_edge = edge_count;
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < harts; h++)
        stim.vop(h, OP_VADD, 8 + i % 8, 16, 17, length, 1'b1);
    end
    wait_idle(2000, $sformatf("%0d harts with vl=%0d", harts, length));
    last = 0;
    for (int h = 0; h < harts; h++) begin
      if (board.last_response_edge[h] > last)
        last = board.last_response_edge[h];
    end
    elapsed = last - start_edge;
  endtask

  task automatic test_lanes();
    logic [4:0] op;
    int length;
    int count;
    int alone;
    int side;
    int alternate;
    count = 48;
    steady_links();
    for (int h = 0; h < 2; h++) begin
      stim.load(h, 16, LANES, 1'b1);
      stim.load(h, 17, LANES, 1'b1);
    end
    wait_idle(500, "lanes sources");

    timed_run(1, QUARTER, count, alone);
    timed_run(2, QUARTER, count, side);
    timed_run(2, LANES, count, alternate);
    note($sformatf("%0d instructions: one hart %0d cycles, two side by side %0d, two alternating %0d", count,
                   alone, side, alternate));
    if (side > alone + 8)
      fail($sformatf("side-by-side harts took %0d cycles against %0d for one hart", side, alone));
    if (alternate < 2 * count)
      fail($sformatf("two L-element streams took %0d cycles, under %0d", alternate, 2 * count));

    // Judge the results of both layouts
    for (int h = 0; h < 2; h++) begin
      for (int r = 8; r < 18; r++)
        stim.store(h, r, LANES, 1'b1);
      stim.scalar_move(h, 8);
    end
    wait_idle(500, "lanes results");

    // Half-vector lengths on all harts, with the bases left as they are
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      for (int i = 0; i < 24; i++) begin
        op = 5'(stim.source.below(21));
        length = stim.source.between(QUARTER, LANES / 2);
        stim.random_vop(h, op, 1 + i % 31, 0, 32, length, 1'b1);
      end
      stim.store_all(h);
    end
    wait_idle(2000, "mixed lengths");
  endtask

  // Read every listed configuration address, the unlisted ones below 0x10,
  // and a few above it that a short decode would alias
  function automatic void read_configuration();
    for (int address = 0; address < 16; address++)
      stim.config_read(address);
    stim.config_read(8'h10);
    stim.config_read(8'h48);
    stim.config_read(8'h80);
    stim.config_read(8'h88);
    stim.config_read(8'hC9);
  endfunction

  // Reset in several states
  task automatic test_reset();
    logic [31:0] value;
    int unlisted [8];
    steady_links();

    // Configuration away from its reset values, then back at them after a reset
    for (int h = 1; h < HARTS; h++)
      stim.config_write(CFG_BASE + h, stim.source.word());
    for (int h = 0; h < HARTS; h++)
      stim.config_write(CFG_WEIGHT + h, stim.source.word());
    stim.config_write(CFG_ENABLE, 32'h6);
    read_configuration();
    wait_idle(500, "configuration before reset");
    reset_cluster(16, 1'b0);
    read_configuration();
    wait_idle(500, "configuration after reset");

    // Writes of unlisted and read-only addresses change nothing
    unlisted = '{8'h0A, 8'h0F, 8'h10, 8'h44, 8'h80, 8'h84, 8'h88, 8'h89};
    for (int i = 0; i < 8; i++) begin
      value = stim.source.word();
      stim.config_write(unlisted[i], {value[31:4], 4'h5});
    end
    stim.config_write(CFG_PARAMS, stim.source.word());
    read_configuration();
    wait_idle(500, "unlisted configuration writes");

    // First access when reset ends
    reset_cluster(20, 1'b1);
    wait_idle(500, "first access");
    check_first_access();

    // Mid-traffic, at a random cycle
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 60);
    end
    tick(stim.source.between(40, 250));
    reset_cluster(stim.source.between(16, 24), 1'b0);
    steady_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 20);
      stim.store_all(h);
    end
    wait_idle(3000, "after mid-traffic reset");

    // Minimum length from a random state
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 40);
    end
    tick(stim.source.between(60, 200));
    reset_cluster(16, 1'b1);
    wait_idle(500, "first access after minimum reset");
    check_first_access();

    // Between a load's request and its data
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "registers before the load reset");
    stim.early_pct = 0;
    ld_allow[2] = 0;
    stim.load(2, 9, LANES, 1'b1);
    stim.store(2, 9, LANES, 1'b1);
    tick(40);
    reset_cluster(16, 1'b0);
    ld_allow[2] = NO_LIMIT;
    stim.load(2, 9, LANES, 1'b1);
    stim.store(2, 9, LANES, 1'b1);
    stim.scalar_move(2, 9);
    wait_idle(500, "reset between request and data");

    // Between the two beats of a vector
    ld_allow[3] = 1;
    stim.load(3, 11, LANES, 1'b1);
    wait_loads_taken(3, ld_taken[3] + 1, 200);
    tick(stim.source.between(1, 6));
    reset_cluster(16, 1'b0);
    ld_allow[3] = NO_LIMIT;
    stim.load(3, 11, LANES, 1'b1);
    stim.store(3, 11, LANES, 1'b1);
    for (int h = 0; h < 3; h++) begin
      stim.load(h, 11, LANES, 1'b1);
      stim.store(h, 11, LANES, 1'b1);
    end
    wait_idle(500, "reset between beats");
  endtask

  // Resets at the minimum length from a random start: at power-on from random
  // register contents, alone, and at random points of traffic, each with a
  // packet waiting on every link for the first cycle of its ready
  task automatic test_restart();
    bit random_start;

    // Registers without a reset show the start state at the data outputs
    random_start = 1'b0;
    for (int h = 0; h < HARTS; h++)
      random_start |= !$isunknown(rsp_data_pin[h]) && rsp_data_pin[h] != '0;
    random_start |= !$isunknown(st_data_pin) && st_data_pin != '0;
    if (!random_start)
      fail($sformatf("testbench: every unreset data output is 0 or unknown at the first edge, %s",
                     "so the run did not start from random register contents"));
    note("data outputs show random register contents before the reset");

    // Power-on reset
    queue_first_access();
    release_reset(MIN_RESET_EDGES - 1, random_offset());
    wait_idle(500, "first access after power-on");
    check_first_access();

    // Reset alone
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "registers before the idle reset");
    reset_cluster(MIN_RESET_EDGES, 1'b1);
    wait_idle(500, "first access after the idle reset");
    check_first_access();

    // Reset in mid-traffic, at random cycles
    for (int round = 0; round < 4; round++) begin
      random_links();
      for (int h = 0; h < HARTS; h++) begin
        stim.init_registers(h);
        stim.random_program(h, 40);
      end
      tick(stim.source.between(20, 240));
      reset_cluster(MIN_RESET_EDGES, 1'b1);
      wait_idle(500, $sformatf("first access after mid-traffic reset %0d", round));
      check_first_access();
    end

    // Judge every register after the last reset
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 30);
      stim.store_all(h);
    end
    wait_idle(3000, "program after the resets");
  endtask

  // Write a base on an empty hart 0 queue, and time it against a weight
  // write on the same empty queue. That write's completion is offered 2
  // edges after its head cycle starts at the earliest, so each write reaches
  // the head at most reference - 2 edges after its transfer.
  task automatic timed_base_write(int hart, int value, logic [HARTS-1:0] watch, int reference);
    int sent_before;
    int answered_before;
    int waited;
    int limit;
    int pause;
    if (!answered(0))
      fail("testbench: timed base write behind other hart 0 packets");
    for (int h = 0; h < HARTS; h++) begin
      if (watch[h] && stim.load_beats[h].size() != 0)
        fail($sformatf("testbench: load readiness of hart %0d watched with beats to send", h));
      ld_low_cycles[h] = 0;
    end
    sent_before = board.sent_count[0];
    answered_before = board.responded[0];
    stim.config_write(CFG_BASE + hart, value);

    // Watch the load readies from the transfer to the completion
    waited = 0;
    while (board.sent_count[0] == sent_before) begin
      tick(1);
      waited++;
      if (waited > 50)
        fail("cmd0 did not take the base write");
    end
    ld_watch = watch;
    while (board.responded[0] == answered_before) begin
      tick(1);
      waited++;
      if (waited > 300)
        fail($sformatf("base write of hart %0d not answered", hart));
    end
    ld_watch = '0;

    limit = reference - 2 + BASE_CHANGE_CYCLES + 1;
    pause = 0;
    for (int h = 0; h < HARTS; h++) begin
      if (watch[h] && ld_low_cycles[h] > pause)
        pause = ld_low_cycles[h];
    end
    note($sformatf("base of hart %0d set to %0d, answered %0d edges after its transfer (limit %0d)", hart, value,
                   board.last_latency[0], limit));
    note($sformatf("load readies of idle harts at 0 for %0d cycles of the change", pause));
    if (board.last_latency[0] > limit)
      fail($sformatf("base write of hart %0d answered %0d edges after its transfer, over the limit of %0d", hart,
                     board.last_latency[0], limit));
    for (int h = 0; h < HARTS; h++) begin
      if (watch[h] && ld_low_cycles[h] > LOAD_PAUSE_CYCLES)
        fail($sformatf("mem_ld_ready[%0d] at 0 for %0d cycles of a base change of hart %0d, with an empty buffer", h,
                       ld_low_cycles[h], hart));
    end
  endtask

  // Base lane changes with work in flight
  task automatic test_rebase();
    int taken;
    int reference;
    logic [7:0] first_value;
    logic [7:0] second_value;
    steady_links();
    random_links();
    rsp_ready_pct[1] = 100;
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "rebase setup");

    // Instructions queued on hart 1, traffic on the others
    for (int i = 0; i < 16; i++)
      stim.random_instruction(1);
    for (int h = 2; h < HARTS; h++)
      stim.random_program(h, 30);
    stim.random_program(0, 4);
    stim.config_write(CFG_BASE + 1, 20);
    stim.config_read(CFG_BASE + 1);
    stim.random_program(0, 10);
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(3000, "base change with queued work");
    stim.init_registers(1);
    stim.random_program(1, 30);
    stim.store_all(1);
    for (int h = 2; h < HARTS; h++)
      stim.random_program(h, 20);
    wait_idle(3000, "hart 1 on its new base");

    // A whole load vector buffered before the write
    steady_links();
    taken = ld_taken[2];
    stim.preload(2);
    wait_loads_taken(2, taken + BEATS, 200);
    stim.config_write(CFG_BASE + 2, 5);
    stim.random_program(3, 20);
    wait_responses(500, "base of hart 2");
    stim.load(2, 7, LANES, 1'b1);
    stim.store(2, 7, LANES, 1'b1);
    stim.scalar_move(2, 7);
    stim.init_registers(2);
    stim.random_program(2, 20);
    stim.store_all(2);
    wait_idle(2000, "buffered vector on the new base");

    // Half a load vector buffered before the write
    taken = ld_taken[3];
    stim.preload(3);
    ld_allow[3] = 1;
    wait_loads_taken(3, taken + 1, 200);
    stim.config_write(CFG_BASE + 3, LANES - 2);
    stim.config_read(CFG_BASE + 3);
    for (int h = 1; h < 3; h++)
      stim.random_program(h, 15);
    wait_responses(1000, "base of hart 3");
    ld_allow[3] = NO_LIMIT;
    stim.load(3, 9, LANES, 1'b1);
    stim.store(3, 9, LANES, 1'b1);
    stim.init_registers(3);
    stim.store_all(3);
    wait_idle(2000, "half vector on the new base");

    // The vle8 already at the head of a disabled hart, half and whole vectors
    for (int h = 1; h < 3; h++) begin
      stim.config_write(CFG_ENABLE, 32'hF & ~(32'h1 << h));
      wait_responses(200, "disable");
      stim.early_pct = 0;
      ld_allow[h] = (h == 1) ? 1 : NO_LIMIT;
      taken = ld_taken[h];
      stim.load(h, 12, LANES, 1'b1);
      stim.vop(h, OP_VADD, 13, 12, 12, LANES, 1'b1);
      wait_loads_taken(h, taken + ((h == 1) ? 1 : BEATS), 200);
      tick(5);
      stim.config_write(CFG_BASE + h, 3 + 7 * h);
      stim.config_read(CFG_BASE + h);
      stim.random_program(3, 10);
      wait_hart(0, 500, "base write behind a disabled vle8");
      ld_allow[h] = NO_LIMIT;
      stim.config_write(CFG_ENABLE, 32'hF);
      stim.store(h, 12, LANES, 1'b1);
      stim.store(h, 13, LANES, 1'b1);
      stim.scalar_move(h, 13);
      wait_idle(1000, $sformatf("queued vle8 of hart %0d on its new base", h));
    end

    // Hart 0's own base, with traffic on the others
    random_links();
    for (int h = 1; h < HARTS; h++)
      stim.random_program(h, 25);
    stim.random_program(0, 5);
    stim.config_write(CFG_BASE + 0, 12);
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.init_registers(0);
    stim.random_program(0, 20);
    stim.store_all(0);
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(3000, "hart 0 on its new base");

    // Time a weight write on the empty hart 0 queue as the reference
    steady_links();
    stim.config_write(CFG_WEIGHT + 0, 1);
    wait_responses(200, "reference weight write");
    reference = board.last_latency[0];
    note($sformatf("weight write answered %0d edges after its transfer", reference));

    // New base of hart 1, with issued instructions to drain and a whole vector to move
    taken = ld_taken[1];
    stim.preload(1);
    wait_loads_taken(1, taken + BEATS, 200);
    for (int i = 0; i < 16; i++)
      stim.random_vop(1, OP_VMACC, 8 + i % 8, 16, 8, LANES, 1'b1);
    tick(8);
    timed_base_write(1, 6, 4'b1101, reference);
    stim.load(1, 7, LANES, 1'b1);
    stim.store(1, 7, LANES, 1'b1);
    wait_idle(1000, "timed base of hart 1");

    // The value that BASE[2] already holds, with hart 2 busy
    for (int i = 0; i < 16; i++)
      stim.random_vop(2, OP_VMACC, 8 + i % 8, 16, 8, LANES, 1'b1);
    tick(8);
    timed_base_write(2, int'(model.base[2]), 4'b1011, reference);
    stim.init_registers(2);
    stim.random_program(2, 10);
    stim.store_all(2);
    wait_idle(1000, "unchanged base of hart 2");

    // The value that BASE[0] already holds
    timed_base_write(0, int'(model.base[0]), 4'b1110, reference);
    stim.init_registers(0);
    stim.store_all(0);
    wait_idle(1000, "unchanged base of hart 0");

    // New base of hart 3 with half a vector to move
    taken = ld_taken[3];
    stim.preload(3);
    ld_allow[3] = 1;
    wait_loads_taken(3, taken + 1, 200);
    timed_base_write(3, LANES - 3, 4'b0111, reference);
    ld_allow[3] = NO_LIMIT;
    stim.load(3, 9, LANES, 1'b1);
    stim.store(3, 9, LANES, 1'b1);
    wait_idle(1000, "timed base of hart 3");

    // Harts 2 and 3 go on issuing quarter-length vadds on their own lanes, one
    // a cycle, while hart 1 drains its vmacc and moves a whole buffered vector
    // to a new base
    for (int h = 0; h < HARTS; h++)
      stim.config_write(CFG_BASE + h, h * QUARTER);
    wait_responses(500, "bases of the busy change");
    for (int h = 1; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "registers of the busy change");
    taken = ld_taken[1];
    stim.preload(1);
    wait_loads_taken(1, taken + BEATS, 200);
    board.completion_edges.delete();
    board.completion_harts.delete();
    board.log_completions = 1'b1;
    for (int i = 0; i < 16; i++)
      stim.random_vop(1, OP_VMACC, 8 + i % 8, 16, 8, QUARTER, 1'b1);
    for (int i = 0; i < 72; i++) begin
      for (int h = 2; h < HARTS; h++)
        stim.vop(h, OP_VADD, 8 + i % 8, 16, 17, QUARTER, 1'b1);
    end
    tick(12);
    stim.config_write(CFG_BASE + 1, 2);
    wait_idle(1000, "base change beside busy harts");
    board.log_completions = 1'b0;
    for (int h = 2; h < HARTS; h++)
      check_every_cycle(h, answered_sent_edge(0), board.offered_edge[0], "base change of hart 1");
    stim.load(1, 7, LANES, 1'b1);
    stim.store(1, 7, LANES, 1'b1);
    wait_idle(1000, "buffered vector after the busy change");

    // Put element 0 of each hart in every lane. Neither vmv.x.s, whose vd
    // field names a live register, nor vse8 may write a register there.
    for (int step = 0; step < QUARTER; step++) begin
      for (int h = 0; h < HARTS; h++)
        stim.config_write(CFG_BASE + h, h * QUARTER + step);
      wait_responses(500, "bases of the lane sweep");
      for (int h = 0; h < HARTS; h++) begin
        first_value = 8'(stim.source.word());
        second_value = first_value + 8'(stim.source.between(1, 255));
        stim.fill(h, 10, first_value);
        stim.fill(h, 11, second_value);
        stim.send(h, stim.scalar_move_packet(10, 11));
        stim.store(h, 10, LANES, 1'b1);
        stim.store(h, 10, LANES, 1'b1);
        stim.scalar_move(h, 10);
      end
      wait_idle(1000, $sformatf("element 0 in lanes %0d, %0d, %0d and %0d", step, QUARTER + step,
                                2 * QUARTER + step, 3 * QUARTER + step));
    end
  endtask

  // Run a set of harts on all lanes, so that the weights alone share them out
  task automatic contend(logic [HARTS-1:0] harts, int count, output int finish [HARTS]);
    int start_edge;
    start_edge = edge_count;
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < HARTS; h++) begin
        if (harts[h])
          stim.vop(h, OP_VADD, 8 + i % 8, 16, 17, LANES, 1'b1);
      end
    end
    wait_idle(2000, $sformatf("harts %b contending", harts));
    for (int h = 0; h < HARTS; h++)
      finish[h] = board.last_response_edge[h];
    note($sformatf("last responses at edges %0d %0d %0d %0d", finish[0], finish[1], finish[2], finish[3]));

    // Every busy hart is first once in each turn of the four enabled harts
    for (int h = 0; h < HARTS; h++) begin
      if (harts[h] && finish[h] - start_edge > HARTS * count + 32)
        fail($sformatf("hart %0d took %0d cycles for %0d instructions", h, finish[h] - start_edge, count));
    end
  endtask

  // Check that harts of equal weight ended their turns together
  function automatic void check_together(logic [HARTS-1:0] harts, int finish [HARTS]);
    int low;
    int high;
    low = NEVER;
    high = 0;
    for (int h = 0; h < HARTS; h++) begin
      if (harts[h] && finish[h] < low)
        low = finish[h];
      if (harts[h] && finish[h] > high)
        high = finish[h];
    end
    if (high - low > 8)
      fail($sformatf("harts %b of equal weight finished %0d cycles apart", harts, high - low));
  endfunction

  // Next enabled hart after a hart, in the round robin order
  function automatic int next_in_turn(int hart, logic [HARTS-1:0] enabled);
    for (int step = 1; step <= HARTS; step++) begin
      if (enabled[(hart + step) % HARTS])
        return (hart + step) % HARTS;
    end
    return hart;
  endfunction

  // Judge the turn rule from completions. Every enabled hart always has an
  // instruction ready to issue, and each one takes all lanes, so exactly one
  // hart issues in each cycle and the completions follow the issue order.
  // Each turn must then last the hart's weight and pass to the next enabled
  // hart. The first turn is cut by the start, so it is judged for its length
  // limit alone, and the window ends at the first hart's last completion.
  task automatic check_turns(logic [HARTS-1:0] enabled, logic [3:0] weights [HARTS], int count);
    int edges [$];
    int harts [$];
    int run_hart [$];
    int run_length [$];
    int run_start [$];
    int run_end [$];
    int cutoff;
    int last;
    int moved;
    int turn;
    string pattern;

    // Set the enables and weights, then give every enabled hart its work
    for (int h = 0; h < HARTS; h++)
      stim.config_write(CFG_WEIGHT + h, 32'(weights[h]));
    stim.config_write(CFG_ENABLE, 32'(enabled));
    wait_idle(200, $sformatf("turn setup %b", enabled));
    board.completion_edges.delete();
    board.completion_harts.delete();
    board.log_completions = 1'b1;
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < HARTS; h++) begin
        if (enabled[h])
          stim.vop(h, OP_VADD, 18 + i % 14, 16, 17, LANES, 1'b1);
      end
    end
    wait_idle(2000, $sformatf("turns of harts %b", enabled));
    board.log_completions = 1'b0;

    // Sort the completions by edge
    for (int i = 0; i < board.completion_edges.size(); i++) begin
      moved = 0;
      while (moved < edges.size() && edges[edges.size() - 1 - moved] > board.completion_edges[i])
        moved++;
      edges.insert(edges.size() - moved, board.completion_edges[i]);
      harts.insert(harts.size() - moved, board.completion_harts[i]);
    end

    // End the window at the first hart to run out
    cutoff = NEVER;
    for (int h = 0; h < HARTS; h++) begin
      if (!enabled[h])
        continue;
      last = -1;
      for (int i = 0; i < edges.size(); i++) begin
        if (harts[i] == h)
          last = edges[i];
      end
      if (last < 0)
        fail($sformatf("turns: enabled hart %0d completed nothing", h));
      if (last < cutoff)
        cutoff = last;
    end

    // Group the completions into turns
    pattern = "";
    for (int i = 0; i < edges.size() && edges[i] <= cutoff; i++) begin
      if (i > 0 && edges[i] == edges[i - 1])
        fail($sformatf("turns: harts %0d and %0d completed at edge %0d, so two full-length vectors issued together",
                       harts[i - 1], harts[i], edges[i]));
      if (run_hart.size() > 0 && harts[i] == run_hart[run_hart.size() - 1]
          && edges[i] == run_end[run_end.size() - 1] + 1) begin
        run_length[run_length.size() - 1]++;
        run_end[run_end.size() - 1] = edges[i];
      end else begin
        run_hart.push_back(harts[i]);
        run_length.push_back(1);
        run_start.push_back(edges[i]);
        run_end.push_back(edges[i]);
      end
    end
    for (int r = 0; r < run_hart.size(); r++)
      pattern = {pattern, $sformatf(" %0dx%0d", run_hart[r], run_length[r])};
    note($sformatf("turns of harts %b, weights %0d %0d %0d %0d:%s", enabled, weights[0], weights[1], weights[2],
                   weights[3], pattern));
    if (run_hart.size() < 2 * $countones(enabled) + 1)
      fail($sformatf("turns: only %0d turns before the first hart ran out", run_hart.size()));

    // Judge each turn against the one before it
    for (int r = 0; r < run_hart.size(); r++) begin
      turn = (weights[run_hart[r]] == 0) ? 1 : int'(weights[run_hart[r]]);
      if (run_length[r] > turn)
        fail($sformatf("turns: hart %0d of weight %0d issued %0d cycles in a row from edge %0d", run_hart[r],
                       weights[run_hart[r]], run_length[r], run_start[r]));
      if (r > 0 && r < run_hart.size() - 1 && run_length[r] != turn)
        fail($sformatf("turns: hart %0d of weight %0d kept the first place for %0d cycles from edge %0d",
                       run_hart[r], weights[run_hart[r]], run_length[r], run_start[r]));
      if (r > 0 && run_start[r] != run_end[r - 1] + 1)
        fail($sformatf("turns: no hart issued in the %0d cycles before edge %0d, while every enabled hart had work",
                       run_start[r] - run_end[r - 1] - 1, run_start[r]));
      if (r > 0 && run_hart[r] != next_in_turn(run_hart[r - 1], enabled))
        fail($sformatf("turns: hart %0d followed hart %0d at edge %0d, where hart %0d is next with harts %b enabled",
                       run_hart[r], run_hart[r - 1], run_start[r], next_in_turn(run_hart[r - 1], enabled), enabled));
    end
  endtask

  // Transfer edge of a hart's last answered packet
  function automatic int answered_sent_edge(int hart);
    return board.offered_edge[hart] - board.last_latency[hart];
  endfunction

  // Time a full-length vadd of a hart against an ENABLE write of the value it
  // holds, both transferred at one edge onto empty queues, so that both reach
  // the head in the same cycle. The offset between their completions maps
  // later completions to issue cycles counted from a write's head cycle.
  task automatic head_reference(int hart, output int offset);
    if (!all_answered())
      fail("testbench: head reference timed behind other packets");
    stim.config_write(CFG_ENABLE, 32'(model.enable));
    stim.vop(hart, OP_VADD, 8, 16, 17, LANES, 1'b1);
    wait_idle(200, $sformatf("head reference of hart %0d", hart));
    if (answered_sent_edge(hart) != answered_sent_edge(0))
      fail($sformatf("testbench: reference vadd of hart %0d transferred at edge %0d, the write at edge %0d", hart,
                     answered_sent_edge(hart), answered_sent_edge(0)));
    offset = board.offered_edge[hart] - board.offered_edge[0];
    note($sformatf("vadd of hart %0d answered %0d edges after a write that reached the head with it", hart,
                   offset));
  endtask

  // Check that a hart's logged completions fall on consecutive edges, from
  // before one edge to after another
  function automatic void check_every_cycle(int hart, int before_edge, int after_edge, string what);
    int first;
    int last;
    first = NEVER;
    last = -1;
    for (int i = 0; i < board.completion_edges.size(); i++) begin
      if (board.completion_harts[i] != hart)
        continue;
      if (last >= 0 && board.completion_edges[i] != last + 1)
        fail($sformatf("hart %0d issued nothing in the %0d cycles before edge %0d (%s)", hart,
                       board.completion_edges[i] - last - 1, board.completion_edges[i], what));
      if (first == NEVER)
        first = board.completion_edges[i];
      last = board.completion_edges[i];
    end
    if (first >= before_edge || last <= after_edge)
      fail($sformatf("testbench: hart %0d completed from edge %0d to %0d, not around edges %0d to %0d (%s)", hart,
                     first, last, before_edge, after_edge, what));
    note($sformatf("hart %0d completed one instruction a cycle from edge %0d to %0d (%s)", hart, first, last,
                   what));
  endfunction

  // A WEIGHT or ENABLE write takes effect in the cycle after the one in which
  // it reaches the head of hart 0's queue
  task automatic timed_enable_and_weight();
    int reference [HARTS];
    int answered_before;
    int disabled_sent;
    int issue [$];
    int hart_of [$];
    int moved;
    int cutoff;
    int last [HARTS];
    int run_hart [$];
    int run_start [$];
    int run_length [$];
    bit seen_head;
    bit seen_after;
    int pass;
    string pattern;
    head_reference(1, reference[1]);
    head_reference(2, reference[2]);

    // Disable hart 1 with one vadd transferred beside the write and one an edge later
    answered_before = board.responded[1];
    stim.config_write(CFG_ENABLE, 32'hD);
    stim.vop(1, OP_VADD, 9, 16, 17, LANES, 1'b1);
    stim.vop(1, OP_VADD, 10, 16, 17, LANES, 1'b1);
    wait_hart(0, 200, "disabling write");
    tick(40);
    if (board.responded[1] != answered_before + 1)
      fail($sformatf("hart 1 answered %0d of two vadds after a write disabled it, where exactly the one %s",
                     board.responded[1] - answered_before, "transferred with the write must issue"));
    disabled_sent = board.outstanding[1][0].edge_sent;
    if (answered_sent_edge(1) != answered_sent_edge(0) || disabled_sent != answered_sent_edge(0) + 1)
      fail($sformatf("testbench: disabling write transferred at edge %0d, vadds of hart 1 at edges %0d and %0d",
                     answered_sent_edge(0), answered_sent_edge(1), disabled_sent));
    if (board.offered_edge[1] - board.offered_edge[0] != reference[1])
      fail($sformatf("vadd of hart 1 beside the disabling write answered %0d edges after it, expected %0d",
                     board.offered_edge[1] - board.offered_edge[0], reference[1]));

    // Enable hart 1 again, with its vadd waiting at the head
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(200, "enabling write");
    if (board.offered_edge[1] - board.offered_edge[0] != reference[1] + 1)
      fail($sformatf("waiting vadd of hart 1 answered %0d edges after the enabling write, expected %0d",
                     board.offered_edge[1] - board.offered_edge[0], reference[1] + 1));
    note("ENABLE writes took effect in the cycle after their head cycle");

    // Harts 1 and 2 alone take turns on all lanes at weight 1. A weight of 3
    // for hart 1 lands with a turn of hart 1 in its head cycle in one pass
    // and in the cycle after it in another.
    stim.config_write(CFG_ENABLE, 32'h6);
    wait_idle(200, "harts 1 and 2 enabled");
    seen_head = 1'b0;
    seen_after = 1'b0;
    pass = 0;
    while (!(seen_head && seen_after)) begin
      if (pass == 4)
        fail("testbench: no pass put a turn of hart 1 at the weight write's head cycle and one after it");
      board.completion_edges.delete();
      board.completion_harts.delete();
      board.log_completions = 1'b1;
      for (int i = 0; i < 24; i++) begin
        for (int h = 1; h < 3; h++)
          stim.vop(h, OP_VADD, 8 + i % 8, 16, 17, LANES, 1'b1);
      end
      tick(12 + pass);
      stim.config_write(CFG_WEIGHT + 1, 3);
      wait_idle(500, $sformatf("weight write pass %0d", pass));
      board.log_completions = 1'b0;

      // Issue cycles, counted from the write's head cycle, in order
      issue.delete();
      hart_of.delete();
      for (int i = 0; i < board.completion_edges.size(); i++) begin
        int cycle;
        cycle = board.completion_edges[i] - board.offered_edge[0] - reference[board.completion_harts[i]];
        moved = 0;
        while (moved < issue.size() && issue[issue.size() - 1 - moved] > cycle)
          moved++;
        issue.insert(issue.size() - moved, cycle);
        hart_of.insert(hart_of.size() - moved, board.completion_harts[i]);
        last[board.completion_harts[i]] = cycle;
      end
      cutoff = (last[1] < last[2]) ? last[1] : last[2];
      if (issue[0] > -2 || cutoff < 4)
        fail($sformatf("testbench: turns from cycle %0d to %0d do not surround the weight write", issue[0], cutoff));

      // Group into turns and judge each whole one
      run_hart.delete();
      run_start.delete();
      run_length.delete();
      for (int i = 0; i < issue.size() && issue[i] <= cutoff; i++) begin
        if (i > 0 && issue[i] == issue[i - 1])
          fail($sformatf("turns: harts 1 and 2 issued full-length vectors together in cycle %0d of the weight write",
                         issue[i]));
        if (run_hart.size() > 0 && hart_of[i] == run_hart[run_hart.size() - 1]) begin
          run_length[run_length.size() - 1]++;
        end else begin
          run_hart.push_back(hart_of[i]);
          run_start.push_back(issue[i]);
          run_length.push_back(1);
        end
      end
      for (int r = 1; r < run_hart.size() - 1; r++) begin
        int turn;
        turn = (run_hart[r] == 1 && run_start[r] >= 1) ? 3 : 1;
        if (run_length[r] != turn)
          fail($sformatf("turns: hart %0d was first for %0d cycles from cycle %0d of the weight write, not %0d",
                         run_hart[r], run_length[r], run_start[r], turn));
        if (run_hart[r] == 1 && run_start[r] == 0)
          seen_head = 1'b1;
        if (run_hart[r] == 1 && run_start[r] == 1)
          seen_after = 1'b1;
      end
      pattern = "";
      for (int r = 0; r < run_hart.size(); r++)
        pattern = {pattern, $sformatf(" %0dx%0d@%0d", run_hart[r], run_length[r], run_start[r])};
      note($sformatf("weight write pass %0d, turns as hart x cycles @ first cycle:%s", pass, pattern));
      stim.config_write(CFG_WEIGHT + 1, 1);
      wait_idle(200, "weight 1 again");
      pass++;
    end
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(200, "every hart enabled");
    note("WEIGHT writes took effect in the cycle after their head cycle");
  endtask

  // Enables and weights
  task automatic test_disable();
    logic [4:0] op;
    int length;
    int answered_before;
    int sent_before;
    int finish [HARTS];
    logic [HARTS-1:0] harts;
    logic [3:0] weights [HARTS];
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "disable setup");
    timed_enable_and_weight();

    // Turns where the next enabled hart lies one, two or three places on, onto every hart
    weights = '{4'd2, 4'd1, 4'd3, 4'd0};
    check_turns(4'b1111, weights, 16);
    weights = '{4'd1, 4'd3, 4'd2, 4'd1};
    check_turns(4'b1101, weights, 16);
    check_turns(4'b0101, weights, 16);
    check_turns(4'b1010, weights, 16);
    check_turns(4'b0011, weights, 16);
    check_turns(4'b0110, weights, 16);
    weights = '{4'd3, 4'd1, 4'd2, 4'd2};
    check_turns(4'b1100, weights, 16);
    check_turns(4'b1001, weights, 16);
    for (int h = 0; h < HARTS; h++)
      stim.config_write(CFG_WEIGHT + h, 1);
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(200, "turns done");

    // Weight 0 acts as 1, so equal turns end together
    stim.config_write(CFG_WEIGHT + 1, 0);
    stim.config_read(CFG_WEIGHT + 1);
    wait_idle(200, "weight 0");
    contend(4'b1111, 32, finish);
    check_together(4'b1111, finish);

    // Idle harts give their turns away
    for (int i = 0; i < 4; i++) begin
      harts = (i == 0) ? 4'b1110 : (i == 1) ? 4'b0101 : (i == 2) ? 4'b1010 : 4'b1011;
      contend(harts, 24, finish);
    end

    // Weight 3 holds the first place three times as long
    stim.config_write(CFG_WEIGHT + 1, 1);
    stim.config_write(CFG_WEIGHT + 2, 3);
    stim.config_read(CFG_WEIGHT + 2);
    wait_idle(200, "weight 3");
    contend(4'b1111, 32, finish);
    for (int h = 0; h < HARTS; h++) begin
      if (h != 2 && finish[h] < finish[2] + 16)
        fail($sformatf("hart %0d finished at edge %0d, hart 2 of weight 3 at edge %0d", h, finish[h], finish[2]));
    end
    stim.config_write(CFG_WEIGHT + 2, 1);

    // Disabled hart 1 with queued work while the others run
    stim.config_write(CFG_ENABLE, 32'hD);
    stim.config_read(CFG_ENABLE);
    wait_idle(200, "hart 1 disabled");
    answered_before = board.responded[1];
    sent_before = board.sent_count[1];
    for (int i = 0; i < 12; i++) begin
      op = 5'(stim.source.below(21));
      length = stim.random_length();
      stim.random_vop(1, op, 8 + i % 8, 16, 4, length, 1'b1);
    end
    stim.store_all(1);
    for (int h = 2; h < HARTS; h++)
      stim.random_program(h, 40);
    stim.random_program(0, 20);
    stim.config_write(CFG_ENABLE, 32'hD);
    wait_hart(2, 2000, "hart 2 beside a disabled hart 1");
    wait_hart(3, 2000, "hart 3 beside a disabled hart 1");
    wait_hart(0, 2000, "hart 0 beside a disabled hart 1");
    tick(20);
    if (board.responded[1] != answered_before)
      fail($sformatf("disabled hart 1 returned %0d responses", board.responded[1] - answered_before));
    if (stim.programs[1].size() == 0)
      fail("disabled hart 1 took every packet; its command link never stopped");
    note($sformatf("disabled hart 1 took %0d packets", board.sent_count[1] - sent_before));
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(2000, "hart 1 enabled");
  endtask

  // Hart 0 disabled: discarded instructions, memory alignment and errors
  task automatic test_discard();
    logic [31:0] noise;
    int answered_before;
    int vd;
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "discard setup");

    // Hart 0 disabled by packet, with read-back
    stim.config_write(CFG_ENABLE, 32'hE);
    stim.config_read(CFG_ENABLE);
    stim.vop(0, OP_VADD, 3, 1, 2, LANES, 1'b1);
    stim.store(0, 3, LANES, 1'b1);
    stim.scalar_move(0, 3);
    stim.send(0, reserved_packet(36'h5_A5A5_A5A5));
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.config_read(CFG_ENABLE);
    stim.vop(0, OP_VADD, 3, 1, 2, LANES, 1'b1);
    stim.store(0, 3, LANES, 1'b1);
    wait_idle(500, "hart 0 disabled and enabled");

    // Disable, vadd, enable back to back
    for (int i = 0; i < 3; i++) begin
      stim.config_write(CFG_ENABLE, 32'hE);
      stim.vop(0, OP_VADD, 4, 1, 2, LANES, 1'b1);
      stim.config_write(CFG_ENABLE, 32'hF);
    end
    stim.vop(0, OP_VSUB, 4, 1, 2, LANES, 1'b1);
    stim.store(0, 4, LANES, 1'b1);
    wait_idle(500, "disable, vadd, enable");

    // Discard every operation, then judge every register of hart 0. The two
    // discarded vle8 take vectors A and B, so the next vle8 must get C.
    stim.config_write(CFG_ENABLE, 32'hE);
    for (int op = 0; op <= OP_VMV_V; op++) begin
      vd = (op >= OP_VMSEQ && op <= OP_VMSGT) ? 0 : 1 + op;
      stim.random_vop(0, 5'(op), vd, 0, 32, LANES, 1'b1);
      stim.random_xop(0, 5'(op), vd, LANES, 1'b0);
    end
    stim.load(0, 5, LANES, 1'b1);
    stim.scalar_move(0, 3);
    stim.store(0, 6, LANES, 1'b1);
    stim.store(0, 7, 0, 1'b0);
    for (int op = OP_VSE8 + 1; op < 32; op++) begin
      noise = stim.source.word();
      stim.send(0, vector_packet(5'(op), noise[8], noise[9], 5'(noise[14:10]), 5'(noise[19:15]),
                                 5'(noise[24:20]), noise[31:25], noise));
    end
    noise = stim.source.word();
    stim.send(0, reserved_packet({noise, 4'hC}));
    stim.config_read(CFG_ENABLE);
    stim.load(0, 9, LANES, 1'b0);
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.load(0, 10, LANES, 1'b1);
    stim.store_all(0);
    wait_idle(1000, "every operation discarded");

    // A discarded vle8 waits for its vector, and the packets behind it wait too
    stim.config_write(CFG_ENABLE, 32'hE);
    wait_responses(200, "hart 0 disabled");
    ld_allow[0] = 0;
    stim.early_pct = 0;
    answered_before = board.responded[0];
    stim.load(0, 11, LANES, 1'b1);
    stim.config_read(CFG_ENABLE);
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.load(0, 12, LANES, 1'b1);
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 answered a discarded vle8, or a packet behind it, before any of its load beats");
    ld_allow[0] = 1;
    wait_loads_taken(0, ld_taken[0] + 1, 200);
    tick(30);
    if (board.responded[0] != answered_before)
      fail("rsp0 answered a discarded vle8, or a packet behind it, with half its load vector");
    ld_allow[0] = NO_LIMIT;
    stim.early_pct = 100;
    stim.store(0, 11, LANES, 1'b1);
    stim.store(0, 12, LANES, 1'b1);
    wait_idle(500, "discarded vle8 without its vector");

    // A discarded vse8 sends its beats, strobes 0, and completes after the last
    stim.config_write(CFG_ENABLE, 32'hE);
    wait_responses(200, "hart 0 disabled");
    st_ready_pct = 0;
    answered_before = board.responded[0];
    stim.store(0, 13, LANES, 1'b1);
    stim.store(0, 14, 0, 1'b0);
    stim.config_read(CFG_ENABLE);
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 completed a discarded vse8 while mem_st_ready was held at 0");
    st_ready_pct = 100;
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.store(0, 13, LANES, 1'b1);
    wait_idle(500, "discarded vse8 behind a stalled store port");

    // Disable behind issued instructions, beside the stores and loads of other harts
    random_links();
    for (int h = 1; h < HARTS; h++)
      stim.random_program(h, 30);
    stim.random_program(0, 10);
    stim.config_write(CFG_ENABLE, 32'hE);
    stim.random_program(0, 40);
    stim.config_write(CFG_ENABLE, 32'hF);
    for (int h = 0; h < HARTS; h++)
      stim.store_all(h);
    wait_idle(3000, "hart 0 discarding beside traffic");
  endtask

  // Back-pressure on one result link and on one hart's loads
  task automatic test_backpressure();
    int sent_before;
    int taken_before;
    int answered_before;
    int stall_start;
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "backpressure setup");

    // Result link of hart 2 held not ready
    rsp_ready_pct[2] = 0;
    sent_before = board.sent_count[2];
    for (int h = 0; h < HARTS; h++) begin
      for (int i = 0; i < 30; i++) begin
        if (i % 3 == 0)
          stim.load(h, 20 + i % 8, LANES, 1'b1);
        else
          stim.random_instruction(h);
      end
      stim.store_all(h);
    end
    stim.config_write(CFG_ENABLE, 32'hF);
    for (int h = 0; h < HARTS; h++) begin
      if (h != 2)
        wait_hart(h, 3000, "beside a stalled result link");
    end
    note($sformatf("hart 2 took %0d packets with its result link stalled", board.sent_count[2] - sent_before));
    rsp_ready_pct[2] = 100;
    wait_idle(3000, "result link released");

    // Result link of hart 0 held not ready behind configuration packets
    rsp_ready_pct[0] = 0;
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0)
        stim.config_write(CFG_WEIGHT + i % HARTS, stim.source.word());
      else
        stim.config_read(stim.source.below(16));
    end
    for (int h = 1; h < HARTS; h++)
      stim.random_program(h, 15);
    for (int h = 1; h < HARTS; h++)
      wait_hart(h, 2000, "beside a stalled hart 0 result link");
    rsp_ready_pct[0] = 100;
    wait_idle(1000, "configuration behind a stalled result link");

    // Only the stalled hart stops. With hart 2's result link held not ready
    // and its queue full, harts 1 and 3 issue quarter-length vadds on their
    // own lanes one a cycle.
    rsp_ready_pct[2] = 0;
    sent_before = board.sent_count[2];
    answered_before = board.responded[2];
    for (int i = 0; i < 40; i++)
      stim.vop(2, OP_VADD, 8 + i % 8, 16, 17, QUARTER, 1'b1);
    tick(80);
    taken_before = board.sent_count[2] - sent_before;
    if (stim.programs[2].size() == 0)
      fail("hart 2 took every packet with its result link stalled; its command link never stopped");
    board.completion_edges.delete();
    board.completion_harts.delete();
    board.log_completions = 1'b1;
    stall_start = edge_count;
    for (int i = 0; i < 48; i++) begin
      stim.vop(1, OP_VADD, 8 + i % 8, 16, 17, QUARTER, 1'b1);
      stim.vop(3, OP_VADD, 8 + i % 8, 16, 17, QUARTER, 1'b1);
    end
    wait_hart(1, 500, "hart 1 beside a full stalled hart");
    wait_hart(3, 500, "hart 3 beside a full stalled hart");
    board.log_completions = 1'b0;
    check_every_cycle(1, NEVER, stall_start + 40, "hart 2 stalled");
    check_every_cycle(3, NEVER, stall_start + 40, "hart 2 stalled");
    if (board.sent_count[2] - sent_before != taken_before || board.responded[2] != answered_before)
      fail($sformatf("stalled hart 2 took %0d packets and returned %0d responses after it had stopped",
                     board.sent_count[2] - sent_before - taken_before, board.responded[2] - answered_before));
    note($sformatf("hart 2 took %0d vadds with its result link stalled", taken_before));
    rsp_ready_pct[2] = 100;
    wait_idle(1000, "stalled hart 2 released");

    // Full load buffer of a disabled hart 1
    stim.config_write(CFG_ENABLE, 32'hD);
    wait_idle(200, "hart 1 disabled");
    ld_priority = 1;
    stim.early_pct = 100;
    ld_replaced = 0;
    taken_before = ld_taken[1];
    for (int i = 0; i < 3; i++)
      stim.load(1, 20 + i, LANES, 1'b1);
    for (int h = 0; h < HARTS; h++) begin
      if (h == 1)
        continue;
      for (int i = 0; i < 12; i++) begin
        stim.load(h, 20 + i % 8, LANES, 1'b1);
        stim.vop(h, OP_VXOR, 24 + i % 8, 20 + i % 8, stim.source.below(32), LANES, 1'b1);
      end
      stim.store_all(h);
    end
    for (int h = 0; h < HARTS; h++) begin
      if (h != 1)
        wait_hart(h, 3000, "loads beside a full buffer");
    end
    note($sformatf("%0d waiting beats of hart 1 replaced, %0d beats of hart 1 taken", ld_replaced,
                   ld_taken[1] - taken_before));
    ld_priority = -1;
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.store_all(1);
    wait_idle(2000, "hart 1 loads after enable");
  endtask

  // Masked stores, load pacing and lengths
  task automatic test_memory();
    logic [4:0] op;
    int vd;
    int length;
    steady_links();
    st_ready_pct = 60;
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "memory setup");

    // Masked stores with compare results as the mask
    for (int h = 0; h < HARTS; h++) begin
      for (int i = 0; i < 6; i++) begin
        op = 5'(OP_VMSEQ + stim.source.below(8));
        stim.random_xop(h, op, 0, LANES, 1'b1);
        vd = stim.source.between(1, 31);
        length = stim.random_length();
        stim.store(h, vd, length, 1'b0);
        vd = stim.source.between(1, 31);
        length = stim.random_length();
        stim.random_vop(h, OP_VMACC, vd, 0, 32, length, 1'b0);
        stim.store(h, stim.source.between(1, 31), LANES, 1'b0);
      end
    end
    wait_idle(2000, "masked stores");

    // Back-to-back loads of one hart, one beat at a time
    ld_spacing = 3;
    stim.early_pct = 0;
    for (int i = 0; i < 8; i++)
      stim.load(0, 8 + i, LANES, 1'b1);
    for (int i = 0; i < 8; i++)
      stim.store(0, 8 + i, LANES, 1'b1);
    wait_idle(1000, "paced loads");
    ld_spacing = 0;

    // Zero lengths, fully masked stores and lengths above L
    for (int h = 0; h < HARTS; h++) begin
      stim.load(h, 5, 0, 1'b1);
      stim.store(h, 5, 0, 1'b1);
      stim.xop(h, OP_VMV_V, 0, 0, 8'h00, LANES, 1'b1);
      stim.store(h, 6, LANES, 1'b0);
      stim.load(h, 7, LANES, 1'b0);
      stim.xop(h, OP_VMV_V, 0, 0, 8'hFE, LANES, 1'b1);
      stim.store(h, 7, 200, 1'b0);
      stim.load(h, 8, 255, 1'b1);
      stim.store(h, 8, LANES + 1, 1'b1);
      stim.xop(h, OP_VADD, 9, 8, 8'h11, 100, 1'b1);
      stim.store(h, 9, 255, 1'b1);
      stim.store(h, 5, LANES, 1'b1);
    end
    wait_idle(2000, "lengths and full masks");

    // Random stores and loads of every hart together
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      for (int i = 0; i < 20; i++)
        stim.random_access(h, stim.source.percent(50));
      stim.store_all(h);
    end
    wait_idle(3000, "mixed memory traffic");
  endtask

  // Check that shared-path operations issued in the cycles 0 to 3 after
  // their common head cycle, one in each
  function automatic void check_one_a_cycle(int slot [HARTS], string what);
    logic [HARTS-1:0] used;
    used = '0;
    for (int h = 0; h < HARTS; h++) begin
      if (slot[h] < 0 || slot[h] >= HARTS || used[slot[h]])
        fail($sformatf("%s issued in cycles %0d %0d %0d %0d after their head cycle, not one in each of 0 to 3", what,
                       slot[0], slot[1], slot[2], slot[3]));
      used[slot[h]] = 1'b1;
    end
    note($sformatf("%s issued in cycles %0d %0d %0d %0d", what, slot[0], slot[1], slot[2], slot[3]));
  endfunction

  // Response order on hart 0's link
  task automatic test_order();
    int answered_before;
    int vd;
    int length;
    int move_latency [HARTS];
    int store_latency;
    int slot [HARTS];
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "order setup");

    // Time a vmv.x.s of each hart and a vse8 of hart 0, each alone
    for (int h = 0; h < HARTS; h++) begin
      stim.scalar_move(h, 3);
      wait_idle(200, $sformatf("vmv.x.s of hart %0d alone", h));
      move_latency[h] = board.last_latency[h];
    end
    stim.store(0, 4, LANES, 1'b1);
    wait_idle(200, "vse8 alone");
    store_latency = board.store_start_edge[0] - answered_sent_edge(0);

    // One vse8 or vmv.x.s issues a cycle, from four heads of one cycle
    for (int round = 0; round < 2; round++) begin
      for (int h = 0; h < HARTS; h++) begin
        if (round == 1 && h == 0)
          stim.store(0, 5, LANES, 1'b1);
        else
          stim.scalar_move(h, 5 + h);
      end
      wait_idle(200, "four shared-path operations at once");
      for (int h = 0; h < HARTS; h++) begin
        if (answered_sent_edge(h) != answered_sent_edge(0))
          fail($sformatf("testbench: shared-path operations transferred at edges %0d and %0d", answered_sent_edge(0),
                         answered_sent_edge(h)));
        if (round == 1 && h == 0)
          slot[h] = board.store_start_edge[0] - answered_sent_edge(0) - store_latency;
        else
          slot[h] = board.last_latency[h] - move_latency[h];
      end
      check_one_a_cycle(slot, (round == 0) ? "four vmv.x.s" : "a vse8 and three vmv.x.s");
    end

    // Configuration reads behind an older load that waits for its data
    ld_allow[0] = 0;
    stim.early_pct = 0;
    answered_before = board.responded[0];
    stim.load(0, 3, LANES, 1'b1);
    stim.vop(0, OP_VADD, 4, 3, 3, LANES, 1'b1);
    stim.config_read(CFG_ENABLE);
    stim.config_write(CFG_WEIGHT + 2, 3);
    stim.config_read(CFG_WEIGHT + 2);
    stim.config_read(CFG_PARAMS);
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 returned a response ahead of a load that had no data");
    ld_allow[0] = NO_LIMIT;
    wait_idle(500, "reads behind a load");

    // Store completion waits for the last beat
    st_ready_pct = 0;
    answered_before = board.responded[0];
    stim.store(0, 4, LANES, 1'b1);
    stim.scalar_move(0, 4);
    stim.config_read(CFG_ENABLE);
    stim.vop(0, OP_VADD, 5, 4, 4, LANES, 1'b1);
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 returned a response while mem_st_ready was held at 0");
    st_ready_pct = 100;
    wait_idle(500, "store completion");

    // Stores of every hart with later responses behind them
    random_links();
    for (int i = 0; i < 10; i++) begin
      for (int h = 0; h < HARTS; h++) begin
        stim.random_access(h, 1'b0);
        stim.scalar_move(h, stim.source.below(32));
        if (h == 0)
          stim.config_read(stim.source.below(16));
        vd = stim.source.between(1, 31);
        length = stim.random_length();
        stim.random_vop(h, OP_VADD, vd, 0, 32, length, 1'b1);
      end
    end
    wait_idle(3000, "stores with later responses");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rst_n = 1'b0;
    edge_count = 0;
    in_reset = 1'b0;
    reset_acted = 1'b0;
    reset_edges = 0;
    release_edge = 0;
    stall_edges = 0;
    ld_last_edge = 0;
    ld_replaced = 0;
    ld_watch = '0;
    for (int h = 0; h < HARTS; h++) begin
      ld_taken[h] = 0;
      first_ready_edge[h] = NEVER;
      first_transfer_edge[h] = NEVER;
      first_load_ready_edge[h] = NEVER;
      first_load_edge[h] = NEVER;
    end
    model = new();
    stim = new(model, seed);
    board = new(model, test_name);
    traffic = new(seed * 7919 + 17);
    flush();
    steady_links();

    // Power-on reset, which the restart test releases itself
    tick(1);
    note($sformatf("seed %0d, period %0.3f ns, %0d lanes", seed, period_ns, LANES));
    if (test_name != "restart") begin
      tick(19);
      rst_n = 1'b1;
      tick(LOAD_READY_EDGE + 5);
    end

    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "random": test_random();
      "lanes": test_lanes();
      "reset": test_reset();
      "rebase": test_rebase();
      "disable": test_disable();
      "discard": test_discard();
      "backpressure": test_backpressure();
      "memory": test_memory();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last response
    tick(30);
    wait_idle(100, "final drain");
    note(board.summary());
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
