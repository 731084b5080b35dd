deliberate test bug: every start clears done, also while busy, after the set of done

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -180,6 +180,9 @@
           end
         end
       endcase
+      if (start_write) begin
+        done <= 1'b0;
+      end
     end
   end
 
