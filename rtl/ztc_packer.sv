// Packs header and residual rows, or the raw rows, into 32-byte sectors.
module ztc_packer (
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 freeze,

  // CODED TILE
  input  logic                 pack_start,        // L + 55
  input  logic                 coded_raw,
  input  logic [2:0]           coded_class,
  input  logic [3:0]           coded_sectors,
  input  logic [3:0]           coded_slot,
  input  logic [34:0]          coded_addr,
  input  logic [127:0]         coded_header,

  // BANK READ PORTS
  output logic [1:0]           raw_re,
  output logic [5:0]           raw_raddr,
  input  logic [1:0][255:0]    raw_rdata,
  output logic [1:0]           res_re,
  output logic [1:0][5:0]      res_raddr,
  input  logic [1:0][255:0]    res_rdata,

  // SECTOR FIFO
  output logic                 sector_we,
  output logic [255:0]         sector_data,
  output logic                 desc_we,
  output logic [34:0]          desc_addr,
  output logic [3:0]           desc_count,
  output logic                 tile_done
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

  // READ STAGE (row r read at L + 56 + r)
  logic         read_active;
  logic [2:0]   read_row;
  logic         read_raw;
  logic [2:0]   read_class;
  logic [3:0]   read_sectors;
  logic [3:0]   read_slot;
  logic [34:0]  read_addr;
  logic [127:0] read_header;
  logic         read_clk;

  ztc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (pack_start && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row    <= 3'd0;
    end else if (pack_start) begin
      read_active <= 1'b1;
      read_row    <= 3'd0;
    end else if (read_active) begin
      read_active <= (read_row != 3'd7);
      read_row    <= read_row + 3'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    read_raw     <= coded_raw;
    read_class   <= coded_class;
    read_sectors <= coded_sectors;
    read_slot    <= coded_slot;
    read_addr    <= coded_addr;
    read_header  <= coded_header;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      raw_re[b]    = read_active && read_raw && (read_slot[0] == 1'(b));
      res_re[b]    = read_active && !read_raw && (read_row[0] == 1'(b));
      res_raddr[b] = {read_slot, read_row[2:1]};
    end
    raw_raddr = {read_slot[3:1], read_row};
  end

  // DATA STAGE (read data at L + 57 + r)
  // The raw row register sits halfway along the west-to-east raw bus. The
  // residual row takes the same extra cycle, so both kinds are packed at
  // L + 58 + r and the FIFO sees one fixed window per tile.
  logic         data_valid;
  logic [2:0]   data_row;
  logic         data_raw;
  logic         data_bank;
  logic [255:0] raw_row;
  logic [127:0] res_row;
  logic         raw_row_clk;
  logic         res_row_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_row  <= read_row;
    data_raw  <= read_raw;
    data_bank <= read_slot[0];
  end

  ztc_clock_gate u_raw_row_gate (
    .clk       (core_clk),
    .enable    (data_valid && data_raw && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (raw_row_clk)
  );

  ztc_clock_gate u_res_row_gate (
    .clk       (core_clk),
    .enable    (data_valid && !data_raw && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (res_row_clk)
  );

  always_ff @(posedge raw_row_clk) begin
    raw_row <= raw_rdata[data_bank];
  end

  always_ff @(posedge res_row_clk) begin
    res_row <= res_rdata[data_row[0]][127:0];
  end

  // Tile parameters move to the pack stage with row 0, because the next tile
  // reloads the read stage while this one is still being packed.
  logic         pack_valid;
  logic [2:0]   pack_row;
  logic         pack_raw;
  logic [2:0]   pack_class;
  logic [3:0]   pack_sectors;
  logic [34:0]  pack_addr;
  logic [127:0] pack_header;
  logic         pack_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pack_row <= data_row;
  end

  ztc_clock_gate u_pack_gate (
    .clk       (core_clk),
    .enable    (data_valid && (data_row == 3'd0) && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_raw     <= read_raw;
    pack_class   <= read_class;
    pack_sectors <= read_sectors;
    pack_addr    <= read_addr;
    pack_header  <= read_header;
  end

  // PACK STAGE (L + 58 + r)
  // Fill levels and row lengths are multiples of 16 bits, so the accumulator
  // shifts in steps of 16.
  logic [127:0] packed_row;
  logic [3:0]   row_step;
  logic [255:0] acc;
  logic [3:0]   fill;
  logic [255:0] acc_in;
  logic [3:0]   fill_in;
  logic [383:0] merged;
  logic [4:0]   fill_sum;
  logic         full;

  always_comb begin
    packed_row = '0;
    row_step   = 4'd0;
    case (pack_class)
      3'd1: begin
        for (int c = 0; c < 8; c++) packed_row[2*c +: 2] = res_row[16*c +: 2];
        row_step = 4'd1;
      end
      3'd2: begin
        for (int c = 0; c < 8; c++) packed_row[4*c +: 4] = res_row[16*c +: 4];
        row_step = 4'd2;
      end
      3'd3: begin
        for (int c = 0; c < 8; c++) packed_row[8*c +: 8] = res_row[16*c +: 8];
        row_step = 4'd4;
      end
      3'd4: begin
        for (int c = 0; c < 8; c++) packed_row[12*c +: 12] = res_row[16*c +: 12];
        row_step = 4'd6;
      end
      3'd5: begin
        packed_row = res_row;
        row_step   = 4'd8;
      end
      default: begin
        packed_row = '0;
        row_step   = 4'd0;
      end
    endcase
  end

  always_comb begin
    if (pack_row == 3'd0) begin
      acc_in  = {128'd0, pack_header};
      fill_in = 4'd8;
    end else begin
      acc_in  = acc;
      fill_in = fill;
    end
    merged   = {128'd0, acc_in} | ({256'd0, packed_row} << {fill_in, 4'd0});
    fill_sum = {1'b0, fill_in} + {1'b0, row_step};
    full     = fill_sum[4];
  end

  // Row 7 always closes the tile. Its remainder is empty for every width, so the
  // accumulator needs no clearing between tiles.
  logic       sector_valid;
  logic       sector_last;
  logic [3:0] sector_index;
  logic       sector_clk;
  logic       desc_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
      sector_last  <= 1'b0;
    end else begin
      sector_valid <= pack_valid && (pack_raw || full || pack_row == 3'd7);
      sector_last  <= pack_valid && pack_row == 3'd7;
    end
  end

  ztc_clock_gate u_sector_gate (
    .clk       (core_clk),
    .enable    (pack_valid && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  ztc_clock_gate u_desc_gate (
    .clk       (core_clk),
    .enable    (pack_valid && (pack_row == 3'd7) && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge sector_clk) begin
    sector_data <= pack_raw ? raw_row : merged[255:0];
    acc         <= full ? {128'd0, merged[383:256]} : merged[255:0];
    fill        <= fill_sum[3:0];
  end

  always_ff @(posedge desc_clk) begin
    desc_addr  <= pack_addr;
    desc_count <= pack_sectors;
  end

  assign sector_we = sector_valid;
  assign desc_we   = sector_valid && sector_last;
  assign tile_done = desc_we;

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sector_index <= 4'd0;
    end else if (sector_we) begin
      sector_index <= desc_we ? 4'd0 : sector_index + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      packer_slot_free: assert (!(pack_start && read_active && read_row != 3'd7));
      packer_sector_count: assert (!desc_we || sector_index + 4'd1 == desc_count);
    end
  end

endmodule
