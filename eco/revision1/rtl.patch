diff -ruN a/rtl/top/hart_queue.sv b/rtl/top/hart_queue.sv
--- a/rtl/top/hart_queue.sv
+++ b/rtl/top/hart_queue.sv
@@ -36,6 +36,7 @@
   logic [7:0]                      length;
   logic                            lane_operation;
   logic                            saturating;
+  logic                            listed;
   queue_entry_t                    incoming;
   queue_entry_t                    fifo [FIFO_DEPTH];
   queue_entry_t                    fifo_head;
@@ -94,10 +95,14 @@
   assign saturating = (op >= OP_VSADDU) && (op <= OP_VSSUB);
   assign lane_operation = (kind == KIND_VECTOR) && ((op <= OP_VSE8) || saturating);
 
+  // Release 2.1: a configuration packet whose address the register table does
+  // not list (above PARAMS) is neither a read nor a write, and so returns error
+  assign listed = link_data[CMD_ADDR +: 8] <= CFG_PARAMS;
+
   always_comb begin
     incoming.vector = lane_operation;
-    incoming.config_write = (HART == 0) && (kind == KIND_CFG_WRITE);
-    incoming.config_read = (HART == 0) && (kind == KIND_CFG_READ);
+    incoming.config_write = (HART == 0) && (kind == KIND_CFG_WRITE) && listed;
+    incoming.config_read = (HART == 0) && (kind == KIND_CFG_READ) && listed;
     incoming.error = !lane_operation && !incoming.config_write && !incoming.config_read;
     incoming.load = lane_operation && (op == OP_VLE8);
     incoming.store = lane_operation && (op == OP_VSE8);
diff -ruN a/rtl/top/result_unit.sv b/rtl/top/result_unit.sv
--- a/rtl/top/result_unit.sv
+++ b/rtl/top/result_unit.sv
@@ -27,6 +27,10 @@
   input  logic [HARTS-1:0]                  rsp_ready
 );
 
+  // PARAMS bits 23:16: the metal revision, incremented by each change made in
+  // the metal layers alone (release 2.1: 1)
+  localparam int METAL_REVISION = 1;
+
   // An ordinary completion is filled at edge 6, when the lanes write the register file
   localparam int COMPLETION_EDGES = 6;
   localparam int COUNT_W = $clog2(RSP_DEPTH + 1);
@@ -230,7 +234,7 @@
         RESULT_COMPLETION: link_data <= {1'b0, 22'd0, head_value};
         RESULT_SIGNED: link_data <= {1'b1, {24{head_value[7]}}, head_value[7:0]};
         RESULT_UNSIGNED: link_data <= {1'b1, 24'd0, head_value[7:0]};
-        default: link_data <= {1'b1, 16'd0, 8'(LANES_PER_TILE), 8'(LANES)};
+        default: link_data <= {1'b1, 8'd0, 8'(METAL_REVISION), 8'(LANES_PER_TILE), 8'(LANES)};
       endcase
     end
 
