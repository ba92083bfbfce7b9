--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h048;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4302;
 
   // Staged set in settings-line order
   localparam int SET_SIZE = 12;
