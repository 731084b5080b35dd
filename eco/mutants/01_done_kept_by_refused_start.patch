deliberate test bug: done is cleared only by an accepted start, as in release 1.3

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -159,12 +159,10 @@
     end else begin
       case (state)
         IDLE: begin
-          if (start_write && !busy) begin
-            done <= 1'b0;
-          end
           if (start_accept) begin
             state         <= REQUEST;
             start_request <= 1'b1;
+            done          <= 1'b0;
           end
         end
         REQUEST: begin
