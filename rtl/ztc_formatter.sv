// L2 link: credit counter, stall compare, FIFO read-ahead and output flops.
module ztc_formatter (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         freeze,

  // L2 LINK
  input  logic         l2_credit,
  output logic         l2_valid,
  output logic [34:0]  l2_addr,
  output logic [3:0]   l2_count,
  output logic [255:0] l2_data,

  // SECTOR FIFO
  input  logic         desc_valid,
  input  logic [34:0]  desc_addr,
  input  logic [3:0]   desc_count,
  output logic         desc_pop,
  output logic         rd_en,
  input  logic [255:0] rd_data,
  input  logic         fifo_empty,

  // STATUS
  output logic         stall_next,
  output logic         sector_sent,
  output logic         link_empty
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

  // READ AHEAD
  // A tile is started only once its descriptor is queued, which happens with
  // its last sector, so its sectors are read back to back.
  logic        tile_start;
  logic [3:0]  read_left;
  logic [34:0] read_addr;
  logic [3:0]  read_count;
  logic [34:0] next_addr;
  logic [3:0]  next_count;
  logic        pending;
  logic [34:0] pending_addr;
  logic [3:0]  pending_count;
  logic        read_clk;

  assign tile_start = (read_left == 4'd0) && desc_valid;
  assign desc_pop   = tile_start;
  assign rd_en      = (read_left != 4'd0) || desc_valid;
  assign next_addr  = tile_start ? desc_addr : read_addr;
  assign next_count = tile_start ? desc_count : read_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_left <= 4'd0;
      pending   <= 1'b0;
    end else begin
      pending <= rd_en;
      if (tile_start) begin
        read_left <= desc_count - 4'd1;
      end else if (read_left != 4'd0) begin
        read_left <= read_left - 4'd1;
      end
    end
  end

  ztc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (rd_en && pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr     <= tile_start ? desc_addr + 35'd1 : read_addr + 35'd1;
    read_count    <= next_count;
    pending_addr  <= next_addr;
    pending_count <= next_count;
  end

  // SEND
  // The output flops and the credit counter run on the free clock. A read
  // issued before a frozen cycle stays pending, and the FIFO wrapper holds its
  // data, until the next unfrozen cycle.
  logic send;

  assign send = pending && !freeze;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      l2_addr  <= pending_addr;
      l2_count <= pending_count;
      l2_data  <= rd_data;
    end
  end

  // CREDITS
  logic       credit_q;
  logic [4:0] credit_count;
  logic [4:0] credit_next;

  assign credit_next = credit_count - {4'd0, send} + {4'd0, credit_q};
  assign stall_next  = (credit_next == 5'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q     <= 1'b0;
      credit_count <= 5'd16;
    end else begin
      credit_q     <= l2_credit;
      credit_count <= credit_next;
    end
  end

  // STATUS
  assign sector_sent = l2_valid;
  assign link_empty  = fifo_empty && (read_left == 4'd0) && !pending && !l2_valid;

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      link_send_with_credit: assert (!send || credit_count != 5'd0);
      link_credit_limit: assert (credit_count <= 5'd16);
      link_freeze_matches_count: assert (freeze == (credit_count == 5'd0));
    end
  end

endmodule
