// Core copy of the configuration, command levels, counters and the queue of messages to the ring.
module ztc_core_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        freeze,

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
  output logic        intake_stop,

  // TO THE RING
  output logic        tx_valid,
  output logic [39:0] tx_data,
  input  logic        tx_ready,

  // FROM THE RING
  input  logic        rx_valid,
  input  logic [39:0] rx_data,
  input  logic        ring_gone,      // ring reset seen
  input  logic        link_up
);

  localparam logic [7:0] CONTROL    = 8'h01;
  localparam logic [7:0] SURFACE_LO = 8'h02;
  localparam logic [7:0] SURFACE_HI = 8'h03;
  localparam logic [7:0] META_LO    = 8'h04;
  localparam logic [7:0] META_HI    = 8'h05;
  localparam logic [7:0] COMMAND    = 8'h06;
  localparam logic [7:0] STATUS     = 8'h07;
  localparam logic [7:0] TILES      = 8'h08;
  localparam logic [7:0] RAW_TILES  = 8'h09;
  localparam logic [7:0] SECTORS    = 8'h0A;
  localparam logic [7:0] FETCH      = 8'h0F;

  logic [5:1]  have;                  // registers received since core reset
  logic [5:1]  push;                  // registers to copy back to the ring
  logic        fetch;
  logic        ack_done;
  logic        ack_lost;              // the running command came from a ring side since reset
  logic        ack_reject;
  logic [1:0]  snapshot;              // round-robin pointer
  logic        framing;
  logic [31:0] tiles;
  logic [31:0] raw_tiles;
  logic [31:0] sectors;

  logic [7:0]  rx_index;
  logic [31:0] rx_value;
  logic        command_in;
  logic        launch_message;
  logic [3:0]  status_bits;
  logic [5:1]  grant;
  logic        grant_ack;
  logic        grant_fetch;
  logic        grant_status;

  assign rx_index   = rx_data[39:32];
  assign rx_value   = rx_data[31:0];
  assign command_in = rx_valid && (rx_index == COMMAND);

  assign configured  = (have == 5'b11111);
  assign intake_stop = cmd_flush || cmd_clear;

  // CONFIGURATION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      have         <= '0;
      force_raw    <= 1'b0;
      surface_base <= '0;
      meta_base    <= '0;
    end else if (rx_valid) begin
      case (rx_index)
        CONTROL: begin
          force_raw <= rx_value[0];
          have[1]   <= 1'b1;
        end
        SURFACE_LO: begin
          surface_base[31:0] <= rx_value;
          have[2]            <= 1'b1;
        end
        SURFACE_HI: begin
          surface_base[34:32] <= rx_value[2:0];
          have[3]             <= 1'b1;
        end
        META_LO: begin
          meta_base[31:0] <= rx_value;
          have[4]         <= 1'b1;
        end
        META_HI: begin
          meta_base[34:32] <= rx_value[2:0];
          have[5]          <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // COMMANDS
  // A command that arrives while one runs can only come from a ring side that
  // lost its pending bits in a reset, so it is refused and reported as dropped.
  // The acknowledge of a command that runs through a ring reset is never sent,
  // because the ring side would take it for a command written after the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_flush  <= 1'b0;
      cmd_clear  <= 1'b0;
      ack_done   <= 1'b0;
      ack_reject <= 1'b0;
      ack_lost   <= 1'b0;
    end else begin
      if (cmd_done) begin
        cmd_flush <= 1'b0;
        cmd_clear <= 1'b0;
      end else if (command_in && !intake_stop) begin
        cmd_flush <= rx_value[0];
        cmd_clear <= rx_value[1];
      end

      if (cmd_done) begin
        ack_lost <= 1'b0;
      end else if (ring_gone && intake_stop) begin
        ack_lost <= 1'b1;
      end

      if (ring_gone) begin
        ack_done <= 1'b0;
      end else if (cmd_done && !ack_lost) begin
        ack_done <= 1'b1;
      end else if (launch_message && grant_ack && ack_done) begin
        ack_done <= 1'b0;
      end

      if (ring_gone) begin
        ack_reject <= 1'b0;
      end else if (command_in && intake_stop) begin
        ack_reject <= 1'b1;
      end else if (launch_message && grant_ack && !ack_done) begin
        ack_reject <= 1'b0;
      end
    end
  end

  // COUNTERS AND STATUS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      framing   <= 1'b0;
      tiles     <= '0;
      raw_tiles <= '0;
      sectors   <= '0;
    end else begin
      if (framing_error && !freeze) begin
        framing <= 1'b1;
      end
      if (launch && !freeze) begin
        tiles <= tiles + 32'd1;
      end
      if (raw_tile && !freeze) begin
        raw_tiles <= raw_tiles + 32'd1;
      end
      if (sector_sent) begin
        sectors <= sectors + 32'd1;
      end
    end
  end

  assign status_bits = {idle && !intake_stop, framing, 1'b0, configured};

  // MESSAGE TO THE RING
  // Acknowledges first, then the configuration copy, then a fetch request, and
  // the status snapshots round-robin whenever nothing else waits.
  assign grant_ack    = ack_done || ack_reject;
  assign grant_fetch  = !grant_ack && (push == '0) && fetch;
  assign grant_status = !grant_ack && (push == '0) && !fetch;

  always_comb begin
    grant = '0;
    if (!grant_ack) begin
      for (int i = 1; i <= 5; i++) begin
        if (push[i] && grant == '0) begin
          grant[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (grant_ack) begin
      tx_data = {COMMAND, 29'd0, !ack_done, 2'b00};
    end else if (grant[1]) begin
      tx_data = {CONTROL, 31'd0, force_raw};
    end else if (grant[2]) begin
      tx_data = {SURFACE_LO, surface_base[31:0]};
    end else if (grant[3]) begin
      tx_data = {SURFACE_HI, 29'd0, surface_base[34:32]};
    end else if (grant[4]) begin
      tx_data = {META_LO, meta_base[31:0]};
    end else if (grant[5]) begin
      tx_data = {META_HI, 29'd0, meta_base[34:32]};
    end else if (grant_fetch) begin
      tx_data = {FETCH, 32'd0};
    end else begin
      case (snapshot)
        2'd0:    tx_data = {STATUS, 28'd0, status_bits};
        2'd1:    tx_data = {TILES, tiles};
        2'd2:    tx_data = {RAW_TILES, raw_tiles};
        default: tx_data = {SECTORS, sectors};
      endcase
    end
  end

  assign tx_valid       = 1'b1;
  assign launch_message = tx_ready;

  // After either side leaves reset, a configured core copies its configuration
  // back to the ring, and one without a configuration asks for it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push     <= '0;
      fetch    <= 1'b0;
      snapshot <= '0;
    end else begin
      if (ring_gone) begin
        push  <= '0;
        fetch <= 1'b0;
      end else if (link_up) begin
        push  <= configured ? 5'b11111 : 5'b00000;
        fetch <= !configured;
      end else if (launch_message) begin
        push <= push & ~grant;
        if (grant_fetch) begin
          fetch <= 1'b0;
        end
      end
      if (launch_message && grant_status) begin
        snapshot <= snapshot + 2'd1;
      end
    end
  end

endmodule
