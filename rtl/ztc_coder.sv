// Width class, raw decision, code and sector count of each tile.
module ztc_coder (
  input  logic            core_clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic            freeze,

  // TILE SUMMARY (L + 52)
  input  logic            summary_valid,
  input  logic [3:0]      summary_slot,
  input  logic [11:0]     summary_tile,
  input  logic [34:0]     summary_surface_base,
  input  logic            summary_force_raw,
  input  logic            summary_input_raw,
  input  logic [7:0][2:0] summary_row_class,
  input  logic [31:0]     summary_anchor,
  input  logic [31:0]     summary_dx,
  input  logic [31:0]     summary_dy,

  // CODED TILE (L + 53 until the next summary)
  output logic            coded_valid,     // L + 53 only
  output logic [11:0]     coded_tile,
  output logic [3:0]      coded_code,
  output logic            coded_raw,
  output logic [2:0]      coded_class,
  output logic [3:0]      coded_sectors,
  output logic [3:0]      coded_slot,
  output logic [34:0]     coded_addr,
  output logic [127:0]    coded_header,
  output logic            pack_start,      // L + 55
  output logic            raw_tile
);

  logic pipe_enable;
  logic gated_clk;

  assign pipe_enable = !freeze || !rst_n;

  ztc_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // WIDTH CLASS
  // The row maxima are reduced as a thermometer (some row at or above class k)
  // to keep the eight-way maximum shallow.
  logic [6:1] at_least;
  logic [2:0] tile_class;
  logic       tile_raw;
  logic [3:0] tile_code;
  logic [3:0] tile_sectors;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      at_least[k] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        at_least[k] = at_least[k] | (summary_row_class[r] >= 3'(k));
      end
    end
  end

  always_comb begin
    tile_class = 3'd0;
    for (int k = 1; k <= 5; k++) begin
      if (at_least[k]) begin
        tile_class = 3'(k);
      end
    end
  end

  // CODE AND SECTOR COUNT
  assign tile_raw = summary_input_raw || at_least[6] || summary_force_raw;

  always_comb begin
    tile_code = tile_raw ? 4'd7 : {1'b0, tile_class} + 4'd1;
    case (tile_class)
      3'd0, 3'd1: tile_sectors = 4'd1;
      3'd2:       tile_sectors = 4'd2;
      3'd3:       tile_sectors = 4'd3;
      3'd4:       tile_sectors = 4'd4;
      default:    tile_sectors = 4'd5;
    endcase
    if (tile_raw) begin
      tile_sectors = 4'd8;
    end
  end

  // CODED TILE REGISTERS
  logic        start_delay;
  logic [34:0] coded_base;
  logic        summary_clk;
  logic        addr_clk;

  ztc_clock_gate u_summary_gate (
    .clk       (core_clk),
    .enable    (summary_valid && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (summary_clk)
  );

  ztc_clock_gate u_addr_gate (
    .clk       (core_clk),
    .enable    (coded_valid && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
      start_delay <= 1'b0;
      pack_start  <= 1'b0;
    end else begin
      coded_valid <= summary_valid;
      start_delay <= coded_valid;
      pack_start  <= start_delay;
    end
  end

  always_ff @(posedge summary_clk) begin
    coded_tile    <= summary_tile;
    coded_code    <= tile_code;
    coded_raw     <= tile_raw;
    coded_class   <= tile_class;
    coded_sectors <= tile_sectors;
    coded_slot    <= summary_slot;
    coded_base    <= summary_surface_base;
    coded_header  <= {28'd0, tile_code, summary_dy, summary_dx, summary_anchor};
  end

  // The base and tile are added a cycle after they are taken, so the 35-bit add has a cycle
  // of its own; the packer reads the address at L + 55.
  always_ff @(posedge addr_clk) begin
    coded_addr <= coded_base + {20'd0, coded_tile, 3'd0};
  end

  // One core cycle per raw tile, also when the coded cycle is stretched by a freeze.
  assign raw_tile = coded_valid && coded_raw && !freeze;

endmodule
