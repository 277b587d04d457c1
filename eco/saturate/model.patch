--- a/model/vis_model.sv
+++ b/model/vis_model.sv
@@ -4,6 +4,13 @@
 
   import vis_pkg::*;
 
+  // Saturating operations of release 1.1. The model keeps its own codes, so
+  // that it also builds against the release 1.0 package.
+  localparam logic [4:0] OP_VSADDU = 5'd24;
+  localparam logic [4:0] OP_VSADD = 5'd25;
+  localparam logic [4:0] OP_VSSUBU = 5'd26;
+  localparam logic [4:0] OP_VSSUB = 5'd27;
+
   typedef logic [VLEN-1:0] vector_t;
   typedef logic [LANES-1:0] element_mask_t;
   typedef logic [CMD_W-1:0] packet_t;
@@ -234,7 +241,7 @@
       end
 
       // Reserved operations, whatever hart 0's enable
-      if (op > OP_VSE8) begin
+      if (op > OP_VSSUB) begin
         outcome.error = 1'b1;
         return outcome;
       end
@@ -398,9 +405,30 @@
         OP_VNMSAC: return accumulator - product[7:0];
         OP_VMV_V: return b;
         OP_VLE8: return load_byte;
+        OP_VSADDU: return clamp_unsigned(int'(a) + int'(b));
+        OP_VSADD: return clamp_signed(int'($signed(a)) + int'($signed(b)));
+        OP_VSSUBU: return clamp_unsigned(int'(a) - int'(b));
+        OP_VSSUB: return clamp_signed(int'($signed(a)) - int'($signed(b)));
         default: return 8'h00;
       endcase
     endfunction
+
+    // Saturate an exact sum or difference to 8 bits
+    function logic [7:0] clamp_unsigned(int value);
+      if (value > 255)
+        return 8'hFF;
+      if (value < 0)
+        return 8'h00;
+      return 8'(value);
+    endfunction
+
+    function logic [7:0] clamp_signed(int value);
+      if (value > 127)
+        return 8'h7F;
+      if (value < -128)
+        return 8'h80;
+      return 8'(value);
+    endfunction
   endclass
 
 endpackage
