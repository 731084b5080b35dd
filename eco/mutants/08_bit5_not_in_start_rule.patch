deliberate test bug: a start is accepted with only bit 5 set

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -114,7 +114,7 @@
   assign write_error   = reg_write && (reg_addr == ADDR_ERROR);
   assign write_job     = reg_write && (reg_addr >= ADDR_PIPES) && (reg_addr <= ADDR_ROWS);
   assign start_write   = write_control && reg_wdata[0];
-  assign start_accept  = start_write && !busy && (error == 6'd0) && geometry_legal && !core_reset_sync;
+  assign start_accept  = start_write && !busy && (error[4:0] == 5'd0) && geometry_legal && !core_reset_sync;
 
   // Job registers
   always_ff @(posedge clk) begin
