--- a/rtl/derotator.sv
+++ b/rtl/derotator.sv
@@ -66,6 +66,19 @@
     end
   end
 
+  // frequency word held in range
+  // outside -2^FREQUENCY_BOUND_BITS to 2^FREQUENCY_BOUND_BITS - 1 an update whose phase error points
+  // further out is refused, so the word walks back on inward steps alone; the refusal reads register
+  // outputs only, which keeps the clock gate's enable short
+  localparam int FREQUENCY_BOUND_BITS = 16;
+
+  logic frequency_outside;
+  logic frequency_refused;
+
+  assign frequency_outside = frequency[PHASE_WIDTH-1:FREQUENCY_BOUND_BITS]
+                             != {(PHASE_WIDTH - FREQUENCY_BOUND_BITS){frequency[PHASE_WIDTH-1]}};
+  assign frequency_refused = frequency_outside && (phase_error[SAMPLE_WIDTH-1] == frequency[PHASE_WIDTH-1]);
+
   assign frequency_step = in_valid ? frequency : '0;
   assign phase_step = phase_valid ? kp_term : '0;
 
@@ -77,7 +90,7 @@
       frequency <= '0;
     end else begin
       theta <= theta + frequency_step + phase_step;
-      if (phase_valid) begin
+      if (phase_valid && !frequency_refused) begin
         frequency <= frequency_next;
       end
     end
