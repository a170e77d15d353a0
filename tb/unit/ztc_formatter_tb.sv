// Sector FIFO and formatter: credit counting, freeze and read hold against the port formula.
`timescale 1ns/1ps
module ztc_formatter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [15:0]  freeze;
  logic         stall_next;
  logic         tile_we = 1'b0;
  logic [255:0] tile_data;
  logic         tile_desc_we = 1'b0;
  logic [34:0]  tile_desc_addr;
  logic [3:0]   tile_desc_count;
  logic         meta_we = 1'b0;
  logic [255:0] meta_data;
  logic [34:0]  meta_addr;
  logic         rd_en;
  logic [255:0] rd_data;
  logic         desc_pop;
  logic         desc_valid;
  logic [34:0]  desc_addr;
  logic [3:0]   desc_count;
  logic         fifo_empty;
  logic         l2_credit = 1'b0;
  logic         l2_valid;
  logic [34:0]  l2_addr;
  logic [3:0]   l2_count;
  logic [255:0] l2_data;
  logic         sector_sent;
  logic         link_empty;

  ztc_freeze u_freeze (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .freeze     (freeze)
  );

  ztc_sector_fifo u_fifo (
    .core_clk        (clk),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .freeze          (freeze[14]),
    .tile_we         (tile_we),
    .tile_data       (tile_data),
    .tile_desc_we    (tile_desc_we),
    .tile_desc_addr  (tile_desc_addr),
    .tile_desc_count (tile_desc_count),
    .meta_we         (meta_we),
    .meta_data       (meta_data),
    .meta_addr       (meta_addr),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .desc_pop        (desc_pop),
    .desc_valid      (desc_valid),
    .desc_addr       (desc_addr),
    .desc_count      (desc_count),
    .empty           (fifo_empty)
  );

  ztc_formatter u_formatter (
    .core_clk    (clk),
    .scan_en     (1'b0),
    .rst_n       (rst_n),
    .freeze      (freeze[15]),
    .l2_credit   (l2_credit),
    .l2_valid    (l2_valid),
    .l2_addr     (l2_addr),
    .l2_count    (l2_count),
    .l2_data     (l2_data),
    .desc_valid  (desc_valid),
    .desc_addr   (desc_addr),
    .desc_count  (desc_count),
    .desc_pop    (desc_pop),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .fifo_empty  (fifo_empty),
    .stall_next  (stall_next),
    .sector_sent (sector_sent),
    .link_empty  (link_empty)
  );

  // EXPECTED BEATS
  typedef struct {
    logic [34:0]  addr;
    logic [3:0]   count;
    logic [255:0] data;
    logic         first;
  } beat_t;

  beat_t beats [$];

  // +corrupt=N flips one bit of the N-th expected beat, which the checks must catch
  int corrupt_beat = -1;
  int beats_pushed = 0;

  function automatic void push_beat(beat_t b);
    if (beats_pushed == corrupt_beat) b.data[0] = ~b.data[0];
    beats_pushed++;
    beats.push_back(b);
  endfunction

  // WRITER
  // Like the packer, at most one tile per 8-cycle slot, its sectors inside the
  // slot and its descriptor with the last one at phase 7; one slot in ten
  // carries two metadata sectors instead, at the flush's rate.
  int          write_phase;
  int          write_left;
  int          write_count;
  int          write_index;
  logic        write_meta;
  logic [34:0] write_addr;
  int          tiles_written;
  int          tiles_target;

  function automatic logic [255:0] random_sector();
    logic [255:0] s;
    for (int i = 0; i < 8; i++) s[32*i +: 32] = $urandom;
    return s;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_we      <= 1'b0;
      tile_desc_we <= 1'b0;
      meta_we      <= 1'b0;
      write_phase  = 0;
      write_left   = 0;
      write_meta   = 1'b0;
    end else if (!freeze[13]) begin
      logic [255:0] s;
      beat_t        b;
      tile_we      <= 1'b0;
      tile_desc_we <= 1'b0;
      meta_we      <= 1'b0;
      if (write_phase == 0 && tiles_written < tiles_target && $urandom_range(0, 4) != 0) begin
        write_meta  = ($urandom_range(0, 9) == 0);
        write_count = write_meta ? 2 : $urandom_range(1, 8);
        write_left  = write_count;
        write_index = 0;
        write_addr  = {$urandom, 3'($urandom)};
        tiles_written++;
      end
      if (write_meta && write_left > 0 && (write_phase == 3 || write_phase == 7)) begin
        s = random_sector();
        meta_we   <= 1'b1;
        meta_data <= s;
        meta_addr <= write_addr + 35'(write_index);
        b = '{addr: write_addr + 35'(write_index), count: 4'd1, data: s, first: 1'b1};
        push_beat(b);
        write_index++;
        write_left--;
      end else if (!write_meta && write_left > 0 && (write_left == 8 - write_phase || $urandom_range(0, 2) == 0)) begin
        s = random_sector();
        tile_we   <= 1'b1;
        tile_data <= s;
        b = '{addr: write_addr + 35'(write_index), count: 4'(write_count), data: s, first: write_index == 0};
        push_beat(b);
        write_index++;
        write_left--;
        if (write_left == 0) begin
          tile_desc_we    <= 1'b1;
          tile_desc_addr  <= write_addr;
          tile_desc_count <= 4'(write_count);
        end
      end
      write_phase = (write_phase + 1) % 8;
    end
  end

  // L2 MODEL AND PORT FORMULA
  // count(t) = 16 - beats up to t + credits up to t - 2, taken at the ports.
  longint cycle;
  int     beats_seen;
  int     credits_sent;
  int     credits_lagged [2];
  int     port_count;
  int     prev_port_count;
  logic   prev_frozen;
  logic   prev_credit;
  int     credit_pct;
  int     errors;
  int     frozen_cycles;
  int     credit_in_frozen;
  int     credit_before_freeze;
  int     held_reads;
  logic   in_tile;
  int     tile_left;
  logic   gap_open;
  logic   last_frozen;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_seen      = 0;
      credits_sent    = 0;
      credits_lagged  = '{0, 0};
      prev_frozen     = 1'b0;
      prev_credit     = 1'b0;
      prev_port_count = 16;
      in_tile         = 1'b0;
      tile_left       = 0;
      gap_open        = 1'b0;
      l2_credit      <= 1'b0;
    end else begin
      logic frozen;
      cycle++;
      beats_seen += int'(l2_valid);
      port_count = 16 - beats_seen + credits_lagged[1];
      frozen = (port_count == 0);

      if (freeze[15] !== frozen || freeze[0] !== frozen) begin
        $display("BENCH FAIL cycle %0d: freeze %b, port formula count %0d", cycle, freeze[15], port_count);
        errors++;
      end
      if (l2_valid && prev_port_count == 0) begin
        $display("BENCH FAIL cycle %0d: beat sent from a frozen cycle", cycle);
        errors++;
      end
      if (port_count > 16 || port_count < 0) begin
        $display("BENCH FAIL cycle %0d: port count %0d", cycle, port_count);
        errors++;
      end
      if (frozen) frozen_cycles++;
      if (frozen && l2_credit) credit_in_frozen++;
      if (frozen && !prev_frozen && prev_credit) credit_before_freeze++;
      if (frozen && u_formatter.pending) held_reads++;

      // Beats against the writer's order, back to back inside a tile
      if (l2_valid) begin
        if (beats.size() == 0) begin
          $display("BENCH FAIL cycle %0d: unexpected beat", cycle);
          errors++;
        end else begin
          beat_t b;
          b = beats.pop_front();
          if (l2_addr !== b.addr || l2_count !== b.count || l2_data !== b.data) begin
            $display("BENCH FAIL cycle %0d: beat %h/%0d/%h, want %h/%0d/%h", cycle, l2_addr, l2_count, l2_data,
                     b.addr, b.count, b.data);
            errors++;
          end
          if (in_tile && (b.first || gap_open)) begin
            $display("BENCH FAIL cycle %0d: tile broken off", cycle);
            errors++;
          end
          tile_left = b.first ? int'(b.count) - 1 : tile_left - 1;
          in_tile = (tile_left != 0);
        end
        gap_open = 1'b0;
      end else if (in_tile && !last_frozen) begin
        gap_open = 1'b1;
      end
      last_frozen = frozen;

      // Credits never exceed the beats received
      prev_credit = l2_credit;
      credits_sent += int'(l2_credit);
      credits_lagged[1] = credits_lagged[0];
      credits_lagged[0] = credits_sent;
      l2_credit <= (beats_seen > credits_sent) && ($urandom_range(0, 99) < credit_pct);
      prev_frozen = frozen;
      prev_port_count = port_count;
    end
  end

  // Asynchronous clear of the link as the reset asserts
  always @(negedge rst_n) begin
    #0.01;
    if (l2_valid !== 1'b0) begin
      $display("BENCH FAIL l2_valid high during reset");
      errors++;
    end
  end

  // SEQUENCE
  int seed;

  task automatic run_phase(int pct, int tiles);
    credit_pct = pct;
    tiles_target = tiles_written + tiles;
    fork
      begin
        wait (tiles_written == tiles_target && write_left == 0 && beats.size() == 0);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (tiles * 400 + 200) @(posedge clk);
        $display("BENCH FAIL watchdog in phase of %0d%% credits: %0d beats queued, %0d of %0d tiles written", pct, beats.size(), tiles_written, tiles_target);
        errors++;
      end
    join_any
    disable fork;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("corrupt=%d", corrupt_beat));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    tiles_written = 0;
    tiles_target = 0;
    credit_pct = 50;
    frozen_cycles = 0;
    credit_in_frozen = 0;
    credit_before_freeze = 0;
    held_reads = 0;
    last_frozen = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    run_phase(90, 100);
    run_phase(40, 200);
    run_phase(15, 200);

    // Core reset in mid-traffic drops the queue and reloads the credits
    credit_pct = 20;
    tiles_target = tiles_written + 50;
    repeat (300) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    beats.delete();
    tiles_target = tiles_written;
    rst_n <= 1'b1;
    run_phase(30, 200);

    $display("formatter bench: %0d cycles, %0d frozen, %0d credits in a frozen cycle, %0d in the cycle before a freeze, %0d reads held",
             cycle, frozen_cycles, credit_in_frozen, credit_before_freeze, held_reads);
    if (credit_in_frozen == 0 || credit_before_freeze == 0 || held_reads == 0) begin
      $display("BENCH FAIL last-credit cases not reached");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
