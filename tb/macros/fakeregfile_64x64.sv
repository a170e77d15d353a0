`ifndef ZTC_MACRO_WATCH
`define ZTC_MACRO_WATCH
// Port reports from the macro models to a testbench that listens. Each model file carries the package, so
// that a model compiles alone or with the others in any order.
package ztc_macro_watch;

  typedef struct packed {
    int         macro;          // index into names
    logic [1:0] enables;
    logic       write;
    logic [5:0] write_address;
    bit         address_held;   // as at the previous edge
    bit         data_held;
  } report_t;

  bit listening = 1'b0;
  string names[$];
  report_t reports[$];

endpackage
`endif

// Simulation model of the fakeregfile_64x64 macro: registered read, undefined output after a cycle without a read.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // TESTBENCH REPORT
  int watch_index;
  logic [11:0] address_before;
  logic [63:0] data_before;

  initial begin
    watch_index = ztc_macro_watch::names.size();
    ztc_macro_watch::names.push_back($sformatf("%m"));
  end

  always @(posedge wclk) begin
    if (ztc_macro_watch::listening)
      ztc_macro_watch::reports.push_back('{watch_index, {wen_in, ren_in}, wen_in, waddr_in,
                                          {waddr_in, raddr_in} === address_before, wdata_in === data_before});
    address_before = {waddr_in, raddr_in};
    data_before = wdata_in;
  end

endmodule
