// Metadata update, clear and flush through the sector FIFO and the L2 link.
`timescale 1ns/1ps
module ztc_metadata_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [15:0]  freeze;
  logic         stall_next;
  logic         coded_valid = 1'b0;
  logic [11:0]  coded_tile;
  logic [3:0]   coded_code;
  logic         cmd_flush = 1'b0;
  logic         cmd_clear = 1'b0;
  logic [34:0]  meta_base;
  logic         cmd_done;
  logic         launch = 1'b0;
  logic         input_waiting = 1'b0;
  logic         tile_done = 1'b0;
  logic         link_empty;
  logic         idle;
  logic         meta_we;
  logic [255:0] meta_data;
  logic [34:0]  meta_addr;
  logic         tile_we = 1'b0;
  logic [255:0] tile_data;
  logic         tile_desc_we = 1'b0;
  logic [34:0]  tile_desc_addr;
  logic [3:0]   tile_desc_count;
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

  ztc_freeze u_freeze (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .freeze     (freeze)
  );

  ztc_metadata u_metadata (
    .core_clk      (clk),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .freeze        (freeze[12]),
    .coded_valid   (coded_valid),
    .coded_tile    (coded_tile),
    .coded_code    (coded_code),
    .cmd_flush     (cmd_flush),
    .cmd_clear     (cmd_clear),
    .meta_base     (meta_base),
    .cmd_done      (cmd_done),
    .launch        (launch),
    .input_waiting (input_waiting),
    .tile_done     (tile_done),
    .link_empty    (link_empty),
    .idle          (idle),
    .meta_we       (meta_we),
    .meta_data     (meta_data),
    .meta_addr     (meta_addr)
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

  // PIPELINE MODEL
  // Tiles launch on the slot grid, are coded at L + 53 and write their sectors
  // between L + 59 and L + 66, as the front of the pipeline and the packer do.
  typedef struct {
    longint      launch_cycle;
    logic [11:0] tile;
    logic [3:0]  code;
    int          count;
    logic [34:0] addr;
    int          written;
  } tile_t;

  typedef struct {
    logic [34:0]  addr;
    logic [3:0]   count;
    logic [255:0] data;
  } beat_t;

  tile_t  tiles [$];
  beat_t  beats [$];

  // +corrupt=N flips one bit of the N-th expected beat, which the checks must catch
  int corrupt_beat = -1;
  int beats_pushed = 0;

  function automatic void push_beat(beat_t b);
    if (beats_pushed == corrupt_beat) b.data[0] = ~b.data[0];
    beats_pushed++;
    beats.push_back(b);
  endfunction
  logic [3:0] shadow [4096];
  int         tile_sectors = 0;       // sectors of each tile, random when 0

  longint active;
  logic   intake_stop;
  logic   waiting_model;
  int     waiting_delay;
  int     errors;
  int     launches;

  function automatic logic [255:0] random_sector();
    logic [255:0] s;
    for (int i = 0; i < 8; i++) s[32*i +: 32] = $urandom;
    return s;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      active = 0;
      launch        <= 1'b0;
      coded_valid   <= 1'b0;
      tile_done     <= 1'b0;
      tile_we       <= 1'b0;
      tile_desc_we  <= 1'b0;
      input_waiting <= 1'b0;
      tiles.delete();
    end else if (!freeze[0]) begin
      longint next;
      active++;
      next = active + 1;
      launch       <= 1'b0;
      coded_valid  <= 1'b0;
      tile_done    <= 1'b0;
      tile_we      <= 1'b0;
      tile_desc_we <= 1'b0;

      // A complete tile waiting in the staging shows after a short delay
      if (waiting_delay > 0) begin
        waiting_delay--;
        if (waiting_delay == 0) begin
          waiting_model = 1'b1;
          input_waiting <= 1'b1;
        end
      end

      if (next % 8 == 0 && (waiting_model || (!intake_stop && $urandom_range(0, 3) != 0))) begin
        tile_t t;
        t.launch_cycle = next;
        t.tile = 12'($urandom);
        if ($urandom_range(0, 3) == 0 && tiles.size() > 0) t.tile = {tiles[$].tile[11:4], 4'($urandom)};
        t.code = 4'($urandom_range(1, 7));
        t.count = (tile_sectors != 0) ? tile_sectors : $urandom_range(1, 8);
        t.addr = {$urandom, 3'($urandom)};
        t.written = 0;
        tiles.push_back(t);
        launch <= 1'b1;
        launches++;
        waiting_model = 1'b0;
        input_waiting <= 1'b0;
      end

      foreach (tiles[i]) begin
        longint offset;
        offset = next - tiles[i].launch_cycle;
        if (offset == 53) begin
          coded_valid <= 1'b1;
          coded_tile  <= tiles[i].tile;
          coded_code  <= tiles[i].code;
          shadow[tiles[i].tile] = tiles[i].code;
        end
        if (offset == 66 || (offset >= 59 && offset < 66 && tiles[i].written < tiles[i].count - 1
            && (tiles[i].count - 1 - tiles[i].written == 66 - offset || $urandom_range(0, 1) == 0))) begin
          beat_t b;
          b.addr  = tiles[i].addr + 35'(tiles[i].written);
          b.count = 4'(tiles[i].count);
          b.data  = random_sector();
          push_beat(b);
          tile_we   <= 1'b1;
          tile_data <= b.data;
          tiles[i].written++;
          if (offset == 66) begin
            tile_desc_we    <= 1'b1;
            tile_desc_addr  <= tiles[i].addr;
            tile_desc_count <= 4'(tiles[i].count);
            tile_done       <= 1'b1;
          end
        end
      end
      while (tiles.size() > 0 && active - tiles[0].launch_cycle > 70) void'(tiles.pop_front());
    end
  end

  // L2 MODEL AND CHECKS
  int     beats_seen;
  int     credits_sent;
  int     credit_pct;
  logic   flush_expected;
  int     meta_index;
  logic [255:0] meta_expected [64];
  longint cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_seen   = 0;
      credits_sent = 0;
      l2_credit   <= 1'b0;
    end else begin
      cycle++;
      if (l2_valid) begin
        beats_seen++;
        if (beats.size() == 0 && flush_expected) begin
          if (meta_index == 0) begin
            for (int i = 0; i < 64; i++) begin
              for (int n = 0; n < 64; n++) meta_expected[i][4*n +: 4] = shadow[64*i + n];
            end
          end
          if (l2_addr !== meta_base + 35'(meta_index) || l2_count !== 4'd1 || l2_data !== meta_expected[meta_index]) begin
            $display("BENCH FAIL cycle %0d: metadata sector %0d %h/%0d/%h, want %h/1/%h", cycle, meta_index,
                     l2_addr, l2_count, l2_data, meta_base + 35'(meta_index), meta_expected[meta_index]);
            errors++;
          end
          meta_index++;
          if (meta_index == 64) flush_expected = 1'b0;
        end else if (beats.size() == 0) begin
          $display("BENCH FAIL cycle %0d: unexpected beat %h", cycle, l2_addr);
          errors++;
        end else begin
          beat_t b;
          b = beats.pop_front();
          if (l2_addr !== b.addr || l2_count !== b.count || l2_data !== b.data) begin
            $display("BENCH FAIL cycle %0d: beat %h/%0d, want %h/%0d", cycle, l2_addr, l2_count, b.addr, b.count);
            errors++;
          end
        end
      end
      credits_sent += int'(l2_credit);
      l2_credit <= (beats_seen > credits_sent) && ($urandom_range(0, 99) < credit_pct);
    end
  end

  // COMMANDS
  int done_pulses;

  always @(posedge clk) begin
    if (cmd_done) done_pulses++;
  end

  task automatic command(logic flush, logic clear, logic waiting = 1'b0);
    longint start;
    int     pulses;
    start = cycle;
    pulses = done_pulses;
    meta_base <= {$urandom, 3'($urandom)};
    @(posedge clk);
    intake_stop = 1'b1;
    cmd_flush <= flush;
    cmd_clear <= clear;
    if (flush) begin
      flush_expected = 1'b1;
      meta_index = 0;
    end
    if (waiting || $urandom_range(0, 1) == 0) waiting_delay = $urandom_range(1, 3);
    for (int c = 0; done_pulses == pulses; c++) begin
      @(posedge clk);
      if (c == 20000) begin
        $display("BENCH FAIL no acknowledge for flush %b clear %b", flush, clear);
        errors++;
        break;
      end
    end
    @(posedge clk);
    if (done_pulses != pulses + 1) begin
      $display("BENCH FAIL %0d acknowledge pulses", done_pulses - pulses);
      errors++;
    end
    if (flush && flush_expected) begin
      $display("BENCH FAIL acknowledge before the 64 metadata sectors were sent (%0d)", meta_index);
      errors++;
    end
    if (clear) begin
      foreach (shadow[i]) shadow[i] = 4'd0;
    end
    if (!link_empty || u_metadata.in_flight != 0) begin
      $display("BENCH FAIL acknowledge with work left in the pipeline");
      errors++;
    end
    $display("command flush %b clear %b acknowledged after %0d cycles", flush, clear, cycle - start);
    cmd_flush <= 1'b0;
    cmd_clear <= 1'b0;
    intake_stop = 1'b0;
  endtask

  // IDLE UNDER A FREEZE
  // Two tiles of eight sectors spend all 16 credits with none returned, so the
  // cycle in which the last sector is on l2_valid is the first of a freeze
  // that lasts until credits return. The link is empty from the next cycle
  // and idle must follow one cycle later, frozen or not.
  task automatic idle_under_freeze();
    int beats;
    int idle_rise;

    credit_pct   = 0;
    tile_sectors = 8;
    for (int i = 0; i < 2; i++) begin
      int launched_before;
      launched_before = launches;
      waiting_delay = 1;
      while (launches == launched_before) @(posedge clk);
    end

    beats = 0;
    for (int c = 0; beats < 16; c++) begin
      @(negedge clk);
      beats += int'(l2_valid);
      if (c == 2000) begin
        $display("BENCH FAIL only %0d of 16 sectors sent", beats);
        errors++;
        break;
      end
    end
    if (!freeze[12]) begin
      $display("BENCH FAIL last sector not in a frozen cycle");
      errors++;
    end

    idle_rise = -1;
    for (int c = 1; c <= 200; c++) begin
      @(negedge clk);
      if (!freeze[12] || l2_valid) begin
        $display("BENCH FAIL freeze ended or a sector was sent in cycle %0d after the last sector's beat", c);
        errors++;
        break;
      end
      if (!link_empty) begin
        $display("BENCH FAIL link not empty in cycle %0d after the last sector's beat", c);
        errors++;
      end
      if (idle && idle_rise < 0) idle_rise = c;
      if (!idle && c >= 2) begin
        if (c <= 5 || c % 50 == 0) begin
          $display("BENCH FAIL idle 0 in cycle %0d after the last sector's beat, link empty, freeze held", c);
        end
        errors++;
      end
    end
    if (idle_rise > 0) begin
      $display("idle high from cycle %0d after the last sector's beat (bound 2), freeze held", idle_rise);
    end

    credit_pct   = 60;
    tile_sectors = 0;
    repeat (200) @(posedge clk);
  endtask

  // SEQUENCE
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("corrupt=%d", corrupt_beat));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    launches = 0;
    done_pulses = 0;
    intake_stop = 1'b1;
    waiting_model = 1'b0;
    waiting_delay = 0;
    flush_expected = 1'b0;
    meta_index = 0;
    credit_pct = 60;
    foreach (shadow[i]) shadow[i] = 4'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (!idle) begin
      $display("BENCH FAIL not idle after reset");
      errors++;
    end

    if ($test$plusargs("idle_freeze")) begin
      idle_under_freeze();
      if (beats.size() != 0) begin
        $display("BENCH FAIL %0d tile sectors left", beats.size());
        errors++;
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // The SRAM is not reset: clear first
    command(1'b0, 1'b1);
    command(1'b1, 1'b0);

    credit_pct = 70;
    repeat (2000) @(posedge clk);
    command(1'b1, 1'b0);
    credit_pct = 20;
    repeat (1500) @(posedge clk);
    command(1'b1, 1'b0);
    repeat (1000) @(posedge clk);
    command(1'b1, 1'b1);
    command(1'b1, 1'b0);
    credit_pct = 90;
    repeat (3000) @(posedge clk);
    command(1'b0, 1'b1);
    repeat (1000) @(posedge clk);
    command(1'b1, 1'b0);

    // Commands on an empty pipeline, each with a complete tile showing late
    for (int i = 0; i < 8; i++) command(1'(i % 2), 1'(i % 2 == 0 || i >= 4), 1'b1);

    repeat (50) @(posedge clk);
    if (beats.size() != 0 || flush_expected) begin
      $display("BENCH FAIL %0d tile sectors left", beats.size());
      errors++;
    end
    $display("metadata bench: %0d cycles, %0d tiles launched, %0d sectors received", cycle, launches, beats_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
