diff -ru a/tb/ztc_tb.sv b/tb/ztc_tb.sv
--- a/tb/ztc_tb.sv	2026-12-21 08:21:18.538976761 +0000
+++ b/tb/ztc_tb.sv	2026-12-21 08:21:18.544380290 +0000
@@ -31,7 +31,7 @@
   localparam logic [7:0] REG_TILES = 8'h08;
   localparam logic [7:0] REG_RAW_TILES = 8'h09;
   localparam logic [7:0] REG_SECTORS = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h5A7C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A7C_0101;
 
   localparam logic [31:0] STATUS_CORE_READY = 32'h1;
   localparam logic [31:0] STATUS_DROPPED = 32'h2;
