`timescale 1ns / 1ps

module reset_xcheck_tb;

  // TIMING
  localparam real CORE_HALF = 0.5;
  localparam real RING_HALF = 5.0;
  localparam real RING_OFFSET = 0.3;            // keeps ring edges away from core edges
  localparam int RESET_RING_CYCLES = 6;         // ring edges in reset, about 55 core cycles
  localparam int QUIET_RING_CYCLES = 4;
  localparam int RESPONSE_RING_CYCLES = 8;
  localparam int READY_CORE_CYCLES = 2000;
  localparam int DRAIN_CORE_CYCLES = 400;
  localparam int ERROR_PRINTS = 20;

  // ID of release 1.3's layout; +id=HEX names another metal revision's
  logic [31:0] id_value = 32'h5A7C_0100;
  localparam logic [11:0] TILE_INDEX = 12'd5;

  // PORTS
  // Valid and credit inputs are 0 from the start. Data and scan inputs stay
  // unknown whenever they are not sampled, so nothing may depend on them.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
  logic scan_en = 1'b0;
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

  // CLOCKS
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("%t: %s", $realtime, message);
    end
  endfunction

  // OUTPUT WATCH
  // Outputs are sampled on the falling edge, half a cycle after they change.
  // The watch starts two ring cycles into the reset, once both resets have
  // acted, and runs to the end.
  bit core_held = 1'b0;
  bit ring_held = 1'b0;

  always @(negedge core_clk) begin
    if (core_held) begin
      if ($isunknown(rop_ready)) fail("rop_ready is unknown");
      if ($isunknown(l2_valid)) fail("l2_valid is unknown");
      if (!core_rst_n && rop_ready !== 1'b0) fail("rop_ready is not low in core reset");
      if (!core_rst_n && l2_valid !== 1'b0) fail("l2_valid is not low in core reset");
      if (l2_valid === 1'b1 && $isunknown({l2_addr, l2_count, l2_data})) fail("a beat carries unknown bits");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_held) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid is not low in ring reset");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("a ring message carries unknown bits");
    end
  end

  // TEST TILE
  // The first record of the workload vectors: its rows and the sectors expected
  // for it under the reset configuration.
  logic [255:0] vectors [17 * 1024];
  string cases = "tests/cases/workload.hex";
  int sectors_expected;
  int beats = 0;

  always @(negedge core_clk) begin
    if (l2_valid === 1'b1) begin
      if (beats >= sectors_expected) begin
        fail($sformatf("beat %0d is past the tile's %0d sectors", beats, sectors_expected));
      end else begin
        if (l2_count !== 4'(sectors_expected)) fail($sformatf("beat %0d has count %0d", beats, l2_count));
        if (l2_data !== vectors[9 + beats]) fail($sformatf("beat %0d differs from its sector", beats));
      end
      beats++;
    end
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    fail("the sequence did not finish");
    $display("reset X check: FAIL (%0d errors)", errors);
    $fatal(1);
  end

  // SEQUENCE
  logic [47:0] response;
  bit responded;
  int waited;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("id=%h", id_value));
    $readmemh(cases, vectors);
    if ($isunknown(vectors[0][7:0])) begin
      $display("reset X check: FAIL (no test tile in %s)", cases);
      $fatal(1);
    end
    sectors_expected = vectors[0][7:4];

    // Both resets from time 0, so every flop starts unknown
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    core_held = 1'b1;
    ring_held = 1'b1;
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);

    // Release on falling edges, the core first
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // One read of ID after the ring master's quiet window
    repeat (QUIET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd1, 6'd0, 8'h00, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    responded = 1'b0;
    repeat (RESPONSE_RING_CYCLES) begin
      if (ring_out_valid === 1'b1 && !responded) begin
        response = ring_out_data;
        responded = 1'b1;
      end
      @(negedge ring_clk);
    end
    if (!responded) fail("no response to the ID read");
    else if (response !== {2'd3, 6'd0, 8'h00, id_value}) fail($sformatf("ID read returned %h", response));

    // The core raises rop_ready once it holds its configuration
    waited = 0;
    while (rop_ready !== 1'b1 && waited < READY_CORE_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (rop_ready !== 1'b1) fail("rop_ready did not rise after the reset");
    else $display("rop_ready rose %0d core cycles after the ID read", waited);

    // One tile, each row held until taken
    @(negedge core_clk);
    for (int row = 0; row < 8; row++) begin
      rop_valid = 1'b1;
      rop_row = 3'(row);
      rop_tile = TILE_INDEX;
      rop_data = vectors[1 + row];
      waited = 0;
      while (rop_ready !== 1'b1 && waited < READY_CORE_CYCLES) begin
        @(negedge core_clk);
        waited++;
      end
      if (rop_ready !== 1'b1) begin
        fail($sformatf("row %0d was not taken", row));
        break;
      end
      @(negedge core_clk);
    end
    rop_valid = 1'b0;
    rop_row = 'x;
    rop_tile = 'x;
    rop_data = 'x;

    repeat (DRAIN_CORE_CYCLES) @(posedge core_clk);
    if (beats != sectors_expected) fail($sformatf("%0d beats for a tile of %0d sectors", beats, sectors_expected));

    if (errors == 0) begin
      $display("reset X check: PASS (outputs defined from the reset on, ID read, tile of %0d sectors sent)", beats);
      $finish;
    end
    $display("reset X check: FAIL (%0d errors)", errors);
    $fatal(1);
  end

endmodule
