`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int MAX_FLOPS = 8192;
  localparam int EXTRA_BITS = 96;               // pattern bits checked past the longest chain
  localparam real HALF_PERIOD = 5.0;            // 100 MHz shift on both clocks
  localparam real RING_OFFSET = 2.5;            // ring edges fall between core edges
  localparam int ERROR_PRINTS = 20;

  // PORTS
  // Functional inputs stay unknown: in shift nothing may depend on them.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic rop_valid = 1'b0;
  logic [2:0] rop_row = 'x;
  logic [11:0] rop_tile = 'x;
  logic [255:0] rop_data = 'x;
  wire rop_ready;
  wire l2_valid;
  wire [34:0] l2_addr;
  wire [3:0] l2_count;
  wire [255:0] l2_data;
  logic l2_credit = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = 'x;
  wire [16:0] scan_out;

  ztc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rop_valid      (rop_valid),
    .rop_row        (rop_row),
    .rop_tile       (rop_tile),
    .rop_data       (rop_data),
    .rop_ready      (rop_ready),
    .l2_valid       (l2_valid),
    .l2_addr        (l2_addr),
    .l2_count       (l2_count),
    .l2_data        (l2_data),
    .l2_credit      (l2_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  logic [31:0] table_words [CHAINS];
  int flops [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  // PATTERN
  // Bit k of a chain enters before shift edge k and leaves after edge k + flops - 1.
  bit pattern [CHAINS][MAX_FLOPS + EXTRA_BITS + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  int errors = 0;

  function automatic void compare(int chain, int edge_count);
    int bit_index = edge_count - flops[chain];
    logic expected;
    if (bit_index < 0) return;
    expected = pattern[chain][bit_index] ^ inverted[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      wrong[chain]++;
      errors++;
      if (errors <= ERROR_PRINTS) begin
        $display("chain %0d: bit %0d left as %b after %0d edges, expected %b",
                 chain, bit_index, scan_out[chain], edge_count, expected);
      end
    end
  endfunction

  // CLOCKS
  always #(HALF_PERIOD) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(HALF_PERIOD) ring_clk = !ring_clk;
  end

  // SHIFT
  // Inputs change and outputs are read on falling edges, half a period
  // away from the shifting edge.
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    wait (cycles > 0);
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < RING_CHAIN; chain++) begin
        compare(chain, edge_count);
        scan_in[chain] = pattern[chain][edge_count];
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (cycles > 0);
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge ring_clk);
      compare(RING_CHAIN, edge_count);
      scan_in[RING_CHAIN] = pattern[RING_CHAIN][edge_count];
    end
    ring_done = 1'b1;
  end

  // SEQUENCE
  string chain_file = "chains.hex";
  int seed = 1;
  int longest = 0;
  int total = 0;

  initial begin
    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("seed=%d", seed));
    table_words = '{default: 'x};
    $readmemh(chain_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][30:0] == 0
          || table_words[chain][30:0] > MAX_FLOPS) begin
        $display("scan shift check: FAIL (no usable length for chain %0d in %s)", chain, chain_file);
        $fatal(1);
      end
      flops[chain] = table_words[chain][30:0];
      inverted[chain] = table_words[chain][31];
      longest = flops[chain] > longest ? flops[chain] : longest;
      total += flops[chain];
    end

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index <= MAX_FLOPS + EXTRA_BITS; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end
    cycles = longest + EXTRA_BITS;

    wait (core_done && ring_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits out, %0d wrong", chain, flops[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], wrong[chain]);
      if (checked[chain] != cycles - flops[chain] + 1) begin
        $display("chain %0d: %0d bits checked, expected %0d", chain, checked[chain], cycles - flops[chain] + 1);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan shift check: PASS (%0d chains, %0d flops, %0d shift cycles)", CHAINS, total, cycles);
      $finish;
    end
    $display("scan shift check: FAIL (%0d errors)", errors);
    $fatal(1);
  end

endmodule
