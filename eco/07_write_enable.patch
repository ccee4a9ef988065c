--- a/rtl/vbp_chooser.sv
+++ b/rtl/vbp_chooser.sv
@@ -21,6 +21,8 @@
   logic [63:0]     row_data;
   logic [63:0]     update_data;
   logic [63:0]     update_mask;
+  logic [31:0]     take0;
+  logic [31:0]     take1;
   logic [6:0]      write_row;
   logic [63:0]     write_data;
   logic [63:0]     write_mask;
@@ -32,11 +34,15 @@
   end
 
   // WRITE EXPANSION
-  // The two branches of a block always select different counters.
+  // A counter takes its value from branch 0 only where branch 0 writes it, and from branch 1 elsewhere, so a
+  // branch that writes nothing gives no value to the counter that the other branch writes, even when both
+  // select it.
   always_comb begin
     for (int c = 0; c < 32; c++) begin
-      update_data[2*c +: 2] = (update.branch[0].select == 5'(c)) ? update.branch[0].counter : update.branch[1].counter;
-      update_mask[2*c +: 2] = {2{((update.branch[0].select == 5'(c)) & update.branch[0].enable) | ((update.branch[1].select == 5'(c)) & update.branch[1].enable)}};
+      take0[c] = (update.branch[0].select == 5'(c)) & update.branch[0].enable;
+      take1[c] = (update.branch[1].select == 5'(c)) & update.branch[1].enable;
+      update_data[2*c +: 2] = take0[c] ? update.branch[0].counter : update.branch[1].counter;
+      update_mask[2*c +: 2] = {2{take0[c] | take1[c]}};
     end
   end
 
--- a/rtl/vbp_table.sv
+++ b/rtl/vbp_table.sv
@@ -26,6 +26,8 @@
   logic [63:0]          row_data;
   logic [1:0][15:0]     field_data;
   logic [1:0][15:0]     field_mask;
+  logic [3:0][15:0]     take0;
+  logic [3:0][15:0]     take1;
   logic [63:0]          update_data;
   logic [63:0]          update_mask;
   logic [6:0]           write_row;
@@ -40,7 +42,9 @@
   end
 
   // WRITE EXPANSION
-  // Both branches of a block share the row, and their entries always differ.
+  // Both branches of a block share the row. Each bit of an entry takes its value from branch 0 only where
+  // branch 0 writes that bit, and from branch 1 elsewhere, so a branch that writes nothing gives no value,
+  // whatever entry it names.
   for (genvar i = 0; i < 2; i++) begin : g_update
     assign field_data[i] = {update.branch[i].useful, update.branch[i].counter, update.tag};
     assign field_mask[i] = {update.branch[i].useful_enable, {3{update.branch[i].counter_enable}}, {TAG_WIDTH{update.branch[i].tag_enable}}};
@@ -48,8 +52,10 @@
 
   always_comb begin
     for (int e = 0; e < 4; e++) begin
-      update_data[16*e +: 16] = (update.branch[0].entry == 2'(e)) ? field_data[0] : field_data[1];
-      update_mask[16*e +: 16] = ({16{update.branch[0].entry == 2'(e)}} & field_mask[0]) | ({16{update.branch[1].entry == 2'(e)}} & field_mask[1]);
+      take0[e] = {16{update.branch[0].entry == 2'(e)}} & field_mask[0];
+      take1[e] = {16{update.branch[1].entry == 2'(e)}} & field_mask[1];
+      update_data[16*e +: 16] = (take0[e] & field_data[0]) | (~take0[e] & field_data[1]);
+      update_mask[16*e +: 16] = take0[e] | take1[e];
     end
   end
 
