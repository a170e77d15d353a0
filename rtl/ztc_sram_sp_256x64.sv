// Single-port 256 x 64-bit wrapper that masks the port with the freeze and holds read data across it.
module ztc_sram_sp_256x64 (
  input  logic         clk,
  input  logic         freeze,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic         ce_in;
  logic         we_in;
  logic [63:0]  rd_out;
  logic         read_pending;    // macro output carries a read this cycle
  logic         hold_valid;      // hold register carries it instead
  logic [63:0]  hold_data;

  // MACRO PORT
  assign ce_in = ce & ~freeze;
  assign we_in = we & ~freeze;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rd_out)
  );

  // READ HOLD
  // The macro output is undefined after a cycle without a read, so data that
  // arrives in a frozen cycle is captured there and served once the freeze ends.
  always_ff @(posedge clk) begin
    read_pending <= ce_in & ~we_in;
    hold_valid   <= freeze & (hold_valid | read_pending);
  end

  always_ff @(posedge clk) begin
    if (freeze && read_pending) begin
      hold_data <= rd_out;
    end
  end

  assign rdata = hold_valid ? hold_data : rd_out;

endmodule
