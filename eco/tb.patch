--- a/tb/wiu_tb_pkg.sv
+++ b/tb/wiu_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_WG_STATE   = 8'h20;
   localparam logic [7:0] ADDR_WARP_PC    = 8'h40;
   localparam logic [7:0] ADDR_WARP_STATE = 8'h80;
-  localparam logic [31:0] ID_VALUE       = 32'h57495501;
+  localparam logic [31:0] ID_VALUE       = 32'h57495502;
 
   typedef struct {
     int          warp;
