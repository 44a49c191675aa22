--- a/rtl/ubr_tap_store.sv
+++ b/rtl/ubr_tap_store.sv
@@ -246,7 +246,7 @@
     end
   end
 
-  assign status_count = match_count + 8'd1;
+  assign status_count = (match_count == 8'hFF) ? 8'hFF : match_count + 8'd1;
 
   logic       next_record_valid     [4][2];
   logic [6:0] next_record_prof      [4][2];
