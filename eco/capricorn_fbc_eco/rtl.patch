--- a/rtl/fbc_registers.sv
+++ b/rtl/fbc_registers.sv
@@ -44,7 +44,7 @@
   localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h012;
   localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h013;
 
-  localparam logic [31:0] ID_VALUE = 32'h46424301;
+  localparam logic [31:0] ID_VALUE = 32'h46424302;
 
   // Frame size limits
   localparam int WIDTH_STEP = 4 * ENGINE_COUNT;
