deliberate test bug: a read of ERROR returns bits 4:0 alone

diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -229,7 +229,7 @@
     case (reg_addr)
       ADDR_ID:     reg_rdata = ID_VALUE;
       ADDR_STATUS: reg_rdata = {29'd0, core_reset_sync, done, busy};
-      ADDR_ERROR:  reg_rdata = {26'd0, error};
+      ADDR_ERROR:  reg_rdata = {27'd0, error[4:0]};
       ADDR_PIPES:  reg_rdata = {30'd0, cfg_pipes};
       ADDR_OP:     reg_rdata = {27'd0, cfg_op};
       ADDR_WIDTH:  reg_rdata = {24'd0, cfg_w};
