--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -16,11 +16,13 @@
 
   assign integrator_sum = 33'(integrator) + (33'(in_error) <<< ki);
 
+  // held to 64 steps of adj, twice the input rate tolerance, so that the
+  // loop pulls back in after a gain change instead of resting at a limit
   always_comb begin
-    if (integrator_sum > 33'sh0_7FFF_FFFF) begin
-      integrator_next = 32'sh7FFF_FFFF;
-    end else if (integrator_sum < -33'sh0_8000_0000) begin
-      integrator_next = 32'sh8000_0000;
+    if (integrator_sum > 33'sh0_003F_FFFF) begin
+      integrator_next = 32'sh003F_FFFF;
+    end else if (integrator_sum < -33'sh0_0040_0000) begin
+      integrator_next = -32'sh0040_0000;
     end else begin
       integrator_next = integrator_sum[31:0];
     end
