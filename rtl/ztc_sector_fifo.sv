// Sector FIFO on four two-port macros, with a descriptor FIFO in flops.
module ztc_sector_fifo #(
  parameter int DESC_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         freeze,

  // TILE SECTORS FROM THE PACKER
  input  logic         tile_we,
  input  logic [255:0] tile_data,
  input  logic         tile_desc_we,
  input  logic [34:0]  tile_desc_addr,
  input  logic [3:0]   tile_desc_count,

  // METADATA SECTORS (one descriptor of count 1 each)
  input  logic         meta_we,
  input  logic [255:0] meta_data,
  input  logic [34:0]  meta_addr,

  // READ SIDE
  input  logic         rd_en,
  output logic [255:0] rd_data,           // next active cycle, held across a freeze
  input  logic         desc_pop,
  output logic         desc_valid,
  output logic [34:0]  desc_addr,
  output logic [3:0]   desc_count,
  output logic         empty
);

  localparam int DESC_BITS = $clog2(DESC_DEPTH);

  logic pipe_enable;
  logic gated_clk;

  assign pipe_enable = !freeze || !rst_n;

  ztc_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SECTOR STORE
  logic         write_en;
  logic [255:0] write_data;
  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [6:0]   level;

  assign write_en   = tile_we || meta_we;
  assign write_data = meta_we ? meta_data : tile_data;
  assign level      = write_ptr - read_ptr;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_ptr <= 7'd0;
      read_ptr  <= 7'd0;
    end else begin
      if (write_en) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (rd_en) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  ztc_sram_2p_64x64 u_fifo_ram0 (
    .clk    (core_clk),
    .freeze (freeze),
    .wen    (write_en),
    .waddr  (write_ptr[5:0]),
    .wdata  (write_data[63:0]),
    .ren    (rd_en),
    .raddr  (read_ptr[5:0]),
    .rdata  (rd_data[63:0])
  );

  ztc_sram_2p_64x64 u_fifo_ram1 (
    .clk    (core_clk),
    .freeze (freeze),
    .wen    (write_en),
    .waddr  (write_ptr[5:0]),
    .wdata  (write_data[127:64]),
    .ren    (rd_en),
    .raddr  (read_ptr[5:0]),
    .rdata  (rd_data[127:64])
  );

  ztc_sram_2p_64x64 u_fifo_ram2 (
    .clk    (core_clk),
    .freeze (freeze),
    .wen    (write_en),
    .waddr  (write_ptr[5:0]),
    .wdata  (write_data[191:128]),
    .ren    (rd_en),
    .raddr  (read_ptr[5:0]),
    .rdata  (rd_data[191:128])
  );

  ztc_sram_2p_64x64 u_fifo_ram3 (
    .clk    (core_clk),
    .freeze (freeze),
    .wen    (write_en),
    .waddr  (write_ptr[5:0]),
    .wdata  (write_data[255:192]),
    .ren    (rd_en),
    .raddr  (read_ptr[5:0]),
    .rdata  (rd_data[255:192])
  );

  // DESCRIPTORS
  // A descriptor is pushed with its tile's last sector and popped by the
  // formatter in the next active cycle unless the previous tile is still being
  // read, which takes at most eight cycles. One tile completes per slot at
  // most, so no more than one descriptor waits; four entries leave margin.
  logic                 desc_push;
  logic [38:0]          desc_entry;
  logic [38:0]          desc_mem [DESC_DEPTH];
  logic [DESC_BITS:0]   desc_write_ptr;
  logic [DESC_BITS:0]   desc_read_ptr;
  logic [DESC_BITS:0]   desc_level;
  logic [DESC_DEPTH-1:0] desc_clk;
  logic [38:0]          desc_out [DESC_DEPTH];

  assign desc_push  = tile_desc_we || meta_we;
  assign desc_entry = meta_we ? {meta_addr, 4'd1} : {tile_desc_addr, tile_desc_count};
  assign desc_level = desc_write_ptr - desc_read_ptr;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_write_ptr <= '0;
      desc_read_ptr  <= '0;
    end else begin
      if (desc_push) begin
        desc_write_ptr <= desc_write_ptr + 1'b1;
      end
      if (desc_pop) begin
        desc_read_ptr <= desc_read_ptr + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc_entry
    ztc_clock_gate u_desc_gate (
      .clk       (core_clk),
      .enable    (desc_push && (desc_write_ptr[DESC_BITS-1:0] == DESC_BITS'(i)) && pipe_enable),
      .scan_en   (scan_en),
      .gated_clk (desc_clk[i])
    );

    always_ff @(posedge desc_clk[i]) begin
      desc_mem[i] <= desc_entry;
    end
  end

  // The read takes a copy of the whole array, so that tools keep the entries as registers and do not
  // take them for one memory with a write clock per entry.
  assign desc_out   = desc_mem;
  assign desc_valid = (desc_level != '0);
  assign {desc_addr, desc_count} = desc_out[desc_read_ptr[DESC_BITS-1:0]];
  assign empty = (level == 7'd0) && !desc_valid;

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      fifo_single_writer: assert (!(tile_we && meta_we));
      fifo_no_overflow: assert (!write_en || level < 7'd64);
      fifo_no_underflow: assert (!rd_en || level != 7'd0);
      desc_no_overflow: assert (!desc_push || desc_level < (DESC_BITS + 1)'(DESC_DEPTH));
      desc_no_underflow: assert (!desc_pop || desc_valid);
    end
  end

endmodule
