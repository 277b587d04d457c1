// Cluster testbench

`timescale 1ns / 1ps

module vis_tb;

  import vis_pkg::*;
  import vis_model::*;
  import vis_model::OP_VSADDU, vis_model::OP_VSADD, vis_model::OP_VSSUBU, vis_model::OP_VSSUB;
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

  // The scan clock keeps its own period at any core clock period
  localparam real SCAN_PERIOD_NS = 10.0;

  // Clock, reset and test controls. The testbench samples and drives on
  // either clock, since only one runs at a time.
  real period_ns;
  logic clk = 1'b0;
  bit clk_stopped = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_running = 1'b0;
  logic test_mode = 1'b0;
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
  bit first_unlisted = 1'b0;

  // Link behaviour
  int cmd_gap_pct;
  bit cmd_hold [HARTS];
  int rsp_ready_pct [HARTS];
  int st_ready_pct;
  int st_ready_every;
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
  int ld_low_edge [HARTS];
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
    st_ready_every = 0;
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
    if (st_valid_pin !== 1'b1) begin
      board.store_idle_edge = edge_count;
      return;
    end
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

  // Ready in one cycle of st_ready_every, counted from edge 0, where it is set
  task automatic drive_stores();
    if (st_ready_every > 0)
      st_ready_drive <= (edge_count + 1) % st_ready_every == st_ready_every - 1;
    else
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
  always @(posedge clk or posedge scan_clk) begin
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
        if (ld_watch[h] && ld_ready_pin[h] !== 1'b1) begin
          ld_low_cycles[h]++;
          ld_low_edge[h] = edge_count;
        end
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
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  // Test sequences run at falling edges
  task automatic tick(int count);
    repeat (count) @(negedge clk or negedge scan_clk);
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
    if (first_unlisted)
      stim.config_read(8'hFF);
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
    return (test_mode ? SCAN_PERIOD_NS : period_ns) * (0.1 + 0.8 * real'(stim.source.below(1000)) / 1000.0);
  endfunction

  // Release rst_n after more edges, at a point of the cycle
  task automatic release_reset(int more_edges, real offset);
    repeat (more_edges) @(posedge clk or posedge scan_clk);
    #(offset);
    rst_n = 1'b1;
    note($sformatf("reset held %0d cycles", reset_edges));
    tick(1);
  endtask

  // Assert rst_n for a number of edges, from a random point of the cycle
  task automatic reset_cluster(int low_edges, bit first_access);
    real offset;
    offset = random_offset();
    @(posedge clk or posedge scan_clk);
    #(offset);
    rst_n = 1'b0;

    // Queue after the testbench has dropped its traffic at the first edge
    @(posedge clk or posedge scan_clk);
    @(negedge clk or negedge scan_clk);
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

    // Unlisted addresses and the listed edges in random traffic
    check_configuration_model();
    random_links();
    unlisted_in_traffic(6, 10, "unlisted addresses in random traffic");

    // Random lane layouts and issue timing
    lane_layouts(1'b1);
    issue_timing(96);
  endtask

  // Side by side and alternating issue
  task automatic timed_run(int harts, int length, int count, bit saturating, output int elapsed);
    int start_edge;
    int last;
    logic [4:0] op;
    start_edge = edge_count;
    for (int i = 0; i < count; i++) begin
      op = saturating ? OP_VSADDU + 5'(i % 4) : OP_VADD;
      for (int h = 0; h < harts; h++)
        stim.vop(h, op, 8 + i % 8, 16, 17, length, 1'b1);
    end
    if (saturating)
      wait_idle(2000, $sformatf("%0d harts with vl=%0d, saturating", harts, length));
    else
      wait_idle(2000, $sformatf("%0d harts with vl=%0d", harts, length));
    last = 0;
    for (int h = 0; h < harts; h++) begin
      if (board.last_response_edge[h] > last)
        last = board.last_response_edge[h];
    end
    elapsed = last - start_edge;
  endtask

  // Operand pairs at and across the ends of the saturating ranges
  localparam int EDGE_PAIRS = 32;
  localparam logic [15:0] SATURATION_PAIRS [EDGE_PAIRS] = '{
    16'h7F01, 16'h8001, 16'hFF01, 16'h0001, 16'h8080, 16'h0080, 16'h7F80, 16'h7F7F,
    16'h807F, 16'hFFFF, 16'h0000, 16'h00FF, 16'hFF00, 16'h01FF, 16'hFE01, 16'h81FF,
    16'h7E01, 16'h8101, 16'h0180, 16'hFF80, 16'h80FF, 16'h7FFF, 16'h4040, 16'hC0C0,
    16'hC0BF, 16'h3F40, 16'h0102, 16'h0201, 16'h8000, 16'h10F0, 16'hF010, 16'h7F00
  };

  // Results that the model must give, written out by hand
  localparam int KNOWN_RESULTS = 22;
  localparam logic [28:0] SATURATION_RESULTS [KNOWN_RESULTS] = '{
    {OP_VSADD, 24'h7F_01_7F}, {OP_VSADDU, 24'h7F_01_80}, {OP_VSSUB, 24'h80_01_80}, {OP_VSSUBU, 24'h80_01_7F},
    {OP_VSADDU, 24'hFF_01_FF}, {OP_VSADD, 24'hFF_01_00}, {OP_VSSUBU, 24'h00_01_00}, {OP_VSSUB, 24'h00_01_FF},
    {OP_VSADD, 24'h80_80_80}, {OP_VSADDU, 24'h80_80_FF}, {OP_VSSUB, 24'h00_80_7F}, {OP_VSSUB, 24'h7F_80_7F},
    {OP_VSSUBU, 24'h7F_80_00}, {OP_VSADD, 24'h7E_01_7F}, {OP_VSADD, 24'h81_FF_80}, {OP_VSSUB, 24'hFF_80_7F},
    {OP_VSSUB, 24'h80_7F_80}, {OP_VSADD, 24'hC0_BF_80}, {OP_VSADDU, 24'hFE_01_FF}, {OP_VSSUBU, 24'h02_01_01},
    {OP_VSADD, 24'hC0_C0_80}, {OP_VSSUB, 24'h81_01_80}
  };

  // Check the model against the written results
  function automatic void check_saturation_model();
    logic [4:0] op;
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] expected;
    logic [7:0] value;
    for (int i = 0; i < KNOWN_RESULTS; i++) begin
      {op, a, b, expected} = SATURATION_RESULTS[i];
      value = model.operate(op, a, b, 8'h00, 8'h00);
      if (value !== expected)
        fail($sformatf("model: %s of %02h and %02h gives %02h, expected %02h", op_name(op), a, b, value, expected));
    end
  endfunction

  // Every saturating operation on the edge pairs, by vector, by scalar and
  // masked. Element i of hart h sits in lane 8h + i on the reset bases, so
  // offsets of 9h and 4 per rotation bring every pair to each lane once in
  // the 32 passes.
  task automatic saturating_edges();
    logic [7:0] scalars [4];
    vector_t first;
    vector_t second;
    vector_t mask;
    logic [4:0] op;
    int vd;
    int pair;
    scalars = '{8'h01, 8'h7F, 8'h80, 8'hFF};
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(2000, "saturation sources");

    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int h = 0; h < HARTS; h++) begin
        for (int i = 0; i < LANES; i++) begin
          pair = (i + 9 * h + 4 * rotation) % EDGE_PAIRS;
          first[8*i +: 8] = SATURATION_PAIRS[pair][15:8];
          second[8*i +: 8] = SATURATION_PAIRS[pair][7:0];
        end
        mask = stim.source.vector();
        stim.load_vector(h, 16, first);
        stim.load_vector(h, 17, second);
        stim.load_vector(h, 0, mask);
        vd = 1;
        for (int k = 0; k < 4; k++) begin
          op = OP_VSADDU + 5'(k);
          stim.vop(h, op, vd, 16, 17, LANES, 1'b1);
          stim.store(h, vd, LANES, 1'b1);
          vd = vd % 15 + 1;
          foreach (scalars[j]) begin
            stim.xop(h, op, vd, 16, scalars[j], LANES, 1'b1);
            stim.store(h, vd, LANES, 1'b1);
            vd = vd % 15 + 1;
          end
          stim.vop(h, op, vd, 16, 17, LANES - 3, 1'b0);
          stim.store(h, vd, LANES, 1'b1);
          vd = vd % 15 + 1;
          stim.xop(h, op, vd, 17, scalars[k], LANES, 1'b0);
          stim.store(h, vd, LANES, 1'b1);
          vd = vd % 15 + 1;
        end
      end
      wait_idle(3000, $sformatf("saturation edges, rotation %0d", rotation));
    end

    // Dependent chains through vs2, vs1, vd and the mask. Harts on their own
    // quarters issue every cycle, so only the scoreboard spaces the chain.
    for (int h = 0; h < HARTS; h++)
      saturating_chain(h, QUARTER);
    wait_idle(1000, "saturation chains side by side");
    saturating_chain(2, LANES);
    wait_idle(1000, "saturation chain alone");
    saturating_latency();
  endtask

  task automatic saturating_chain(int hart, int length);
    stim.vop(hart, OP_VSADDU, 20, 16, 17, length, 1'b1);
    stim.vop(hart, OP_VSSUB, 21, 20, 16, length, 1'b1);
    stim.vop(hart, OP_VSADD, 22, 17, 21, length, 1'b1);
    stim.vop(hart, OP_VSSUBU, 20, 22, 20, length, 1'b1);
    stim.vop(hart, OP_VMACC, 20, 21, 22, length, 1'b1);
    stim.vop(hart, OP_VSSUBU, 0, 17, 16, length, 1'b1);
    stim.vop(hart, OP_VSADD, 23, 20, 22, length, 1'b0);
    stim.xop(hart, OP_VSSUB, 21, 23, 8'h80, length, 1'b1);
    stim.vop(hart, OP_VSADDU, 23, 21, 21, length, 1'b1);
    for (int r = 20; r < 24; r++)
      stim.store(hart, r, LANES, 1'b1);
    stim.scalar_move(hart, 21);
  endtask

  // Each saturating operation alone completes as vadd does
  task automatic saturating_latency();
    int reference;
    logic [4:0] op;
    stim.vop(1, OP_VADD, 8, 16, 17, QUARTER, 1'b1);
    wait_idle(200, "vadd alone");
    reference = board.last_latency[1];
    for (int k = 0; k < 4; k++) begin
      op = OP_VSADDU + 5'(k);
      stim.vop(1, op, 8, 16, 17, QUARTER, 1'b1);
      wait_idle(200, $sformatf("%s alone", op_name(op)));
      if (board.last_latency[1] != reference)
        fail($sformatf("%s alone completed %0d cycles after its transfer, vadd %0d", op_name(op),
                       board.last_latency[1], reference));
    end
    note($sformatf("every saturating operation alone completes %0d cycles after its transfer", reference));
  endtask

  task automatic test_lanes();
    logic [4:0] op;
    int length;
    int count;
    int alone;
    int side;
    int alternate;
    int saturating_side;
    count = 48;
    check_saturation_model();
    steady_links();
    for (int h = 0; h < 2; h++) begin
      stim.load(h, 16, LANES, 1'b1);
      stim.load(h, 17, LANES, 1'b1);
    end
    wait_idle(500, "lanes sources");

    timed_run(1, QUARTER, count, 1'b0, alone);
    timed_run(2, QUARTER, count, 1'b0, side);
    timed_run(2, LANES, count, 1'b0, alternate);
    timed_run(2, QUARTER, count, 1'b1, saturating_side);
    note($sformatf("%0d instructions: one hart %0d cycles, two side by side %0d, two alternating %0d", count,
                   alone, side, alternate));
    note($sformatf("%0d saturating instructions: two side by side %0d cycles", count, saturating_side));
    if (side > alone + 8)
      fail($sformatf("side-by-side harts took %0d cycles against %0d for one hart", side, alone));
    if (alternate < 2 * count)
      fail($sformatf("two L-element streams took %0d cycles, under %0d", alternate, 2 * count));
    if (saturating_side != side)
      fail($sformatf("side-by-side saturating operations took %0d cycles against %0d for vadd", saturating_side,
                     side));

    // Judge the results of both layouts
    for (int h = 0; h < 2; h++) begin
      for (int r = 8; r < 18; r++)
        stim.store(h, r, LANES, 1'b1);
      stim.scalar_move(h, 8);
    end
    wait_idle(500, "lanes results");

    saturating_edges();

    // Half-vector lengths on all harts, with the bases left as they are
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      for (int i = 0; i < 24; i++) begin
        op = stim.arithmetic_op();
        length = stim.source.between(QUARTER, LANES / 2);
        stim.random_vop(h, op, 1 + i % 31, 0, 32, length, 1'b1);
      end
      stim.store_all(h);
    end
    wait_idle(2000, "mixed lengths");

    // Closest hazards and lane layouts
    scalar_move_fields();
    register_hazards();
    lane_layouts(1'b0);

    // Turns of the store and scalar path
    shared_path_turns();
  endtask

  // Time a scalar move behind a vadd of v5, with v5 in one of its fields
  // vmv.x.s reads vs2 alone, so a pending v5 in its vd or vs1 field must not
  // hold it, and one in vs2 must. Each hart runs alone, and the gap between
  // the two completions is compared with the gap where v5 is in no field.
  task automatic scalar_move_fields();
    int gap [4];
    packet_t packet;
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(1000, "scalar move fields setup");
    for (int h = 0; h < HARTS; h++) begin
      for (int c = 0; c < 4; c++) begin
        packet = vector_packet(OP_VMV_X_S, 1'b0, 1'b1, (c == 1) ? 5 : 9, (c == 2) ? 5 : 10, (c == 3) ? 5 : 7, 1, '0);
        start_completion_log();
        stim.vop(h, OP_VADD, 5, 6, 7, QUARTER, 1'b1);
        stim.send(h, packet);
        wait_idle(200, $sformatf("hart %0d scalar move %0d", h, c));
        board.log_completions = 1'b0;
        if (board.completion_edges.size() != 2)
          fail($sformatf("testbench: %0d completions logged for a vadd and a vmv.x.s", board.completion_edges.size()));
        gap[c] = board.completion_edges[1] - board.completion_edges[0];
      end
      if (gap[3] <= gap[0])
        fail($sformatf("testbench: hart %0d's vmv.x.s reading a pending v5 came %0d edges after the vadd, %s %0d",
                       h, gap[3], "no later than with v5 in no field,", gap[0]));
      if (gap[1] != gap[0] || gap[2] != gap[0])
        fail($sformatf("hart %0d: vmv.x.s came %0d edges after a vadd of v5 with v5 in its vd field, %0d in vs1, %s %0d",
                       h, gap[1], gap[2], "and with v5 in no field", gap[0]));
    end
    note($sformatf("vmv.x.s behind a vadd of its operand waits %0d edges more", gap[3] - gap[0]));
  endtask

  // Lane set of a vector instruction on its hart's current base
  function automatic logic [LANES-1:0] lane_set(int hart, packet_t packet);
    logic [LANES-1:0] lanes;
    int length;
    lanes = '0;
    length = int'(packet[55:48]);
    if (packet[77:73] == OP_VMV_X_S)
      length = 1;
    if (length > LANES)
      length = LANES;
    for (int i = 0; i < length; i++)
      lanes[(int'(model.base[hart]) + i) % LANES] = 1'b1;
    return lanes;
  endfunction

  // Registers that a vector instruction reads, after the operation table
  function automatic logic [31:0] registers_read(packet_t packet);
    logic [4:0] op;
    logic [31:0] read;
    op = packet[77:73];
    read = '0;
    if (op == OP_VMV_X_S) begin
      read[packet[60:56]] = 1'b1;
      return read;
    end
    if (op == OP_VSE8 || op == OP_VMACC || op == OP_VNMSAC)
      read[packet[70:66]] = 1'b1;
    if (op != OP_VLE8 && op != OP_VSE8) begin
      if (op != OP_VMV_V)
        read[packet[60:56]] = 1'b1;
      if (!packet[72])
        read[packet[65:61]] = 1'b1;
    end
    if (!packet[71])
      read[0] = 1'b1;
    return read;
  endfunction

  function automatic logic [31:0] registers_written(packet_t packet);
    logic [4:0] op;
    logic [31:0] written;
    op = packet[77:73];
    written = '0;
    if (op <= OP_VMV_V || op == OP_VLE8 || is_saturating(op))
      written[packet[70:66]] = 1'b1;
    return written;
  endfunction

  // Registers that a vector instruction names in any field, v0 included
  function automatic logic [31:0] registers_named(packet_t packet);
    logic [31:0] named;
    named = '0;
    named[packet[70:66]] = 1'b1;
    named[packet[65:61]] = 1'b1;
    named[packet[60:56]] = 1'b1;
    named[0] = 1'b1;
    return named;
  endfunction

  function automatic void start_completion_log();
    board.completion_edges.delete();
    board.completion_harts.delete();
    board.log_completions = 1'b1;
  endfunction

  // Issue at the first cycle the scoreboard allows. Every hart runs a random
  // stream on its own quarter, so nothing but its own registers holds it
  // back: an instruction issues one cycle after the one before it, or 4
  // cycles after the last producer of a register that it reads or writes,
  // whichever is later. A register that is only named (vs1 of a .vx form,
  // vs2 of vmv.v, v0 of an unmasked instruction) must not hold it. The
  // completions map to issue cycles through each operation's latency alone,
  // and leave a result link in order, one a cycle.
  task automatic issue_timing(int count);
    int latency [HARTS][32];
    logic [4:0] operations [$];
    packet_t stream [HARTS][$];
    int producer [HARTS][32];
    int replayed [HARTS];
    int anchor [HARTS];
    int previous_issue [HARTS];
    int previous_completion [HARTS];
    int hart;
    int k;
    int missing;
    logic [31:0] used;
    logic [31:0] pending;
    packet_t packet;
    logic [4:0] op;
    logic [7:0] scalar;
    bit scalar_operand;
    bit unmasked;
    int window;
    int vd;
    int vs2;
    int vs1;
    int issue;
    int completion;
    int actual;
    int waited;
    int passed;
    steady_links();
    for (int h = 0; h < HARTS; h++)
      stim.config_write(CFG_BASE + h, h * QUARTER);
    wait_idle(500, "quarter bases for issue timing");
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(2000, "issue timing registers");

    // Time each lane operation alone, every hart at once
    operations.delete();
    for (int code = 0; code < 32; code++) begin
      if (code <= OP_VMV_V || is_saturating(5'(code)))
        operations.push_back(5'(code));
    end
    foreach (operations[i]) begin
      for (int h = 0; h < HARTS; h++)
        stim.vop(h, operations[i], 1, 2, 3, QUARTER, 1'b1);
      wait_responses(200, $sformatf("%s alone", op_name(operations[i])));
      for (int h = 0; h < HARTS; h++)
        latency[h][operations[i]] = board.last_latency[h];
    end
    note($sformatf("lane operations alone complete %0d (vadd), %0d (vmacc), %0d (vmseq) edges after their transfer",
                   latency[0][OP_VADD], latency[0][OP_VMACC], latency[0][OP_VMSEQ]));

    // Draw streams on six registers at a time, moving through all 32
    for (int h = 0; h < HARTS; h++) begin
      stream[h].delete();
      for (int i = 0; i < count; i++) begin
        window = 4 * (i / 6);
        op = stim.arithmetic_op();
        vd = (window + stim.source.below(6)) % 32;
        if (stim.source.percent(15))
          vd = 0;
        vs2 = (window + stim.source.below(6)) % 32;
        vs1 = (window + stim.source.below(6)) % 32;
        unmasked = !stim.source.percent(25);
        scalar = 8'(stim.source.word());
        scalar_operand = stim.source.percent(20);
        packet = vector_packet(op, scalar_operand, unmasked, vd, vs1, vs2, QUARTER, {24'h0, scalar});
        stim.send(h, packet);
        stream[h].push_back(stim.programs[h][stim.programs[h].size() - 1]);
      end
    end
    start_completion_log();
    wait_idle(3000, "issue timing streams");
    board.log_completions = 1'b0;

    // Replay each stream against the scoreboard rule, in the order of the log
    waited = 0;
    passed = 0;
    for (int h = 0; h < HARTS; h++) begin
      replayed[h] = 0;
      previous_issue[h] = -1;
      previous_completion[h] = -8;
      for (int r = 0; r < 32; r++)
        producer[h][r] = -8;
    end
    for (int i = 0; i < board.completion_edges.size(); i++) begin
      hart = board.completion_harts[i];
      k = replayed[hart];
      replayed[hart]++;
      if (k >= stream[hart].size())
        fail($sformatf("testbench: more completions logged than instructions of hart %0d", hart));
      packet = stream[hart][k];
      op = packet[77:73];
      used = registers_read(packet) | registers_written(packet);
      pending = '0;
      for (int r = 0; r < 32; r++) begin
        if (producer[hart][r] + 4 > previous_issue[hart] + 1)
          pending[r] = 1'b1;
      end
      issue = previous_issue[hart] + 1;
      for (int r = 0; r < 32; r++) begin
        if (used[r] && producer[hart][r] + 4 > issue)
          issue = producer[hart][r] + 4;
      end
      completion = issue + latency[hart][op];
      if (completion <= previous_completion[hart])
        completion = previous_completion[hart] + 1;
      if (k == 0)
        anchor[hart] = board.completion_edges[i] - completion;
      actual = board.completion_edges[i] - anchor[hart];
      if (actual != completion)
        fail($sformatf("hart %0d: instruction %0d completed at edge %0d, %0d edges after %s (%s %08h, %s %08h): %s",
                       hart, k, board.completion_edges[i], actual - completion, "its first allowed cycle",
                       "pending registers used", pending & used, "pending registers only named",
                       pending & registers_named(packet) & ~used, describe(packet)));
      if (issue > previous_issue[hart] + 1)
        waited++;
      else if ((pending & registers_named(packet) & ~used) != 0)
        passed++;
      if (registers_written(packet) != 0)
        producer[hart][int'(packet[70:66])] = issue;
      previous_issue[hart] = issue;
      previous_completion[hart] = completion;
    end
    missing = 0;
    for (int h = 0; h < HARTS; h++)
      missing += stream[h].size() - replayed[h];
    if (missing != 0)
      fail($sformatf("testbench: %0d instructions of the issue timing streams not logged", missing));
    note($sformatf("%0d instructions waited for a pending register they use, %0d %s", waited, passed,
                   "issued at once beside a pending register they only name"));

    // Judge every register
    for (int h = 0; h < HARTS; h++)
      stim.store_all(h);
    wait_idle(2000, "registers after issue timing");
  endtask

  // Reads and writes of every register of every hart at the closest
  // distance, behind a multiply-accumulate and behind a vle8 whose data
  // arrives after it, judged by a store right behind them
  task automatic register_hazards();
    int a;
    int b;
    int c;
    int d;
    steady_links();
    for (int h = 0; h < HARTS; h++) begin
      if (model.base[h] != LANE_BITS'(h * QUARTER))
        stim.config_write(CFG_BASE + h, h * QUARTER);
    end
    wait_idle(500, "quarter bases for register hazards");
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    wait_idle(2000, "register hazard sources");

    stim.early_pct = 0;
    for (int r = 0; r < 32; r++) begin
      a = (r + 5) % 32;
      b = (r + 11) % 32;
      c = (r + 17) % 32;
      d = (r + 23) % 32;
      for (int h = 0; h < HARTS; h++) begin
        stim.load(h, r, QUARTER, 1'b1);
        stim.vop(h, OP_VMACC, r, a, b, QUARTER, 1'b1);
        stim.vop(h, OP_VADD, r, r, c, QUARTER, 1'b1);
        stim.vop(h, OP_VSUB, r, c, r, QUARTER, 1'b1);
        stim.vop(h, OP_VXOR, d, r, c, QUARTER, 1'b1);
        stim.send(h, vector_packet(OP_VMV_V, 1'b1, 1'b1, r, r, r, QUARTER, stim.source.word()));
        stim.vop(h, OP_VNMSAC, r, d, r, QUARTER, 1'b0);
        stim.store(h, r, LANES, 1'b1);
      end
    end
    wait_idle(4000, "closest hazards through every register");
    stim.early_pct = 100;
    for (int h = 0; h < HARTS; h++)
      stim.store_all(h);
    wait_idle(2000, "registers after the hazards");
  endtask

  // Streams of the arbitration layouts
  localparam int LANE_STREAM = 0;
  localparam int MOVE_STREAM = 1;
  localparam int STORE_STREAM = 2;
  localparam int NO_STREAM = 3;

  function automatic void stream_packet(int hart, int kind, int length, int index);
    case (kind)
      LANE_STREAM: stim.vop(hart, OP_VADD, 8 + index % 8, 16, 17, length, 1'b1);
      MOVE_STREAM: stim.scalar_move(hart, 17);
      STORE_STREAM: stim.store(hart, 16, length, 1'b1);
      default: ;
    endcase
  endfunction

  // Replay the weighted round robin from one start over the window, granting
  // each wanting hart in order whose lanes are still free
  function automatic bit turns_agree(int first, int turns, logic [HARTS-1:0] wanting, logic [LANES-1:0] lanes [HARTS],
                                     logic [3:0] weights [HARTS], ref logic [HARTS-1:0] granted [$]);
    logic [LANES-1:0] used;
    logic [HARTS-1:0] grant;
    int hart;
    int limit;
    for (int c = 0; c < granted.size(); c++) begin
      used = '0;
      grant = '0;
      for (int rank = 0; rank < HARTS; rank++) begin
        hart = (first + rank) % HARTS;
        if (wanting[hart] && (lanes[hart] & used) == '0) begin
          grant[hart] = 1'b1;
          used |= lanes[hart];
        end
      end
      if (grant != granted[c])
        return 1'b0;
      limit = (weights[first] == 0) ? 1 : int'(weights[first]);
      if (!grant[first] || turns + 1 >= limit) begin
        first = (first + 1) % HARTS;
        turns = 0;
      end else begin
        turns++;
      end
    end
    return 1'b1;
  endfunction

  // Run one layout of bases, lengths and streams, and judge every cycle in
  // which all lane streams have work. Lane and vmv.x.s streams map their
  // completions to issue cycles through one instruction timed alone. A vse8
  // stream has no such map, and with stores about, neither has vmv.x.s, so
  // those harts stand as unknown: a lane hart that they overlap may lose
  // cycles to them, at most one for each of their instructions.
  task automatic lane_sharing(int bases [HARTS], int lengths [HARTS], int kinds [HARTS], logic [3:0] weights [HARTS],
                              int count, string what);
    logic [LANES-1:0] lanes [HARTS];
    int reference [HARTS];
    int issue [HARTS][$];
    bit known [HARTS];
    logic [HARTS-1:0] granted [$];
    logic [HARTS-1:0] wanting;
    logic [HARTS-1:0] excused [$];
    logic [LANES-1:0] used;
    bit has_store;
    bit lanes_only;
    bit agreed;
    int first_cycle;
    int last_cycle;
    int moves;
    int lost;
    int beside_shared;
    int excused_count;
    int shared_cycles;
    int hart;
    int missing;
    int candidate;
    int first;
    int turns;
    logic [LANES-1:0] common;
    logic [HARTS-1:0] held;
    string pattern;
    steady_links();

    // Set the layout
    for (int h = 0; h < HARTS; h++) begin
      stim.config_write(CFG_WEIGHT + h, 32'(weights[h]));
      stim.config_write(CFG_BASE + h, bases[h]);
    end
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(500, $sformatf("%s layout", what));
    for (int h = 0; h < HARTS; h++) begin
      stim.fill(h, 16, 8'(stim.source.word()));
      stim.fill(h, 17, 8'(stim.source.word()));
    end
    wait_responses(500, $sformatf("%s sources", what));

    // Time one instruction of each stream alone
    for (int h = 0; h < HARTS; h++) begin
      if (kinds[h] == NO_STREAM)
        continue;
      stream_packet(h, kinds[h], lengths[h], 0);
      lanes[h] = lane_set(h, stim.programs[h][stim.programs[h].size() - 1]);
      wait_hart(h, 200, $sformatf("%s reference", what));
      reference[h] = board.last_latency[h];
    end

    // Run every stream at once
    start_completion_log();
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < HARTS; h++)
        stream_packet(h, kinds[h], lengths[h], i);
    end
    wait_idle(2000, what);
    board.log_completions = 1'b0;

    // Map completions to issue cycles
    has_store = 1'b0;
    lanes_only = 1'b1;
    wanting = '0;
    for (int h = 0; h < HARTS; h++) begin
      if (kinds[h] == STORE_STREAM)
        has_store = 1'b1;
      if (kinds[h] == LANE_STREAM)
        wanting[h] = 1'b1;
      if (kinds[h] == MOVE_STREAM || kinds[h] == STORE_STREAM)
        lanes_only = 1'b0;
      if (kinds[h] == NO_STREAM)
        lanes[h] = '0;
      issue[h].delete();
    end
    for (int h = 0; h < HARTS; h++)
      known[h] = kinds[h] == LANE_STREAM || (kinds[h] == MOVE_STREAM && !has_store);
    for (int i = 0; i < board.completion_edges.size(); i++) begin
      hart = board.completion_harts[i];
      if (known[hart])
        issue[hart].push_back(board.completion_edges[i] - reference[hart]);
    end
    first_cycle = -NEVER;
    last_cycle = NEVER;
    missing = 0;
    for (int h = 0; h < HARTS; h++) begin
      if (known[h] && issue[h].size() != count)
        missing++;
      if (wanting[h] && issue[h].size() > 0 && issue[h][0] > first_cycle)
        first_cycle = issue[h][0];
      if (wanting[h] && issue[h].size() > 0 && issue[h][issue[h].size() - 1] < last_cycle)
        last_cycle = issue[h][issue[h].size() - 1];
    end
    if (missing != 0)
      fail($sformatf("testbench: completions of %0d streams not all logged (%s)", missing, what));
    if (wanting == '0 || last_cycle < first_cycle)
      fail($sformatf("testbench: no cycle in which every lane stream had work (%s)", what));

    // Collect the grants of each cycle of the window
    granted.delete();
    excused.delete();
    for (int c = first_cycle; c <= last_cycle; c++) begin
      granted.push_back('0);
      excused.push_back('0);
    end
    for (int h = 0; h < HARTS; h++) begin
      foreach (issue[h][k]) begin
        if (issue[h][k] >= first_cycle && issue[h][k] <= last_cycle)
          granted[issue[h][k] - first_cycle][h] = 1'b1;
      end
    end

    // Check that no lane is granted twice and no lane hart waits while its lanes are free
    lost = 0;
    beside_shared = 0;
    pattern = "";
    for (int c = 0; c < granted.size(); c++) begin
      used = '0;
      common = '0;
      moves = 0;
      held = '0;
      pattern = {pattern, $sformatf("%h", granted[c])};
      for (int h = 0; h < HARTS; h++) begin
        if (granted[c][h]) begin
          common |= lanes[h] & used;
          used |= lanes[h];
          moves += (kinds[h] == MOVE_STREAM);
        end
      end
      if (common != '0)
        fail($sformatf("harts %b issued in one cycle with lanes %08h in common (%s, cycle %0d)", granted[c], common,
                       what, c));
      if (moves > 1)
        fail($sformatf("harts %b issued two vmv.x.s in one cycle (%s, cycle %0d)", granted[c], what, c));
      for (int h = 0; h < HARTS; h++) begin
        if (wanting[h] && !granted[c][h]) begin
          lost++;
          if ((lanes[h] & used) == '0) begin
            held[h] = 1'b1;
            for (int u = 0; u < HARTS; u++) begin
              if (kinds[u] != NO_STREAM && !known[u] && (lanes[u] & lanes[h]) != '0) begin
                excused[c][u] = 1'b1;
                held[h] = 1'b0;
              end
            end
            beside_shared += !held[h];
          end
        end
      end
      if (held != '0)
        fail($sformatf("harts %b issued nothing in cycle %0d of %s while their lanes were free (grants %b)", held, c,
                       what, granted[c]));
    end
    excused_count = 0;
    for (int u = 0; u < HARTS; u++) begin
      shared_cycles = 0;
      foreach (excused[c])
        shared_cycles += excused[c][u];
      if (shared_cycles > count)
        excused_count = shared_cycles;
    end
    if (excused_count != 0)
      fail($sformatf("lane harts lost %0d cycles to the %0d instructions of one vse8 or vmv.x.s stream (%s)",
                     excused_count, count, what));

    // Replay the turns where only lane streams run
    if (lanes_only) begin
      agreed = 1'b0;
      candidate = 0;
      while (!agreed && candidate < HARTS * 16) begin
        first = candidate % HARTS;
        turns = candidate / HARTS;
        if (turns == 0 || turns < int'(weights[first]))
          agreed = turns_agree(first, turns, wanting, lanes, weights, granted);
        candidate++;
      end
      if (!agreed)
        fail($sformatf("grants of %s, one digit a cycle, follow the weighted round robin from no start: %s", what,
                       pattern));
    end
    note($sformatf("%s: lanes %08h %08h %08h %08h, grants a cycle %s", what, lanes[0], lanes[1], lanes[2], lanes[3],
                   pattern));
    note($sformatf("%s: lane harts waited %0d hart-cycles, %0d of them beside an overlapping vse8 or vmv.x.s stream",
                   what, lost, beside_shared));

    // Judge the results
    for (int h = 0; h < HARTS; h++) begin
      if (kinds[h] == LANE_STREAM) begin
        stim.store(h, 8, LANES, 1'b1);
        stim.store(h, 8 + (count - 1) % 8, LANES, 1'b1);
      end
    end
    wait_idle(1000, $sformatf("%s results", what));
  endtask

  // Layouts whose lane sets touch, share one lane, wrap past lane 31 and
  // stand apart, with vse8 and vmv.x.s streams beside the lane streams:
  // four bases, four lengths, four stream codes and four weights each
  localparam int LAYOUTS = 10;
  localparam int LAYOUT_TABLE [LAYOUTS][16] = '{
    '{0, 7, 14, 21,   8, 8, 8, 8,      0, 0, 0, 0,  1, 1, 1, 1},
    '{28, 4, 12, 20,  8, 8, 8, 8,      0, 0, 0, 0,  2, 1, 3, 1},
    '{24, 0, 8, 15,   9, 8, 8, 10,     0, 0, 0, 0,  1, 2, 1, 2},
    '{0, 15, 16, 31,  16, 2, 16, 2,    0, 0, 0, 0,  3, 1, 0, 2},
    '{5, 3, 10, 11,   0, 200, 1, 1,    0, 0, 0, 0,  1, 1, 2, 1},
    '{0, 8, 16, 24,   8, 8, 9, 8,      2, 0, 0, 0,  1, 1, 1, 1},
    '{0, 1, 9, 31,    8, 8, 8, 2,      1, 0, 1, 0,  1, 2, 1, 1},
    '{20, 4, 12, 21,  1, 9, 8, 11,     1, 0, 2, 0,  1, 1, 1, 1},
    '{0, 8, 16, 24,   8, 8, 8, 1,      0, 2, 0, 1,  1, 1, 1, 1},
    '{0, 8, 4, 0,     16, 8, 8, 8,     0, 0, 0, 3,  2, 1, 1, 1}
  };
  localparam string LAYOUT_NAMES [LAYOUTS] = '{
    "chain sharing one lane", "touching quarters, one wrapped", "overlap across lane 31", "halves and pairs",
    "empty, full and single lanes", "vse8 beside touching lanes", "vmv.x.s beside touching and shared lanes",
    "vse8 sharing one lane, vmv.x.s apart", "lane streams apart from vse8 and vmv.x.s",
    "three overlapping beside an idle hart"
  };

  // Run the written layouts, or three random ones with at least two lane streams
  task automatic lane_layouts(bit random_layouts);
    int bases [HARTS];
    int lengths [HARTS];
    int kinds [HARTS];
    logic [3:0] weights [HARTS];
    int choices [11];
    int pick;
    int lane_streams;
    string what;
    int layouts;
    choices = '{0, 1, 2, 7, 8, 9, 15, 16, 17, LANES, 40};
    layouts = random_layouts ? 3 : LAYOUTS;
    for (int layout = 0; layout < layouts; layout++) begin
      lane_streams = 0;
      for (int h = 0; h < HARTS; h++) begin
        if (random_layouts) begin
          bases[h] = stim.source.below(LANES);
          lengths[h] = choices[stim.source.below(11)];
          weights[h] = 4'(stim.source.below(4));
          pick = stim.source.below(100);
          kinds[h] = (pick < 55) ? LANE_STREAM : (pick < 72) ? MOVE_STREAM : (pick < 90) ? STORE_STREAM : NO_STREAM;
        end else begin
          bases[h] = LAYOUT_TABLE[layout][h];
          lengths[h] = LAYOUT_TABLE[layout][HARTS + h];
          kinds[h] = LAYOUT_TABLE[layout][2 * HARTS + h];
          weights[h] = 4'(LAYOUT_TABLE[layout][3 * HARTS + h]);
        end
        if (kinds[h] == LANE_STREAM)
          lane_streams++;
      end
      if (lane_streams < 2) begin
        kinds[1] = LANE_STREAM;
        kinds[2] = LANE_STREAM;
      end
      what = random_layouts ? $sformatf("random layout %0d", layout) : LAYOUT_NAMES[layout];
      lane_sharing(bases, lengths, kinds, weights, random_layouts ? 20 : 24, what);
    end
  endtask

  // Latencies alone of the store and scalar path's instructions, from a
  // transfer onto an empty queue: a store's first beat and completion, and
  // a vmv.x.s result
  int path_first_beat [HARTS];
  int path_store_latency [HARTS];
  int path_move_latency [HARTS];

  // Fill registers 1 to 8 of every hart
  task automatic path_sources();
    steady_links();
    for (int h = 0; h < HARTS; h++) begin
      for (int r = 1; r <= 8; r++)
        stim.fill(h, r, 8'(stim.source.word()));
    end
    wait_idle(500, "registers 1 to 8 of every hart");
  endtask

  // Time a vse8 and a vmv.x.s of each hart alone, with the store port ready
  task automatic path_references();
    path_sources();
    for (int h = 0; h < HARTS; h++) begin
      stim.store(h, 1, LANES, 1'b1);
      wait_idle(200, $sformatf("vse8 of hart %0d alone", h));
      path_first_beat[h] = board.store_start_edge[h] - answered_sent_edge(h);
      path_store_latency[h] = board.last_latency[h];
      stim.scalar_move(h, 2);
      wait_idle(200, $sformatf("vmv.x.s of hart %0d alone", h));
      path_move_latency[h] = board.last_latency[h];
    end
    note($sformatf("alone, vse8 of hart 0 sends its first beat %0d edges after its transfer and completes after %0d, %s %0d",
                   path_first_beat[0], path_store_latency[0], "vmv.x.s answers after", path_move_latency[0]));
  endtask

  // Longest latency alone of the instructions of a set of streams, a store's
  // with NB (R - 1) more cycles at a store port ready one cycle in R, since
  // its first beat may wait R - 1 cycles and each later beat R
  function automatic int path_latency(int kinds [HARTS], int ready_every);
    int longest;
    int extra;
    longest = 0;
    extra = (ready_every > 1) ? BEATS * (ready_every - 1) : 0;
    for (int h = 0; h < HARTS; h++) begin
      if (kinds[h] == STORE_STREAM && path_store_latency[h] + extra > longest)
        longest = path_store_latency[h] + extra;
      if (kinds[h] == MOVE_STREAM && path_move_latency[h] > longest)
        longest = path_move_latency[h];
    end
    return longest;
  endfunction

  // Return the edge of the first transfer of every stream hart, which must be one
  task automatic stream_start(logic [HARTS-1:0] harts, output int start_edge);
    int sent_before [HARTS];
    for (int h = 0; h < HARTS; h++)
      sent_before[h] = board.sent_count[h];

    // Wait for the edge that presents the packets and the one that takes them
    tick(2);
    start_edge = -1;
    for (int h = 0; h < HARTS; h++) begin
      if (!harts[h])
        continue;
      if (board.sent_count[h] != sent_before[h] + 1 || (start_edge >= 0 && board.sent_edge[h] != start_edge))
        fail($sformatf("testbench: the streams of harts %b did not start at one edge", harts));
      start_edge = board.sent_edge[h];
    end
  endtask

  function automatic void start_path_log();
    start_completion_log();
    board.path_edges.delete();
    board.path_harts.delete();
    board.path_stores.delete();
    board.path_idle_edges.delete();
    board.log_path = 1'b1;
  endfunction

  function automatic void stop_path_log();
    board.log_completions = 1'b0;
    board.log_path = 1'b0;
  endfunction

  // End a window at the last transfer of the first stream hart to run out,
  // while every queue is still full
  function automatic int window_end(logic [HARTS-1:0] harts);
    int last;
    last = NEVER;
    for (int h = 0; h < HARTS; h++) begin
      if (harts[h] && board.sent_edge[h] < last)
        last = board.sent_edge[h];
    end
    return last;
  endfunction

  // Check that each stream hart's shared instructions complete within its
  // bound of each other, of the start of the streams and of the window's end
  function automatic void check_path_waits(int kinds [HARTS], int start_edge, int end_edge, int bounds [HARTS],
                                           string what);
    int previous;
    int longest;
    int completed;
    string name;
    string counts;
    counts = "";
    for (int h = 0; h < HARTS; h++) begin
      if (kinds[h] == NO_STREAM)
        continue;
      name = (kinds[h] == STORE_STREAM) ? "vse8" : "vmv.x.s";
      previous = start_edge;
      longest = 0;
      completed = 0;
      for (int i = 0; i <= board.completion_edges.size(); i++) begin
        int edge_now;
        if (i < board.completion_edges.size()) begin
          if (board.completion_harts[i] != h || board.completion_edges[i] > end_edge)
            continue;
          edge_now = board.completion_edges[i];
        end else begin
          edge_now = end_edge;
        end
        if (edge_now - previous > bounds[h])
          fail($sformatf("hart %0d waited %0d cycles from edge %0d for its next %s, over the bound of %0d, %s (%s)",
                         h, edge_now - previous, previous, name, bounds[h],
                         $sformatf("with %0d completed in the window", completed), what));
        if (edge_now - previous > longest)
          longest = edge_now - previous;
        if (i < board.completion_edges.size())
          completed++;
        previous = edge_now;
      end
      counts = {counts, $sformatf(" hart %0d completed %0d, at most %0d cycles apart (bound %0d);", h, completed,
                                  longest, bounds[h])};
    end
    note($sformatf("%s, edges %0d to %0d:%s", what, start_edge, end_edge, counts));
  endfunction

  // Check the path's turns as the ports show them. Each use is placed at the
  // cycle of its grant, counted as the transfer edge of an instruction that
  // would be granted then alone. A vmv.x.s result follows its grant by its
  // latency alone, exactly. A store's first beat follows its grant by its
  // latency alone or later, where it waits at the port, so the grant lies no
  // later than that, after the last edge before the beat with mem_st_valid
  // at 0, and after the grant of the store ahead, because stores leave in
  // the order of their grants. The port orders stores among themselves, and
  // a store and a vmv.x.s are ordered only where their places do not
  // overlap. A hart that keeps sending must then see no other hart take the
  // path twice from its start to its first use, between two of its uses, or
  // from its last use to the window's end.
  function automatic void check_path_turns(int starts [HARTS], bit tails [HARTS], int end_edge, string what);
    int harts [$];
    bit stores [$];
    int order [$];
    int earliest [$];
    int latest [$];
    int taken [HARTS];
    int stores_seen;
    int previous;
    int low;
    int high;
    int hart;
    int last;
    int judged;
    bit follows;
    bit precedes;
    string pattern;

    // Place each use
    stores_seen = 0;
    previous = -NEVER;
    pattern = "";
    for (int i = 0; i < board.path_edges.size(); i++) begin
      if (board.path_edges[i] > end_edge)
        continue;
      hart = board.path_harts[i];
      if (board.path_stores[i]) begin
        high = board.path_edges[i] - path_first_beat[hart];
        low = board.path_idle_edges[i] - path_first_beat[hart] + 1;
        if (low < previous + 1)
          low = previous + 1;
        if (low > high)
          fail($sformatf("mem_st: first beat of a store of hart %0d at edge %0d, earlier than its grant allows (%s)",
                         hart, board.path_edges[i], what));
        previous = low;
        order.push_back(stores_seen);
        stores_seen++;
      end else begin
        high = board.path_edges[i] - path_move_latency[hart];
        low = high;
        order.push_back(-1);
      end
      harts.push_back(hart);
      stores.push_back(board.path_stores[i]);
      earliest.push_back(low);
      latest.push_back(high);
      if (harts.size() <= 48)
        pattern = {pattern, $sformatf("%0d%s", hart, board.path_stores[i] ? "s" : "m")};
    end

    // Count other harts' uses between the turns of each hart
    judged = 0;
    for (int h = 0; h < HARTS; h++) begin
      if (starts[h] == NEVER)
        continue;
      last = -1;
      for (int i = 0; i <= harts.size(); i++) begin
        if (i < harts.size() && harts[i] != h)
          continue;
        if (i == harts.size() && !tails[h])
          break;
        for (int u = 0; u < HARTS; u++)
          taken[u] = 0;
        for (int j = 0; j < harts.size(); j++) begin
          if (harts[j] == h)
            continue;
          if (last < 0)
            follows = earliest[j] > starts[h];
          else if (stores[j] && stores[last])
            follows = order[j] > order[last];
          else
            follows = earliest[j] > latest[last];
          if (i == harts.size())
            precedes = 1'b1;
          else if (stores[j] && stores[i])
            precedes = order[j] < order[i];
          else
            precedes = latest[j] < earliest[i];
          if (follows && precedes)
            taken[harts[j]]++;
        end
        for (int u = 0; u < HARTS; u++) begin
          if (taken[u] > 1)
            fail($sformatf("hart %0d took the store and scalar path %0d times %s %s, while hart %0d kept sending (%s)",
                           u, taken[u], (last < 0) ? "from the start" :
                           $sformatf("after a use of hart %0d placed at edge %0d", h, latest[last]),
                           (i == harts.size()) ? "to the window's end" :
                           $sformatf("to its next use, placed at edge %0d", earliest[i]), h, what));
        end
        judged++;
        if (i < harts.size())
          last = i;
      end
    end
    note($sformatf("%s: %0d path uses, %0d turns judged, first uses as hart and s(tore) or m(ove): %s", what,
                   harts.size(), judged, pattern));
  endfunction

  // Run a shared-path stream on every hart with a kind, from reset, with
  // every queue kept full, and judge each hart's waits and the path's turns.
  // T is the longest latency alone of the streams' instructions. A grant
  // needs a free credit, a credit returns with the notice that completes
  // its instruction, and the oldest instruction in flight has none ahead of
  // it, so the path grants again within T of its last grant, and the next
  // store at the port completes within T of the store before it. A hart
  // that keeps sending is granted within four grants of its last, so its
  // vmv.x.s results, and its stores where every hart stores, come within
  // 4 T of each other. Beside a vmv.x.s stream a store may find the path
  // taken once first, so it completes within 2 T of the store ahead, over
  // at most three stores of its hart's turn: 6 T.
  task automatic path_case(int kinds [HARTS], logic [3:0] weights [HARTS], int ready_every, int count,
                           string what);
    int start_edge;
    int end_edge;
    int latency;
    int bounds [HARTS];
    int starts [HARTS];
    bit tails [HARTS];
    logic [HARTS-1:0] harts;
    bit has_move;
    bit has_store;

    // Reset, then define the sources and set the weights
    reset_cluster(MIN_RESET_EDGES, 1'b0);
    path_sources();
    for (int h = 0; h < HARTS; h++) begin
      if (weights[h] != 4'd1)
        stim.config_write(CFG_WEIGHT + h, 32'(weights[h]));
    end
    wait_idle(200, $sformatf("weights of %s", what));

    // Set the bounds
    latency = path_latency(kinds, ready_every);
    has_move = 1'b0;
    has_store = 1'b0;
    harts = '0;
    for (int h = 0; h < HARTS; h++) begin
      has_move |= kinds[h] == MOVE_STREAM;
      has_store |= kinds[h] == STORE_STREAM;
      harts[h] = kinds[h] != NO_STREAM;
    end
    for (int h = 0; h < HARTS; h++) begin
      bounds[h] = (has_move && has_store && kinds[h] == STORE_STREAM) ? 6 * latency : 4 * latency;
      starts[h] = harts[h] ? -NEVER : NEVER;
      tails[h] = harts[h];
    end

    // Keep every queue full
    st_ready_every = ready_every;
    start_path_log();
    for (int i = 0; i < count; i++) begin
      for (int h = 0; h < HARTS; h++) begin
        if (kinds[h] == STORE_STREAM)
          stim.store(h, 1 + i % 2, LANES, 1'b1);
        else if (kinds[h] == MOVE_STREAM)
          stim.scalar_move(h, 1 + i % 8);
      end
    end
    stream_start(harts, start_edge);
    wait_idle(40 * count * ready_every, what);
    stop_path_log();
    st_ready_every = 0;

    // Judge the window in which every hart kept sending
    end_edge = window_end(harts);
    check_path_waits(kinds, start_edge, end_edge, bounds, what);
    check_path_turns(starts, tails, end_edge, what);
  endtask

  // The store and scalar path's own round robin, from reset on every case
  task automatic shared_path_turns();
    int kinds [HARTS];
    logic [3:0] weights [HARTS];
    path_references();
    weights = '{4'd1, 4'd1, 4'd1, 4'd1};
    kinds = '{STORE_STREAM, STORE_STREAM, STORE_STREAM, STORE_STREAM};
    path_case(kinds, weights, 2, 40, "vse8 on every hart, store port ready in odd cycles");
    path_case(kinds, weights, 3, 30, "vse8 on every hart, store port ready one cycle in three");
    kinds = '{STORE_STREAM, STORE_STREAM, MOVE_STREAM, STORE_STREAM};
    path_case(kinds, weights, 1, 40, "vse8 on harts 0, 1 and 3, vmv.x.s on hart 2");
    path_case(kinds, weights, 3, 30, "vse8 on harts 0, 1 and 3, vmv.x.s on hart 2, store port ready one cycle in three");
    kinds = '{MOVE_STREAM, MOVE_STREAM, MOVE_STREAM, MOVE_STREAM};
    weights = '{4'd4, 4'd10, 4'd11, 4'd12};
    path_case(kinds, weights, 1, 40, "vmv.x.s on every hart, weights 4, 10, 11 and 12");
  endtask

  // Count the shared-path instructions that can hold a store and scalar
  // credit at once. With mem_st_ready held at 0 no store returns its credit,
  // so a vmv.x.s of hart 2 behind N granted stores of hart 1 is answered
  // only while N is below the number of credits.
  task automatic path_depth(output int depth);
    int answered_before;
    steady_links();
    depth = 0;
    for (int stores = 1; stores <= 8 && depth == 0; stores++) begin
      st_ready_pct = 0;
      for (int i = 0; i < stores; i++)
        stim.store(1, 1 + i % 2, LANES, 1'b1);
      tick(40);
      if (!stim.idle(1))
        fail($sformatf("testbench: cmd1 did not take %0d stores with the store port held", stores));
      answered_before = board.responded[2];
      stim.scalar_move(2, 3);
      tick(40);
      if (board.responded[2] == answered_before)
        depth = stores;
      st_ready_pct = 100;
      wait_idle(500, $sformatf("%0d stores held at the store port", stores));
    end
    if (depth == 0)
      fail("testbench: a vmv.x.s was answered behind 8 stores held at the store port");
    note($sformatf("%0d shared-path instructions hold a credit at once", depth));
  endtask

  // A disabled hart 0's vse8 takes its turn of the store path among three
  // harts that keep it busy, and the ENABLE write behind it is answered.
  // The vse8 is granted within four grants of its transfer, each within T
  // of the one before, and it then completes within T more behind at most
  // C - 1 stores that hold a credit, NB R cycles of the port each. The
  // write is answered within its own latency alone W after that.
  task automatic discarded_store_turn(int depth, int ready_every, int count, string what);
    int kinds [HARTS];
    int bounds [HARTS];
    int starts [HARTS];
    bit tails [HARTS];
    int start_edge;
    int end_edge;
    int write_latency;
    int latency;
    int limit;
    int sent_before;
    int answered_before;
    int store_sent;
    int write_sent;
    int waited;

    // Disable hart 0, timing the write, and time its discarded vse8 alone
    reset_cluster(MIN_RESET_EDGES, 1'b0);
    path_sources();
    stim.config_write(CFG_ENABLE, 32'hE);
    wait_idle(200, "hart 0 disabled");
    write_latency = board.last_latency[0];
    stim.store(0, 1, LANES, 1'b1);
    wait_idle(200, "discarded vse8 alone");
    path_first_beat[0] = board.store_start_edge[0] - answered_sent_edge(0);
    path_store_latency[0] = board.last_latency[0];

    // Set the bounds, with T taken over hart 0's discarded vse8 too
    kinds = '{STORE_STREAM, STORE_STREAM, STORE_STREAM, STORE_STREAM};
    latency = path_latency(kinds, ready_every);
    limit = 5 * latency + (depth - 1) * BEATS * ((ready_every > 1) ? ready_every : 1) + write_latency;
    kinds[0] = NO_STREAM;
    for (int h = 0; h < HARTS; h++) begin
      bounds[h] = 4 * latency;
      starts[h] = (h == 0) ? NEVER : -NEVER;
      tails[h] = h != 0;
    end

    // Keep the queues of harts 1 to 3 full
    st_ready_every = ready_every;
    start_path_log();
    for (int i = 0; i < count; i++) begin
      for (int h = 1; h < HARTS; h++)
        stim.store(h, 1 + i % 2, LANES, 1'b1);
    end
    stream_start(4'b1110, start_edge);

    // Send the vse8 and the ENABLE write from cycle 50
    tick(49);
    sent_before = board.sent_count[0];
    answered_before = board.responded[0];
    stim.store(0, 1, LANES, 1'b1);
    stim.config_write(CFG_ENABLE, 32'hF);
    store_sent = NEVER;
    waited = 0;
    while (board.sent_count[0] < sent_before + 2) begin
      tick(1);
      waited++;
      if (store_sent == NEVER && board.sent_count[0] > sent_before)
        store_sent = board.outstanding[0][0].edge_sent;
      if (waited > 20)
        fail("cmd0 did not take a vse8 and an ENABLE write");
    end
    write_sent = board.sent_edge[0];
    starts[0] = store_sent;
    while (board.responded[0] < answered_before + 2) begin
      tick(1);
      if (edge_count - write_sent > limit + 1)
        fail($sformatf("rsp0: %0d of a discarded vse8 and an ENABLE write answered %0d cycles after the write's %s %0d (%s)",
                       board.responded[0] - answered_before, edge_count - write_sent, "transfer, over the bound of",
                       limit, what));
    end
    if (board.offered_edge[0] - write_sent > limit)
      fail($sformatf("rsp0: ENABLE write behind a discarded vse8 answered %0d cycles after its transfer, %s %0d (%s)",
                     board.offered_edge[0] - write_sent, "over the bound of", limit, what));
    note($sformatf("ENABLE write behind a discarded vse8 answered %0d cycles after its transfer (bound %0d, %s)",
                   board.offered_edge[0] - write_sent, limit, what));
    wait_idle(40 * count * ready_every, what);
    stop_path_log();
    st_ready_every = 0;

    // Judge the window in which harts 1 to 3 kept sending
    end_edge = window_end(4'b1110);
    if (store_sent > end_edge)
      fail($sformatf("testbench: hart 0's vse8 sent at edge %0d, after the window's end at edge %0d", store_sent,
                     end_edge));
    check_path_waits(kinds, start_edge, end_edge, bounds, what);
    check_path_turns(starts, tails, end_edge, what);
  endtask

  // A disabled hart 0's vse8 beside three harts that keep the path busy
  task automatic discarded_store_turns();
    int depth;
    path_references();
    path_depth(depth);
    discarded_store_turn(depth, 1, 40, "discarded vse8 of hart 0 beside vse8 streams of harts 1 to 3");
    discarded_store_turn(depth, 3, 30, "discarded vse8 of hart 0 beside vse8 streams, store port ready one cycle in three");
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

  // Unlisted configuration addresses at the table's edge and far from it
  localparam int EDGE_ADDRESSES = 6;
  localparam logic [7:0] UNLISTED_ADDRESSES [EDGE_ADDRESSES] = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h80, 8'hFF};

  // Check the model's configuration answers against values written out by
  // hand: PARAMS carries REV 2, and every unlisted address returns error and
  // changes no register
  function automatic void check_configuration_model();
    vis_cluster_model reference;
    vis_cluster_model untouched;
    vis_outcome outcome;
    packet_t packet;
    response_t expected;
    reference = new();
    untouched = new();
    outcome = reference.execute(0, config_read_packet(CFG_PARAMS), 1'b0);
    expected = {1'b1, 8'h00, 8'h02, 8'(LANES_PER_TILE), 8'(LANES)};
    if (outcome.response() !== expected)
      fail($sformatf("model: PARAMS reads %09h, expected %09h", outcome.response(), expected));
    for (int address = CFG_PARAMS + 1; address < 256; address++) begin
      for (int write = 0; write < 2; write++) begin
        packet = write ? config_write_packet(address, 32'hFFFF_FFFF) : config_read_packet(address);
        packet[39:32] = 8'(address);
        outcome = reference.execute(0, packet, 1'b0);
        expected = '0;
        expected[8] = 1'b1;
        expected[7:0] = 8'(address);
        if (outcome.response() !== expected)
          fail($sformatf("model: %s answers %09h, expected error %09h", describe(packet), outcome.response(),
                         expected));
      end
    end
    for (int address = 0; address <= CFG_PARAMS; address++) begin
      if (reference.config_read(address) !== untouched.config_read(address))
        fail($sformatf("model: register %02h reads %08h after unlisted writes, %08h before", address,
                       reference.config_read(address), untouched.config_read(address)));
    end
    note("model answers PARAMS with REV 2 and every unlisted address with error");
  endfunction

  // Read back every listed register
  function automatic void read_listed();
    for (int address = 0; address <= CFG_PARAMS; address++)
      stim.config_read(address);
  endfunction

  // Write and read an unlisted address, each followed by a read-back
  function automatic void unlisted_access(logic [7:0] address);
    logic [31:0] value;
    value = stim.source.word();
    stim.config_write(address, value);
    read_listed();
    stim.config_read(address);
    read_listed();
  endfunction

  // Write and read the last register of each group and PARAMS, with noise
  // in the unused bits. ENABLE is written with every hart enabled.
  function automatic void listed_edges();
    logic [31:0] value;
    value = stim.source.word();
    stim.config_write(CFG_BASE + 3, value);
    stim.config_read(CFG_BASE + 3);
    value = stim.source.word();
    stim.config_write(CFG_WEIGHT + 3, value);
    stim.config_read(CFG_WEIGHT + 3);
    value = stim.source.word();
    stim.config_write(CFG_ENABLE, {value[31:4], 4'hF});
    stim.config_read(CFG_ENABLE);
    value = stim.source.word();
    stim.config_write(CFG_PARAMS, value);
    stim.config_read(CFG_PARAMS);
  endfunction

  // Unlisted addresses at the edge and at random on hart 0's link, between
  // random packets of every hart, and the same addresses on the other links.
  // The listed edges go first, so that every register of hart 3 is defined
  // again on its new base.
  task automatic unlisted_in_traffic(int random_addresses, int length, string what);
    logic [7:0] address;
    logic [31:0] value;
    listed_edges();
    wait_responses(500, "listed edges");
    for (int h = 0; h < HARTS; h++)
      stim.init_registers(h);
    for (int i = 0; i < EDGE_ADDRESSES + random_addresses; i++) begin
      if (i < EDGE_ADDRESSES)
        address = UNLISTED_ADDRESSES[i];
      else
        address = 8'(stim.source.between(CFG_PARAMS + 1, 255));
      for (int h = 0; h < HARTS; h++)
        stim.random_program(h, length);
      unlisted_access(address);
      for (int h = 1; h < HARTS; h++) begin
        value = stim.source.word();
        if ((h + i) % 2 == 1)
          stim.send(h, config_write_packet(address, value));
        else
          stim.send(h, config_read_packet(address));
      end
    end
    for (int h = 0; h < HARTS; h++)
      stim.store_all(h);
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(8000, what);
  endtask

  // Unlisted addresses while hart 0 is disabled, first alone at weight 0,
  // then with every hart disabled at weight 15. Each returns error in order
  // with the discarded instructions around it.
  task automatic unlisted_while_disabled();
    logic [7:0] address;
    steady_links();
    for (int pass = 0; pass < 2; pass++) begin
      stim.config_write(CFG_WEIGHT + 0, (pass == 0) ? 0 : 15);
      stim.config_write(CFG_ENABLE, (pass == 0) ? 32'hE : 32'h0);
      for (int h = 1; h < HARTS; h++)
        stim.random_program(h, 20);
      for (int i = 0; i < EDGE_ADDRESSES + 2; i++) begin
        if (i < EDGE_ADDRESSES)
          address = UNLISTED_ADDRESSES[i];
        else
          address = 8'(stim.source.between(CFG_PARAMS + 1, 255));
        stim.random_vop(0, OP_VADD, 1 + i, 0, 32, LANES, 1'b1);
        unlisted_access(address);
      end
      wait_hart(0, 1000, $sformatf("unlisted addresses with enables %b", (pass == 0) ? 4'hE : 4'h0));
      stim.config_write(CFG_ENABLE, 32'hF);
      stim.config_write(CFG_WEIGHT + 0, 1);
      for (int h = 0; h < HARTS; h++)
        stim.store_all(h);
      wait_idle(2000, "every hart enabled after unlisted addresses");
    end
  endtask

  // With test_mode at 1 every register runs on scan_clk, so the reset exit and
  // a short program are judged edge for edge on that clock. The clocks are
  // switched while both are low, and the cluster is reset on each side.
  task automatic scan_clock_program();
    steady_links();
    wait_idle(500, "traffic before the scan clock");
    clk_stopped = 1'b1;
    #(period_ns);
    test_mode = 1'b1;
    scan_running = 1'b1;
    fork
      while (scan_running) begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b0;
      end
    join_none
    note("test_mode at 1, clk stopped");

    // Reset, first access and a short program on scan_clk
    reset_cluster(16, 1'b1);
    wait_idle(500, "first access on scan_clk");
    check_first_access();
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 8);
      for (int r = 8; r < 12; r++)
        stim.store(h, r, LANES, 1'b1);
    end
    wait_idle(1000, "program on scan_clk");

    // Stop scan_clk low and return to clk
    scan_running = 1'b0;
    #(2.0 * SCAN_PERIOD_NS);
    test_mode = 1'b0;
    #(period_ns);
    clk_stopped = 1'b0;
    tick(2);
    note("test_mode at 0, clk running");
    reset_cluster(16, 1'b1);
    wait_idle(500, "first access back on clk");
    check_first_access();
  endtask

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

    // Listed edges and unlisted addresses, each with read-backs
    check_configuration_model();
    listed_edges();
    for (int i = 0; i < EDGE_ADDRESSES; i++)
      unlisted_access(UNLISTED_ADDRESSES[i]);
    read_listed();
    wait_idle(1000, "unlisted addresses with read-backs");

    // Every unlisted address written and read once, then a read-back
    for (int address = CFG_PARAMS + 1; address < 256; address++) begin
      value = stim.source.word();
      stim.config_write(address, value);
      stim.config_read(address);
    end
    read_listed();
    wait_idle(2000, "every unlisted address");

    // Unlisted read as hart 0's first packet after a reset
    first_unlisted = 1'b1;
    reset_cluster(16, 1'b1);
    first_unlisted = 1'b0;
    wait_idle(500, "unlisted first access");
    check_first_access();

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

    // Reset with unlisted packets in flight on every link
    random_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 20);
    end
    for (int i = 0; i < 4; i++)
      unlisted_access(8'(stim.source.between(CFG_PARAMS + 1, 255)));
    for (int h = 1; h < HARTS; h++)
      stim.send(h, config_write_packet(UNLISTED_ADDRESSES[h], stim.source.word()));
    tick(stim.source.between(20, 200));
    reset_cluster(16, 1'b0);
    steady_links();
    read_listed();
    for (int i = 0; i < EDGE_ADDRESSES; i++)
      unlisted_access(UNLISTED_ADDRESSES[i]);
    wait_idle(1000, "unlisted addresses after a reset in traffic");

    // Scan clock in the capture mode
    scan_clock_program();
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

  // Send a base write onto an empty hart 0 queue, and behind it the target's
  // vle8 of its buffered vector and a dependent chain, which all run on the
  // new base. After a swept delay another hart's vector arrives for its
  // queued vle8, and a few cycles later a third hart's vector, so that in
  // some pass a load and a beat meet the start of the change's move. The move
  // ends before the change does, so the load ready of the hart left idle must
  // be back at 1 before the write's completion is offered.
  task automatic base_write_with_work_behind(int hart, int value, int load_hart, int beat_hart, int delay);
    int sent_before;
    int answered_before;
    int taken;
    int waited;
    int idle_hart;
    if (!answered(0))
      fail("testbench: base write behind other hart 0 packets");
    idle_hart = 0;
    while (idle_hart == hart || idle_hart == load_hart || idle_hart == beat_hart)
      idle_hart++;
    if (stim.load_beats[idle_hart].size() != 0)
      fail($sformatf("testbench: load readiness of hart %0d watched with beats to send", idle_hart));

    // Buffer the target's vector, queue the other loads with their beats held
    taken = ld_taken[hart];
    stim.preload(hart);
    wait_loads_taken(hart, taken + BEATS, 200);
    ld_allow[load_hart] = 0;
    ld_allow[beat_hart] = 0;
    stim.load(load_hart, 20, LANES, 1'b1);
    stim.preload(beat_hart);
    for (int h = 0; h < HARTS; h++)
      ld_low_edge[h] = NEVER;

    // Send the write, then the target's work an edge or more later
    sent_before = board.sent_count[0];
    answered_before = board.responded[0];
    stim.config_write(CFG_BASE + hart, value);
    waited = 0;
    while (board.sent_count[0] == sent_before) begin
      tick(1);
      waited++;
      if (waited > 50)
        fail("cmd0 did not take the base write");
    end
    ld_watch = '0;
    ld_watch[idle_hart] = 1'b1;
    stim.load(hart, 7, LANES, 1'b1);
    stim.vop(hart, OP_VADD, 8, 7, 7, LANES, 1'b1);
    stim.vop(hart, OP_VXOR, 9, 8, 7, LANES, 1'b1);
    stim.vop(hart, OP_VMUL, 10, 9, 8, LANES, 1'b1);
    stim.vop(hart, OP_VSUB, 11, 10, 7, LANES, 1'b1);
    stim.store(hart, 7, LANES, 1'b1);
    stim.store(hart, 11, LANES, 1'b1);
    stim.scalar_move(hart, 10);

    // Release the held vectors
    tick(delay);
    ld_allow[load_hart] = NO_LIMIT;
    tick(4);
    ld_allow[beat_hart] = NO_LIMIT;
    while (board.responded[0] == answered_before) begin
      tick(1);
      waited++;
      if (waited > 300)
        fail($sformatf("base write of hart %0d not answered", hart));
    end
    tick(4);
    ld_watch = '0;
    if (ld_low_edge[idle_hart] >= board.offered_edge[0])
      fail($sformatf("mem_ld_ready[%0d] at 0 at edge %0d, after the completion of a base write of hart %0d was offered at edge %0d",
                     idle_hart, ld_low_edge[idle_hart], hart, board.offered_edge[0]));

    // Judge the other loads too
    stim.store(load_hart, 20, LANES, 1'b1);
    stim.load(beat_hart, 12, LANES, 1'b1);
    stim.store(beat_hart, 12, LANES, 1'b1);
    wait_idle(1000, $sformatf("work behind a base write of hart %0d, loads after %0d cycles", hart, delay));
  endtask

  // Base lane changes with work in flight
  task automatic test_rebase();
    int taken;
    int reference;
    int target;
    int load_hart;
    int beat_hart;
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

    // Work sent behind base writes, each target in turn, with loads of
    // other harts swept across the change
    steady_links();
    for (int pass = 0; pass < 12; pass++) begin
      target = pass % HARTS;
      load_hart = (target == 1) ? 2 : 1;
      beat_hart = (target == 0) ? 3 : 0;
      base_write_with_work_behind(target, stim.source.below(LANES), load_hart, beat_hart, pass);
    end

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
    errors_while_disabled();

    // Unlisted addresses with hart 0 disabled
    check_configuration_model();
    unlisted_while_disabled();
  endtask

  // Send packets that return error to disabled harts 1 to 3
  // A disabled hart issues and answers nothing, so its reserved operations,
  // reserved kinds and configuration packets wait at the head of its queue
  // until it is enabled, and then return error in order.
  task automatic errors_while_disabled();
    int answered_before [HARTS];
    logic [31:0] word;
    stim.config_write(CFG_ENABLE, 32'h1);
    stim.config_read(CFG_ENABLE);
    wait_idle(200, "harts 1 to 3 disabled");
    for (int h = 1; h < HARTS; h++) begin
      answered_before[h] = board.responded[h];
      word = stim.source.word();
      case ((h + stim.source.below(4)) % 4)
        0: stim.send(h, vector_packet(5'(OP_VSSUB + 1 + stim.source.below(4)), word[8], 1'b1, 1, 2, 3, QUARTER, word));
        1: stim.send(h, reserved_packet({word, 4'(h)}));
        2: stim.send(h, config_write_packet(CFG_WEIGHT + h, word));
        default: stim.send(h, config_read_packet(CFG_ENABLE));
      endcase
      stim.vop(h, OP_VADD, 1, 2, 3, QUARTER, 1'b1);
    end
    tick(40);
    for (int h = 1; h < HARTS; h++) begin
      if (board.responded[h] != answered_before[h])
        fail($sformatf("disabled hart %0d returned %0d responses", h, board.responded[h] - answered_before[h]));
    end
    stim.config_write(CFG_ENABLE, 32'hF);
    wait_idle(500, "errors after enable");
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
    stim.vop(0, OP_VSSUB, 3, 1, 2, LANES, 1'b1);
    stim.store(0, 3, LANES, 1'b1);
    stim.config_write(CFG_ENABLE, 32'hF);
    stim.config_read(CFG_ENABLE);
    stim.vop(0, OP_VADD, 3, 1, 2, LANES, 1'b1);
    stim.store(0, 3, LANES, 1'b1);
    wait_idle(500, "hart 0 disabled and enabled");

    // Operation 28 stays reserved on an enabled hart, beside a saturating operation
    for (int h = 0; h < 2; h++) begin
      noise = stim.source.word();
      stim.send(h, vector_packet(OP_VSSUB + 5'd1, 1'b0, 1'b1, 5, 1, 2, LANES, noise));
      stim.vop(h, OP_VSADDU, 5, 1, 2, LANES, 1'b1);
      stim.send(h, vector_packet(OP_VSSUB + 5'd1, 1'b1, 1'b0, 5, 1, 2, LANES, noise));
      stim.store(h, 5, LANES, 1'b1);
    end
    wait_idle(500, "operation 28 enabled");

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
    for (int op = 0; op <= OP_VSSUB; op++) begin
      if (op > OP_VMV_V && !is_saturating(5'(op)))
        continue;
      vd = (op >= OP_VMSEQ && op <= OP_VMSGT) ? 0 : 1 + op % 24;
      stim.random_vop(0, 5'(op), vd, 0, 32, LANES, 1'b1);
      stim.random_xop(0, 5'(op), vd, LANES, 1'b0);
    end
    stim.load(0, 5, LANES, 1'b1);
    stim.scalar_move(0, 3);
    stim.store(0, 6, LANES, 1'b1);
    stim.store(0, 7, 0, 1'b0);
    for (int op = OP_VSSUB + 1; op < 32; op++) begin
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

    // Turn of a discarded vse8 on the store and scalar path
    discarded_store_turns();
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

    // Base changes finish only when hart 0 has a free response slot
    // More base writes than the 19 packets a stalled hart takes hold the unit
    // in its last state until the result link is released.
    rsp_ready_pct[0] = 0;
    for (int i = 0; i < 20; i++)
      stim.config_write(CFG_BASE + 1 + i % 3, stim.source.word());
    for (int h = 1; h < HARTS; h++)
      stim.config_read(CFG_BASE + h);
    tick(400);
    rsp_ready_pct[0] = 100;
    wait_idle(2000, "base changes behind a stalled result link");
    for (int h = 1; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.random_program(h, 10);
    end
    wait_idle(1000, "programs on the new bases");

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

  // Run one stream twice, with different values in the fields it ignores
  // Fields that a packet's kind does not use are ignored, so the two runs
  // must complete edge for edge alike. The second run names in each ignored
  // field the register written just before, which is then still pending.
  // Each hart runs alone, behind hazards that fill its queue.
  task automatic ignored_fields(int count);
    localparam int UNUSED_REGISTER = 30;
    packet_t stream [2][$];
    int edges [2][$];
    packet_t packet;
    logic [4:0] op;
    int vd;
    int vs1;
    int vs2;
    int previous;
    bit scalar_operand;
    bit unmasked;
    int changed;
    steady_links();
    for (int h = 0; h < HARTS; h++) begin
      stim.init_registers(h);
      stim.fill(h, UNUSED_REGISTER, 8'(stim.source.word()));
    end
    wait_idle(1000, "ignored fields setup");
    changed = 0;
    for (int h = 0; h < HARTS; h++) begin

      // Draw the stream on six registers, with scalar moves and stores
      stream[0].delete();
      stream[1].delete();
      previous = 8;
      for (int i = 0; i < count; i++) begin
        vd = 8 + stim.source.below(6);
        vs1 = 8 + stim.source.below(6);
        vs2 = 8 + stim.source.below(6);
        scalar_operand = stim.source.percent(30);
        unmasked = !stim.source.percent(20);
        case (stim.source.below(8))
          0, 1: op = OP_VMV_X_S;
          2: op = OP_VSE8;
          default: op = stim.arithmetic_op();
        endcase
        packet = vector_packet(op, scalar_operand, unmasked, vd, vs1, vs2, QUARTER, stim.source.word());
        stream[0].push_back(packet);
        if (op == OP_VMV_X_S) begin
          packet[70:66] = 5'(previous);
          packet[65:61] = 5'(previous);
          packet[71] = !unmasked;
          packet[55:48] = 8'(stim.source.below(256));
          stream[0][i][70:66] = 5'(UNUSED_REGISTER);
          stream[0][i][65:61] = 5'(UNUSED_REGISTER);
        end else if (op == OP_VSE8) begin
          packet[65:61] = 5'(previous);
          packet[60:56] = 5'(previous);
          stream[0][i][65:61] = 5'(UNUSED_REGISTER);
          stream[0][i][60:56] = 5'(UNUSED_REGISTER);
        end else begin
          if (scalar_operand) begin
            packet[65:61] = 5'(previous);
            stream[0][i][65:61] = 5'(UNUSED_REGISTER);
          end
          if (op == OP_VMV_V) begin
            packet[60:56] = 5'(previous);
            stream[0][i][60:56] = 5'(UNUSED_REGISTER);
          end
          previous = vd;
        end
        stream[1].push_back(packet);
      end

      // Run both and compare the completions
      for (int run = 0; run < 2; run++) begin
        start_completion_log();
        foreach (stream[run][i])
          stim.send(h, stream[run][i]);
        wait_idle(2000, $sformatf("hart %0d stream %0d with ignored fields", h, run));
        board.log_completions = 1'b0;
        edges[run].delete();
        foreach (board.completion_edges[i])
          edges[run].push_back(board.completion_edges[i] - board.completion_edges[0]);
        if (edges[run].size() != count)
          fail($sformatf("testbench: %0d completions logged for a stream of %0d", edges[run].size(), count));
      end
      for (int i = 0; i < count; i++) begin
        if (stream[0][i] != stream[1][i])
          changed++;
        if (edges[1][i] != edges[0][i])
          fail($sformatf("hart %0d: packet %0d of a stream completed %0d edges after its first %s %0d: %s",
                         h, i, edges[1][i], "with pending registers in its ignored fields, against", edges[0][i],
                         describe(stream[1][i])));
      end
    end
    note($sformatf("%0d packets ran with other values in their ignored fields", changed));
  endtask

  // Masked stores, load pacing and lengths
  task automatic test_memory();
    logic [4:0] op;
    int vd;
    int length;
    ignored_fields(40);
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
    int taken;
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

    // Unlisted addresses behind an older load that waits for its data
    check_configuration_model();
    steady_links();
    ld_allow[0] = 0;
    stim.early_pct = 0;
    answered_before = board.responded[0];
    stim.load(0, 3, LANES, 1'b1);
    stim.config_read(8'h0A);
    stim.config_write(8'hFF, stim.source.word());
    stim.config_read(CFG_PARAMS);
    stim.config_write(8'h10, stim.source.word());
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 answered an unlisted address ahead of a load that had no data");
    ld_allow[0] = NO_LIMIT;
    wait_idle(500, "unlisted addresses behind a load");

    // Unlisted addresses behind a store that waits for mem_st_ready
    st_ready_pct = 0;
    answered_before = board.responded[0];
    stim.store(0, 4, LANES, 1'b1);
    stim.config_write(8'h0B, stim.source.word());
    stim.config_read(8'h80);
    read_listed();
    tick(60);
    if (board.responded[0] != answered_before)
      fail("rsp0 answered an unlisted address while mem_st_ready was held at 0");
    st_ready_pct = 100;
    wait_idle(500, "unlisted addresses behind a store");

    // Every result link held not ready with responses queued behind a PARAMS
    // read, a negative vmv.x.s result and an error, so that bits 16 and 10
    // differ from one response to the next
    for (int h = 0; h < HARTS; h++) begin
      stim.fill(h, 20, 8'h80);
      stim.fill(h, 21, 8'h7F);
    end
    wait_idle(500, "results of both signs");
    for (int h = 0; h < HARTS; h++)
      rsp_ready_pct[h] = 0;
    stim.config_read(CFG_PARAMS);
    stim.config_read(CFG_BASE + 1);
    stim.config_read(CFG_PARAMS);
    stim.config_read(8'h0A);
    stim.scalar_move(0, 20);
    stim.config_read(CFG_PARAMS);
    stim.scalar_move(0, 21);
    for (int h = 1; h < HARTS; h++) begin
      stim.scalar_move(h, 20);
      stim.scalar_move(h, 21);
      stim.send(h, config_read_packet(CFG_PARAMS));
      stim.scalar_move(h, 20);
      stim.fill(h, 22, 8'h01);
    end
    tick(60);
    for (int h = 0; h < HARTS; h++)
      rsp_ready_pct[h] = 100;
    wait_idle(500, "responses held on stalled result links");

    // Loads of harts 2 and 3 arriving nearly every cycle while a whole vector
    // of hart 1 moves to a new base, with the write at several offsets
    for (int pass = 0; pass < 4; pass++) begin
      taken = ld_taken[1];
      stim.preload(1);
      wait_loads_taken(1, taken + BEATS, 200);
      for (int i = 0; i < 6; i++) begin
        for (int h = 2; h < HARTS; h++)
          stim.load(h, 24 + i, LANES, 1'b1);
      end
      tick(3 * pass);
      stim.config_write(CFG_BASE + 1, 4 + 7 * pass);
      stim.load(1, 7, LANES, 1'b1);
      stim.store(1, 7, LANES, 1'b1);
      for (int h = 2; h < HARTS; h++) begin
        for (int i = 0; i < 6; i++)
          stim.store(h, 24 + i, LANES, 1'b1);
      end
      wait_idle(1000, $sformatf("base move beside streaming loads, pass %0d", pass));
    end

    // Unlisted addresses in traffic on every hart
    random_links();
    unlisted_in_traffic(3, 6, "unlisted addresses in mixed traffic");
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
    st_ready_every = 0;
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
