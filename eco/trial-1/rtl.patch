--- a/rtl/ztc_ring_regs.sv
+++ b/rtl/ztc_ring_regs.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] FETCH      = 8'h0F;    // core asks for the configuration
 
   localparam logic [31:0] BLOCK_ID  = 32'h5A7C_0100;   // bits 7:0 come from the metal revision
-  localparam logic [7:0]  METAL_REVISION = 8'h00;    // follows the metal of u_metal_rev
+  localparam logic [7:0]  METAL_REVISION = 8'h01;    // follows the metal of u_metal_rev
 
   // REGISTERS
   logic        control;
@@ -45,6 +45,7 @@
   logic [2:0]  meta_hi;
   logic [1:0]  command;
   logic        dropped;
+  logic        ever_dropped;           // DROPPED seen since ring reset
   logic        core_ready;
   logic        framing;
   logic        idle;
@@ -228,6 +229,7 @@
       meta_hi    <= '0;
       command    <= '0;
       dropped    <= 1'b0;
+      ever_dropped <= 1'b0;
       core_ready <= 1'b0;
       framing    <= 1'b0;
       idle       <= 1'b0;
@@ -244,6 +246,7 @@
       meta_hi    <= meta_hi_next;
       command    <= command_next;
       dropped    <= dropped_next;
+      ever_dropped <= ever_dropped || dropped;
       core_ready <= core_ready_next;
       framing    <= framing_next;
       idle       <= idle_next;
@@ -270,7 +273,7 @@
       META_LO:    rdata = meta_lo_next;
       META_HI:    rdata = {29'd0, meta_hi_next};
       COMMAND:    rdata = {30'd0, command_next};
-      STATUS:     rdata = {28'd0, idle_next, framing_next, dropped_next, core_ready_next};
+      STATUS:     rdata = {27'd0, ever_dropped, idle_next, framing_next, dropped_next, core_ready_next};
       TILES:      rdata = tiles_next;
       RAW_TILES:  rdata = raw_tiles_next;
       SECTORS:    rdata = sectors_next;
