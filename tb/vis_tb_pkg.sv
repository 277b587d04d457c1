// Testbench stimulus and scoreboard

package vis_tb_pkg;

  import vis_pkg::*;
  import vis_model::*;

  // Take the saturating codes from the model by name, because the release
  // 1.1 package holds the same names and a wildcard import of both is ambiguous
  import vis_model::OP_VSADDU, vis_model::OP_VSADD, vis_model::OP_VSSUBU, vis_model::OP_VSSUB;

  localparam int NEVER = 32'h7fff_ffff;
  localparam int QUARTER = LANES / 4;

  typedef struct {
    packet_t packet;
    int index;
    int edge_sent;
  } sent_t;

  typedef struct {
    logic [127:0] data;
    int after_packet;
  } load_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobes;
    int edge_taken;
  } store_beat_t;

  // Print the failure line and stop the run
  function automatic void bench_fail(int edge_count, string test_name, string message);
    $display("[%0d] BENCH FAIL %s: %s", edge_count, test_name, message);
    $fatal(1, "%s", message);
  endfunction

  // Own generator, so that every simulator draws the same sequence
  class vis_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 64'h1;
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    // Step xorshift64*
    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform integer in [0, limit)
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] beat();
      logic [127:0] value;
      for (int i = 0; i < 4; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction

    function vector_t vector();
      vector_t value;
      for (int i = 0; i < VLEN / 32; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  // Packet encoders
  function automatic packet_t vector_packet(logic [4:0] op, bit scalar_operand, bit unmasked, int vd, int vs1,
                                            int vs2, int length, logic [31:0] scalar);
    packet_t packet;
    packet = '0;
    packet[79:78] = KIND_VECTOR;
    packet[77:73] = op;
    packet[72] = scalar_operand;
    packet[71] = unmasked;
    packet[70:66] = 5'(vd);
    packet[65:61] = 5'(vs1);
    packet[60:56] = 5'(vs2);
    packet[55:48] = 8'(length);
    packet[31:0] = scalar;
    return packet;
  endfunction

  function automatic packet_t config_write_packet(int address, logic [31:0] value);
    packet_t packet;
    packet = '0;
    packet[79:78] = KIND_CFG_WRITE;
    packet[47:40] = 8'(address);
    packet[31:0] = value;
    return packet;
  endfunction

  function automatic packet_t config_read_packet(int address);
    packet_t packet;
    packet = '0;
    packet[79:78] = KIND_CFG_READ;
    packet[47:40] = 8'(address);
    return packet;
  endfunction

  // Reserved kind, with noise in the fields it does not use
  function automatic packet_t reserved_packet(logic [35:0] noise);
    packet_t packet;
    packet = '0;
    packet[79:78] = KIND_RESERVED;
    packet[75:40] = noise;
    return packet;
  endfunction

  function automatic bit is_op(packet_t packet, logic [4:0] op);
    return packet[79:78] == KIND_VECTOR && packet[77:73] == op;
  endfunction

  function automatic bit is_saturating(logic [4:0] op);
    return op >= OP_VSADDU && op <= OP_VSSUB;
  endfunction

  function automatic string op_name(logic [4:0] op);
    case (op)
      OP_VADD: return "vadd";
      OP_VSUB: return "vsub";
      OP_VRSUB: return "vrsub";
      OP_VAND: return "vand";
      OP_VOR: return "vor";
      OP_VXOR: return "vxor";
      OP_VSLL: return "vsll";
      OP_VSRL: return "vsrl";
      OP_VSRA: return "vsra";
      OP_VMSEQ: return "vmseq";
      OP_VMSNE: return "vmsne";
      OP_VMSLTU: return "vmsltu";
      OP_VMSLT: return "vmslt";
      OP_VMSLEU: return "vmsleu";
      OP_VMSLE: return "vmsle";
      OP_VMSGTU: return "vmsgtu";
      OP_VMSGT: return "vmsgt";
      OP_VMUL: return "vmul";
      OP_VMACC: return "vmacc";
      OP_VNMSAC: return "vnmsac";
      OP_VMV_V: return "vmv.v";
      OP_VMV_X_S: return "vmv.x.s";
      OP_VLE8: return "vle8";
      OP_VSE8: return "vse8";
      OP_VSADDU: return "vsaddu";
      OP_VSADD: return "vsadd";
      OP_VSSUBU: return "vssubu";
      OP_VSSUB: return "vssub";
      default: return "reserved";
    endcase
  endfunction

  // Describe a packet for failure messages
  function automatic string describe(packet_t packet);
    logic [1:0] kind;
    kind = packet[79:78];
    if (kind == KIND_CFG_WRITE)
      return $sformatf("cfg write addr=%02h data=%08h tag=%02h", packet[47:40], packet[31:0], packet[39:32]);
    if (kind == KIND_CFG_READ)
      return $sformatf("cfg read addr=%02h tag=%02h", packet[47:40], packet[39:32]);
    if (kind == KIND_RESERVED)
      return $sformatf("reserved kind tag=%02h", packet[39:32]);
    return $sformatf("%s%s vd=%0d vs1=%0d vs2=%0d vl=%0d vm=%0d scalar=%02h tag=%02h",
                     op_name(packet[77:73]), packet[72] ? ".vx" : "", packet[70:66], packet[65:61],
                     packet[60:56], packet[55:48], packet[71], packet[7:0], packet[39:32]);
  endfunction

  // Programs of the four harts and the load vectors that memory returns.
  // Every draw is a statement of its own, because the order in which a
  // simulator evaluates the arguments of one call is not defined.
  class vis_stimulus;
    vis_cluster_model model;
    vis_random source;
    packet_t programs [HARTS][$];
    load_beat_t load_beats [HARTS][$];
    int planned [HARTS];
    int preloaded [HARTS];
    logic [HARTS-1:0] plan_enable;
    int reenable_countdown;
    bit random_enables;
    int early_pct;

    function new(vis_cluster_model cluster_model, int seed);
      model = cluster_model;
      source = new(seed);
      random_enables = 1'b0;
      early_pct = 100;
      clear();
    endfunction

    // Drop every plan, as a reset does
    function void clear();
      for (int h = 0; h < HARTS; h++) begin
        programs[h].delete();
        load_beats[h].delete();
        planned[h] = 0;
        preloaded[h] = 0;
      end
      plan_enable = '1;
      reenable_countdown = 0;
    endfunction

    function bit idle(int hart);
      return programs[hart].size() == 0;
    endfunction

    // Plan the next load vector of a hart, in memory and in the model
    function void plan_load(int hart, int after_packet);
      vector_t vector;
      vector = source.vector();
      plan_vector(hart, after_packet, vector);
    endfunction

    function void plan_vector(int hart, int after_packet, vector_t vector);
      load_beat_t beat;
      model.push_load(hart, vector);
      for (int k = 0; k < BEATS; k++) begin
        beat.data = source.beat();
        for (int j = 0; j < 16; j++) begin
          if (16 * k + j < LANES)
            beat.data[8*j +: 8] = vector[8*(16*k + j) +: 8];
        end
        beat.after_packet = after_packet;
        load_beats[hart].push_back(beat);
      end
    endfunction

    // Send a load vector ahead of the vle8 that will use it
    function void preload(int hart);
      plan_load(hart, -1);
      preloaded[hart]++;
    endfunction

    // Fill the fields that the packet's kind does not use with noise
    function packet_t kind_noise(packet_t packet);
      logic [31:0] high;
      logic [31:0] low;
      high = source.word();
      low = source.word();
      case (packet[79:78])
        KIND_VECTOR: packet[47:40] = high[7:0];
        KIND_CFG_WRITE: packet[77:48] = high[29:0];
        KIND_CFG_READ: begin
          packet[77:48] = high[29:0];
          packet[31:0] = low;
        end
        default: begin
          packet[77:48] = high[29:0];
          packet[47:40] = high[7:0] ^ low[31:24];
          packet[31:0] = low;
        end
      endcase
      return packet;
    endfunction

    // Queue a packet on a hart's command link, tagged with its index. Every
    // vle8 gets a load vector, even one that a disabled hart 0 discards.
    function void send(int hart, packet_t packet);
      packet = kind_noise(packet);
      packet[39:32] = 8'(planned[hart]);
      if (is_op(packet, OP_VLE8)) begin
        if (preloaded[hart] > 0)
          preloaded[hart]--;
        else
          plan_load(hart, source.percent(early_pct) ? -1 : planned[hart]);
      end
      if (hart == 0 && packet[79:78] == KIND_CFG_WRITE && packet[47:40] == CFG_ENABLE)
        plan_enable = packet[HARTS-1:0];
      programs[hart].push_back(packet);
      planned[hart]++;
    endfunction

    function void vop(int hart, logic [4:0] op, int vd, int vs2, int vs1, int length, bit unmasked);
      send(hart, vector_packet(op, 1'b0, unmasked, vd, vs1, vs2, length, source.word()));
    endfunction

    // Scalar operand, with noise above bit 7 and in the unread vs1
    function void xop(int hart, logic [4:0] op, int vd, int vs2, logic [7:0] scalar, int length, bit unmasked);
      int vs1;
      logic [31:0] noise;
      vs1 = source.below(32);
      noise = source.word();
      send(hart, vector_packet(op, 1'b1, unmasked, vd, vs1, vs2, length, {noise[23:0], scalar}));
    endfunction

    // Operation on sources drawn from count registers starting at first
    function void random_vop(int hart, logic [4:0] op, int vd, int first, int count, int length, bit unmasked);
      int vs2;
      int vs1;
      vs2 = first + source.below(count);
      vs1 = first + source.below(count);
      vop(hart, op, vd, vs2, vs1, length, unmasked);
    endfunction

    function void random_xop(int hart, logic [4:0] op, int vd, int length, bit unmasked);
      int vs2;
      logic [7:0] scalar;
      vs2 = source.below(32);
      scalar = 8'(source.word());
      xop(hart, op, vd, vs2, scalar, length, unmasked);
    endfunction

    // Load or store of a random register, length and mask
    function void random_access(int hart, bit is_load);
      int vd;
      int length;
      bit unmasked;
      vd = source.below(32);
      length = random_length();
      unmasked = !source.percent(30);
      if (is_load)
        load(hart, vd, length, unmasked);
      else
        store(hart, vd, length, unmasked);
    endfunction

    // Load or store, with noise in vx, vs1, vs2 and the scalar, which it does not read
    function packet_t memory_packet(logic [4:0] op, int vd, int length, bit unmasked);
      logic [31:0] noise;
      int vs1;
      int vs2;
      noise = source.word();
      vs1 = source.below(32);
      vs2 = source.below(32);
      return vector_packet(op, noise[31], unmasked, vd, vs1, vs2, length, noise);
    endfunction

    function void load(int hart, int vd, int length, bit unmasked);
      send(hart, memory_packet(OP_VLE8, vd, length, unmasked));
    endfunction

    // Load a chosen vector, sent ahead of its vle8
    function void load_vector(int hart, int vd, vector_t vector);
      plan_vector(hart, -1, vector);
      preloaded[hart]++;
      load(hart, vd, LANES, 1'b1);
    endfunction

    function void store(int hart, int vd, int length, bit unmasked);
      send(hart, memory_packet(OP_VSE8, vd, length, unmasked));
    endfunction

    // Scalar move, with vd, vs1, vx, the scalar, the length and the mask
    // drawn at random, since it ignores them
    function packet_t scalar_move_packet(int vd, int vs2);
      bit unmasked;
      int length;
      int vs1;
      logic [31:0] noise;
      unmasked = source.percent(50);
      length = source.below(256);
      vs1 = source.below(32);
      noise = source.word();
      return vector_packet(OP_VMV_X_S, noise[30], unmasked, vd, vs1, vs2, length, noise);
    endfunction

    function void scalar_move(int hart, int vs2);
      int vd;
      vd = source.below(32);
      send(hart, scalar_move_packet(vd, vs2));
    endfunction

    // Fill a register, with noise in the unread vs2
    function void fill(int hart, int vd, logic [7:0] value);
      int vs2;
      vs2 = source.below(32);
      xop(hart, OP_VMV_V, vd, vs2, value, LANES, 1'b1);
    endfunction

    function void config_write(int address, logic [31:0] value);
      send(0, config_write_packet(address, value));
    endfunction

    function void config_read(int address);
      send(0, config_read_packet(address));
    endfunction

    function int random_length();
      int pick;
      pick = source.below(100);
      if (pick < 30)
        return QUARTER;
      if (pick < 55)
        return LANES;
      if (pick < 80)
        return source.between(1, LANES);
      if (pick < 88)
        return 0;
      return source.between(LANES + 1, 255);
    endfunction

    // Define every register: eight loads, the rest computed from them
    function void init_registers(int hart);
      logic [4:0] mixers [4];
      mixers[0] = OP_VADD;
      mixers[1] = OP_VXOR;
      mixers[2] = OP_VMUL;
      mixers[3] = OP_VSUB;
      for (int r = 0; r < 8; r++)
        load(hart, r, LANES, 1'b1);
      for (int r = 8; r < 32; r++)
        random_vop(hart, mixers[source.below(4)], r, 0, 8, LANES, 1'b1);
    endfunction

    // Store every register, so that all of a hart's state is judged
    function void store_all(int hart);
      for (int r = 0; r < 32; r++)
        store(hart, r, LANES, 1'b1);
    endfunction

    // One random packet of any kind
    function void random_instruction(int hart);
      int pick;
      int length;
      bit unmasked;
      logic [4:0] op;
      int vd;
      int vs2;
      int vs1;
      logic [31:0] word;
      pick = source.below(100);
      length = random_length();
      unmasked = !source.percent(25);

      // Bring disabled harts back after a few packets
      if (hart == 0 && reenable_countdown > 0) begin
        reenable_countdown--;
        if (reenable_countdown == 0) begin
          config_write(CFG_ENABLE, 32'hF);
          return;
        end
      end

      // Reserved operations and kinds, and configuration off hart 0
      vd = source.below(32);
      vs2 = source.below(32);
      vs1 = source.below(32);
      word = source.word();
      if (pick < 2) begin
        op = 5'(OP_VSSUB + 1 + source.below(4));
        send(hart, vector_packet(op, word[8], unmasked, vd, vs1, vs2, length, word));
        return;
      end
      if (pick < 3) begin
        send(hart, reserved_packet({word, 4'(vd)}));
        return;
      end
      if (pick < 5 && hart != 0) begin
        if (word[9])
          send(hart, config_write_packet(vd % 16, word));
        else
          send(hart, config_read_packet(vd % 16));
        return;
      end

      // Memory and scalar results
      if (pick < 12) begin
        load(hart, vd, length, unmasked);
        return;
      end
      if (pick < 18) begin
        store(hart, vd, length, unmasked);
        return;
      end
      if (pick < 22) begin
        scalar_move(hart, vs2);
        return;
      end

      // Compares, mostly into v0 so that they become masks
      if (pick < 32) begin
        op = 5'(OP_VMSEQ + source.below(8));
        if (source.percent(60))
          vd = 0;
        if (word[10])
          xop(hart, op, vd, vs2, word[7:0], length, unmasked);
        else
          vop(hart, op, vd, vs2, vs1, length, unmasked);
        return;
      end

      // Configuration from hart 0
      if (pick < 40 && hart == 0) begin
        pick = source.below(10);
        if (pick < 6) begin
          config_read(vd % 16);
        end else if (pick < 9 || !random_enables) begin
          config_write(CFG_WEIGHT + vd % HARTS, word);
        end else begin
          config_write(CFG_ENABLE, word);
          if (plan_enable != '1)
            reenable_countdown = source.between(2, 6);
        end
        return;
      end

      // Arithmetic, logic, shifts, multiply-accumulate and saturation
      op = arithmetic_op();
      if (vd == 0)
        vd = 1 + vs1 % 31;
      if (word[11] && word[12])
        xop(hart, op, vd, vs2, word[7:0], length, unmasked);
      else
        vop(hart, op, vd, vs2, vs1, length, unmasked);
    endfunction

    // Arithmetic, logic, shift, multiply-accumulate or saturating operation
    function logic [4:0] arithmetic_op();
      int pick;
      pick = source.below(25);
      if (pick > OP_VMV_V)
        return 5'(OP_VSADDU + pick - OP_VMV_V - 1);
      return 5'(pick);
    endfunction

    function void random_program(int hart, int count);
      for (int i = 0; i < count; i++)
        random_instruction(hart);
    endfunction
  endclass

  // Expected responses and store beats, judged against the model
  class vis_scoreboard;
    vis_cluster_model model;
    string test_name;
    int edge_count;
    sent_t outstanding [HARTS][$];
    store_beat_t store_beats [HARTS][$];
    int sent_count [HARTS];
    int responded [HARTS];
    int last_response_edge [HARTS];
    int macc_done [HARTS];
    longint element_ops;
    int judged_responses;
    int judged_beats;
    int judged_bytes;
    int unspecified_bytes;
    int store_run_beats;
    int store_run_hart;

    // Edges at which each hart's load vectors were whole
    int vector_edges [HARTS][$];
    int vector_beats [HARTS];

    // Latency of the last response of each hart, from its packet's transfer
    int last_latency [HARTS];

    // Edges of each hart's last transfer, last response offered and last store's first beat
    int sent_edge [HARTS];
    int offered_edge [HARTS];
    int store_start_edge [HARTS];

    // Completions of vector instructions, logged for the arbitration checks
    bit log_completions;
    int completion_edges [$];
    int completion_harts [$];

    // Uses of the store and scalar path as the ports show them: the first
    // beat of each store, with the last edge before it at which mem_st_valid
    // was 0, and the first offer of each vmv.x.s result
    bit log_path;
    int path_edges [$];
    int path_harts [$];
    bit path_stores [$];
    int path_idle_edges [$];
    int store_idle_edge;

    // Base change windows. Packets of hart h that were answered after the
    // write was sent, and sent before its completion came back, may have run
    // on either base, so their registers are taken as unspecified. A hart
    // that was disabled before the write issues nothing after its frozen
    // index until it is enabled again.
    int window_writes [HARTS];
    int window_start [HARTS];
    int window_frozen [HARTS];
    int closed_start [HARTS][$];
    int closed_end [HARTS][$];
    int frozen_index [HARTS];
    logic [HARTS-1:0] shadow_enable;

    // A base write sent onto an empty hart 0 queue reaches its head no later
    // than a packet of hart h sent at a later edge reaches hart h's head, so
    // that packet and all after it run on the new base.
    int window_edge [HARTS];
    int window_split [HARTS];

    function new(vis_cluster_model cluster_model, string name);
      model = cluster_model;
      test_name = name;
      edge_count = 0;
      for (int h = 0; h < HARTS; h++)
        last_response_edge[h] = 0;
      element_ops = 0;
      judged_responses = 0;
      judged_beats = 0;
      judged_bytes = 0;
      unspecified_bytes = 0;
      clear();
    endfunction

    function void fail(string message);
      bench_fail(edge_count, test_name, message);
    endfunction

    // Drop every expectation, as a reset does
    function void clear();
      for (int h = 0; h < HARTS; h++) begin
        outstanding[h].delete();
        store_beats[h].delete();
        closed_start[h].delete();
        closed_end[h].delete();
        sent_count[h] = 0;
        responded[h] = 0;
        macc_done[h] = 0;
        window_writes[h] = 0;
        window_edge[h] = NEVER;
        window_split[h] = NEVER;
        frozen_index[h] = NEVER;
        vector_edges[h].delete();
        vector_beats[h] = 0;
      end
      log_completions = 1'b0;
      completion_edges.delete();
      completion_harts.delete();
      log_path = 1'b0;
      path_edges.delete();
      path_harts.delete();
      path_stores.delete();
      path_idle_edges.delete();
      store_idle_edge = 0;
      shadow_enable = '1;
      store_run_beats = 0;
    endfunction

    function bit answered(int hart);
      return outstanding[hart].size() == 0;
    endfunction

    function int stores_outstanding(int hart);
      int count;
      count = 0;
      for (int i = 0; i < outstanding[hart].size(); i++) begin
        if (is_op(outstanding[hart][i].packet, OP_VSE8))
          count++;
      end
      return count;
    endfunction

    // Return whether a base change of the hart lies just before this packet
    function bit changed_before(int hart, int index);
      if (hart == 0)
        return 1'b0;
      if (window_writes[hart] > 0 && index == window_split[hart])
        return 1'b1;
      for (int i = 0; i < closed_end[hart].size(); i++) begin
        if (index == closed_end[hart][i])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit uncertain(int hart, int index);
      if (hart == 0)
        return 1'b0;
      if (window_writes[hart] > 0 && index >= window_start[hart] && index < window_split[hart])
        return 1'b1;
      for (int i = 0; i < closed_start[hart].size(); i++) begin
        if (index >= closed_start[hart][i] && index < closed_end[hart][i])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Record a packet taken by a command link
    function void command(int hart, packet_t packet);
      sent_t entry;
      logic [7:0] address;
      logic [HARTS-1:0] enabled;
      entry.packet = packet;
      entry.index = sent_count[hart];
      entry.edge_sent = edge_count;
      sent_edge[hart] = edge_count;
      outstanding[hart].push_back(entry);
      sent_count[hart]++;
      if (hart != 0 && window_writes[hart] > 0 && window_split[hart] == NEVER && edge_count > window_edge[hart])
        window_split[hart] = entry.index;
      if (hart != 0 || packet[79:78] != KIND_CFG_WRITE)
        return;

      // Open a window on a base write for another hart
      address = packet[47:40];
      if (address > CFG_BASE && address < 8'(CFG_BASE + HARTS)) begin
        if (window_writes[address] == 0) begin
          window_start[address] = responded[address];
          window_frozen[address] = frozen_index[address];
        end else if (frozen_index[address] > window_frozen[address]) begin
          window_frozen[address] = frozen_index[address];
        end
        window_writes[address]++;
        window_split[address] = NEVER;
        window_edge[address] = (outstanding[0].size() == 1) ? edge_count : NEVER;
      end

      // An enable in flight ends what a disable froze
      if (address == CFG_ENABLE) begin
        enabled = packet[HARTS-1:0] & ~shadow_enable;
        for (int h = 0; h < HARTS; h++) begin
          if (enabled[h])
            frozen_index[h] = NEVER;
        end
        shadow_enable = packet[HARTS-1:0];
      end
    endfunction

    function void close_window(int hart);
      int last;
      window_writes[hart]--;
      if (window_writes[hart] > 0)
        return;
      last = sent_count[hart];
      if (window_frozen[hart] < last)
        last = window_frozen[hart];
      if (window_split[hart] < last)
        last = window_split[hart];
      if (last < window_start[hart])
        last = window_start[hart];
      closed_start[hart].push_back(window_start[hart]);
      closed_end[hart].push_back(last);
      if (window_split[hart] == NEVER || responded[hart] <= last)
        model.harts[hart].forget();
    endfunction

    // Record a load beat taken by mem_ld_
    function void load_beat(int hart);
      vector_beats[hart]++;
      if (vector_beats[hart] == BEATS) begin
        vector_edges[hart].push_back(edge_count);
        vector_beats[hart] = 0;
      end
    endfunction

    // Record a store beat taken by mem_st_
    function void store_beat(logic [1:0] hart, logic [127:0] data, logic [15:0] strobes);
      store_beat_t beat;
      if ($isunknown(hart) || $isunknown(strobes))
        fail("mem_st: hart or strobes unknown");
      if (store_run_beats != 0 && int'(hart) != store_run_hart)
        fail($sformatf("mem_st: beat of hart %0d inside a store of hart %0d", hart, store_run_hart));
      if (store_run_beats == 0) begin
        store_start_edge[hart] = edge_count;
        if (log_path) begin
          path_edges.push_back(edge_count);
          path_harts.push_back(hart);
          path_stores.push_back(1'b1);
          path_idle_edges.push_back(store_idle_edge);
        end
      end
      store_run_hart = hart;
      store_run_beats = (store_run_beats + 1) % BEATS;
      beat.data = data;
      beat.strobes = strobes;
      beat.edge_taken = edge_count;
      store_beats[hart].push_back(beat);
      if (store_beats[hart].size() > BEATS * stores_outstanding(hart))
        fail($sformatf("mem_st: beat for hart %0d, which has %0d stores outstanding and %0d beats taken", hart,
                       stores_outstanding(hart), store_beats[hart].size()));
    endfunction

    // Judge the beats of a completed store
    function void check_store(int hart, vis_outcome outcome, sent_t entry, int first_valid);
      store_beat_t beat;
      logic [15:0] data_known;
      logic [127:0] data;
      if (store_beats[hart].size() < BEATS)
        fail($sformatf("rsp%0d: store completion with %0d of %0d beats taken: %s", hart, store_beats[hart].size(),
                       BEATS, describe(entry.packet)));
      for (int k = 0; k < BEATS; k++) begin
        beat = store_beats[hart].pop_front();
        if (beat.edge_taken >= first_valid)
          fail($sformatf("rsp%0d: store completion offered at edge %0d, beat %0d taken at edge %0d: %s", hart,
                         first_valid, k, beat.edge_taken, describe(entry.packet)));
        if (((beat.strobes ^ outcome.beat_strobes(k)) & outcome.beat_strobes_known(k)) != 0)
          fail($sformatf("mem_st hart %0d beat %0d: strobes %04h, expected %04h: %s", hart, k, beat.strobes,
                         outcome.beat_strobes(k), describe(entry.packet)));
        data_known = outcome.beat_data_known(k) & beat.strobes;
        data = outcome.beat_data(k);
        for (int j = 0; j < 16; j++) begin
          if (data_known[j] && beat.data[8*j +: 8] !== data[8*j +: 8])
            fail($sformatf("mem_st hart %0d beat %0d byte %0d: %02h, expected %02h: %s", hart, k, j,
                           beat.data[8*j +: 8], data[8*j +: 8], describe(entry.packet)));
          if (data_known[j])
            judged_bytes++;
          else if (beat.strobes[j])
            unspecified_bytes++;
        end
        judged_beats++;
      end
    endfunction

    // Judge one response, first offered at edge first_valid
    function void response(int hart, response_t data, int first_valid);
      sent_t entry;
      vis_outcome outcome;
      response_t expected;
      response_t mask;
      int length;
      if (outstanding[hart].size() == 0)
        fail($sformatf("rsp%0d: response %09h with no packet outstanding", hart, data));
      entry = outstanding[hart].pop_front();
      if (changed_before(hart, entry.index))
        model.harts[hart].forget();
      outcome = model.execute(hart, entry.packet, uncertain(hart, entry.index));
      expected = outcome.response();
      mask = outcome.response_mask();

      if ((data & mask) !== (expected & mask))
        fail($sformatf("rsp%0d: response %09h, expected %09h (mask %09h) for packet %0d: %s", hart, data, expected,
                       mask, entry.index, describe(entry.packet)));
      if (outcome.is_store)
        check_store(hart, outcome, entry, first_valid);

      // Every vle8, discarded or not, waits for its whole vector
      if (is_op(entry.packet, OP_VLE8)) begin
        if (vector_edges[hart].size() == 0)
          fail($sformatf("rsp%0d: vle8 completed before its load vector was taken: %s", hart,
                         describe(entry.packet)));
        if (vector_edges[hart][0] >= first_valid)
          fail($sformatf("rsp%0d: vle8 completion offered at edge %0d, its last load beat taken at edge %0d: %s",
                         hart, first_valid, vector_edges[hart][0], describe(entry.packet)));
        void'(vector_edges[hart].pop_front());
      end
      if (hart == 0 && outcome.base_write && outcome.base_hart != 0)
        close_window(outcome.base_hart);
      if (hart == 0 && outcome.enable_write) begin
        for (int h = 1; h < HARTS; h++) begin
          if (outcome.enable_before[h] && !outcome.enable_after[h])
            frozen_index[h] = sent_count[h];
        end
      end

      // Count element operations of arithmetic instructions
      if (entry.packet[79:78] == KIND_VECTOR && !outcome.discarded
          && (entry.packet[77:73] <= OP_VMV_V || is_saturating(entry.packet[77:73]))) begin
        length = entry.packet[55:48];
        element_ops += (length > LANES) ? LANES : length;
        if (entry.packet[77:73] == OP_VMACC)
          macc_done[hart]++;
      end
      if (log_completions && entry.packet[79:78] == KIND_VECTOR) begin
        completion_edges.push_back(first_valid);
        completion_harts.push_back(hart);
      end
      if (log_path && is_op(entry.packet, OP_VMV_X_S) && !outcome.discarded) begin
        path_edges.push_back(first_valid);
        path_harts.push_back(hart);
        path_stores.push_back(1'b0);
        path_idle_edges.push_back(first_valid);
      end
      responded[hart]++;
      judged_responses++;
      last_response_edge[hart] = edge_count;
      last_latency[hart] = first_valid - entry.edge_sent;
      offered_edge[hart] = first_valid;
    endfunction

    function string summary();
      return $sformatf("%0d responses and %0d store beats judged, %0d stored bytes compared, %0d unspecified",
                       judged_responses, judged_beats, judged_bytes, unspecified_bytes);
    endfunction
  endclass

endpackage
