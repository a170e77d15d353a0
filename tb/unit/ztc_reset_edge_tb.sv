// Unit testbench of a ring reset that falls just before the ring edge at which a message leaves for the core.
`timescale 1ns/1ps

module ztc_reset_edge_tb;

  localparam logic [7:0] CONTROL    = 8'h01;
  localparam logic [7:0] SURFACE_LO = 8'h02;
  localparam logic [7:0] META_LO    = 8'h04;
  localparam logic [7:0] COMMAND    = 8'h06;

  // CLOCKS AND RESETS
  // No rising core edge comes within 0.5 ns of a rising ring edge, so the
  // groups can be copied right after the ring edge before any core flop moves.
  localparam real RING_HALF_NS = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic shadow_ring_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic shadow_ring_rst_n;

  always #0.5 core_clk = !core_clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  ztc_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_pin_n), .rst_n_out(core_rst_n));
  ztc_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_pin_n), .rst_n_out(ring_rst_n));
  ztc_reset_sync u_shadow_ring_reset (.clk(ring_clk), .rst_n_in(shadow_ring_rst_pin_n),
                                      .rst_n_out(shadow_ring_rst_n));

  // DESIGN AND SHADOW
  // The shadow gets the same inputs, except that its ring reset falls one ring
  // edge later. Right after the edge it holds what each flop of the design
  // would hold had it missed the assertion.
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        cmd_done = 1'b0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        configured;
  logic        force_raw;
  logic [34:0] surface_base;
  logic [34:0] meta_base;
  logic        cmd_flush;
  logic        cmd_clear;
  logic        intake_stop;

  ztc_control dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .freeze         (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .launch         (1'b0),
    .raw_tile       (1'b0),
    .sector_sent    (1'b0),
    .framing_error  (1'b0),
    .idle           (1'b1),
    .cmd_done       (cmd_done),
    .configured     (configured),
    .force_raw      (force_raw),
    .surface_base   (surface_base),
    .meta_base      (meta_base),
    .cmd_flush      (cmd_flush),
    .cmd_clear      (cmd_clear),
    .intake_stop    (intake_stop)
  );

  ztc_control shadow (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (shadow_ring_rst_n),
    .freeze         (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .launch         (1'b0),
    .raw_tile       (1'b0),
    .sector_sent    (1'b0),
    .framing_error  (1'b0),
    .idle           (1'b1),
    .cmd_done       (cmd_done),
    .configured     (),
    .force_raw      (),
    .surface_base   (),
    .meta_base      (),
    .cmd_flush      (),
    .cmd_clear      (),
    .intake_stop    ()
  );

  int    errors = 0;
  string phase = "power-up";

  task automatic fail(string what);
    errors++;
    $display("ERROR at %0t in %s: %s", $time, phase, what);
  endtask

  // COMMANDS
  // A command runs for 20 core cycles.
  int command_age = 0;

  always @(posedge core_clk) begin
    cmd_done <= 1'b0;
    if (!core_rst_n) begin
      command_age <= 0;
    end else if ((cmd_flush || cmd_clear) && !cmd_done) begin
      command_age <= command_age + 1;
      if (command_age == 19) begin
        cmd_done    <= 1'b1;
        command_age <= 0;
      end
    end
  end

  // RING MASTER
  // Inputs change on falling edges. A response leaves the node two ring
  // cycles after its request.
  logic [31:0] responses [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid && ring_out_data[47]) begin
      responses.push_back(ring_out_data[31:0]);
    end
  end

  task automatic ring_send(input logic write, input logic [7:0] index, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, !write, 6'd0, index, data};
  endtask

  task automatic ring_quiet();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] value);
    responses.delete();
    ring_send(1'b0, index, 32'd0);
    ring_quiet();
    repeat (3) @(posedge ring_clk);
    value = (responses.size() == 1) ? responses[0] : 32'hXXXX_XXXX;
  endtask

  // CORE-SIDE CHECK
  // While a trial runs, the core may hold only values that were written
  // whole, and a clear is never issued.
  logic        checking = 1'b0;
  logic [31:0] surface_ok [$];
  logic [31:0] meta_ok [$];

  function automatic logic allowed(logic [31:0] value, logic [31:0] set [$]);
    foreach (set[i]) begin
      if (value == set[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      if (!allowed(surface_base[31:0], surface_ok)) begin
        fail($sformatf("core surface base %h", surface_base[31:0]));
        checking <= 1'b0;
      end
      if (!allowed(meta_base[31:0], meta_ok)) begin
        fail($sformatf("core metadata base %h", meta_base[31:0]));
        checking <= 1'b0;
      end
      if (cmd_clear) begin
        fail("core runs a clear, but only flushes were written");
        checking <= 1'b0;
      end
    end
  end

  // GROUPS
  // Each group holds flops of the sender that sample the ring reset through
  // the same path. A group that misses the assertion at the edge takes the
  // shadow's value right after it. The resample flop exists only in RTL that
  // defines RING_RESET_HELD, so the bench builds on either.
  localparam int REQUEST = 0, HELD_LOW = 1, HELD_HIGH = 2, DOWN = 3, SEND = 4, SURFACE_LOW = 5,
                 SURFACE_HIGH = 6, RESAMPLE = 7;
  string group_names [8] = '{"request", "held_data[19:0]", "held_data[39:20]", "down", "send",
                             "surface_lo[15:0]", "surface_lo[31:16]", "ring_reset_held_n"};
  int    groups [$];

  task automatic copy_groups(input logic [7:0] missed);
    if (missed[REQUEST]) dut.u_to_core.request = shadow.u_to_core.request;
    if (missed[HELD_LOW]) dut.u_to_core.held_data[19:0] = shadow.u_to_core.held_data[19:0];
    if (missed[HELD_HIGH]) dut.u_to_core.held_data[39:20] = shadow.u_to_core.held_data[39:20];
    if (missed[DOWN]) dut.u_ring_watch.down = shadow.u_ring_watch.down;
    if (missed[SEND]) dut.u_ring_node.u_regs.send = shadow.u_ring_node.u_regs.send;
    if (missed[SURFACE_LOW]) dut.u_ring_node.u_regs.surface_lo[15:0] = shadow.u_ring_node.u_regs.surface_lo[15:0];
    if (missed[SURFACE_HIGH]) begin
      dut.u_ring_node.u_regs.surface_lo[31:16] = shadow.u_ring_node.u_regs.surface_lo[31:16];
    end
`ifdef RING_RESET_HELD
    if (missed[RESAMPLE]) dut.ring_reset_held_n = shadow.ring_reset_held_n;
