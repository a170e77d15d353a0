// Register ring node: serves requests for this block and passes the others on, two ring cycles later.
module ztc_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        regs_rst_n,     // the register file's, as the crossings take it

  // RING
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CROSSINGS
  output logic        tx_valid,
  output logic [39:0] tx_data,
  input  logic        tx_ready,
  input  logic        rx_valid,
  input  logic [39:0] rx_data,
  input  logic        core_gone
);

  logic        in_valid;
  logic [47:0] in_data;
  logic [1:0]  kind;
  logic [5:0]  hop;
  logic [7:0]  index;
  logic [31:0] data;
  logic        for_us;
  logic [31:0] rdata;
  logic [47:0] out_data_next;

  // INPUT EDGE
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // DECODE
  assign kind   = in_data[47:46];
  assign hop    = in_data[45:40];
  assign index  = in_data[39:32];
  assign data   = in_data[31:0];
  assign for_us = in_valid && !kind[1] && (hop == 6'd0);

  ztc_ring_regs u_regs (
    .clk       (ring_clk),
    .rst_n     (regs_rst_n),
    .access    (for_us),
    .write     (kind == 2'd0),
    .index     (index),
    .wdata     (data),
    .rdata     (rdata),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .tx_ready  (tx_ready),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .core_gone (core_gone)
  );

  // RESPONSE OR FORWARD
  always_comb begin
    if (kind[1]) begin
      out_data_next = in_data;
    end else if (hop == 6'd0) begin
      out_data_next = {1'b1, kind[0], 6'd0, index, rdata};
    end else begin
      out_data_next = {kind, hop - 6'd1, index, data};
    end
  end

  // OUTPUT EDGE
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_data_next;
  end

endmodule
