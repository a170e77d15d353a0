// Two-port 64 x 64-bit wrapper that masks both ports with the freeze and holds read data across it.
module ztc_sram_2p_64x64 (
  input  logic        clk,
  input  logic        freeze,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_in;
  logic        ren_in;
  logic [63:0] rdata_out;
  logic        read_pending;    // macro output carries a read this cycle
  logic        hold_valid;      // hold register carries it instead
  logic [63:0] hold_data;

  // MACRO PORTS
  assign wen_in = wen & ~freeze;
  assign ren_in = ren & ~freeze;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr),
    .rdata_out (rdata_out)
  );

  // READ HOLD
  // The macro output is undefined after a cycle without a read, so data that
  // arrives in a frozen cycle is captured there and served once the freeze ends.
  always_ff @(posedge clk) begin
    read_pending <= ren_in;
    hold_valid   <= freeze & (hold_valid | read_pending);
  end

  always_ff @(posedge clk) begin
    if (freeze && read_pending) begin
      hold_data <= rdata_out;
    end
  end

  assign rdata = hold_valid ? hold_data : rdata_out;

endmodule
