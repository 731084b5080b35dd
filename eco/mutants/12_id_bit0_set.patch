deliberate test bug: ID bit 0 back to 1

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -45,7 +45,7 @@
   localparam logic [7:0] ADDR_SIGNATURE0 = 8'h09;
   localparam logic [7:0] ADDR_SIGNATURE1 = 8'h0A;
 
-  localparam logic [31:0] ID_VALUE = 32'h424C_5402;
+  localparam logic [31:0] ID_VALUE = 32'h424C_5403;
 
   localparam int ERR_TAG           = 0;
   localparam int ERR_TILE_END      = 1;
