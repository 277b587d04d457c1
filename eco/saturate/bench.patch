--- a/tb/vis_tb_pkg.sv
+++ b/tb/vis_tb_pkg.sv
@@ -5,6 +5,10 @@
   import vis_pkg::*;
   import vis_model::*;
 
+  // Take the saturating codes from the model by name, because the release
+  // 1.1 package holds the same names and a wildcard import of both is ambiguous
+  import vis_model::OP_VSADDU, vis_model::OP_VSADD, vis_model::OP_VSSUBU, vis_model::OP_VSSUB;
+
   localparam int NEVER = 32'h7fff_ffff;
   localparam int QUARTER = LANES / 4;
 
@@ -134,6 +138,10 @@
     return packet[79:78] == KIND_VECTOR && packet[77:73] == op;
   endfunction
 
+  function automatic bit is_saturating(logic [4:0] op);
+    return op >= OP_VSADDU && op <= OP_VSSUB;
+  endfunction
+
   function automatic string op_name(logic [4:0] op);
     case (op)
       OP_VADD: return "vadd";
@@ -160,6 +168,10 @@
       OP_VMV_X_S: return "vmv.x.s";
       OP_VLE8: return "vle8";
       OP_VSE8: return "vse8";
+      OP_VSADDU: return "vsaddu";
+      OP_VSADD: return "vsadd";
+      OP_VSSUBU: return "vssubu";
+      OP_VSSUB: return "vssub";
       default: return "reserved";
     endcase
   endfunction
@@ -221,8 +233,12 @@
     // Plan the next load vector of a hart, in memory and in the model
     function void plan_load(int hart, int after_packet);
       vector_t vector;
-      load_beat_t beat;
       vector = source.vector();
+      plan_vector(hart, after_packet, vector);
+    endfunction
+
+    function void plan_vector(int hart, int after_packet, vector_t vector);
+      load_beat_t beat;
       model.push_load(hart, vector);
       for (int k = 0; k < BEATS; k++) begin
         beat.data = source.beat();
@@ -339,6 +355,13 @@
       send(hart, memory_packet(OP_VLE8, vd, length, unmasked));
     endfunction
 
