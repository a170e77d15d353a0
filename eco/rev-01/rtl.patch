diff -ru a/rtl/ztc.sv b/rtl/ztc.sv
--- a/rtl/ztc.sv	2026-12-21 08:20:25.133518920 +0000
+++ b/rtl/ztc.sv	2026-12-21 08:20:46.568121281 +0000
@@ -78,6 +78,7 @@
   logic        launch;
   logic        framing_error;
   logic        raw_tile;
+  logic        special_tile;
   logic        sector_sent;
 
   ztc_control u_control (
@@ -92,6 +93,7 @@
     .ring_out_data  (ring_out_data),
     .launch         (launch),
     .raw_tile       (raw_tile),
+    .special_tile   (special_tile),
     .sector_sent    (sector_sent),
     .framing_error  (framing_error),
     .idle           (idle),
@@ -307,7 +309,8 @@
     .coded_addr           (coded_addr),
     .coded_header         (coded_header),
     .pack_start           (pack_start),
-    .raw_tile             (raw_tile)
+    .raw_tile             (raw_tile),
+    .special_tile         (special_tile)
   );
 
   // PACKER
diff -ru a/rtl/ztc_coder.sv b/rtl/ztc_coder.sv
--- a/rtl/ztc_coder.sv	2026-12-21 08:20:25.144133408 +0000
+++ b/rtl/ztc_coder.sv	2026-12-21 08:20:46.567183956 +0000
@@ -28,7 +28,8 @@
   output logic [34:0]     coded_addr,
   output logic [127:0]    coded_header,
   output logic            pack_start,      // L + 55
-  output logic            raw_tile
+  output logic            raw_tile,
+  output logic            special_tile     // a summary with a NaN, an infinity or a denormal taken
 );
 
   logic pipe_enable;
@@ -139,4 +140,7 @@
   // One core cycle per raw tile, also when the coded cycle is stretched by a freeze.
   assign raw_tile = coded_valid && coded_raw && !freeze;
 
+  // Raw for its samples, taken by the coded tile registers in this cycle
+  assign special_tile = summary_valid && pipe_enable && summary_input_raw;
+
 endmodule
diff -ru a/rtl/ztc_control.sv b/rtl/ztc_control.sv
--- a/rtl/ztc_control.sv	2026-12-21 08:20:25.138965941 +0000
+++ b/rtl/ztc_control.sv	2026-12-21 08:20:46.568598044 +0000
@@ -15,6 +15,7 @@
   // PIPELINE EVENTS
   input  logic        launch,
   input  logic        raw_tile,
+  input  logic        special_tile,
   input  logic        sector_sent,
   input  logic        framing_error,
   input  logic        idle,
@@ -132,6 +133,7 @@
     .freeze        (freeze),
     .launch        (launch),
     .raw_tile      (raw_tile),
+    .special_tile  (special_tile),
     .sector_sent   (sector_sent),
     .framing_error (framing_error),
     .idle          (idle),
diff -ru a/rtl/ztc_core_regs.sv b/rtl/ztc_core_regs.sv
--- a/rtl/ztc_core_regs.sv	2026-12-21 08:20:25.149081293 +0000
+++ b/rtl/ztc_core_regs.sv	2026-12-21 08:20:46.570157975 +0000
@@ -7,6 +7,7 @@
   // PIPELINE EVENTS
   input  logic        launch,
   input  logic        raw_tile,
+  input  logic        special_tile,
   input  logic        sector_sent,
   input  logic        framing_error,
   input  logic        idle,
@@ -52,6 +53,7 @@
   logic        ack_reject;
   logic [1:0]  snapshot;              // round-robin pointer
   logic        framing;
+  logic        special;               // a special tile since the last clear or core reset
   logic [31:0] tiles;
   logic [31:0] raw_tiles;
   logic [31:0] sectors;
@@ -60,7 +62,7 @@
   logic [31:0] rx_value;
   logic        command_in;
   logic        launch_message;
-  logic [3:0]  status_bits;
+  logic [5:0]  status_bits;
   logic [5:1]  grant;
   logic        grant_ack;
   logic        grant_fetch;
@@ -166,7 +168,19 @@
     end
   end
 
