--- a/tb/yucay_gemv_tb.sv
+++ b/tb/yucay_gemv_tb.sv
@@ -732,7 +732,9 @@
         olr_random = seed_random(2);
         res_random = seed_random(3);
 
-        if (test_name == "workload") begin
+        if (test_name == "eco") begin
+            run_eco();
+        end else if (test_name == "workload") begin
 
             // the workload's weights come at the pseudo-channel rate, one beat every two cycles
             wgt_pace = 2;
@@ -746,7 +748,8 @@
                      || test_name == "overwrite" || test_name == "errors") begin
             random_gaps();
             order_checks = test_name != "errors";
-            start_case(test_name, 8);
+            // rows at or beyond 2048 in the errors case also set bit 2 here, so its eco copy is played
+            start_case(test_name == "errors" ? "eco_errors" : test_name, 8);
             play_to_end();
         end else if (test_name == "sequence") begin
             act_offer_percent = 60;
@@ -797,4 +800,6 @@
         finish_run();
     end
 
+`include "eco/yucay_gemv_eco_tests.svh"
+
 endmodule
