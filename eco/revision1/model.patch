diff -ruN a/model/vis_model.sv b/model/vis_model.sv
--- a/model/vis_model.sv
+++ b/model/vis_model.sv
@@ -11,6 +11,9 @@
   localparam logic [4:0] OP_VSSUBU = 5'd26;
   localparam logic [4:0] OP_VSSUB = 5'd27;
 
+  // Metal revision, read in PARAMS bits 23:16 from release 2.1
+  localparam logic [7:0] REVISION = 8'd1;
+
   typedef logic [VLEN-1:0] vector_t;
   typedef logic [LANES-1:0] element_mask_t;
   typedef logic [CMD_W-1:0] packet_t;
@@ -184,7 +187,7 @@
       else if (address == CFG_ENABLE)
         value = 32'(enable);
       else if (address == CFG_PARAMS)
-        value = {16'h0, 8'(LANES_PER_TILE), 8'(LANES)};
+        value = {8'h0, REVISION, 8'(LANES_PER_TILE), 8'(LANES)};
       return value;
     endfunction
 
@@ -227,6 +230,12 @@
         outcome.error = 1'b1;
         return outcome;
       end
+
+      // Addresses that the register table does not list, from release 2.1
+      if (kind != KIND_VECTOR && packet[47:40] > CFG_PARAMS) begin
+        outcome.error = 1'b1;
+        return outcome;
+      end
 
       // Configuration packets
       if (kind == KIND_CFG_WRITE) begin
