deliberate test bug: the ring reset leaves bit 5

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -218,7 +218,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      error <= '0;
+      error <= {error[5], 5'd0};
     end else begin
       error <= (error & ~error_clear) | error_set;
     end
