deliberate test bug: a write of 1 to bit 5 does not clear it

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -214,7 +214,7 @@
     error_set[ERR_START_REFUSED] = start_write && !busy && (error != 6'd0);
   end
 
-  assign error_clear = write_error ? reg_wdata[5:0] : 6'd0;
+  assign error_clear = write_error ? {1'b0, reg_wdata[4:0]} : 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
