--- a/tb/yucay_gemv_tb.sv
+++ b/tb/yucay_gemv_tb.sv
@@ -676,7 +676,9 @@
         olr_random = seed_random(2);
         res_random = seed_random(3);
 
-        if (test_name == "workload" || test_name == "burst") begin
+        if (test_name == "eco") begin
+            run_eco();
+        end else if (test_name == "workload" || test_name == "burst") begin
 
             // the workload's weights come at the pseudo-channel rate, one beat every two cycles
             if (test_name == "workload") wgt_pace = 2;
@@ -739,4 +741,6 @@
         finish_run();
     end
 
+`include "eco/yucay_gemv_eco_tests.svh"
+
 endmodule
