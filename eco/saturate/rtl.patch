--- a/rtl/common/vis_pkg.sv
+++ b/rtl/common/vis_pkg.sv
@@ -54,6 +54,10 @@
   localparam logic [4:0] OP_VMV_X_S = 5'd21;
   localparam logic [4:0] OP_VLE8 = 5'd22;
   localparam logic [4:0] OP_VSE8 = 5'd23;
+  localparam logic [4:0] OP_VSADDU = 5'd24;
+  localparam logic [4:0] OP_VSADD = 5'd25;
+  localparam logic [4:0] OP_VSSUBU = 5'd26;
+  localparam logic [4:0] OP_VSSUB = 5'd27;
 
   // Grant slot toward the tiles
   localparam int SLOT_W = 34;
--- a/rtl/top/hart_queue.sv
+++ b/rtl/top/hart_queue.sv
@@ -35,6 +35,7 @@
   logic [4:0]                      op;
   logic [7:0]                      length;
   logic                            lane_operation;
+  logic                            saturating;
   queue_entry_t                    incoming;
   queue_entry_t                    fifo [FIFO_DEPTH];
   queue_entry_t                    fifo_head;
@@ -90,7 +91,8 @@
   assign kind = link_data[CMD_KIND +: 2];
   assign op = link_data[CMD_OP +: 5];
   assign length = link_data[CMD_VL +: 8];
-  assign lane_operation = (kind == KIND_VECTOR) && (op <= OP_VSE8);
+  assign saturating = (op >= OP_VSADDU) && (op <= OP_VSSUB);
+  assign lane_operation = (kind == KIND_VECTOR) && ((op <= OP_VSE8) || saturating);
 
   always_comb begin
     incoming.vector = lane_operation;
@@ -100,11 +102,11 @@
     incoming.load = lane_operation && (op == OP_VLE8);
     incoming.store = lane_operation && (op == OP_VSE8);
     incoming.move = lane_operation && (op == OP_VMV_X_S);
-    incoming.reads_vs1 = lane_operation && (op <= OP_VMV_V) && !link_data[CMD_VX];
-    incoming.reads_vs2 = lane_operation && ((op < OP_VMV_V) || (op == OP_VMV_X_S));
+    incoming.reads_vs1 = lane_operation && ((op <= OP_VMV_V) || saturating) && !link_data[CMD_VX];
+    incoming.reads_vs2 = lane_operation && ((op < OP_VMV_V) || (op == OP_VMV_X_S) || saturating);
     incoming.reads_vd = lane_operation && ((op == OP_VMACC) || (op == OP_VNMSAC) || (op == OP_VSE8));
     incoming.reads_v0 = lane_operation && !link_data[CMD_VM] && (op != OP_VMV_X_S);
-    incoming.writes_vd = lane_operation && ((op <= OP_VMV_V) || (op == OP_VLE8));
+    incoming.writes_vd = lane_operation && ((op <= OP_VMV_V) || (op == OP_VLE8) || saturating);
     incoming.op = op;
     incoming.vx = link_data[CMD_VX];
     incoming.vm = link_data[CMD_VM];
--- a/rtl/tile/lane_alu.sv
+++ b/rtl/tile/lane_alu.sv
@@ -43,6 +43,18 @@
   logic [7:0] execute_value;
   logic [7:0] product;
 
+  logic saturating;
+  logic saturate_signed;
+  logic saturate_subtract;
+  logic [7:0] saturate_addend;
+  logic [7:0] saturate_low;
+  logic saturate_carry_in;
+  logic saturate_carry_out;
+  logic [7:0] saturate_sum;
+  logic saturate_overflow;
+  logic [7:0] saturate_limit;
+  logic [7:0] saturate_value;
+
   logic execute_write;
   logic execute_output;
   logic [6:0] execute_address;
@@ -56,7 +68,7 @@
 
   // Decode register write and output
   assign active = vm || mask_bit;
-  assign writes_register = (op <= OP_VMV_V) || (op == OP_VLE8);
+  assign writes_register = (op <= OP_VMV_V) || (op == OP_VLE8) || ((op >= OP_VSADDU) && (op <= OP_VSSUB));
   assign sends_output = (op == OP_VMV_X_S) || ((op == OP_VSE8) && active);
 
   // Register operands
@@ -85,6 +97,27 @@
   assign less = $signed(extended_a) < $signed(extended_b);
   assign equal = (operand_a == operand_b);
 
+  // Saturate the sum or difference
+  // Operations 24 to 27: bit 0 of the operation selects signed, bit 1 subtract, which adds the
+  // inverted B and a carry. Overflow is taken from the carries into and out of bit 7, so that
+  // the clamp select does not wait for the sum's top bit. The unsigned result clamps where the
+  // sum carries out or the difference does not; the signed one where the two carries differ,
+  // toward the sign of A.
+  assign saturating = (operand_op >= OP_VSADDU) && (operand_op <= OP_VSSUB);
+  assign saturate_signed = operand_op[0];
+  assign saturate_subtract = operand_op[1];
+  assign saturate_addend = operand_b ^ {8{saturate_subtract}};
+  assign saturate_low = {1'b0, operand_a[6:0]} + {1'b0, saturate_addend[6:0]} + 8'(saturate_subtract);
+  assign saturate_carry_in = saturate_low[7];
+  assign saturate_carry_out = (operand_a[7] && saturate_addend[7])
+                           || (saturate_carry_in && (operand_a[7] ^ saturate_addend[7]));
+  assign saturate_sum = {operand_a[7] ^ saturate_addend[7] ^ saturate_carry_in, saturate_low[6:0]};
+  assign saturate_overflow = saturate_signed ? (saturate_carry_in ^ saturate_carry_out)
+                                             : (saturate_carry_out ^ saturate_subtract);
+  assign saturate_limit = saturate_signed ? (operand_a[7] ? 8'h80 : 8'h7F)
+                                          : (saturate_subtract ? 8'h00 : 8'hFF);
+  assign saturate_value = saturate_overflow ? saturate_limit : saturate_sum;
+
   // Select the first stage value
   // A vmul adds its product to zero in the second stage, like vmacc.
   always_comb begin
@@ -107,6 +140,7 @@
       OP_VMV_V: execute_value = operand_b;
       OP_VMV_X_S: execute_value = operand_a;
       OP_VMUL: execute_value = 8'd0;
+      OP_VSADDU, OP_VSADD, OP_VSSUBU, OP_VSSUB: execute_value = saturate_value;
       default: execute_value = 8'd0;
     endcase
   end