+    // Load a chosen vector, sent ahead of its vle8
+    function void load_vector(int hart, int vd, vector_t vector);
+      plan_vector(hart, -1, vector);
+      preloaded[hart]++;
+      load(hart, vd, LANES, 1'b1);
+    endfunction
+
     function void store(int hart, int vd, int length, bit unmasked);
       send(hart, memory_packet(OP_VSE8, vd, length, unmasked));
     endfunction
@@ -440,7 +463,7 @@
       vs1 = source.below(32);
       word = source.word();
       if (pick < 2) begin
-        op = 5'(24 + source.below(8));
+        op = 5'(OP_VSSUB + 1 + source.below(4));
         send(hart, vector_packet(op, word[8], unmasked, vd, vs1, vs2, length, word));
         return;
       end
@@ -497,8 +520,8 @@
         return;
       end
 
-      // Arithmetic, logic, shifts and multiply-accumulate
-      op = 5'(source.below(21));
+      // Arithmetic, logic, shifts, multiply-accumulate and saturation
+      op = arithmetic_op();
       if (vd == 0)
         vd = 1 + vs1 % 31;
       if (word[11] && word[12])
@@ -507,6 +530,15 @@
         vop(hart, op, vd, vs2, vs1, length, unmasked);
     endfunction
 
+    // Arithmetic, logic, shift, multiply-accumulate or saturating operation
+    function logic [4:0] arithmetic_op();
+      int pick;
+      pick = source.below(25);
+      if (pick > OP_VMV_V)
+        return 5'(OP_VSADDU + pick - OP_VMV_V - 1);
+      return 5'(pick);
+    endfunction
+
     function void random_program(int hart, int count);
       for (int i = 0; i < count; i++)
         random_instruction(hart);
@@ -779,7 +811,8 @@
       end
 
       // Count element operations of arithmetic instructions
-      if (entry.packet[79:78] == KIND_VECTOR && entry.packet[77:73] <= OP_VMV_V && !outcome.discarded) begin
+      if (entry.packet[79:78] == KIND_VECTOR && !outcome.discarded
+          && (entry.packet[77:73] <= OP_VMV_V || is_saturating(entry.packet[77:73]))) begin
         length = entry.packet[55:48];
         element_ops += (length > LANES) ? LANES : length;
         if (entry.packet[77:73] == OP_VMACC)
--- a/tb/vis_tb.sv
+++ b/tb/vis_tb.sv
@@ -6,6 +6,7 @@
 
   import vis_pkg::*;
   import vis_model::*;
+  import vis_model::OP_VSADDU, vis_model::OP_VSADD, vis_model::OP_VSSUBU, vis_model::OP_VSSUB;
   import vis_tb_pkg::*;
 
   // The internal reset is active from at most 4 edges after rst_n falls, so
@@ -696,15 +697,20 @@
   endtask
 
   // Side by side and alternating issue
-  task automatic timed_run(int harts, int length, int count, output int elapsed);
+  task automatic timed_run(int harts, int length, int count, bit saturating, output int elapsed);
     int start_edge;
     int last;
+    logic [4:0] op;
     start_edge = edge_count;
     for (int i = 0; i < count; i++) begin
+      op = saturating ? OP_VSADDU + 5'(i % 4) : OP_VADD;
       for (int h = 0; h < harts; h++)
-        stim.vop(h, OP_VADD, 8 + i % 8, 16, 17, length, 1'b1);
+        stim.vop(h, op, 8 + i % 8, 16, 17, length, 1'b1);
     end
-    wait_idle(2000, $sformatf("%0d harts with vl=%0d", harts, length));
+    if (saturating)
+      wait_idle(2000, $sformatf("%0d harts with vl=%0d, saturating", harts, length));
+    else
+      wait_idle(2000, $sformatf("%0d harts with vl=%0d", harts, length));
     last = 0;
     for (int h = 0; h < harts; h++) begin
       if (board.last_response_edge[h] > last)
@@ -713,6 +719,134 @@
     elapsed = last - start_edge;
   endtask
 
+  // Operand pairs at and across the ends of the saturating ranges
+  localparam int EDGE_PAIRS = 32;
+  localparam logic [15:0] SATURATION_PAIRS [EDGE_PAIRS] = '{
+    16'h7F01, 16'h8001, 16'hFF01, 16'h0001, 16'h8080, 16'h0080, 16'h7F80, 16'h7F7F,
+    16'h807F, 16'hFFFF, 16'h0000, 16'h00FF, 16'hFF00, 16'h01FF, 16'hFE01, 16'h81FF,
+    16'h7E01, 16'h8101, 16'h0180, 16'hFF80, 16'h80FF, 16'h7FFF, 16'h4040, 16'hC0C0,
+    16'hC0BF, 16'h3F40, 16'h0102, 16'h0201, 16'h8000, 16'h10F0, 16'hF010, 16'h7F00
+  };
+
+  // Results that the model must give, written out by hand
+  localparam int KNOWN_RESULTS = 22;
+  localparam logic [28:0] SATURATION_RESULTS [KNOWN_RESULTS] = '{
+    {OP_VSADD, 24'h7F_01_7F}, {OP_VSADDU, 24'h7F_01_80}, {OP_VSSUB, 24'h80_01_80}, {OP_VSSUBU, 24'h80_01_7F},
+    {OP_VSADDU, 24'hFF_01_FF}, {OP_VSADD, 24'hFF_01_00}, {OP_VSSUBU, 24'h00_01_00}, {OP_VSSUB, 24'h00_01_FF},
+    {OP_VSADD, 24'h80_80_80}, {OP_VSADDU, 24'h80_80_FF}, {OP_VSSUB, 24'h00_80_7F}, {OP_VSSUB, 24'h7F_80_7F},
+    {OP_VSSUBU, 24'h7F_80_00}, {OP_VSADD, 24'h7E_01_7F}, {OP_VSADD, 24'h81_FF_80}, {OP_VSSUB, 24'hFF_80_7F},
+    {OP_VSSUB, 24'h80_7F_80}, {OP_VSADD, 24'hC0_BF_80}, {OP_VSADDU, 24'hFE_01_FF}, {OP_VSSUBU, 24'h02_01_01},
+    {OP_VSADD, 24'hC0_C0_80}, {OP_VSSUB, 24'h81_01_80}
+  };
+
+  // Check the model against the written results
+  function automatic void check_saturation_model();
+    logic [4:0] op;
+    logic [7:0] a;
+    logic [7:0] b;
+    logic [7:0] expected;
+    logic [7:0] value;
+    for (int i = 0; i < KNOWN_RESULTS; i++) begin
+      {op, a, b, expected} = SATURATION_RESULTS[i];
+      value = model.operate(op, a, b, 8'h00, 8'h00);
+      if (value !== expected)
+        fail($sformatf("model: %s of %02h and %02h gives %02h, expected %02h", op_name(op), a, b, value, expected));
+    end
+  endfunction
+
+  // Every saturating operation on the edge pairs, by vector, by scalar and
+  // masked. Element i of hart h sits in lane 8h + i on the reset bases, so
+  // offsets of 9h and 4 per rotation bring every pair to each lane once in
+  // the 32 passes.
+  task automatic saturating_edges();
+    logic [7:0] scalars [4];
+    vector_t first;
+    vector_t second;
+    vector_t mask;
+    logic [4:0] op;
+    int vd;
+    int pair;
+    scalars = '{8'h01, 8'h7F, 8'h80, 8'hFF};
+    for (int h = 0; h < HARTS; h++)
+      stim.init_registers(h);
+    wait_idle(2000, "saturation sources");
+
+    for (int rotation = 0; rotation < 8; rotation++) begin
+      for (int h = 0; h < HARTS; h++) begin
+        for (int i = 0; i < LANES; i++) begin
+          pair = (i + 9 * h + 4 * rotation) % EDGE_PAIRS;
+          first[8*i +: 8] = SATURATION_PAIRS[pair][15:8];
+          second[8*i +: 8] = SATURATION_PAIRS[pair][7:0];
+        end
+        mask = stim.source.vector();
+        stim.load_vector(h, 16, first);
+        stim.load_vector(h, 17, second);
+        stim.load_vector(h, 0, mask);
+        vd = 1;
+        for (int k = 0; k < 4; k++) begin
+          op = OP_VSADDU + 5'(k);
+          stim.vop(h, op, vd, 16, 17, LANES, 1'b1);
+          stim.store(h, vd, LANES, 1'b1);
+          vd = vd % 15 + 1;
+          foreach (scalars[j]) begin
+            stim.xop(h, op, vd, 16, scalars[j], LANES, 1'b1);
+            stim.store(h, vd, LANES, 1'b1);
+            vd = vd % 15 + 1;
+          end
+          stim.vop(h, op, vd, 16, 17, LANES - 3, 1'b0);
+          stim.store(h, vd, LANES, 1'b1);
+          vd = vd % 15 + 1;
+          stim.xop(h, op, vd, 17, scalars[k], LANES, 1'b0);
+          stim.store(h, vd, LANES, 1'b1);
+          vd = vd % 15 + 1;
+        end
+      end
+      wait_idle(3000, $sformatf("saturation edges, rotation %0d", rotation));
+    end
+
+    // Dependent chains through vs2, vs1, vd and the mask. Harts on their own
+    // quarters issue every cycle, so only the scoreboard spaces the chain.
+    for (int h = 0; h < HARTS; h++)
+      saturating_chain(h, QUARTER);
+    wait_idle(1000, "saturation chains side by side");
+    saturating_chain(2, LANES);
+    wait_idle(1000, "saturation chain alone");
+    saturating_latency();
+  endtask
+
+  task automatic saturating_chain(int hart, int length);
+    stim.vop(hart, OP_VSADDU, 20, 16, 17, length, 1'b1);
+    stim.vop(hart, OP_VSSUB, 21, 20, 16, length, 1'b1);
+    stim.vop(hart, OP_VSADD, 22, 17, 21, length, 1'b1);
+    stim.vop(hart, OP_VSSUBU, 20, 22, 20, length, 1'b1);
+    stim.vop(hart, OP_VMACC, 20, 21, 22, length, 1'b1);
+    stim.vop(hart, OP_VSSUBU, 0, 17, 16, length, 1'b1);
+    stim.vop(hart, OP_VSADD, 23, 20, 22, length, 1'b0);
+    stim.xop(hart, OP_VSSUB, 21, 23, 8'h80, length, 1'b1);
+    stim.vop(hart, OP_VSADDU, 23, 21, 21, length, 1'b1);
+    for (int r = 20; r < 24; r++)
+      stim.store(hart, r, LANES, 1'b1);
+    stim.scalar_move(hart, 21);
+  endtask
+
+  // Each saturating operation alone completes as vadd does
+  task automatic saturating_latency();
+    int reference;
+    logic [4:0] op;
+    stim.vop(1, OP_VADD, 8, 16, 17, QUARTER, 1'b1);
+    wait_idle(200, "vadd alone");
+    reference = board.last_latency[1];
+    for (int k = 0; k < 4; k++) begin
+      op = OP_VSADDU + 5'(k);
+      stim.vop(1, op, 8, 16, 17, QUARTER, 1'b1);
+      wait_idle(200, $sformatf("%s alone", op_name(op)));
+      if (board.last_latency[1] != reference)
+        fail($sformatf("%s alone completed %0d cycles after its transfer, vadd %0d", op_name(op),
+                       board.last_latency[1], reference));
+    end
+    note($sformatf("every saturating operation alone completes %0d cycles after its transfer", reference));
+  endtask
+
   task automatic test_lanes();
     logic [4:0] op;
     int length;
@@ -720,7 +854,9 @@
     int alone;
     int side;
     int alternate;
+    int saturating_side;
     count = 48;
+    check_saturation_model();
     steady_links();
     for (int h = 0; h < 2; h++) begin
       stim.load(h, 16, LANES, 1'b1);
@@ -728,15 +864,20 @@
     end
     wait_idle(500, "lanes sources");
 
-    timed_run(1, QUARTER, count, alone);
-    timed_run(2, QUARTER, count, side);
-    timed_run(2, LANES, count, alternate);
+    timed_run(1, QUARTER, count, 1'b0, alone);
+    timed_run(2, QUARTER, count, 1'b0, side);
+    timed_run(2, LANES, count, 1'b0, alternate);
+    timed_run(2, QUARTER, count, 1'b1, saturating_side);
     note($sformatf("%0d instructions: one hart %0d cycles, two side by side %0d, two alternating %0d", count,
                    alone, side, alternate));
+    note($sformatf("%0d saturating instructions: two side by side %0d cycles", count, saturating_side));
     if (side > alone + 8)
       fail($sformatf("side-by-side harts took %0d cycles against %0d for one hart", side, alone));
     if (alternate < 2 * count)
       fail($sformatf("two L-element streams took %0d cycles, under %0d", alternate, 2 * count));
+    if (saturating_side != side)
+      fail($sformatf("side-by-side saturating operations took %0d cycles against %0d for vadd", saturating_side,
+                     side));
 
     // Judge the results of both layouts
     for (int h = 0; h < 2; h++) begin
@@ -746,11 +887,13 @@
     end
     wait_idle(500, "lanes results");
 
+    saturating_edges();
+
     // Half-vector lengths on all harts, with the bases left as they are
     for (int h = 0; h < HARTS; h++) begin
       stim.init_registers(h);
       for (int i = 0; i < 24; i++) begin
-        op = 5'(stim.source.below(21));
+        op = stim.arithmetic_op();
         length = stim.source.between(QUARTER, LANES / 2);
         stim.random_vop(h, op, 1 + i % 31, 0, 32, length, 1'b1);
       end
@@ -1600,12 +1743,24 @@
     stim.store(0, 3, LANES, 1'b1);
     stim.scalar_move(0, 3);
     stim.send(0, reserved_packet(36'h5_A5A5_A5A5));
+    stim.vop(0, OP_VSSUB, 3, 1, 2, LANES, 1'b1);
+    stim.store(0, 3, LANES, 1'b1);
     stim.config_write(CFG_ENABLE, 32'hF);
     stim.config_read(CFG_ENABLE);
     stim.vop(0, OP_VADD, 3, 1, 2, LANES, 1'b1);
     stim.store(0, 3, LANES, 1'b1);
     wait_idle(500, "hart 0 disabled and enabled");
 
+    // Operation 28 stays reserved on an enabled hart, beside a saturating operation
+    for (int h = 0; h < 2; h++) begin
+      noise = stim.source.word();
+      stim.send(h, vector_packet(OP_VSSUB + 5'd1, 1'b0, 1'b1, 5, 1, 2, LANES, noise));
+      stim.vop(h, OP_VSADDU, 5, 1, 2, LANES, 1'b1);
+      stim.send(h, vector_packet(OP_VSSUB + 5'd1, 1'b1, 1'b0, 5, 1, 2, LANES, noise));
+      stim.store(h, 5, LANES, 1'b1);
+    end
+    wait_idle(500, "operation 28 enabled");
+
     // Disable, vadd, enable back to back
     for (int i = 0; i < 3; i++) begin
       stim.config_write(CFG_ENABLE, 32'hE);
@@ -1619,8 +1774,10 @@
     // Discard every operation, then judge every register of hart 0. The two
     // discarded vle8 take vectors A and B, so the next vle8 must get C.
     stim.config_write(CFG_ENABLE, 32'hE);
-    for (int op = 0; op <= OP_VMV_V; op++) begin
-      vd = (op >= OP_VMSEQ && op <= OP_VMSGT) ? 0 : 1 + op;
+    for (int op = 0; op <= OP_VSSUB; op++) begin
+      if (op > OP_VMV_V && !is_saturating(5'(op)))
+        continue;
+      vd = (op >= OP_VMSEQ && op <= OP_VMSGT) ? 0 : 1 + op % 24;
       stim.random_vop(0, 5'(op), vd, 0, 32, LANES, 1'b1);
       stim.random_xop(0, 5'(op), vd, LANES, 1'b0);
     end
@@ -1628,7 +1785,7 @@
     stim.scalar_move(0, 3);
     stim.store(0, 6, LANES, 1'b1);
     stim.store(0, 7, 0, 1'b0);
-    for (int op = OP_VSE8 + 1; op < 32; op++) begin
+    for (int op = OP_VSSUB + 1; op < 32; op++) begin
       noise = stim.source.word();
       stim.send(0, vector_packet(5'(op), noise[8], noise[9], 5'(noise[14:10]), 5'(noise[19:15]),
                                  5'(noise[24:20]), noise[31:25], noise));