`endif
  endtask

  function automatic string missed_names(input logic [7:0] missed);
    string names;
    names = "";
    foreach (group_names[g]) begin
      if (missed[g]) names = {names, (names == "") ? "" : " ", group_names[g]};
    end
    return (names == "") ? "none" : names;
  endfunction

  // TRIAL
  // Both sides start from power-up. The first message crosses, then the ring
  // reset falls 0.2 ns before the ring edge that launches the second, or with
  // at_write before the edge at which the register file takes its write.
  int whole = 0;
  int none = 0;
  int torn = 0;

  task automatic trial(input string name, input logic [7:0] first_index, input logic [31:0] first_value,
                       input logic [7:0] second_index, input logic [31:0] second_value,
                       input logic [7:0] missed, input logic at_write = 1'b0);
    logic [31:0] value;
    logic        found;
    logic        second_whole;
    int          errors_before;

    errors_before = errors;
    phase = $sformatf("%s, missed by %s", name, missed_names(missed));

    core_rst_pin_n        = 1'b0;
    ring_rst_pin_n        = 1'b0;
    shadow_ring_rst_pin_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_pin_n        = 1'b1;
    ring_rst_pin_n        = 1'b1;
    shadow_ring_rst_pin_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    if (!configured) begin
      fail("core not configured after power-up");
    end

    surface_ok.delete();
    meta_ok.delete();
    surface_ok.push_back(32'd0);
    meta_ok.push_back(32'd0);
    if (first_index == SURFACE_LO) surface_ok.push_back(first_value);
    if (first_index == META_LO) meta_ok.push_back(first_value);
    if (second_index == SURFACE_LO) surface_ok.push_back(second_value);
    if (second_index == META_LO) meta_ok.push_back(second_value);
    checking = 1'b1;

    ring_send(1'b1, first_index, first_value);
    ring_quiet();
    repeat (30) @(posedge ring_clk);

    ring_send(1'b1, second_index, second_value);
    ring_quiet();
    if (at_write) begin
      found = dut.u_ring_node.for_us;
    end else begin
      found = 1'b0;
      for (int i = 0; i < 10 && !found; i++) begin
        found = dut.u_to_core.tx_valid && dut.u_to_core.tx_ready;
        if (!found) @(negedge ring_clk);
      end
      found = found && (dut.u_to_core.tx_data[39:32] == second_index);
    end
    if (!found) begin
      fail("edge of the second message not found");
    end

    #(RING_HALF_NS - 0.2);
    ring_rst_pin_n = 1'b0;
    #0.21;
    copy_groups(missed);
    #0.79;
    shadow_ring_rst_pin_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_pin_n        = 1'b1;
    shadow_ring_rst_pin_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // configuration copy back
    repeat (70) @(posedge ring_clk);
    ring_read(SURFACE_LO, value);
    if (value !== surface_base[31:0]) begin
      fail($sformatf("ring SURFACE_LO reads %h, core holds %h", value, surface_base[31:0]));
    end
    ring_read(META_LO, value);
    if (value !== meta_base[31:0]) begin
      fail($sformatf("ring META_LO reads %h, core holds %h", value, meta_base[31:0]));
    end
    checking = 1'b0;

    case (second_index)
      SURFACE_LO: second_whole = (surface_base[31:0] == second_value);
      META_LO:    second_whole = (meta_base[31:0] == second_value);
      default:    second_whole = (flushes > 0);
    endcase
    if (errors != errors_before) torn++;
    else if (second_whole) whole++;
    else none++;
  endtask

  int flushes = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushes <= 0;
    end else if (cmd_flush && command_age == 0) begin
      flushes <= flushes + 1;
    end
  end

  // TESTS
  // With +at_write the reset falls before the edge at which the register file
  // takes the second write, and its flops form groups too.
  initial begin
    logic at_write;
    int   trials;
    at_write = $test$plusargs("at_write");
    groups = '{REQUEST, HELD_LOW, HELD_HIGH, DOWN};
`ifdef RING_RESET_HELD
    groups.push_back(RESAMPLE);
`endif
    if (at_write) begin
      groups.push_back(SEND);
      groups.push_back(SURFACE_LOW);
      groups.push_back(SURFACE_HIGH);
    end
    trials = 0;
    for (int combination = 0; combination < 2 ** groups.size(); combination++) begin
      logic [7:0] missed;
      missed = '0;
      foreach (groups[g]) missed[groups[g]] = combination[g];
      if (at_write) begin
        trial("SURFACE_LO written at the reset edge", SURFACE_LO, 32'h1111_1111, SURFACE_LO, 32'h2222_2222,
              missed, 1'b1);
        trials++;
      end else begin
        trial("SURFACE_LO after SURFACE_LO", SURFACE_LO, 32'h1111_1111, SURFACE_LO, 32'h2222_2222, missed);
        trial("META_LO after SURFACE_LO", SURFACE_LO, 32'h1111_1111, META_LO, 32'h3333_3333, missed);
        trial("COMMAND after SURFACE_LO", SURFACE_LO, 32'h2222_2222, COMMAND, 32'h0000_0001, missed);
        trials += 3;
      end
    end
    $display("%0d trials over %0d groups: second message crossed whole in %0d, not at all in %0d, torn in %0d",
             trials, groups.size(), whole, none, torn);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
