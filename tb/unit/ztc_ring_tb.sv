// Unit testbench of the register ring node, the crossings and the core's registers.
`timescale 1ns/1ps

module ztc_ring_tb;

  localparam logic [7:0] ID_VALUE   = 8'h00;
  logic [31:0] block_id;
  localparam logic [7:0] CONTROL    = 8'h01;
  localparam logic [7:0] SURFACE_LO = 8'h02;
  localparam logic [7:0] SURFACE_HI = 8'h03;
  localparam logic [7:0] META_LO    = 8'h04;
  localparam logic [7:0] META_HI    = 8'h05;
  localparam logic [7:0] COMMAND    = 8'h06;
  localparam logic [7:0] STATUS     = 8'h07;
  localparam logic [7:0] TILES      = 8'h08;
  localparam logic [7:0] RAW_TILES  = 8'h09;
  localparam logic [7:0] SECTORS    = 8'h0A;

  // CLOCKS AND RESETS
  localparam real CORE_HALF_NS = 0.5;
  real  ring_half_ns = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    if ($value$plusargs("ring_half_ns=%f", ring_half_ns)) begin
      $display("ring_clk half period %0.3f ns", ring_half_ns);
    end
  end

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(ring_half_ns) ring_clk = !ring_clk;

  ztc_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_pin_n), .rst_n_out(core_rst_n));
  ztc_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_pin_n), .rst_n_out(ring_rst_n));

  // DESIGN
  logic        freeze = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        launch = 1'b0;
  logic        raw_tile = 1'b0;
  logic        sector_sent = 1'b0;
  logic        framing_error = 1'b0;
  logic        idle = 1'b1;
  logic        cmd_done = 1'b0;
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
    .freeze         (freeze),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .launch         (launch),
    .raw_tile       (raw_tile),
    .sector_sent    (sector_sent),
    .framing_error  (framing_error),
    .idle           (idle),
    .cmd_done       (cmd_done),
    .configured     (configured),
    .force_raw      (force_raw),
    .surface_base   (surface_base),
    .meta_base      (meta_base),
    .cmd_flush      (cmd_flush),
    .cmd_clear      (cmd_clear),
    .intake_stop    (intake_stop)
  );

  int    errors = 0;
  string phase = "power-up";

  task automatic fail(string what);
    errors++;
    $display("ERROR at %0t in %s: %s", $time, phase, what);
  endtask

  // COMMAND EXECUTION MODEL
  // A command runs for command_cycles core cycles, then cmd_done pulses. A test
  // can hold the running command and end it at an edge of its choice.
  int   command_cycles = 20;
  int   command_age = 0;
  int   flushes_run = 0;
  int   clears_run = 0;
  int   done_pulses = 0;
  logic done_hold = 1'b0;
  logic done_now = 1'b0;

  always @(posedge core_clk) begin
    cmd_done <= 1'b0;
    if (!core_rst_n) begin
      command_age <= 0;
    end else if ((cmd_flush || cmd_clear) && !cmd_done) begin
      command_age <= command_age + 1;
      if (command_age == 0) begin
        flushes_run <= flushes_run + int'(cmd_flush);
        clears_run  <= clears_run + int'(cmd_clear);
      end
      if (done_now || (!done_hold && command_age + 1 >= command_cycles)) begin
        cmd_done    <= 1'b1;
        command_age <= 0;
        done_pulses <= done_pulses + 1;
        done_now     = 1'b0;
      end
    end
  end

  // RING MONITOR
  // Every message leaves two ring cycles after it arrives: responses and
  // requests for other nodes as the message rules say, requests for this node
  // as a response whose data goes to the response queue.
  logic        hist_valid [2];
  logic [47:0] hist_data [2];
  logic [31:0] responses [$];
  int          ring_checked = 0;

  initial begin
    hist_valid[0] = 1'b0;
    hist_valid[1] = 1'b0;
  end

  always @(posedge ring_clk) begin
    logic [47:0] expected;
    if (!ring_rst_n) begin
      hist_valid[0] <= 1'b0;
      hist_valid[1] <= 1'b0;
      if (ring_rst_pin_n && ring_out_valid) begin
        fail("ring_out_valid during ring reset");
      end
    end else begin
      if (ring_out_valid != hist_valid[1]) begin
        fail($sformatf("ring_out_valid %0b, expected %0b", ring_out_valid, hist_valid[1]));
      end else if (hist_valid[1]) begin
        expected = hist_data[1];
        if (!expected[47] && expected[45:40] != 6'd0) begin
          expected[45:40] = expected[45:40] - 6'd1;
        end else if (!expected[47]) begin
          expected[47] = 1'b1;
          expected[31:0] = ring_out_data[31:0];
          responses.push_back(ring_out_data[31:0]);
        end
        if (ring_out_data != expected) begin
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected));
        end
        ring_checked++;
      end
      hist_valid[1] <= hist_valid[0];
      hist_data[1]  <= hist_data[0];
      hist_valid[0] <= ring_in_valid;
      hist_data[0]  <= ring_in_data;
    end
  end

  // RING MASTER
  // Inputs change on falling edges, away from the edges that sample them.
  task automatic ring_send(input logic [1:0] kind, input logic [5:0] hop, input logic [7:0] index,
                           input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {kind, hop, index, data};
  endtask

  task automatic ring_quiet();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] index, input logic [31:0] data,
                             output logic [31:0] value);
    responses.delete();
    ring_send({1'b0, !write}, 6'd0, index, data);
    ring_quiet();
    repeat (3) @(posedge ring_clk);
    if (responses.size() != 1) begin
      fail($sformatf("%0d responses to the access of index %h", responses.size(), index));
      value = 'x;
    end else begin
      value = responses.pop_front();
    end
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] value;
    ring_access(1'b1, index, data, value);
    if (value !== expected) begin
      fail($sformatf("write of %h to index %h read back %h, expected %h", data, index, value, expected));
    end
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] value);
    ring_access(1'b0, index, 32'd0, value);
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    ring_read(STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS read %h, expected %h under mask %h", value, expected, mask));
    end
  endtask

  task automatic check_read(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected) begin
      fail($sformatf("index %h read %h, expected %h", index, value, expected));
    end
  endtask

  // CORE-SIDE WATCH
  // Flags any configuration change at the core while a test says none may happen.
  logic        core_steady = 1'b0;
  logic [70:0] core_config_last;
  logic [1:0]  command_last;

  always @(posedge core_clk) begin
    core_config_last <= {force_raw, surface_base, meta_base};
    command_last     <= {cmd_clear, cmd_flush};
    if (core_steady && core_rst_n && {force_raw, surface_base, meta_base} != core_config_last) begin
      fail("core configuration changed during a ring reset");
    end
    if (core_steady && core_rst_n && ({cmd_clear, cmd_flush} & ~command_last) != 2'b00) begin
      fail("command started at the core during a ring reset");
    end
    if (intake_stop != (cmd_flush || cmd_clear)) begin
      fail("intake_stop differs from the command levels");
    end
  end

  task automatic pulse_events(input int tiles, input int raws, input int sectors, input logic framing);
    for (int i = 0; i < tiles || i < raws || i < sectors; i++) begin
      @(negedge core_clk);
      launch        = (i < tiles);
      raw_tile      = (i < raws);
      sector_sent   = (i < sectors);
      framing_error = framing && (i == 0);
      @(negedge core_clk);
      raw_tile      = 1'b0;
      sector_sent   = 1'b0;
      framing_error = 1'b0;
      // a pulse held through a frozen cycle counts once
      freeze        = 1'b1;
      @(negedge core_clk);
      freeze        = 1'b0;
      launch        = 1'b0;
    end
  endtask

  task automatic wait_configured(input int ring_cycles);
    int waited = 0;
    while (!configured && waited < ring_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!configured) begin
      fail($sformatf("core not configured %0d ring cycles after release", ring_cycles));
    end
  endtask

  task automatic check_core_config(input logic raw, input logic [34:0] surface, input logic [34:0] meta);
    if (force_raw !== raw || surface_base !== surface || meta_base !== meta) begin
      fail($sformatf("core holds force_raw %0b surface %h meta %h, expected %0b %h %h",
                     force_raw, surface_base, meta_base, raw, surface, meta));
    end
  endtask

  task automatic wait_command_idle();
    logic [31:0] value;
    int          waited = 0;
    value = 32'd1;
    while (value != 32'd0 && waited < 40) begin
      ring_read(COMMAND, value);
      waited++;
    end
    if (value != 32'd0) begin
      fail("command not acknowledged");
    end
  endtask

  // Ring reset of five cycles. Returns at the end of the quiet window, so the
  // next message is sent in the fourth ring cycle counted from the release.
  task automatic ring_reset_pulse();
    core_steady = 1'b1;
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    core_steady = 1'b0;
  endtask

  // COMMAND WRITTEN AFTER A RING RESET
  // A flush runs across a ring reset of four ring cycles, and COMMAND is
  // written with a flush again in the first ring cycle in which the master may
  // send. The running flush ends done_delay core cycles after the reset pin
  // rises, before or after the new command reaches the core. COMMAND and
  // STATUS are then read in turn. COMMAND must read the new bits until the new
  // command has run whole, or until its refusal, which sets DROPPED in the
  // same ring cycle and leaves it unrun.
  int   commands_run_whole = 0;
  int   commands_refused = 0;
  logic done_at_read [160];
  logic started_at_read [160];

  task automatic command_after_ring_reset(input int done_delay);
    logic [31:0] value;
    int          flushes_before;
    int          pulses_before;
    logic        read_zero_unrun;
    logic        refused;
    logic        ran_whole;
    int          waited;
    int          errors_before;

    phase = $sformatf("command after a ring reset, running flush ends %0d core cycles after the release",
                      done_delay);
    errors_before  = errors;
    done_hold      = 1'b1;
    command_cycles = 400;
    ring_write(COMMAND, 32'h0000_0001, 32'd1);
    waited = 0;
    while (!cmd_flush && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!cmd_flush) begin
      fail("flush did not reach the core");
    end
    flushes_before = flushes_run;
    pulses_before  = done_pulses;

    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    fork
      begin
        repeat (done_delay) @(posedge core_clk);
        @(negedge core_clk);
        done_hold = 1'b0;
        done_now  = 1'b1;
      end
    join_none
    repeat (3) @(posedge ring_clk);

    // The write is followed by reads of COMMAND and STATUS in consecutive ring
    // cycles. The done count taken when a read is sent is that of its access
    // or older, and an acknowledge takes longer than that to reach the ring.
    responses.delete();
    ring_send(2'd0, 6'd0, COMMAND, 32'h0000_0001);
    for (int i = 0; i < 160; i++) begin
      done_at_read[i]    = (done_pulses - pulses_before >= 2);
      started_at_read[i] = (flushes_run != flushes_before);
      ring_send(2'd1, 6'd0, (i % 2 == 0) ? COMMAND : STATUS, 32'd0);
    end
    ring_quiet();
    repeat (3) @(posedge ring_clk);
    if (responses.size() != 161) begin
      fail($sformatf("%0d responses to a write and 160 reads", responses.size()));
    end else begin
      value = responses.pop_front();
      if (value !== 32'd1) begin
        fail($sformatf("COMMAND write read back %h", value));
      end
    end

    read_zero_unrun = 1'b0;
    refused         = 1'b0;
    ran_whole       = 1'b0;
    for (int i = 0; i < 160 && i < responses.size(); i++) begin
      value = responses[i];
      if (i % 2 == 0) begin
        if (value == 32'd0 && !refused && !ran_whole && !read_zero_unrun) begin
          if (done_at_read[i]) begin
            ran_whole = 1'b1;
          end else begin
            read_zero_unrun = 1'b1;
          end
        end else if (value != 32'd0 && (refused || ran_whole || read_zero_unrun)) begin
          fail($sformatf("COMMAND read %h in read %0d, after it read 0 or DROPPED was set", value, i));
          break;
        end
      end else if (value[1] && !refused) begin
        if (ran_whole) begin
          fail($sformatf("DROPPED set in read %0d, after the command ran", i));
          break;
        end
        refused = 1'b1;
      end else if (!value[1] && read_zero_unrun && !refused) begin
        fail($sformatf("COMMAND read 0 and DROPPED 0 in reads %0d and %0d, while the new command %0s",
                       i - 1, i, started_at_read[i - 1] ? "had not run whole" : "had not started"));
        break;
      end
    end
    if (errors != errors_before) begin
      $display("  the new command %0s", (flushes_run == flushes_before) ?
               "never ran (the running flush ended after it reached the core)" : "ran later");
    end else if (!refused && !ran_whole) begin
      fail("COMMAND written after the ring reset neither refused nor run whole in 160 ring cycles");
    end else if (flushes_run != flushes_before + int'(ran_whole)) begin
      fail($sformatf("%0d flushes ran after the ring reset, expected %0d", flushes_run - flushes_before,
                     int'(ran_whole)));
    end
    if (refused) commands_refused++;
    if (ran_whole) commands_run_whole++;
    ring_access(1'b1, STATUS, 32'h0000_0002, value);
    command_cycles = 20;
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    int          waited;

    // Power-up: both resets, then defaults everywhere
    repeat (10) @(posedge ring_clk);
    core_rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_configured(100);
    check_core_config(1'b0, 35'd0, 35'd0);

    if ($test$plusargs("command_after_ring_reset")) begin
      for (int delay = 0; delay <= 300; delay++) begin
        command_after_ring_reset(delay);
      end
      $display("commands written after a ring reset: %0d run whole, %0d refused", commands_run_whole,
               commands_refused);
      if (commands_run_whole == 0 || commands_refused == 0) begin
        fail("the two orders were not both seen");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    end

    // A level's patched copy reads its own ID (+id=HEX)
    if (!$value$plusargs("id=%h", block_id)) begin
      block_id = 32'h5A7C_0100;
    end
    check_read(ID_VALUE, block_id);
    check_read(CONTROL, 32'd0);
    check_read(COMMAND, 32'd0);
    check_read(8'h3F, 32'd0);
    repeat (64) @(posedge ring_clk);
    check_read(STATUS, 32'h0000_0009);

    // Writes, read-only registers and unused indices
    phase = "writes";
    ring_write(ID_VALUE, 32'hFFFF_FFFF, block_id);
    ring_write(8'h20, 32'hFFFF_FFFF, 32'd0);
    ring_write(TILES, 32'h1234_5678, 32'd0);
    ring_write(CONTROL, 32'hFFFF_FFFF, 32'd1);
    ring_write(SURFACE_LO, 32'h1234_5678, 32'h1234_5678);
    ring_write(SURFACE_HI, 32'hFFFF_FFFD, 32'd5);
    ring_write(META_LO, 32'h9ABC_DEF0, 32'h9ABC_DEF0);
    ring_write(META_HI, 32'h0000_0002, 32'd2);
    check_read(SURFACE_HI, 32'd5);
    repeat (40) @(posedge ring_clk);
    check_core_config(1'b1, {3'd5, 32'h1234_5678}, {3'd2, 32'h9ABC_DEF0});

    // Several writes to one register before it crosses: the last one wins
    phase = "last write wins";
    ring_send(2'd0, 6'd0, SURFACE_LO, 32'h0000_0001);
    ring_send(2'd0, 6'd0, SURFACE_LO, 32'h0000_0002);
    ring_send(2'd0, 6'd0, SURFACE_LO, 32'h0000_0003);
    ring_quiet();
    repeat (40) @(posedge ring_clk);
    check_core_config(1'b1, {3'd5, 32'h0000_0003}, {3'd2, 32'h9ABC_DEF0});

    // Forwarding in every cycle: hops, responses and requests for this node
    phase = "forwarding";
    responses.delete();
    ring_send(2'd0, 6'd3, CONTROL, 32'hDEAD_BEEF);
    ring_send(2'd1, 6'd1, STATUS, 32'h0000_0000);
    ring_send(2'd2, 6'd0, CONTROL, 32'h0000_0001);
    ring_send(2'd3, 6'd7, META_LO, 32'h5555_AAAA);
    ring_send(2'd1, 6'd0, META_HI, 32'h0000_0000);
    ring_send(2'd0, 6'd63, SURFACE_HI, 32'h0000_0007);
    ring_quiet();
    repeat (3) @(posedge ring_clk);
    if (responses.size() != 1 || responses[0] != 32'd2) begin
      fail("forwarding stream changed a register or lost the response");
    end
    check_read(CONTROL, 32'd1);
    check_read(SURFACE_HI, 32'd5);

    // Counters and status snapshots
    phase = "counters";
    pulse_events(5, 2, 7, 1'b1);
    repeat (70) @(posedge ring_clk);
    check_read(TILES, 32'd5);
    check_read(RAW_TILES, 32'd2);
    check_read(SECTORS, 32'd7);
    check_read(STATUS, 32'h0000_000D);

    // Commands: a second one while pending is dropped, DROPPED clears on a write of 1
    phase = "commands";
    ring_write(COMMAND, 32'h0000_0001, 32'd1);
    ring_write(COMMAND, 32'h0000_0002, 32'd1);
    check_status(32'h0000_0007, 32'h0000_0007);
    waited = 0;
    value = 32'd1;
    while (value != 32'd0 && waited < 40) begin
      ring_read(COMMAND, value);
      waited++;
    end
    if (value != 32'd0 || flushes_run != 1 || clears_run != 0) begin
      fail($sformatf("flush not acknowledged: COMMAND %h, flushes %0d, clears %0d", value, flushes_run, clears_run));
    end
    repeat (70) @(posedge ring_clk);
    ring_write(STATUS, 32'h0000_0002, 32'h0000_000D);
    ring_write(COMMAND, 32'h0000_0003, 32'd3);
    repeat (30) @(posedge ring_clk);
    check_read(COMMAND, 32'd0);
    if (flushes_run != 2 || clears_run != 1) begin
      fail("flush and clear not run together");
    end
    check_status(32'h0000_0005, 32'h0000_0007);

    // Ring reset alone, after an odd number of writes and with a command running
    phase = "ring reset";
    // Two rounds after a finished flush, so that one of them starts with the
    // request toggle high
    for (int round = 0; round < 2; round++) begin
      ring_write(COMMAND, 32'h0000_0001, 32'd1);
      wait_command_idle();
      ring_reset_pulse();
      repeat (40) @(posedge ring_clk);
    end
    if (flushes_run != 4 || clears_run != 1) begin
      fail("a command ran again after a ring reset");
    end

    // A clear running across the ring reset, then writes from the end of the
    // quiet window on, each while the core copies the same register back
    command_cycles = 400;
    ring_write(CONTROL, 32'd0, 32'd0);
    ring_write(COMMAND, 32'h0000_0002, 32'd2);
    repeat (10) @(posedge ring_clk);
    if (!cmd_clear) begin
      fail("clear did not reach the core");
    end
    ring_reset_pulse();
    ring_write(META_LO, 32'h0BAD_CAFE, 32'h0BAD_CAFE);
    ring_write(CONTROL, 32'd1, 32'd1);
    ring_write(SURFACE_LO, 32'h0000_0004, 32'h0000_0004);
    ring_write(SURFACE_HI, 32'd6, 32'd6);
    ring_write(META_HI, 32'd1, 32'd1);
    repeat (33) @(posedge ring_clk);
    check_read(CONTROL, 32'd1);
    check_read(SURFACE_LO, 32'h0000_0004);
    check_read(SURFACE_HI, 32'd6);
    check_read(META_LO, 32'h0BAD_CAFE);
    check_read(META_HI, 32'd1);
    check_read(COMMAND, 32'd0);
    check_core_config(1'b1, {3'd6, 32'h0000_0004}, {3'd1, 32'h0BAD_CAFE});
    waited = 0;
    while (cmd_clear && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (70) @(posedge ring_clk);
    check_read(COMMAND, 32'd0);
    check_read(STATUS, 32'h0000_000D);
    if (clears_run != 2 || flushes_run != 4) begin
      fail("the command running across the ring reset did not finish exactly once");
    end

    // Core reset alone, short, with a command pending and tiles counted
    phase = "core reset";
    command_cycles = 2000;
    ring_write(COMMAND, 32'h0000_0001, 32'd1);
    repeat (10) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_pin_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_pin_n = 1'b1;
    repeat (2) @(posedge core_clk);
    if (configured || cmd_flush) begin
      fail("core reset kept the configuration or the command");
    end
    check_read(CONTROL, 32'd1);
    wait_configured(100);
    check_core_config(1'b1, {3'd6, 32'h0000_0004}, {3'd1, 32'h0BAD_CAFE});
    repeat (64) @(posedge ring_clk);
    check_read(COMMAND, 32'd0);
    check_read(STATUS, 32'h0000_000B);
    check_read(TILES, 32'd0);
    check_read(SECTORS, 32'd0);
    if (flushes_run != 5) begin
      fail("a command ran again after the core reset");
    end
    command_cycles = 20;

    // Core reset with a write in flight: the core fetches the ring's value
    phase = "core reset during a write";
    ring_write(STATUS, 32'h0000_0002, 32'h0000_0009);
    ring_send(2'd0, 6'd0, CONTROL, 32'd0);
    ring_quiet();
    @(negedge core_clk);
    core_rst_pin_n = 1'b0;
    repeat (6) @(posedge core_clk);
    core_rst_pin_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    wait_configured(100);
    check_core_config(1'b0, {3'd6, 32'h0000_0004}, {3'd1, 32'h0BAD_CAFE});
    repeat (64) @(posedge ring_clk);
    check_read(STATUS, 32'h0000_0009);

    // Both resets: defaults everywhere
    phase = "both resets";
    core_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    core_rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    wait_configured(100);
    check_core_config(1'b0, 35'd0, 35'd0);
    check_read(SURFACE_LO, 32'd0);

    $display("ring messages checked: %0d", ring_checked);
    if (ring_checked < 50) begin
      fail("too few ring messages checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
