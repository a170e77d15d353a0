// Ring-side register file with the queue of messages to the core.
module ztc_ring_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE RING NODE
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,          // value after the access

  // TO THE CORE
  output logic        tx_valid,
  output logic [39:0] tx_data,
  input  logic        tx_ready,

  // FROM THE CORE
  input  logic        rx_valid,
  input  logic [39:0] rx_data,
  input  logic        core_gone       // core reset seen
);

  localparam logic [7:0] ID_VALUE   = 8'h00;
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
  localparam logic [7:0] FETCH      = 8'h0F;    // core asks for the configuration

  localparam logic [31:0] BLOCK_ID  = 32'h5A7C_0100;   // bits 7:0 come from the metal revision
  localparam logic [7:0]  METAL_REVISION = 8'h00;    // follows the metal of u_metal_rev

  // REGISTERS
  logic        control;
  logic [31:0] surface_lo;
  logic [2:0]  surface_hi;
  logic [31:0] meta_lo;
  logic [2:0]  meta_hi;
  logic [1:0]  command;
  logic        dropped;
  logic        core_ready;
  logic        framing;
  logic        idle;
  logic [31:0] tiles;
  logic [31:0] raw_tiles;
  logic [31:0] sectors;
  logic [5:1]  written;               // set by a ring write since ring reset
  logic [6:1]  send;                  // configuration and command to cross

  logic        control_next;
  logic [31:0] surface_lo_next;
  logic [2:0]  surface_hi_next;
  logic [31:0] meta_lo_next;
  logic [2:0]  meta_hi_next;
  logic [1:0]  command_next;
  logic        dropped_next;
  logic        core_ready_next;
  logic        framing_next;
  logic        idle_next;
  logic [31:0] tiles_next;
  logic [31:0] raw_tiles_next;
  logic [31:0] sectors_next;
  logic [5:1]  written_next;
  logic [6:1]  send_next;

  logic [7:0]  rx_index;
  logic [31:0] rx_value;
  logic        ring_write;
  logic [6:1]  grant;
  logic        clear_dropped;
  logic        drop;
  logic        launch;
  logic [7:0]  revision;

  assign rx_index      = rx_data[39:32];
  assign rx_value      = rx_data[31:0];
  assign ring_write    = access && write;
  assign clear_dropped = ring_write && (index == STATUS) && wdata[1];

  // MESSAGE TO THE CORE
  // Configuration registers go first in index order and a command last, so a
  // command never overtakes a write made before it. Each message carries the
  // register's value at launch, so the core gets the last write.
  always_comb begin
    grant = '0;
    for (int i = 1; i <= 5; i++) begin
      if (send[i] && grant == '0) begin
        grant[i] = 1'b1;
      end
    end
    if (send[6] && grant == '0) begin
      grant[6] = 1'b1;
    end
  end

  always_comb begin
    unique case (1'b1)
      grant[1]: tx_data = {CONTROL, 31'd0, control};
      grant[2]: tx_data = {SURFACE_LO, surface_lo};
      grant[3]: tx_data = {SURFACE_HI, 29'd0, surface_hi};
      grant[4]: tx_data = {META_LO, meta_lo};
      grant[5]: tx_data = {META_HI, 29'd0, meta_hi};
      default:  tx_data = {COMMAND, 30'd0, command};
    endcase
  end

  assign tx_valid = (send != '0);
  assign launch   = tx_valid && tx_ready;

  // NEXT STATE
  always_comb begin
    control_next    = control;
    surface_lo_next = surface_lo;
    surface_hi_next = surface_hi;
    meta_lo_next    = meta_lo;
    meta_hi_next    = meta_hi;
    command_next    = command;
    dropped_next    = dropped;
    core_ready_next = core_ready;
    framing_next    = framing;
    idle_next       = idle;
    tiles_next      = tiles;
    raw_tiles_next  = raw_tiles;
    sectors_next    = sectors;
    written_next    = written;
    send_next       = send;

    drop            = 1'b0;

    if (launch) begin
      send_next = send & ~grant;
    end

    // Messages from the core. A configuration copy coming back after a ring
    // reset leaves registers that the ring has written since alone.
    if (rx_valid) begin
      case (rx_index)
        CONTROL:    if (!written[1]) control_next    = rx_value[0];
        SURFACE_LO: if (!written[2]) surface_lo_next = rx_value;
        SURFACE_HI: if (!written[3]) surface_hi_next = rx_value[2:0];
        META_LO:    if (!written[4]) meta_lo_next    = rx_value;
        META_HI:    if (!written[5]) meta_hi_next    = rx_value[2:0];
        COMMAND: begin
          command_next = 2'b00;
          drop         = rx_value[2];
        end
        STATUS: begin
          core_ready_next = rx_value[0];
          framing_next    = rx_value[2];
          idle_next       = rx_value[3];
        end
        TILES:     tiles_next     = rx_value;
        RAW_TILES: raw_tiles_next = rx_value;
        SECTORS:   sectors_next   = rx_value;
        FETCH:     send_next[5:1] = '1;
        default: ;
      endcase
    end

    // Ring writes
    if (ring_write) begin
      case (index)
        CONTROL: begin
          control_next    = wdata[0];
          written_next[1] = 1'b1;
          send_next[1]    = 1'b1;
        end
        SURFACE_LO: begin
          surface_lo_next = wdata;
          written_next[2] = 1'b1;
          send_next[2]    = 1'b1;
        end
        SURFACE_HI: begin
          surface_hi_next = wdata[2:0];
          written_next[3] = 1'b1;
          send_next[3]    = 1'b1;
        end
        META_LO: begin
          meta_lo_next    = wdata;
          written_next[4] = 1'b1;
          send_next[4]    = 1'b1;
        end
        META_HI: begin
          meta_hi_next    = wdata[2:0];
          written_next[5] = 1'b1;
          send_next[5]    = 1'b1;
        end
        COMMAND: begin
          if (command_next != 2'b00) begin
            drop = 1'b1;
          end else if (wdata[1:0] != 2'b00) begin
            command_next = wdata[1:0];
            send_next[6] = 1'b1;
          end
        end
        default: ;
      endcase
    end

    // Core reset: a command not yet acknowledged is lost
    if (core_gone) begin
      core_ready_next = 1'b0;
      send_next[6]    = 1'b0;
      if (command_next != 2'b00) begin
        command_next = 2'b00;
        drop         = 1'b1;
      end
    end

    // A drop in the cycle of a DROPPED clear wins
    dropped_next = (dropped && !clear_dropped) || drop;
  end

  // REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control    <= 1'b0;
      surface_lo <= '0;
      surface_hi <= '0;
      meta_lo    <= '0;
      meta_hi    <= '0;
      command    <= '0;
      dropped    <= 1'b0;
      core_ready <= 1'b0;
      framing    <= 1'b0;
      idle       <= 1'b0;
      tiles      <= '0;
      raw_tiles  <= '0;
      sectors    <= '0;
      written    <= '0;
      send       <= '0;
    end else begin
      control    <= control_next;
      surface_lo <= surface_lo_next;
      surface_hi <= surface_hi_next;
      meta_lo    <= meta_lo_next;
      meta_hi    <= meta_hi_next;
      command    <= command_next;
      dropped    <= dropped_next;
      core_ready <= core_ready_next;
      framing    <= framing_next;
      idle       <= idle_next;
      tiles      <= tiles_next;
      raw_tiles  <= raw_tiles_next;
      sectors    <= sectors_next;
      written    <= written_next;
      send       <= send_next;
    end
  end

  // METAL REVISION
  ztc_metal_rev #(.REVISION(METAL_REVISION)) u_metal_rev (
    .revision (revision)
  );

  // READ BACK
  always_comb begin
    case (index)
      ID_VALUE:   rdata = {BLOCK_ID[31:8], revision};
      CONTROL:    rdata = {31'd0, control_next};
      SURFACE_LO: rdata = surface_lo_next;
      SURFACE_HI: rdata = {29'd0, surface_hi_next};
      META_LO:    rdata = meta_lo_next;
      META_HI:    rdata = {29'd0, meta_hi_next};
      COMMAND:    rdata = {30'd0, command_next};
      STATUS:     rdata = {28'd0, idle_next, framing_next, dropped_next, core_ready_next};
      TILES:      rdata = tiles_next;
      RAW_TILES:  rdata = raw_tiles_next;
      SECTORS:    rdata = sectors_next;
      default:    rdata = '0;
    endcase
  end

endmodule
