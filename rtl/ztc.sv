// Etampes-ZTC depth tile compressor, top level.
module ztc #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // ROP LINK
  input  logic         rop_valid,
  input  logic [2:0]   rop_row,
  input  logic [11:0]  rop_tile,
  input  logic [255:0] rop_data,
  output logic         rop_ready,

  // L2 LINK
  output logic         l2_valid,
  output logic [34:0]  l2_addr,
  output logic [3:0]   l2_count,
  output logic [255:0] l2_data,
  input  logic         l2_credit,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,           // chains are stitched after placement
  output logic [16:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  // The core's reset is resampled by two plain flops, so rop_ready and l2_valid
  // fall on a core_clk edge. The ring's keeps the synchronizer's release time,
  // which the ring master's quiet window depends on.
  ztc_reset_sync #(
    .PLAIN_STAGES (2)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  ztc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // FREEZE COPIES
  logic        stall_next;
  logic [15:0] freeze;

  ztc_freeze u_freeze (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .stall_next (stall_next),
    .freeze     (freeze)
  );

  // CONFIGURATION, COMMANDS AND STATUS
  logic        configured;
  logic        force_raw;
  logic [34:0] surface_base;
  logic [34:0] meta_base;
  logic        cmd_flush;
  logic        cmd_clear;
  logic        intake_stop;
  logic        cmd_done;
  logic        idle;
  logic        launch;
  logic        framing_error;
  logic        raw_tile;
  logic        sector_sent;

  ztc_control u_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .freeze         (freeze[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .launch         (launch),
    .raw_tile       (raw_tile),
    .sector_sent    (sector_sent),
    .framing_error  (framing_error),
    .idle           (idle),
    .cmd_done       (cmd_done),
    .configured     (configured),
    .force_raw      (force_raw),
    .surface_base   (surface_base),
    .meta_base      (meta_base),
    .cmd_flush      (cmd_flush),
    .cmd_clear      (cmd_clear),
    .intake_stop    (intake_stop)
  );

  // INPUT
  logic [1:0]   raw_we;
  logic [5:0]   raw_waddr;
  logic [255:0] raw_wdata;
  logic         launch_next;
  logic         input_waiting;
  logic [2:0]   phase;
  logic [3:0]   slot;
  logic [255:0] row_ordered;
  logic [31:0]  z00;
  logic [31:0]  z01;
  logic [31:0]  z10;
  logic [11:0]  launch_tile;
  logic [3:0]   launch_slot;
  logic [34:0]  launch_surface_base;
  logic         launch_force_raw;
  logic         tile_special;

  ztc_input u_input (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .rst_n               (core_reset_n),
    .freeze              (freeze[0]),
    .stall_next          (stall_next),
    .intake_stop         (intake_stop),
    .configured          (configured),
    .force_raw           (force_raw),
    .surface_base        (surface_base),
    .rop_valid           (rop_valid),
    .rop_row             (rop_row),
    .rop_tile            (rop_tile),
    .rop_data            (rop_data),
    .rop_ready           (rop_ready),
    .raw_we              (raw_we),
    .raw_waddr           (raw_waddr),
    .raw_wdata           (raw_wdata),
    .launch              (launch),
    .launch_next         (launch_next),
    .framing_error       (framing_error),
    .input_waiting       (input_waiting),
    .phase               (phase),
    .slot                (slot),
    .row_ordered         (row_ordered),
    .z00                 (z00),
    .z01                 (z01),
    .z10                 (z10),
    .launch_tile         (launch_tile),
    .launch_slot         (launch_slot),
    .launch_surface_base (launch_surface_base),
    .launch_force_raw    (launch_force_raw),
    .tile_special        (tile_special)
  );

  // FITTER AND LANES
  logic [1:0]         res_we;
  logic [1:0][5:0]    res_waddr;
  logic [1:0][255:0]  res_wdata;
  logic               summary_valid;
  logic [3:0]         summary_slot;
  logic [11:0]        summary_tile;
  logic [34:0]        summary_surface_base;
  logic               summary_force_raw;
  logic               summary_input_raw;
  logic [7:0][2:0]    summary_row_class;
  logic [31:0]        summary_anchor;
  logic [31:0]        summary_dx;
  logic [31:0]        summary_dy;

  ztc_evaluator #(
    .LANES (LANES)
  ) u_evaluator (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .rst_n                (core_reset_n),
    .freeze_fitter        (freeze[1]),
    .freeze_lane          (freeze[2 +: LANES]),
    .phase                (phase),
    .slot                 (slot),
    .launch_next          (launch_next),
    .launch               (launch),
    .z00                  (z00),
    .z01                  (z01),
    .z10                  (z10),
    .row_ordered          (row_ordered),
    .launch_tile          (launch_tile),
    .launch_slot          (launch_slot),
    .launch_surface_base  (launch_surface_base),
    .launch_force_raw     (launch_force_raw),
    .tile_special         (tile_special),
    .res_we               (res_we),
    .res_waddr            (res_waddr),
    .res_wdata            (res_wdata),
    .summary_valid        (summary_valid),
    .summary_slot         (summary_slot),
    .summary_tile         (summary_tile),
    .summary_surface_base (summary_surface_base),
    .summary_force_raw    (summary_force_raw),
    .summary_input_raw    (summary_input_raw),
    .summary_row_class    (summary_row_class),
    .summary_anchor       (summary_anchor),
    .summary_dx           (summary_dx),
    .summary_dy           (summary_dy)
  );

  // RAW AND RESIDUAL BANKS
  // The input and the lanes write, the packer reads. The schedule keeps the
  // two sides of a bank in different cycles, and the assertions check it.
  logic [1:0]        raw_re;
  logic [5:0]        raw_raddr;
  logic [1:0][255:0] raw_rdata;
  logic [1:0]        res_re;
  logic [1:0][5:0]   res_raddr;
  logic [1:0][255:0] res_rdata;

  ztc_sram_sp_64x256 u_raw_bank0 (
    .clk    (core_clk),
    .freeze (freeze[10]),
    .ce     (raw_we[0] || raw_re[0]),
    .we     (raw_we[0]),
    .addr   (raw_we[0] ? raw_waddr : raw_raddr),
    .wdata  (raw_wdata),
    .rdata  (raw_rdata[0])
  );

  ztc_sram_sp_64x256 u_raw_bank1 (
    .clk    (core_clk),
    .freeze (freeze[10]),
    .ce     (raw_we[1] || raw_re[1]),
    .we     (raw_we[1]),
    .addr   (raw_we[1] ? raw_waddr : raw_raddr),
    .wdata  (raw_wdata),
    .rdata  (raw_rdata[1])
  );

  ztc_sram_sp_64x256 u_res_bank0 (
    .clk    (core_clk),
    .freeze (freeze[11]),
    .ce     (res_we[0] || res_re[0]),
    .we     (res_we[0]),
    .addr   (res_we[0] ? res_waddr[0] : res_raddr[0]),
    .wdata  (res_wdata[0]),
    .rdata  (res_rdata[0])
  );

  ztc_sram_sp_64x256 u_res_bank1 (
    .clk    (core_clk),
    .freeze (freeze[11]),
    .ce     (res_we[1] || res_re[1]),
    .we     (res_we[1]),
    .addr   (res_we[1] ? res_waddr[1] : res_raddr[1]),
    .wdata  (res_wdata[1]),
    .rdata  (res_rdata[1])
  );

  always_ff @(posedge core_clk) begin
    if (core_reset_n && !freeze[10]) begin
      raw_bank0_one_access: assert (!(raw_we[0] && raw_re[0]));
      raw_bank1_one_access: assert (!(raw_we[1] && raw_re[1]));
    end
    if (core_reset_n && !freeze[11]) begin
      res_bank0_one_access: assert (!(res_we[0] && res_re[0]));
      res_bank1_one_access: assert (!(res_we[1] && res_re[1]));
    end
  end

  // CODER
  logic         coded_valid;
  logic [11:0]  coded_tile;
  logic [3:0]   coded_code;
  logic         coded_raw;
  logic [2:0]   coded_class;
  logic [3:0]   coded_sectors;
  logic [3:0]   coded_slot;
  logic [34:0]  coded_addr;
  logic [127:0] coded_header;
  logic         pack_start;

  ztc_coder u_coder (
    .core_clk             (core_clk),
    .scan_en              (scan_en),
    .rst_n                (core_reset_n),
    .freeze               (freeze[12]),
    .summary_valid        (summary_valid),
    .summary_slot         (summary_slot),
    .summary_tile         (summary_tile),
    .summary_surface_base (summary_surface_base),
    .summary_force_raw    (summary_force_raw),
    .summary_input_raw    (summary_input_raw),
    .summary_row_class    (summary_row_class),
    .summary_anchor       (summary_anchor),
    .summary_dx           (summary_dx),
    .summary_dy           (summary_dy),
    .coded_valid          (coded_valid),
    .coded_tile           (coded_tile),
    .coded_code           (coded_code),
    .coded_raw            (coded_raw),
    .coded_class          (coded_class),
    .coded_sectors        (coded_sectors),
    .coded_slot           (coded_slot),
    .coded_addr           (coded_addr),
    .coded_header         (coded_header),
    .pack_start           (pack_start),
    .raw_tile             (raw_tile)
  );

  // PACKER
  logic         sector_we;
  logic [255:0] sector_data;
  logic         desc_we;
  logic [34:0]  desc_addr_in;
  logic [3:0]   desc_count_in;
  logic         tile_done;

  ztc_packer u_packer (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .rst_n         (core_reset_n),
    .freeze        (freeze[13]),
    .pack_start    (pack_start),
    .coded_raw     (coded_raw),
    .coded_class   (coded_class),
    .coded_sectors (coded_sectors),
    .coded_slot    (coded_slot),
    .coded_addr    (coded_addr),
    .coded_header  (coded_header),
    .raw_re        (raw_re),
    .raw_raddr     (raw_raddr),
    .raw_rdata     (raw_rdata),
    .res_re        (res_re),
    .res_raddr     (res_raddr),
    .res_rdata     (res_rdata),
    .sector_we     (sector_we),
    .sector_data   (sector_data),
    .desc_we       (desc_we),
    .desc_addr     (desc_addr_in),
    .desc_count    (desc_count_in),
    .tile_done     (tile_done)
  );

  // METADATA
  logic         meta_we;
  logic [255:0] meta_data;
  logic [34:0]  meta_addr;
  logic         link_empty;

  ztc_metadata u_metadata (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .rst_n         (core_reset_n),
    .freeze        (freeze[12]),
    .coded_valid   (coded_valid),
    .coded_tile    (coded_tile),
    .coded_code    (coded_code),
    .cmd_flush     (cmd_flush),
    .cmd_clear     (cmd_clear),
    .meta_base     (meta_base),
    .cmd_done      (cmd_done),
    .launch        (launch),
    .input_waiting (input_waiting),
    .tile_done     (tile_done),
    .link_empty    (link_empty),
    .idle          (idle),
    .meta_we       (meta_we),
    .meta_data     (meta_data),
    .meta_addr     (meta_addr)
  );

  // SECTOR FIFO
  logic         fifo_rd_en;
  logic [255:0] fifo_rd_data;
  logic         desc_pop;
  logic         desc_valid;
  logic [34:0]  desc_addr_out;
  logic [3:0]   desc_count_out;
  logic         fifo_empty;

  ztc_sector_fifo u_sector_fifo (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .rst_n           (core_reset_n),
    .freeze          (freeze[14]),
    .tile_we         (sector_we),
    .tile_data       (sector_data),
    .tile_desc_we    (desc_we),
    .tile_desc_addr  (desc_addr_in),
    .tile_desc_count (desc_count_in),
    .meta_we         (meta_we),
    .meta_data       (meta_data),
    .meta_addr       (meta_addr),
    .rd_en           (fifo_rd_en),
    .rd_data         (fifo_rd_data),
    .desc_pop        (desc_pop),
    .desc_valid      (desc_valid),
    .desc_addr       (desc_addr_out),
    .desc_count      (desc_count_out),
    .empty           (fifo_empty)
  );

  // FORMATTER
  ztc_formatter u_formatter (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .rst_n       (core_reset_n),
    .freeze      (freeze[15]),
    .l2_credit   (l2_credit),
    .l2_valid    (l2_valid),
    .l2_addr     (l2_addr),
    .l2_count    (l2_count),
    .l2_data     (l2_data),
    .desc_valid  (desc_valid),
    .desc_addr   (desc_addr_out),
    .desc_count  (desc_count_out),
    .desc_pop    (desc_pop),
    .rd_en       (fifo_rd_en),
    .rd_data     (fifo_rd_data),
    .fifo_empty  (fifo_empty),
    .stall_next  (stall_next),
    .sector_sent (sector_sent),
    .link_empty  (link_empty)
  );

  // SCAN
  assign scan_out = '0;

endmodule