-  assign status_bits = {idle && !intake_stop, framing, 1'b0, configured};
+  // SPECIAL: set by a tile taken raw for its samples, cleared as a clear
+  // command ends, before its acknowledge
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      special <= 1'b0;
+    end else if (cmd_done && cmd_clear) begin
+      special <= 1'b0;
+    end else if (special_tile) begin
+      special <= 1'b1;
+    end
+  end
+
+  assign status_bits = {special, 1'b0, idle && !intake_stop, framing, 1'b0, configured};
 
   // MESSAGE TO THE RING
   // Acknowledges first, then the configuration copy, then a fetch request, and
@@ -203,7 +217,7 @@
       tx_data = {FETCH, 32'd0};
     end else begin
       case (snapshot)
-        2'd0:    tx_data = {STATUS, 28'd0, status_bits};
+        2'd0:    tx_data = {STATUS, 26'd0, status_bits};
         2'd1:    tx_data = {TILES, tiles};
         2'd2:    tx_data = {RAW_TILES, raw_tiles};
         default: tx_data = {SECTORS, sectors};
diff -ru a/rtl/ztc_ring_regs.sv b/rtl/ztc_ring_regs.sv
--- a/rtl/ztc_ring_regs.sv	2026-12-21 08:20:25.154005054 +0000
+++ b/rtl/ztc_ring_regs.sv	2026-12-21 08:20:58.521397922 +0000
@@ -35,7 +35,7 @@
   localparam logic [7:0] FETCH      = 8'h0F;    // core asks for the configuration
 
   localparam logic [31:0] BLOCK_ID  = 32'h5A7C_0100;   // bits 7:0 come from the metal revision
-  localparam logic [7:0]  METAL_REVISION = 8'h00;    // follows the metal of u_metal_rev
+  localparam logic [7:0]  METAL_REVISION = 8'h01;    // follows the metal of u_metal_rev
 
   // REGISTERS
   logic        control;
@@ -47,6 +47,7 @@
   logic        dropped;
   logic        core_ready;
   logic        framing;
+  logic        special;
   logic        idle;
   logic [31:0] tiles;
   logic [31:0] raw_tiles;
@@ -63,6 +64,7 @@
   logic        dropped_next;
   logic        core_ready_next;
   logic        framing_next;
+  logic        special_next;
   logic        idle_next;
   logic [31:0] tiles_next;
   logic [31:0] raw_tiles_next;
@@ -125,6 +127,7 @@
     dropped_next    = dropped;
     core_ready_next = core_ready;
     framing_next    = framing;
+    special_next    = special;
     idle_next       = idle;
     tiles_next      = tiles;
     raw_tiles_next  = raw_tiles;
@@ -150,10 +153,13 @@
         COMMAND: begin
           command_next = 2'b00;
           drop         = rx_value[2];
+          // The core cleared SPECIAL before it acknowledged a clear that it ran
+          if (command[1] && !rx_value[2]) special_next = 1'b0;
         end
         STATUS: begin
           core_ready_next = rx_value[0];
           framing_next    = rx_value[2];
+          special_next    = rx_value[5];
           idle_next       = rx_value[3];
         end
         TILES:     tiles_next     = rx_value;
@@ -230,6 +236,7 @@
       dropped    <= 1'b0;
       core_ready <= 1'b0;
       framing    <= 1'b0;
+      special    <= 1'b0;
       idle       <= 1'b0;
       tiles      <= '0;
       raw_tiles  <= '0;
@@ -246,6 +253,7 @@
       dropped    <= dropped_next;
       core_ready <= core_ready_next;
       framing    <= framing_next;
+      special    <= special_next;
       idle       <= idle_next;
       tiles      <= tiles_next;
       raw_tiles  <= raw_tiles_next;
@@ -270,7 +278,7 @@
       META_LO:    rdata = meta_lo_next;
       META_HI:    rdata = {29'd0, meta_hi_next};
       COMMAND:    rdata = {30'd0, command_next};
-      STATUS:     rdata = {28'd0, idle_next, framing_next, dropped_next, core_ready_next};
+      STATUS:     rdata = {26'd0, special_next, 1'b0, idle_next, framing_next, dropped_next, core_ready_next};
       TILES:      rdata = tiles_next;
       RAW_TILES:  rdata = raw_tiles_next;
       SECTORS:    rdata = sectors_next;
