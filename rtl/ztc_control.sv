// Register ring node, the two crossings between ring_clk and core_clk, and the core's registers.
module ztc_control (
  input  logic        core_clk,
  input  logic        core_rst_n,     // synchronized
  input  logic        ring_clk,
  input  logic        ring_rst_n,     // synchronized
  input  logic        freeze,

  // RING
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // PIPELINE EVENTS
  input  logic        launch,
  input  logic        raw_tile,
  input  logic        sector_sent,
  input  logic        framing_error,
  input  logic        idle,
  input  logic        cmd_done,

  // CONFIGURATION AND COMMANDS
  output logic        configured,
  output logic        force_raw,
  output logic [34:0] surface_base,
  output logic [34:0] meta_base,
  output logic        cmd_flush,
  output logic        cmd_clear,
  output logic        intake_stop
);

  logic        core_down;
  logic        core_watch;
  logic        core_peer_in_reset;
  logic        core_rx_blind;
  logic        core_tx_hold;
  logic        core_link_up;
  logic        ring_down;
  logic        ring_watch;
  logic        ring_peer_in_reset;
  logic        ring_rx_blind;
  logic        ring_tx_hold;
  logic        ring_reset_held_n;
  logic        ring_link_rst_n;

  logic        to_core_valid;
  logic [39:0] to_core_data;
  logic        to_core_ready;
  logic        at_core_valid;
  logic [39:0] at_core_data;
  logic        to_ring_valid;
  logic [39:0] to_ring_data;
  logic        to_ring_ready;
  logic        at_ring_valid;
  logic [39:0] at_ring_data;

  // RING RESET OF THE CROSSINGS
  // The ring reset asserts between ring_clk edges, so each flop that read it
  // could take it at a different edge. The register file and the crossings'
  // ring side take it through one flop instead, so the registers, the request
  // toggle, the held word and the reset level all see it at the same edge. The
  // release stays the synchronizer's, which the ring master's quiet window
  // depends on.
  always_ff @(posedge ring_clk) begin
    ring_reset_held_n <= ring_rst_n;
  end

  assign ring_link_rst_n = ring_rst_n || ring_reset_held_n;

  // RESET STATE OF EACH SIDE
  ztc_reset_watch u_core_watch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .peer_down     (ring_down),
    .peer_watch    (ring_watch),
    .down          (core_down),
    .watch         (core_watch),
    .peer_in_reset (core_peer_in_reset),
    .rx_blind      (core_rx_blind),
    .tx_hold       (core_tx_hold),
    .link_up       (core_link_up)
  );

  ztc_reset_watch u_ring_watch (
    .clk           (ring_clk),
    .rst_n         (ring_link_rst_n),
    .peer_down     (core_down),
    .peer_watch    (core_watch),
    .down          (ring_down),
    .watch         (ring_watch),
    .peer_in_reset (ring_peer_in_reset),
    .rx_blind      (ring_rx_blind),
    .tx_hold       (ring_tx_hold),
    .link_up       ()
  );

  // CROSSINGS
  ztc_cdc_channel u_to_core (
    .tx_clk           (ring_clk),
    .tx_rst_n         (ring_link_rst_n),
    .tx_peer_in_reset (ring_peer_in_reset),
    .tx_hold          (ring_tx_hold),
    .tx_valid         (to_core_valid),
    .tx_data          (to_core_data),
    .tx_ready         (to_core_ready),
    .rx_clk           (core_clk),
    .rx_blind         (core_rx_blind),
    .rx_valid         (at_core_valid),
    .rx_data          (at_core_data)
  );

  ztc_cdc_channel u_to_ring (
    .tx_clk           (core_clk),
    .tx_rst_n         (core_rst_n),
    .tx_peer_in_reset (core_peer_in_reset),
    .tx_hold          (core_tx_hold),
    .tx_valid         (to_ring_valid),
    .tx_data          (to_ring_data),
    .tx_ready         (to_ring_ready),
    .rx_clk           (ring_clk),
    .rx_blind         (ring_rx_blind),
    .rx_valid         (at_ring_valid),
    .rx_data          (at_ring_data)
  );

  // RING SIDE
  ztc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .regs_rst_n     (ring_link_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tx_valid       (to_core_valid),
    .tx_data        (to_core_data),
    .tx_ready       (to_core_ready),
    .rx_valid       (at_ring_valid),
    .rx_data        (at_ring_data),
    .core_gone      (ring_watch)
  );

  // CORE SIDE
  ztc_core_regs u_core_regs (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .freeze        (freeze),
    .launch        (launch),
    .raw_tile      (raw_tile),
    .sector_sent   (sector_sent),
    .framing_error (framing_error),
    .idle          (idle),
    .cmd_done      (cmd_done),
    .configured    (configured),
    .force_raw     (force_raw),
    .surface_base  (surface_base),
    .meta_base     (meta_base),
    .cmd_flush     (cmd_flush),
    .cmd_clear     (cmd_clear),
    .intake_stop   (intake_stop),
    .tx_valid      (to_ring_valid),
    .tx_data       (to_ring_data),
    .tx_ready      (to_ring_ready),
    .rx_valid      (at_core_valid),
    .rx_data       (at_core_data),
    .ring_gone     (core_watch),
    .link_up       (core_link_up)
  );

endmodule
