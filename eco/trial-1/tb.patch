--- a/tb/ztc_tb.sv
+++ b/tb/ztc_tb.sv
@@ -31,12 +31,13 @@
   localparam logic [7:0] REG_TILES = 8'h08;
   localparam logic [7:0] REG_RAW_TILES = 8'h09;
   localparam logic [7:0] REG_SECTORS = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h5A7C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A7C_0101;
 
   localparam logic [31:0] STATUS_CORE_READY = 32'h1;
   localparam logic [31:0] STATUS_DROPPED = 32'h2;
   localparam logic [31:0] STATUS_FRAMING = 32'h4;
   localparam logic [31:0] STATUS_IDLE = 32'h8;
+  localparam logic [31:0] STATUS_EVER_DROPPED = 32'h10;
 
   localparam logic [1:0] WRITE_REQUEST = 2'd0;
   localparam logic [1:0] READ_REQUEST = 2'd1;
@@ -1390,7 +1391,7 @@
   endtask
 
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
-    check_read(REG_STATUS, expected, mask, {what, ": STATUS"});
+    check_read(REG_STATUS, expected, mask & ~STATUS_EVER_DROPPED, {what, ": STATUS"});
   endtask
 
   // RUN START
@@ -2453,6 +2454,7 @@
     command(COMMAND_CLEAR);
     wait_ring(SNAPSHOT_RING_CYCLES);
     check_status(STATUS_CORE_READY | STATUS_IDLE, '1, "configured and idle");
+    check_read(REG_STATUS, 32'd0, STATUS_EVER_DROPPED, "no drop yet: EVER_DROPPED");
 
     // counters
     set_l2_auto(800, 4, 30, 20);
@@ -2480,6 +2482,7 @@
     check_write(REG_STATUS, 32'hFFFF_FFFD, STATUS_DROPPED, STATUS_DROPPED, "STATUS write without bit 1");
     check_write(REG_STATUS, STATUS_DROPPED, 32'd0, STATUS_DROPPED, "STATUS write one to clear");
     check_status(32'd0, STATUS_DROPPED, "DROPPED cleared");
+    check_read(REG_STATUS, STATUS_EVER_DROPPED, STATUS_EVER_DROPPED, "after the clear: EVER_DROPPED");
     set_l2_auto(1024, 2, 0, 0);
     wait_drained();
     begin
