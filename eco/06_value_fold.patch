--- a/rtl/vbp_history.sv
+++ b/rtl/vbp_history.sv
@@ -28,8 +28,7 @@
   logic [2:0][63:0] load_port;
   logic [1:0][63:0] compare_a_port;
   logic [1:0][63:0] compare_b_port;
-  logic [4:0][63:0] operand;
-  logic [63:0]      folded;
+  logic [4:0][5:0]  operand;
   logic [5:0]       chunk;
   logic [HISTORY_WIDTH-1:0] base;
 
@@ -50,7 +49,9 @@
 
   // VALUE CAPTURE
   // Each operand register is clocked only when its valid bit is set, so a
-  // register holds a stale value that its valid bit masks in the fold.
+  // register holds a stale value that its valid bit masks in the fold. The
+  // mask acts on the operand's folded six bits, which equals masking all 64
+  // because the fold is an XOR, and keeps each valid's fan-out at six.
   for (genvar i = 0; i < 3; i++) begin : g_load
     logic        gated_clk;
     logic [63:0] value;
@@ -66,7 +67,7 @@
       value <= load_port[i];
     end
 
-    assign operand[i] = {64{load_valid[i]}} & value;
+    assign operand[i] = {6{load_valid[i]}} & 6'(fold(value, 6));
   end
 
   for (genvar j = 0; j < 2; j++) begin : g_compare
@@ -86,12 +87,11 @@
       value_b <= compare_b_port[j];
     end
 
-    assign operand[3 + j] = {64{compare_valid[j]}} & (value_a ^ {value_b[62:0], value_b[63]});
+    assign operand[3 + j] = {6{compare_valid[j]}} & 6'(fold(value_a ^ {value_b[62:0], value_b[63]}, 6));
   end
 
   // FOLD
-  assign folded = operand[0] ^ operand[1] ^ operand[2] ^ operand[3] ^ operand[4];
-  assign chunk = 6'(fold(folded, 6));
+  assign chunk = operand[0] ^ operand[1] ^ operand[2] ^ operand[3] ^ operand[4];
 
   // FLUSH CAPTURE
   always_ff @(posedge clk_core) begin
