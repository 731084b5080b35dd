deliberate test bug: a start is judged idle from the state alone, without the stale acknowledge

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -114,7 +114,7 @@
   assign write_error   = reg_write && (reg_addr == ADDR_ERROR);
   assign write_job     = reg_write && (reg_addr >= ADDR_PIPES) && (reg_addr <= ADDR_ROWS);
   assign start_write   = write_control && reg_wdata[0];
-  assign start_accept  = start_write && !busy && (error == 6'd0) && geometry_legal && !core_reset_sync;
+  assign start_accept  = start_write && (state == IDLE) && (error == 6'd0) && geometry_legal && !core_reset_sync;
 
   // Job registers
   always_ff @(posedge clk) begin
@@ -207,8 +207,8 @@
     error_set                    = '0;
     error_set[ERR_TAG]           = tag_sync && !tag_last;
     error_set[ERR_TILE_END]      = tile_end_sync && !tile_end_last;
-    error_set[ERR_GEOMETRY]      = start_write && !busy && (error == 6'd0) && !geometry_legal;
-    error_set[ERR_WRITE_BUSY]    = (start_write || write_job) && busy;
+    error_set[ERR_GEOMETRY]      = start_write && (state == IDLE) && (error == 6'd0) && !geometry_legal;
+    error_set[ERR_WRITE_BUSY]    = (start_write && (state != IDLE)) || (write_job && busy);
     error_set[ERR_START_RESET]   = abort
                                 || (start_write && !busy && (error == 6'd0) && geometry_legal && core_reset_sync);
     error_set[ERR_START_REFUSED] = start_write && !busy && (error != 6'd0);
