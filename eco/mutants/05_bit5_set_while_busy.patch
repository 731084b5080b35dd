deliberate test bug: bit 5 is set by a start with an error bit set, busy or not

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -211,7 +211,7 @@
     error_set[ERR_WRITE_BUSY]    = (start_write || write_job) && busy;
     error_set[ERR_START_RESET]   = abort
                                 || (start_write && !busy && (error == 6'd0) && geometry_legal && core_reset_sync);
-    error_set[ERR_START_REFUSED] = start_write && !busy && (error != 6'd0);
+    error_set[ERR_START_REFUSED] = start_write && (error != 6'd0);
   end
 
   assign error_clear = write_error ? reg_wdata[5:0] : 6'd0;
