deliberate test bug: the geometry error is set by a start with only bit 5 set

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -207,7 +207,7 @@
     error_set                    = '0;
     error_set[ERR_TAG]           = tag_sync && !tag_last;
     error_set[ERR_TILE_END]      = tile_end_sync && !tile_end_last;
-    error_set[ERR_GEOMETRY]      = start_write && !busy && (error == 6'd0) && !geometry_legal;
+    error_set[ERR_GEOMETRY]      = start_write && !busy && (error[4:0] == 5'd0) && !geometry_legal;
     error_set[ERR_WRITE_BUSY]    = (start_write || write_job) && busy;
     error_set[ERR_START_RESET]   = abort
                                 || (start_write && !busy && (error == 6'd0) && geometry_legal && core_reset_sync);
