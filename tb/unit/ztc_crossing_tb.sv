// Unit testbench of the two crossings across one-sided resets, on synchronizers that resolve at random.
`timescale 1ns/1ps

module ztc_crossing_tb;

  // CLOCKS
  // The ring period is a little off 10 ns, so the two clocks slide past each other by 14 ps per ring cycle.
  real  ring_half_ns = 5.007;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(0.5) core_clk = !core_clk;

  initial begin
    void'($value$plusargs("ring_half_ns=%f", ring_half_ns));
    #(0.217);
    forever #(ring_half_ns) ring_clk = !ring_clk;
  end

  // RESETS
  // The core's reset reaches the crossings from its plain flops, on a core_clk edge. The ring's passes its
  // synchronizer alone, so it asserts at the pin's time.
  int   core_reset_left = 1;                    // core edges still in reset
  logic core_rst_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic ring_rst_n;

  always @(posedge core_clk) begin
    if (core_reset_left > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  ztc_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_pin_n), .rst_n_out(ring_rst_n));

  // DESIGN
  // Wired as in the register ring's control unit.
  logic        core_down;
  logic        core_watch;
  logic        core_peer_in_reset;
  logic        core_rx_blind;
  logic        core_tx_hold;
  logic        core_link_up;
  logic        ring_down;
  logic        ring_watch;
  logic        ring_peer_in_reset;
  logic        ring_rx_blind;
  logic        ring_tx_hold;

  logic        to_core_valid = 1'b0;
  logic [39:0] to_core_data = '0;
  logic        to_core_ready;
  logic        at_core_valid;
  logic [39:0] at_core_data;
  logic        to_ring_valid = 1'b0;
  logic [39:0] to_ring_data = '0;
  logic        to_ring_ready;
  logic        at_ring_valid;
  logic [39:0] at_ring_data;

  ztc_reset_watch u_core_watch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .peer_down     (ring_down),
    .peer_watch    (ring_watch),
    .down          (core_down),
    .watch         (core_watch),
    .peer_in_reset (core_peer_in_reset),
    .rx_blind      (core_rx_blind),
    .tx_hold       (core_tx_hold),
    .link_up       (core_link_up)
  );

  ztc_reset_watch u_ring_watch (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .peer_down     (core_down),
    .peer_watch    (core_watch),
    .down          (ring_down),
    .watch         (ring_watch),
    .peer_in_reset (ring_peer_in_reset),
    .rx_blind      (ring_rx_blind),
    .tx_hold       (ring_tx_hold),
    .link_up       ()
  );

  ztc_cdc_channel u_to_core (
    .tx_clk           (ring_clk),
    .tx_rst_n         (ring_rst_n),
    .tx_peer_in_reset (ring_peer_in_reset),
    .tx_hold          (ring_tx_hold),
    .tx_valid         (to_core_valid),
    .tx_data          (to_core_data),
    .tx_ready         (to_core_ready),
    .rx_clk           (core_clk),
    .rx_blind         (core_rx_blind),
    .rx_valid         (at_core_valid),
    .rx_data          (at_core_data)
  );

  ztc_cdc_channel u_to_ring (
    .tx_clk           (core_clk),
    .tx_rst_n         (core_rst_n),
    .tx_peer_in_reset (core_peer_in_reset),
    .tx_hold          (core_tx_hold),
    .tx_valid         (to_ring_valid),
    .tx_data          (to_ring_data),
    .tx_ready         (to_ring_ready),
    .rx_clk           (ring_clk),
    .rx_blind         (ring_rx_blind),
    .rx_valid         (at_ring_valid),
    .rx_data          (at_ring_data)
  );

  int    errors = 0;
  string phase = "power-up";

  task automatic fail(string what);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, phase, what);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // SENDERS
  // Each message carries its number. A sender that is told to stay quiet sends nothing, and the other side must
  // then present nothing either.
  int to_core_left = 0;
  int to_core_sent = 0;
  int to_ring_left = 0;
  int to_ring_sent = 0;
  bit to_ring_stream = 1'b0;                    // the core sends without pause, as its snapshots do

  always @(posedge ring_clk) begin
    if (to_core_valid && to_core_ready) begin
      to_core_sent++;
      to_core_left--;
    end
    to_core_valid <= to_core_left > 0;
    to_core_data  <= {8'h5A, 32'(to_core_sent)};
  end

  always @(posedge core_clk) begin
    if (to_ring_valid && to_ring_ready) begin
      to_ring_sent++;
      if (!to_ring_stream)
        to_ring_left--;
    end
    to_ring_valid <= to_ring_stream || to_ring_left > 0;
    to_ring_data  <= {8'hA5, 32'(to_ring_sent)};
  end

  // RECEIVERS
  // Numbers arrive in order, each at most once, and only numbers that were sent. A message may be absorbed by a
  // reset. While a receiver is told to expect nothing, any message it presents was never sent.
  int at_core_next = 0;
  int at_ring_next = 0;
  bit core_expects_nothing = 1'b0;
  bit ring_expects_nothing = 1'b0;
  int false_at_core = 0;
  int false_at_ring = 0;

  always @(posedge core_clk) begin
    if (at_core_valid === 1'b1) begin
      if (core_expects_nothing) begin
        false_at_core++;
        fail($sformatf("core receiver presented %h, and nothing was sent", at_core_data));
      end else if (at_core_data[39:32] !== 8'h5A || int'(at_core_data[31:0]) < at_core_next
                   || int'(at_core_data[31:0]) >= to_core_sent) begin
        fail($sformatf("core receiver presented %h, expected message %0d to %0d", at_core_data, at_core_next,
                       to_core_sent - 1));
      end else begin
        at_core_next = int'(at_core_data[31:0]) + 1;
      end
    end else if (at_core_valid !== 1'b0 && core_rst_n === 1'b1) begin
      fail("core receiver valid unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (at_ring_valid === 1'b1) begin
      if (ring_expects_nothing) begin
        false_at_ring++;
        fail($sformatf("ring receiver presented %h, and nothing was sent", at_ring_data));
      end else if (at_ring_data[39:32] !== 8'hA5 || int'(at_ring_data[31:0]) < at_ring_next
                   || int'(at_ring_data[31:0]) >= to_ring_sent) begin
        fail($sformatf("ring receiver presented %h, expected message %0d to %0d", at_ring_data, at_ring_next,
                       to_ring_sent - 1));
      end else begin
        at_ring_next = int'(at_ring_data[31:0]) + 1;
      end
    end else if (at_ring_valid !== 1'b0 && ring_rst_n === 1'b1) begin
      fail("ring receiver valid unknown");
    end
  end

  // WAITS
  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Both sides up and neither watching the other: a sender may start again.
  task automatic wait_link_idle();
    int waited = 0;
    while (!(core_rst_n && ring_rst_n && !core_tx_hold && !ring_tx_hold)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        fail("crossings still held 100 ring cycles after the resets");
        return;
      end
    end
    wait_ring(2);
  endtask

  // Messages sent while both sides are up must all arrive.
  task automatic send_to_core(input int count);
    int waited = 0;
    @(negedge ring_clk);
    to_core_left = count;
    while (to_core_left > 0 || at_core_next < to_core_sent) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 8 * count + 20) begin
        fail($sformatf("%0d messages to the core not delivered", to_core_left + to_core_sent - at_core_next));
        return;
      end
    end
  endtask

  task automatic send_to_ring(input int count);
    int waited = 0;
    @(negedge core_clk);
    to_ring_left = count;
    while (to_ring_left > 0 || at_ring_next < to_ring_sent) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 8 * count + 20) begin
        fail($sformatf("%0d messages to the ring not delivered", to_ring_left + to_ring_sent - at_ring_next));
        return;
      end
    end
  endtask

  // TRIALS
  // The sender's toggle is brought to 1, its own side's reset follows a short reset of the receiving side while
  // it still sees that reset, so the toggle clears, and the receiver must take the change as its own.
  int trials = 2000;
  int cleared = 0;
  int attempts = 0;

  task automatic trial_ring_toggle_clears();
    wait_link_idle();
    send_to_core(u_to_core.request ? 2 * $urandom_range(2, 1) : 2 * $urandom_range(2, 0) + 1);
    if (u_to_core.request !== 1'b1) begin
      fail("request toggle not at 1 after the transfers");
      return;
    end
    core_expects_nothing = 1'b1;

    // short core reset at a random edge, then the ring's reset at a random time while the ring sees it
    wait_core($urandom_range(20, 0));
    @(negedge core_clk);
    core_reset_left = $urandom_range(6, 1);
    wait (ring_peer_in_reset === 1'b1);
    #(0.001 * $urandom_range(35000, 0));
    if (ring_peer_in_reset === 1'b1) begin
      ring_rst_pin_n = 1'b0;
      @(posedge ring_clk);
      #(0.001 * $urandom_range(25000, 1000));
      if (u_to_core.request === 1'b0) begin
        cleared++;
      end
      ring_rst_pin_n = 1'b1;
    end

    wait_ring(8);
    wait_link_idle();
    wait_ring(8);
    core_expects_nothing = 1'b0;
  endtask

  task automatic trial_core_toggle_clears();
    wait_link_idle();
    to_ring_stream = 1'b0;
    send_to_ring(u_to_ring.request ? 2 * $urandom_range(2, 1) : 2 * $urandom_range(2, 0) + 1);
    if (u_to_ring.request !== 1'b1) begin
      fail("request toggle not at 1 after the transfers");
      return;
    end
    ring_expects_nothing = 1'b1;

    // short ring reset at a random time, then the core's reset at a random edge while the core sees it
    wait_ring($urandom_range(2, 0));
    #(0.001 * $urandom_range(10000, 0));
    fork
      begin
        ring_rst_pin_n = 1'b0;
        #(0.001 * $urandom_range(15000, 500));
        ring_rst_pin_n = 1'b1;
      end
    join_none
    wait (core_peer_in_reset === 1'b1);
    wait_core($urandom_range(35, 0));
    @(negedge core_clk);
    if (core_peer_in_reset === 1'b1) begin
      core_reset_left = $urandom_range(6, 1);
      wait (core_rst_n === 1'b0);
      wait (core_rst_n === 1'b1);
      if (u_to_ring.request === 1'b0) begin
        cleared++;
      end
    end

    wait_ring(8);
    wait_link_idle();
    wait_ring(8);
    ring_expects_nothing = 1'b0;
  endtask

  // RUN
  initial begin
    string mode;
    longint unsigned random_resolutions;

    mode = "ring";
    void'($value$plusargs("clears=%s", mode));
    void'($value$plusargs("trials=%d", trials));
    if (mode != "ring" && mode != "core") begin
      $display("BENCH FAIL: +clears=%s, expected ring or core", mode);
      $finish;
    end

    // power-up: both resets, then traffic both ways
    @(negedge core_clk);
    core_reset_left = 60;
    wait_ring(6);
    ring_rst_pin_n = 1'b1;
    wait_link_idle();
    phase = "traffic";
    send_to_core(5);
    send_to_ring(5);

    phase = mode == "ring" ? "ring toggle clears" : "core toggle clears";
    while (cleared < trials && attempts < 3 * trials && errors == 0) begin
      attempts++;
      if (mode == "ring") begin
        to_ring_stream = attempts % 2 == 1;
        trial_ring_toggle_clears();
        to_ring_stream = 1'b0;
      end else begin
        trial_core_toggle_clears();
      end
    end

    phase = "traffic after the trials";
    wait_link_idle();
    send_to_core(5);
    send_to_ring(5);

    random_resolutions = u_core_watch.u_sync.resolved_at_random + u_ring_watch.u_sync.resolved_at_random
                         + u_to_core.u_request_sync.resolved_at_random
                         + u_to_core.u_acknowledge_sync.resolved_at_random
                         + u_to_ring.u_request_sync.resolved_at_random
                         + u_to_ring.u_acknowledge_sync.resolved_at_random;
    $display("INFO %s toggle cleared in %0d of %0d trials, %0d samples resolved at random", mode, cleared,
             attempts, random_resolutions);
    $display("INFO false transfers: %0d at the core, %0d at the ring", false_at_core, false_at_ring);
    if (cleared < trials) begin
      fail($sformatf("the toggle cleared in only %0d trials", cleared));
    end
    if (random_resolutions == 0) begin
      fail("no sample fell in the window of a change");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
