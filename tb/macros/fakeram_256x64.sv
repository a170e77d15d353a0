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

// Simulation model of the fakeram_256x64 macro: registered read, undefined output after a cycle without a read.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  mem [256];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // TESTBENCH REPORT
  int watch_index;
  logic [7:0] address_before;
  logic [63:0] data_before;

  initial begin
    watch_index = ztc_macro_watch::names.size();
    ztc_macro_watch::names.push_back($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (ztc_macro_watch::listening)
      ztc_macro_watch::reports.push_back('{watch_index, {ce_in, we_in}, ce_in && we_in, addr_in[5:0],
                                          addr_in === address_before, wd_in === data_before});
    address_before = addr_in;
    data_before = wd_in;
  end

endmodule
