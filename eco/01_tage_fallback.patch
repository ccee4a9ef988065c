--- a/rtl/vbp_select.sv
+++ b/rtl/vbp_select.sv
@@ -65,7 +65,8 @@
     end
 
     // CHOOSER DECISION
-    assign override[i] = (|provider_code[i]) & provider_chooser[i][1];
+    // Without a TAGE answer every branch with a provider follows VBP.
+    assign override[i] = (|provider_code[i]) & (provider_chooser[i][1] | !tage_valid);
     assign taken[i] = (override[i] & provider_counter[i][2]) | (!override[i] & tage_valid & tage_taken[i]);
 
     // Branches that train nothing are checkpointed with code 7.
