deliberate test bug: a clear wins over a set of the same bit on one edge

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -220,7 +220,7 @@
     if (rst) begin
       error <= '0;
     end else begin
-      error <= (error & ~error_clear) | error_set;
+      error <= (error | error_set) & ~error_clear;
     end
   end
 
