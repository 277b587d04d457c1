// Cluster reference model

package vis_model;

  import vis_pkg::*;

  // Saturating operations of release 1.1. The model keeps its own codes, so
  // that it also builds against the release 1.0 package.
  localparam logic [4:0] OP_VSADDU = 5'd24;
  localparam logic [4:0] OP_VSADD = 5'd25;
  localparam logic [4:0] OP_VSSUBU = 5'd26;
  localparam logic [4:0] OP_VSSUB = 5'd27;

  // Revision of the function, read in PARAMS bits 23:16
  localparam logic [7:0] REVISION = 8'd2;

  typedef logic [VLEN-1:0] vector_t;
  typedef logic [LANES-1:0] element_mask_t;
  typedef logic [CMD_W-1:0] packet_t;
  typedef logic [RSP_W-1:0] response_t;

  // Expected outcome of one packet
  class vis_outcome;
    logic [7:0] tag;
    bit is_data;
    logic [31:0] data;
    bit data_known;
    bit discarded;
    bit error;

    // Store expectation, in element order
    bit is_store;
    vector_t store_data;
    element_mask_t store_active;
    element_mask_t store_known;
    element_mask_t store_active_known;

    // Configuration side effects that the testbench follows
    bit base_write;
    int base_hart;
    bit enable_write;
    logic [HARTS-1:0] enable_before;
    logic [HARTS-1:0] enable_after;

    // Pack the response as the link carries it
    function response_t response();
      response_t packed_response;
      if (is_data) begin
        packed_response = {1'b1, data};
      end else begin
        packed_response = '0;
        packed_response[9] = discarded;
        packed_response[8] = error;
        packed_response[7:0] = tag;
      end
      return packed_response;
    endfunction

    // Return the data bits where the response can be judged
    function response_t response_mask();
      if (is_data && !data_known)
        return {1'b1, 32'h0};
      return '1;
    endfunction

    // Return the strobes of one store beat
    function logic [15:0] beat_strobes(int beat);
      logic [15:0] strobes;
      strobes = '0;
      for (int j = 0; j < 16; j++) begin
        int element;
        element = 16 * beat + j;
        if (element < LANES)
          strobes[j] = store_active[element];
      end
      return strobes;
    endfunction

    // Return the strobes whose value is known
    function logic [15:0] beat_strobes_known(int beat);
      logic [15:0] known;
      known = '0;
      for (int j = 0; j < 16; j++) begin
        int element;
        element = 16 * beat + j;
        if (element >= LANES || store_active_known[element])
          known[j] = 1'b1;
      end
      return known;
    endfunction

    // Return the data of one store beat and the bytes that can be judged
    function logic [127:0] beat_data(int beat);
      logic [127:0] data_bits;
      data_bits = '0;
      for (int j = 0; j < 16; j++) begin
        int element;
        element = 16 * beat + j;
        if (element < LANES)
          data_bits[8*j +: 8] = store_data[8*element +: 8];
      end
      return data_bits;
    endfunction

    function logic [15:0] beat_data_known(int beat);
      logic [15:0] known;
      known = '0;
      for (int j = 0; j < 16; j++) begin
        int element;
        element = 16 * beat + j;
        if (element < LANES)
          known[j] = store_known[element];
      end
      return known;
    endfunction
  endclass

  // Architectural state of one hart
  class vis_hart_state;
    vector_t registers[32];
    element_mask_t known[32];
    vector_t loads[$];

    function new();
      clear();
    endfunction

    function void clear();
      forget();
      loads.delete();
    endfunction

    // Mark every register unspecified
    function void forget();
      for (int r = 0; r < 32; r++) begin
        registers[r] = '0;
        known[r] = '0;
      end
    endfunction

    function logic [7:0] element(int number, int index);
      return registers[number][8*index +: 8];
    endfunction

    function bit element_known(int number, int index);
      return known[number][index];
    endfunction
  endclass

  // Architectural model of the whole cluster
  class vis_cluster_model;
    vis_hart_state harts[HARTS];
    logic [LANE_BITS-1:0] base[HARTS];
    logic [3:0] weight[HARTS];
    logic [HARTS-1:0] enable;

    function new();
      for (int h = 0; h < HARTS; h++)
        harts[h] = new();
      reset();
    endfunction

    // Return every state to its reset value
    function void reset();
      for (int h = 0; h < HARTS; h++) begin
        harts[h].clear();
        base[h] = LANE_BITS'(h * LANES / 4);
        weight[h] = 4'd1;
      end
      enable = '1;
    endfunction

    // Queue the next load vector of a hart, in element order
    function void push_load(int hart, vector_t data);
      harts[hart].loads.push_back(data);
    endfunction


    // Read a configuration register
    function logic [31:0] config_read(logic [7:0] address);
      logic [31:0] value;
      value = '0;
      if (address < 8'(CFG_BASE + HARTS))
        value = 32'(base[address - CFG_BASE]);
      else if (address >= CFG_WEIGHT && address < 8'(CFG_WEIGHT + HARTS))
        value = 32'(weight[address - CFG_WEIGHT]);
      else if (address == CFG_ENABLE)
        value = 32'(enable);
      else if (address == CFG_PARAMS)
        value = {8'h0, REVISION, 8'(LANES_PER_TILE), 8'(LANES)};
      return value;
    endfunction

    // Write a configuration register
    function void config_write(logic [7:0] address, logic [31:0] value, vis_outcome outcome);
      if (address < 8'(CFG_BASE + HARTS)) begin
        int hart;
        hart = address - CFG_BASE;
        base[hart] = value[LANE_BITS-1:0];
        outcome.base_write = 1'b1;
        outcome.base_hart = hart;

        // Hart 0 is ordered with its own configuration packets
        if (hart == 0)
          harts[0].forget();
      end else if (address >= CFG_WEIGHT && address < 8'(CFG_WEIGHT + HARTS)) begin
        weight[address - CFG_WEIGHT] = value[3:0];
      end else if (address == CFG_ENABLE) begin
        outcome.enable_write = 1'b1;
        outcome.enable_before = enable;
        enable = value[HARTS-1:0];
        outcome.enable_after = enable;
      end
    endfunction

    // Execute one packet of a hart in its order. With uncertain set, the
    // packet may have run before or after a base change of its hart, so
    // every register it reads or writes is taken as unspecified.
    function vis_outcome execute(int hart, packet_t packet, bit uncertain);
      vis_outcome outcome;
      logic [1:0] kind;
      logic [4:0] op;
      outcome = new();
      kind = packet[79:78];
      op = packet[77:73];
      outcome.tag = packet[39:32];

      // Reserved kinds and configuration off hart 0
      if (kind == KIND_RESERVED || (kind != KIND_VECTOR && hart != 0)) begin
        outcome.error = 1'b1;
        return outcome;
      end

      // Addresses that the register table does not list, from release 2.1
      if (kind != KIND_VECTOR && packet[47:40] > CFG_PARAMS) begin
        outcome.error = 1'b1;
        return outcome;
      end

      // Configuration packets
      if (kind == KIND_CFG_WRITE) begin
        config_write(packet[47:40], packet[31:0], outcome);
        return outcome;
      end
      if (kind == KIND_CFG_READ) begin
        outcome.is_data = 1'b1;
        outcome.data = config_read(packet[47:40]);
        outcome.data_known = 1'b1;
        return outcome;
      end

      // Reserved operations, whatever hart 0's enable
      if (op > OP_VSSUB) begin
        outcome.error = 1'b1;
        return outcome;
      end

      // Disabled hart 0 discards vector instructions
      if (hart == 0 && !enable[0]) begin
        discard(harts[0], op, outcome);
        return outcome;
      end

      if (uncertain)
        harts[hart].forget();
      execute_vector(harts[hart], packet, uncertain, outcome);
      return outcome;
    endfunction

    // Discard a vector instruction. A vle8 still takes its load vector and
    // a vse8 still sends its beats, all strobes 0, so that memory stays aligned.
    function void discard(vis_hart_state state, logic [4:0] op, vis_outcome outcome);
      outcome.discarded = 1'b1;
      if (op == OP_VLE8) begin
        if (state.loads.size() == 0)
          $fatal(1, "vis_model: discarded vle8 without a load vector");
        void'(state.loads.pop_front());
      end
      if (op == OP_VSE8) begin
        outcome.is_store = 1'b1;
        outcome.store_data = '0;
        outcome.store_known = '0;
        outcome.store_active = '0;
        outcome.store_active_known = '1;
      end
    endfunction

    // Execute a vector instruction on one hart's registers
    function void execute_vector(vis_hart_state state, packet_t packet, bit uncertain, vis_outcome outcome);
      logic [4:0] op;
      bit scalar_operand;
      bit unmasked;
      int vd;
      int vs1;
      int vs2;
      int length;
      logic [7:0] scalar;
      vector_t load_data;
      vector_t result;
      element_mask_t result_known;
      element_mask_t write_mask;
      element_mask_t write_known;

      op = packet[77:73];
      scalar_operand = packet[72];
      unmasked = packet[71];
      vd = packet[70:66];
      vs1 = packet[65:61];
      vs2 = packet[60:56];
      length = packet[55:48];
      if (length > LANES)
        length = LANES;
      scalar = packet[7:0];

      // Scalar move ignores length and mask
      if (op == OP_VMV_X_S) begin
        outcome.is_data = 1'b1;
        outcome.data = 32'($signed(state.element(vs2, 0)));
        outcome.data_known = state.element_known(vs2, 0);
        return;
      end

      // Take the next load vector of the hart's stream
      load_data = '0;
      if (op == OP_VLE8) begin
        if (state.loads.size() == 0)
          $fatal(1, "vis_model: vle8 without a load vector");
        load_data = state.loads.pop_front();
      end

      // Find the active elements
      write_mask = '0;
      write_known = '1;
      for (int i = 0; i < LANES; i++) begin
        if (i < length) begin
          if (unmasked) begin
            write_mask[i] = 1'b1;
          end else begin
            write_mask[i] = state.element(0, i)[0];
            write_known[i] = state.element_known(0, i);
          end
        end
      end

      // Store sends the destination register
      if (op == OP_VSE8) begin
        outcome.is_store = 1'b1;
        outcome.store_data = state.registers[vd];
        outcome.store_known = state.known[vd];
        outcome.store_active = write_mask;
        outcome.store_active_known = write_known;
        return;
      end

      // Compute every element, then write the active ones
      result = '0;
      result_known = '0;
      for (int i = 0; i < LANES; i++) begin
        logic [7:0] a;
        logic [7:0] b;
        logic [7:0] accumulator;
        logic [7:0] value;
        bit value_known;
        a = state.element(vs2, i);
        b = scalar_operand ? scalar : state.element(vs1, i);
        accumulator = state.element(vd, i);
        value_known = 1'b1;
        if (op != OP_VLE8 && op != OP_VMV_V)
          value_known = state.element_known(vs2, i);
        if (op != OP_VLE8 && !scalar_operand)
          value_known = value_known && state.element_known(vs1, i);
        if (op == OP_VMACC || op == OP_VNMSAC)
          value_known = value_known && state.element_known(vd, i);
        value = operate(op, a, b, accumulator, load_data[8*i +: 8]);
        result[8*i +: 8] = value;
        result_known[i] = value_known && !uncertain;
      end

      for (int i = 0; i < LANES; i++) begin
        if (!write_known[i]) begin
          state.known[vd][i] = 1'b0;
        end else if (write_mask[i]) begin
          state.registers[vd][8*i +: 8] = result[8*i +: 8];
          state.known[vd][i] = result_known[i];
        end
      end
    endfunction

    // One element operation
    function logic [7:0] operate(logic [4:0] op, logic [7:0] a, logic [7:0] b,
                                 logic [7:0] accumulator, logic [7:0] load_byte);
      logic [15:0] product;
      product = a * b;
      case (op)
        OP_VADD: return a + b;
        OP_VSUB: return a - b;
        OP_VRSUB: return b - a;
        OP_VAND: return a & b;
        OP_VOR: return a | b;
        OP_VXOR: return a ^ b;
        OP_VSLL: return a << b[2:0];
        OP_VSRL: return a >> b[2:0];
        OP_VSRA: return 8'($signed(a) >>> b[2:0]);
        OP_VMSEQ: return 8'(a == b);
        OP_VMSNE: return 8'(a != b);
        OP_VMSLTU: return 8'(a < b);
        OP_VMSLT: return 8'($signed(a) < $signed(b));
        OP_VMSLEU: return 8'(a <= b);
        OP_VMSLE: return 8'($signed(a) <= $signed(b));
        OP_VMSGTU: return 8'(a > b);
        OP_VMSGT: return 8'($signed(a) > $signed(b));
        OP_VMUL: return product[7:0];
        OP_VMACC: return accumulator + product[7:0];
        OP_VNMSAC: return accumulator - product[7:0];
        OP_VMV_V: return b;
        OP_VLE8: return load_byte;
        OP_VSADDU: return clamp_unsigned(int'(a) + int'(b));
        OP_VSADD: return clamp_signed(int'($signed(a)) + int'($signed(b)));
        OP_VSSUBU: return clamp_unsigned(int'(a) - int'(b));
        OP_VSSUB: return clamp_signed(int'($signed(a)) - int'($signed(b)));
        default: return 8'h00;
      endcase
    endfunction

    // Saturate an exact sum or difference to 8 bits
    function logic [7:0] clamp_unsigned(int value);
      if (value > 255)
        return 8'hFF;
      if (value < 0)
        return 8'h00;
      return 8'(value);
    endfunction

    function logic [7:0] clamp_signed(int value);
      if (value > 127)
        return 8'h7F;
      if (value < -128)
        return 8'h80;
      return 8'(value);
    endfunction
  endclass

endpackage
