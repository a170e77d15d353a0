// Metadata SRAM: per-tile code update, clear and flush sequencing.
module ztc_metadata (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         freeze,

  // CODE UPDATE (coded tile at L + 53)
  input  logic         coded_valid,
  input  logic [11:0]  coded_tile,
  input  logic [3:0]   coded_code,

  // COMMANDS
  input  logic         cmd_flush,
  input  logic         cmd_clear,
  input  logic [34:0]  meta_base,
  output logic         cmd_done,

  // PIPELINE STATE
  input  logic         launch,
  input  logic         input_waiting,
  input  logic         tile_done,
  input  logic         link_empty,
  output logic         idle,

  // METADATA SECTORS TO THE FIFO
  output logic         meta_we,
  output logic [255:0] meta_data,
  output logic [34:0]  meta_addr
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

  // TILES IN FLIGHT
  // Nine tiles at most, from launch to the push of the last sector.
  logic [3:0] in_flight;
  logic       drained;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, launch} - {3'd0, tile_done};
    end
  end

  assign drained = !input_waiting && !launch && (in_flight == 4'd0) && link_empty;

  // COMMAND SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    FLUSH,
    FLUSH_DRAIN,
    CLEAR,
    DONE,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic [8:0] word_index;
  logic       seq_read;
  logic       seq_write;
  logic       read_pending;
  logic [1:0] read_quarter;
  logic       sector_ready;
  logic [34:0] sector_addr;

  assign seq_read  = (state == FLUSH) && !word_index[8];
  assign seq_write = (state == CLEAR) && !word_index[8];

  // The drain check waits four active cycles after the command rises, so that
  // a last row accepted at the port in that cycle has reached the staging and
  // shows as input_waiting.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 2'd0;
      word_index   <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_flush || cmd_clear) begin
            state        <= SETTLE;
            settle_count <= 2'd3;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          word_index <= 9'd0;
          if (drained) begin
            state <= cmd_flush ? FLUSH : CLEAR;
          end
        end
        FLUSH: begin
          if (!word_index[8]) begin
            word_index <= word_index + 9'd1;
          end else if (!read_pending && !sector_ready) begin
            state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          word_index <= 9'd0;
          if (link_empty) begin
            state <= cmd_clear ? CLEAR : DONE;
          end
        end
        CLEAR: begin
          word_index <= word_index + 9'd1;
          if (word_index == 9'd255) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= RELEASE;
        end
        default: begin
          if (!cmd_flush && !cmd_clear) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // One core cycle, also when the done cycle is stretched by a freeze.
  assign cmd_done = (state == DONE) && !freeze;

  // IDLE
  // On the free clock, so that a freeze after the last sector does not hide
  // the empty link.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (state == IDLE) && drained;
    end
  end

  // FLUSH SECTORS
  // Word 4i + q of the flush lands in bits 64q + 63:64q of sector i.
  logic [63:0] ram_rdata;
  logic [3:0]  quarter_clk;
  logic        sector_addr_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      sector_ready <= 1'b0;
    end else begin
      read_pending <= seq_read;
      sector_ready <= read_pending && (read_quarter == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (seq_read) begin
      read_quarter <= word_index[1:0];
    end
  end

  // One constant slice per quarter, because a variable part-select reads differently in some tools.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    ztc_clock_gate u_quarter_gate (
      .clk       (core_clk),
      .enable    (read_pending && (read_quarter == 2'(quarter)) && pipe_enable),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk[quarter])
    );

    always_ff @(posedge quarter_clk[quarter]) begin
      meta_data[64*quarter +: 64] <= ram_rdata;
    end
  end

  ztc_clock_gate u_sector_addr_gate (
    .clk       (core_clk),
    .enable    (((state == DRAIN) || sector_ready) && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (sector_addr_clk)
  );

  always_ff @(posedge sector_addr_clk) begin
    sector_addr <= (state == DRAIN) ? meta_base : sector_addr + 35'd1;
  end

  assign meta_we   = sector_ready;
  assign meta_addr = sector_addr;

  // CODE UPDATE
  // Read at L + 53, merge at L + 54, write at L + 55, all inside one slot, so
  // consecutive tiles of one word update it in launch order.
  logic        update_merge;
  logic        update_write;
  logic [7:0]  update_word;
  logic [3:0]  update_nibble;
  logic [3:0]  update_code;
  logic [63:0] update_data;
  logic        update_clk;
  logic        merge_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_merge <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_merge <= coded_valid;
      update_write <= update_merge;
    end
  end

  ztc_clock_gate u_update_gate (
    .clk       (core_clk),
    .enable    (coded_valid && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  ztc_clock_gate u_merge_gate (
    .clk       (core_clk),
    .enable    (update_merge && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge update_clk) begin
    update_word   <= coded_tile[11:4];
    update_nibble <= coded_tile[3:0];
    update_code   <= coded_code;
  end

  always_ff @(posedge merge_clk) begin
    for (int m = 0; m < 16; m++) begin
      update_data[4*m +: 4] <= (update_nibble == 4'(m)) ? update_code : ram_rdata[4*m +: 4];
    end
  end

  // SRAM PORT
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  always_comb begin
    ram_ce    = coded_valid || update_write || seq_read || seq_write;
    ram_we    = update_write || seq_write;
    ram_addr  = word_index[7:0];
    ram_wdata = 64'd0;
    if (coded_valid) begin
      ram_addr = coded_tile[11:4];
    end else if (update_write) begin
      ram_addr  = update_word;
      ram_wdata = update_data;
    end
  end

  ztc_sram_sp_256x64 u_meta_ram (
    .clk    (core_clk),
    .freeze (freeze),
    .ce     (ram_ce),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      meta_update_alone: assert ($countones({coded_valid, update_write, seq_read, seq_write}) <= 1);
      meta_in_flight_range: assert (!(tile_done && in_flight == 4'd0 && !launch));
      meta_in_flight_limit: assert (!(launch && in_flight == 4'd15));
    end
  end

endmodule
