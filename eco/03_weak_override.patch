--- a/rtl/vbp_select.sv
+++ b/rtl/vbp_select.sv
@@ -26,6 +26,7 @@
   logic [1:0][2:0] provider_counter;
   logic [1:0]      provider_confident;
   logic [1:0][1:0] provider_chooser;
+  logic [1:0]      weak_provider;
   logic [1:0]      override;
   logic [1:0]      taken;
 
@@ -65,8 +66,10 @@
     end
 
     // CHOOSER DECISION
-    // Without a TAGE answer every branch with a provider follows VBP.
-    assign override[i] = (|provider_code[i]) & (provider_chooser[i][1] | !tage_valid);
+    // Without a TAGE answer every branch with a provider follows VBP. With one, a weak provider (counter 3
+    // or 4) leaves the branch to TAGE whatever the chooser says.
+    assign weak_provider[i] = (provider_counter[i] == 3'd3) | (provider_counter[i] == 3'd4);
+    assign override[i] = (|provider_code[i]) & ((provider_chooser[i][1] & !weak_provider[i]) | !tage_valid);
     assign taken[i] = (override[i] & provider_counter[i][2]) | (!override[i] & tage_valid & tage_taken[i]);
 
     // Branches that train nothing are checkpointed with code 7.
