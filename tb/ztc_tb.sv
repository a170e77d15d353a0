`timescale 1ns / 1ps

module ztc_tb;

  // TIMING
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 0.3;            // keeps ring edges away from core edges
  localparam int INITIAL_CORE_RESET = 64;       // core cycles
  localparam int INITIAL_RING_RESET = 6;        // ring cycles
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 64;       // a configuration write has reached the core
  localparam int CROSSING_RING_CYCLES = 23;     // write on ring_in to the core holding it, five messages ahead
  localparam int SNAPSHOT_RING_CYCLES = 72;     // snapshots are at most 64 ring cycles old
  localparam int FETCH_RING_CYCLES = 64;        // configuration fetched back after a ring reset
  localparam int FLUSH_BOUND_RING_CYCLES = 100; // flush under full credit, write to acknowledge
  localparam int COMMAND_BOUND_RING_CYCLES = 2000;
  localparam int SHORT_RESET_RING_CYCLES = 40;  // short core reset, pin fall to rop_ready high
  localparam int DRAIN_BOUND_CYCLES = 40000;
  localparam int WATCHDOG_CYCLES = 400000;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SURFACE_LO = 8'h02;
  localparam logic [7:0] REG_SURFACE_HI = 8'h03;
  localparam logic [7:0] REG_META_LO = 8'h04;
  localparam logic [7:0] REG_META_HI = 8'h05;
  localparam logic [7:0] REG_COMMAND = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_TILES = 8'h08;
  localparam logic [7:0] REG_RAW_TILES = 8'h09;
  localparam logic [7:0] REG_SECTORS = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h5A7C_0100;

  localparam logic [31:0] STATUS_CORE_READY = 32'h1;
  localparam logic [31:0] STATUS_DROPPED = 32'h2;
  localparam logic [31:0] STATUS_FRAMING = 32'h4;
  localparam logic [31:0] STATUS_IDLE = 32'h8;

  localparam logic [1:0] WRITE_REQUEST = 2'd0;
  localparam logic [1:0] READ_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] READ_RESPONSE = 2'd3;

  localparam logic [1:0] COMMAND_FLUSH = 2'b01;
  localparam logic [1:0] COMMAND_CLEAR = 2'b10;

  // L2 credit policies
  localparam int L2_AUTO = 0;
  localparam int L2_HOLD = 1;
  localparam int L2_EDGES = 2;

  // PORTS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rop_valid = 1'b0;
  logic [2:0] rop_row = '0;
  logic [11:0] rop_tile = '0;
  logic [255:0] rop_data = '0;
  wire rop_ready;
  wire l2_valid;
  wire [34:0] l2_addr;
  wire [3:0] l2_count;
  wire [255:0] l2_data;
  logic l2_credit = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  ztc dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rop_valid(rop_valid),
    .rop_row(rop_row),
    .rop_tile(rop_tile),
    .rop_data(rop_data),
    .rop_ready(rop_ready),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_count(l2_count),
    .l2_data(l2_data),
    .l2_credit(l2_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int errors = 0;
  int monitor_cycle = 0;

  function automatic void finish_fail();
    $display("BENCH FAIL: test=%s, %0d errors", test_name, errors);
    $fatal(1, "test=%s failed", test_name);
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, monitor_cycle, message);
    if (errors >= 5)
      finish_fail();
  endfunction

  function automatic void fail_now(string message);
    errors = errors + 1;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, monitor_cycle, message);
    finish_fail();
  endfunction

  // CLOCKS
  real core_period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  task automatic sync_core();
    @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic sync_ring();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) sync_core();
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) sync_ring();
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // VECTORS
  // A record is 17 words: the summary, the eight rows, the eight expected sectors.
  localparam int RECORD_WORDS = 17;
  localparam int FILE_TILES = 1024;
  localparam int STORED_TILES = 2048;

  logic [255:0] file_words [RECORD_WORDS * FILE_TILES];
  logic [255:0] vector_words [RECORD_WORDS * STORED_TILES];
  int stored_tiles = 0;

  function automatic logic [3:0] record_code(input int record);
    return vector_words[RECORD_WORDS * record][3:0];
  endfunction

  function automatic int record_count(input int record);
    return int'(vector_words[RECORD_WORDS * record][7:4]);
  endfunction

  function automatic logic [255:0] record_row(input int record, input int row);
    return vector_words[RECORD_WORDS * record + 1 + row];
  endfunction

  function automatic logic [255:0] record_sector(input int record, input int k);
    return vector_words[RECORD_WORDS * record + 9 + k];
  endfunction

  function automatic int code_sectors(input logic [3:0] code);
    case (code)
      4'd1: return 1;
      4'd2: return 1;
      4'd3: return 2;
      4'd4: return 3;
      4'd5: return 4;
      4'd6: return 5;
      4'd7: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int code_width(input logic [3:0] code);
    case (code)
      4'd1: return 0;
      4'd2: return 2;
      4'd3: return 4;
      4'd4: return 8;
      4'd5: return 12;
      4'd6: return 16;
      default: return 255;
    endcase
  endfunction

  task automatic load_vectors(input string name, output int first, output int count);
    string path;
    logic [255:0] summary;

    path = {"tests/cases/", name};
    for (int i = 0; i < RECORD_WORDS * FILE_TILES; i++)
      file_words[i] = '0;
    $readmemh(path, file_words);

    first = stored_tiles;
    count = 0;
    while (count < FILE_TILES) begin
      summary = file_words[RECORD_WORDS * count];
      if ($isunknown(summary) || summary[3:0] == 4'd0)
        break;
      if (summary[3:0] > 4'd7 || summary[255:16] != '0 || int'(summary[7:4]) != code_sectors(summary[3:0])
          || int'(summary[15:8]) != code_width(summary[3:0]))
        fail_now($sformatf("%s: record %0d has a malformed summary word %h", path, count, summary[15:0]));
      if (stored_tiles >= STORED_TILES)
        fail_now("vector vector_words is full");
      for (int w = 0; w < RECORD_WORDS; w++)
        vector_words[RECORD_WORDS * stored_tiles + w] = file_words[RECORD_WORDS * count + w];
      for (int k = 0; k < 8; k++) begin
        if (summary[3:0] == 4'd7 && record_sector(stored_tiles, k) !== record_row(stored_tiles, k))
          fail_now($sformatf("%s: raw record %0d has sector %0d unlike its row", path, count, k));
        if (k >= int'(summary[7:4]) && record_sector(stored_tiles, k) !== '0)
          fail_now($sformatf("%s: record %0d has a nonzero unused sector %0d", path, count, k));
      end
      stored_tiles++;
      count++;
    end
    if (count == 0)
      fail_now($sformatf("no tile records in %s", path));
    $display("INFO %0d tile records from %s", count, path);
  endtask

  // ROP DRIVER
  // The queue holds whole tiles and stray rows; the driver offers their rows and holds each until taken.
  typedef struct packed {
    int record;                                 // -1 for a stray row of random data
    logic [11:0] tile;
    logic [2:0] row;                            // first row
    int rows;
    int bubble_row;                             // row preceded by bubble_cycles idle cycles
    int bubble_cycles;
    int gap_percent;                            // chance of idle cycles before any row
    int gap_longest;
  } rop_item_t;

  rop_item_t rop_queue[$];
  rop_item_t rop_item;
  bit rop_busy = 1'b0;
  bit rop_pause = 1'b0;
  int rop_step = 0;
  int rop_gap = 0;
  int rop_record = -1;
  logic [255:0] rop_offer = '0;

  function automatic int rop_next_gap();
    if (int'(rop_item.row) + rop_step == rop_item.bubble_row)
      return rop_item.bubble_cycles;
    if (rop_item.gap_percent > 0 && $urandom_range(99, 0) < rop_item.gap_percent)
      return $urandom_range(rop_item.gap_longest, 1);
    return 0;
  endfunction

  function automatic void rop_prepare();
    rop_gap = rop_next_gap();
    if (rop_item.record >= 0)
      rop_offer = record_row(rop_item.record, int'(rop_item.row) + rop_step);
    else
      rop_offer = random_word();
  endfunction

  always @(posedge core_clk) begin
    if (rop_valid === 1'b1 && rop_ready === 1'b1) begin
      rop_step++;
      if (rop_step == rop_item.rows)
        rop_busy = 1'b0;
      else
        rop_prepare();
    end
    if (!rop_busy && !rop_pause && rop_queue.size() > 0) begin
      rop_item = rop_queue.pop_front();
      rop_busy = 1'b1;
      rop_step = 0;
      rop_prepare();
    end
    if (rop_busy && rop_gap == 0) begin
      rop_valid <= 1'b1;
      rop_row <= rop_item.row + 3'(rop_step);
      rop_tile <= rop_item.tile;
      rop_data <= rop_offer;
      rop_record <= rop_item.record;
    end else begin
      if (rop_busy)
        rop_gap = rop_gap - 1;
      rop_valid <= 1'b0;
      rop_row <= 3'($urandom);
      rop_tile <= 12'($urandom);
      rop_data <= random_word();
      rop_record <= -1;
    end
  end

  function automatic void push_rop(input int record, input logic [11:0] tile, input int row, input int rows,
                                   input int bubble_row, input int bubble_cycles, input int percent,
                                   input int longest);
    rop_item_t item;
    item.record = record;
    item.tile = tile;
    item.row = 3'(row);
    item.rows = rows;
    item.bubble_row = bubble_row;
    item.bubble_cycles = bubble_cycles;
    item.gap_percent = percent;
    item.gap_longest = longest;
    rop_queue.push_back(item);
  endfunction

  function automatic void push_tile(input int record, input logic [11:0] tile, input int bubble_row,
                                    input int bubble_cycles);
    push_rop(record, tile, 0, 8, bubble_row, bubble_cycles, 0, 0);
  endfunction

  function automatic void push_tile_random_gaps(input int record, input logic [11:0] tile, input int percent,
                                                input int longest);
    push_rop(record, tile, 0, 8, -1, 0, percent, longest);
  endfunction

  function automatic void push_stray_row(input int row, input int gap);
    push_rop(-1, 12'd0, row, 1, row, gap, 0, 0);
  endfunction

  function automatic bit rop_idle();
    return rop_queue.size() == 0 && !rop_busy;
  endfunction

  // CORE RESET DRIVER AND WATCHDOG
  // With a phase above 0 the pin changes that fraction of a period after the edge, between two edges.
  int core_cycle = 0;
  int core_reset_left = INITIAL_CORE_RESET;
  int core_reset_request = 0;
  real core_reset_phase = 0.0;
  bit core_pin_manual = 1'b0;                   // a test drives core_rst_n itself
  logic core_pin_level = 1'b0;
  event core_pin_event;
  int watchdog_limit = WATCHDOG_CYCLES;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (core_reset_left > 0) begin
      core_pin_level = 1'b0;
      core_reset_left = core_reset_left - 1;
    end else begin
      core_pin_level = 1'b1;
    end
    if (!core_pin_manual) begin
      if (core_reset_phase == 0.0)
        core_rst_n <= core_pin_level;
      else if (core_rst_n !== core_pin_level)
        -> core_pin_event;
    end
    if (core_cycle > watchdog_limit)
      fail_now($sformatf("watchdog: test=%s still running after %0d core cycles", test_name, core_cycle));
  end

  initial forever begin
    @(core_pin_event);
    #(core_reset_phase * core_period);
    core_rst_n = core_pin_level;
  end

  // RESETS AS THE LOGIC TAKES THEM
  // The core's reset passes a two-flop synchronizer and two plain flops, so the core enters reset at core edge 3
  // after the pin falls and acts again from edge 5 after it rises. The ring's passes the synchronizer alone.
  logic [1:0] core_reset_sync = '0;
  logic [2:0] core_reset_plain = '0;            // [1] low: a credit now is ignored, [2] low: the core is in reset
  logic [1:0] ring_reset_sync = '0;
  logic ring_reset_plain = 1'b0;                // low: the ring node is in reset

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_reset_sync <= '0;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};
  end

  always @(posedge core_clk)
    core_reset_plain <= {core_reset_plain[1:0], core_reset_sync[1]};

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_reset_sync <= '0;
    else
      ring_reset_sync <= {ring_reset_sync[0], 1'b1};
  end

  always @(posedge ring_clk)
    ring_reset_plain <= ring_reset_sync[1];

  // OUTPUT EDGES
  // rop_ready, l2_valid and ring_out_valid come from flops with synchronous reset.
  realtime core_rise_time = 0.0;
  realtime ring_rise_time = 0.0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  always @(posedge ring_clk)
    ring_rise_time = $realtime;

  always @(rop_ready) begin
    if ($realtime > 0.0 && $realtime != core_rise_time)
      fail($sformatf("rop_ready changed to %b between core_clk edges", rop_ready));
  end

  always @(l2_valid) begin
    if ($realtime > 0.0 && $realtime != core_rise_time)
      fail($sformatf("l2_valid changed to %b between core_clk edges", l2_valid));
  end

  always @(ring_out_valid) begin
    if ($realtime > 0.0 && $realtime != ring_rise_time)
      fail($sformatf("ring_out_valid changed to %b between ring_clk edges", ring_out_valid));
  end

  // CONFIGURATION AS THE CORE HOLDS IT
  // During a change the old and the new value are both accepted for the tiles launched around it.
  logic [34:0] cfg_surface = '0;
  logic [34:0] cfg_surface_old = '0;
  logic [34:0] cfg_meta = '0;
  bit cfg_raw = 1'b0;
  bit cfg_raw_old = 1'b0;
  bit cfg_switched = 1'b0;

  // SCOREBOARD STATE
  typedef struct packed {
    int record;
    logic [11:0] tile;
    logic [34:0] surface_old;
    logic [34:0] surface_new;
    logic raw_old;
    logic raw_new;
    int accepted;
    int order;
  } expect_t;

  expect_t expect_queue[$];

  bit tile_active = 1'b0;
  int tile_record = 0;
  logic [11:0] tile_index = '0;
  logic [34:0] tile_surface = '0;
  bit tile_raw = 1'b0;
  int tile_sectors = 0;
  int tile_next = 0;
  int tile_order = 0;

  // framing as the input unit applies it
  int mirror_expected = 0;
  int mirror_record = -1;
  logic [11:0] mirror_tile = '0;

  // metadata codes and whether each is known
  logic [3:0] meta_code [4096];
  bit meta_known [4096];
  int flush_wanted = 0;
  bit flush_then_clear = 1'b0;
  int meta_next = 0;
  bit clear_outstanding = 1'b0;
  bit flush_may_drop = 1'b0;                    // a core reset drops the pending flush
  int clear_barrier = 0;                        // tiles completed before the clear was written
  logic unset_bit;                              // X only in a four-state simulator
  bit unknown_codes_x = 1'b0;                   // codes not yet written must read X
  int unknown_codes_seen = 0;

  // counts since the last core reset
  int tiles_since_reset = 0;
  int raw_since_reset = 0;
  int sectors_since_reset = 0;
  int discards_since_reset = 0;
  int tiles_completed = 0;

  // credit model and L2 slice
  int active_cycles = 0;
  int frozen_cycles = 0;
  int credit_count = 16;
  bit credit_d1 = 1'b0;
  bit credit_d2 = 1'b0;
  bit frozen_prev = 1'b0;
  int unfrozen_since_beat = 0;                  // unfrozen cycles since the last tile beat
  bit in_core_reset = 1'b1;
  int release_cycle = 0;
  bit core_checks = 1'b0;

  int l2_policy = L2_AUTO;
  int l2_rate = 1024;                           // credits per 1024 cycles at most
  int l2_delay = 2;                             // cycles from a beat to its credit at the earliest
  int l2_hold_chance = 0;                       // per 65536 cycles, chance of a hold
  int l2_hold_longest = 0;
  int l2_hold_left = 0;
  bit l2_reset_pulses = 1'b0;
  bit l2_hold_after_reset = 1'b0;
  int l2_owed[$];
  int l2_beats = 0;
  int l2_credits = 0;
  int edge_state = 0;
  int edge_pattern = 0;
  int edge_wait = 0;
  int edge_burst = 0;

  // freeze starts by credit pulses {cycle before, frozen cycle}; loaded means ROP mid-tile and two sectors to go
  int freeze_starts [4];
  int freeze_starts_loaded [4];

  // full-rate figures
  bit measure_enable = 1'b0;
  bit measure_open = 1'b0;
  int measure_row0 = 0;
  int measure_tiles = 0;
  longint measure_active = 0;
  longint measure_frozen = 0;
  longint pending_active = 0;
  longint pending_frozen = 0;

  // reset trigger on an accepted row
  int reset_after_row = -1;

  function automatic bit sends_raw(input int record, input bit force_raw);
    return force_raw || record_code(record) == 4'd7;
  endfunction

  function automatic logic [34:0] sector_address(input logic [34:0] base, input logic [11:0] tile, input int k);
    return base + {20'd0, tile, 3'd0} + 35'(k);
  endfunction

  function automatic logic [255:0] sector_payload(input int record, input bit raw, input int k);
    return raw ? record_row(record, k) : record_sector(record, k);
  endfunction

  function automatic bit beat_matches(input int record, input logic [11:0] tile, input logic [34:0] surface,
                                      input bit raw, input int k);
    return l2_addr === sector_address(surface, tile, k) && l2_count === 4'(raw ? 8 : record_count(record))
           && l2_data === sector_payload(record, raw, k);
  endfunction

  function automatic void model_clear();
    for (int t = 0; t < 4096; t++) begin
      meta_code[t] = 4'd0;
      meta_known[t] = 1'b1;
    end
  endfunction

  // TILE COMPLETION
  function automatic void complete_tile();
    expect_t entry;
    if (mirror_record < 0)
      fail_now("bench: a stray row completed a tile");
    entry.record = mirror_record;
    entry.tile = mirror_tile;
    entry.surface_old = cfg_surface_old;
    entry.surface_new = cfg_surface;
    entry.raw_old = cfg_raw_old;
    entry.raw_new = cfg_raw;
    entry.accepted = monitor_cycle;
    entry.order = tiles_completed;
    expect_queue.push_back(entry);
    tiles_completed++;
  endfunction

  function automatic void accept_row();
    macros_quiet = 1'b0;
    if (meta_next > 0)
      fail($sformatf("row %0d accepted while the metadata flush was being sent (sector %0d)", rop_row, meta_next));
    if (int'(rop_row) == mirror_expected) begin
      if (rop_row == 3'd0) begin
        mirror_record = rop_record;
        mirror_tile = rop_tile;
      end else if (rop_record != mirror_record || rop_tile != mirror_tile) begin
        fail_now("bench: rows of two tiles framed as one");
      end
      mirror_expected++;
      if (mirror_expected == 8) begin
        complete_tile();
        mirror_expected = 0;
      end
    end else begin
      discards_since_reset++;
      if (rop_row == 3'd0) begin
        mirror_record = rop_record;
        mirror_tile = rop_tile;
        mirror_expected = 1;
      end
    end
    // the reset also lands on a tile's sectors, so that l2_valid must drop as the core enters reset
    if (reset_after_row >= 0 && int'(rop_row) == reset_after_row && mirror_expected == reset_after_row + 1
        && tile_active && tile_sectors - tile_next >= 6) begin
      core_reset_request = CORE_RESET_CYCLES;
      reset_after_row = -1;
    end
  endfunction

  // SECTOR CHECKS
  function automatic void report_sector(input string what, input logic [34:0] addr, input int count,
                                        input logic [255:0] data);
    fail($sformatf("%s\n  expected addr %h count %0d data %h\n  got      addr %h count %0d data %h", what, addr,
                   count, data, l2_addr, l2_count, l2_data));
  endfunction

  function automatic void start_tile();
    expect_t entry;
    bit raw_old;
    bit raw_new;
    bit differ;
    bit match_old;
    bit match_new;
    bit use_new;

    entry = expect_queue.pop_front();
    raw_old = sends_raw(entry.record, entry.raw_old);
    raw_new = sends_raw(entry.record, entry.raw_new);
    differ = raw_old != raw_new || entry.surface_old != entry.surface_new;
    match_old = beat_matches(entry.record, entry.tile, entry.surface_old, raw_old, 0);
    match_new = differ && beat_matches(entry.record, entry.tile, entry.surface_new, raw_new, 0);
    use_new = match_new && (!match_old || cfg_switched);
    if (differ) begin
      if (use_new)
        cfg_switched = 1'b1;
      else if (cfg_switched && match_old)
        fail($sformatf("tile %0d launched with the old configuration after a later tile had the new one",
                       entry.tile));
    end

    tile_active = 1'b1;
    tile_record = entry.record;
    tile_index = entry.tile;
    tile_surface = use_new ? entry.surface_new : entry.surface_old;
    tile_raw = use_new ? raw_new : raw_old;
    tile_sectors = tile_raw ? 8 : record_count(entry.record);
    tile_next = 0;
    tile_order = entry.order;

    // a clear written after this tile was complete erases its code
    if (clear_outstanding && entry.order < clear_barrier)
      meta_code[entry.tile] = 4'd0;
    else
      meta_code[entry.tile] = tile_raw ? 4'd7 : record_code(entry.record);
    meta_known[entry.tile] = 1'b1;
    tiles_since_reset++;
    if (tile_raw)
      raw_since_reset++;
  endfunction

  function automatic void check_tile_sector();
    logic [34:0] addr;
    logic [255:0] data;

    addr = sector_address(tile_surface, tile_index, tile_next);
    data = sector_payload(tile_record, tile_raw, tile_next);
    if (tile_next > 0 && unfrozen_since_beat - int'(!frozen_prev) != 0)
      fail($sformatf("tile %0d sectors %0d and %0d separated by %0d cycles with credit", tile_index, tile_next - 1,
                     tile_next, unfrozen_since_beat - int'(!frozen_prev)));
    if (l2_addr !== addr || l2_count !== 4'(tile_sectors) || l2_data !== data)
      report_sector($sformatf("tile %0d (record %0d, %s) sector %0d of %0d", tile_index, tile_record,
                              tile_raw ? "raw" : "compressed", tile_next, tile_sectors), addr, tile_sectors, data);
    tile_next++;
    if (tile_next == tile_sectors)
      tile_active = 1'b0;
  endfunction

  function automatic void check_meta_sector();
    logic [34:0] addr;
    int tile;
    logic [3:0] nibble;

    addr = cfg_meta + 35'(meta_next);
    if (l2_addr !== addr || l2_count !== 4'd1)
      fail($sformatf("metadata sector %0d: expected addr %h count 1, got addr %h count %0d", meta_next, addr,
                     l2_addr, l2_count));
    for (int n = 0; n < 64; n++) begin
      tile = 64 * meta_next + n;
      nibble = l2_data[4 * n +: 4];
      if (meta_known[tile] && nibble !== meta_code[tile]) begin
        fail($sformatf("metadata sector %0d: tile %0d reads code %h, expected %h", meta_next, tile, nibble,
                       meta_code[tile]));
        break;
      end
      if (!meta_known[tile] && unknown_codes_x) begin
        if (!$isunknown(nibble)) begin
          fail($sformatf("metadata sector %0d: tile %0d reads code %h before any clear, expected X", meta_next, tile,
                         nibble));
          break;
        end
        unknown_codes_seen++;
      end
    end
    meta_next++;
    if (meta_next == 64) begin
      meta_next = 0;
      flush_wanted--;
      if (flush_then_clear) begin
        model_clear();
        flush_then_clear = 1'b0;
      end
    end
  endfunction

  function automatic void check_beat();
    sectors_since_reset++;
    if (!tile_active && expect_queue.size() > 0)
      start_tile();
    if (tile_active)
      check_tile_sector();
    else if (flush_wanted > 0)
      check_meta_sector();
    else
      fail($sformatf("sector with no tile or flush to account for it: addr %h count %0d", l2_addr, l2_count));
  endfunction

  // CORE RESET IN THE MODEL
  // A tile writes its code before its first sector leaves, so only the codes of tiles with no sector out
  // become unknown.
  function automatic void enter_core_reset();
    forget_rows();
    foreach (expect_queue[i])
      meta_known[expect_queue[i].tile] = 1'b0;
    expect_queue.delete();
    tile_active = 1'b0;
    mirror_expected = 0;
    mirror_record = -1;
    if (flush_may_drop) begin
      flush_wanted = 0;
      meta_next = 0;
      flush_may_drop = 1'b0;
    end
    if (flush_wanted > 0 || meta_next > 0)
      fail_now("bench: core reset while a flush was outstanding");
    tiles_since_reset = 0;
    raw_since_reset = 0;
    sectors_since_reset = 0;
    discards_since_reset = 0;
    l2_owed.delete();
    l2_beats = 0;
    l2_credits = 0;
    edge_state = 0;
    if (l2_hold_after_reset)
      l2_policy = L2_HOLD;
  endfunction

  // L2 CREDIT RETURN
  function automatic bit l2_decide(input int count_now);
    bit credit;
    credit = 1'b0;
    case (l2_policy)
      L2_AUTO: begin
        if (l2_hold_left > 0) begin
          l2_hold_left--;
        end else if (l2_hold_chance > 0 && $urandom_range(65535, 0) < l2_hold_chance) begin
          l2_hold_left = $urandom_range(l2_hold_longest, 1);
        end else if (l2_owed.size() > 0 && monitor_cycle - l2_owed[0] >= l2_delay
                     && $urandom_range(1023, 0) < l2_rate) begin
          credit = 1'b1;
        end
      end
      L2_EDGES: begin
        // drain to the last credit, pulse around the freeze by pattern, then return a short burst
        case (edge_state)
          0: begin
            if (count_now == 1) begin
              credit = edge_pattern[0];
              edge_state = 1;
            end else if (count_now == 0) begin
              credit = edge_pattern[1];
              edge_state = 2;
              edge_wait = $urandom_range(3, 0);
              edge_burst = $urandom_range(6, 1);
            end
          end
          1: begin
            if (count_now == 0) begin
              credit = edge_pattern[1];
              edge_state = 2;
              edge_wait = ($urandom_range(7, 0) == 0) ? $urandom_range(40, 12) : $urandom_range(3, 0);
              edge_burst = $urandom_range(6, 1);
            end else begin
              edge_state = 0;
            end
          end
          default: begin
            if (edge_wait > 0) begin
              edge_wait--;
            end else if (edge_burst > 0) begin
              credit = 1'b1;
              edge_burst--;
            end else begin
              edge_state = 0;
              edge_pattern = $urandom_range(3, 0);
            end
          end
        endcase
      end
      default: credit = 1'b0;
    endcase
    if (credit && l2_owed.size() == 0)
      credit = 1'b0;
    if (credit) begin
      void'(l2_owed.pop_front());
      l2_credits++;
    end
    if (l2_credits > l2_beats)
      fail_now("bench: the L2 returned more credits than sectors it received");
    return credit;
  endfunction

  // MACRO PORTS
  // The macro models report their ports at every core_clk edge, and the reports are judged in the middle of the next
  // cycle against the cycle that the edge ended. Every enable is low in a frozen cycle and from a core reset's
  // release to the first row or command. Row r of a tile launched at L goes to a raw bank at L + r and to a residual
  // bank at L + 27 + 3r, in active cycles, which each raw write leaves as a due residual write.
  localparam int MACROS = 9;
  localparam int RES_BANK0 = 2;
  localparam int META_RAM = 4;
  localparam int ROW_HISTORY = 64;

  int macro_of_report[$];                       // macro of each reporting model, -1 for none
  int macro_models [MACROS];
  int macro_frozen [MACROS];                    // frozen cycles checked
  int macro_enabled [MACROS];                   // of which with an enable high
  bit macro_frozen_before [MACROS];
  int macro_held [MACROS];                      // frozen cycles after a frozen cycle
  int macro_address_moved [MACROS];
  int macro_data_moved [MACROS];
  int macro_thaws [MACROS];                     // first unfrozen cycles after a freeze
  int macro_address_thawed [MACROS];
  int macro_data_thawed [MACROS];
  bit macros_quiet = 1'b0;
  int quiet_edges = 0;
  bit edge_live = 1'b0;                         // the cycle that the next edge ends
  bit edge_frozen = 1'b0;
  bit edge_quiet = 1'b0;
  int active_count = 0;
  int due_cycle [ROW_HISTORY];
  bit [7:0] due_rows [ROW_HISTORY];
  int rows_matched = 0;

  function automatic string macro_name(input int id);
    case (id)
      0: return "u_raw_bank0";
      1: return "u_raw_bank1";
      2: return "u_res_bank0";
      3: return "u_res_bank1";
      4: return "u_meta_ram";
      default: return $sformatf("u_fifo_ram%0d", id - 5);
    endcase
  endfunction

  function automatic int macro_named(input string path);
    string name;
    for (int id = 0; id < MACROS; id++) begin
      name = macro_name(id);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return id;
    end
    return -1;
  endfunction

  function automatic void forget_rows();
    for (int i = 0; i < ROW_HISTORY; i++) begin
      due_cycle[i] = -1;
      due_rows[i] = '0;
    end
  endfunction

  function automatic void raw_written(input int row);
    int due;
    due = active_count + 27 + 2 * row;
    if (due_cycle[due % ROW_HISTORY] != due) begin
      due_cycle[due % ROW_HISTORY] = due;
      due_rows[due % ROW_HISTORY] = '0;
    end
    due_rows[due % ROW_HISTORY][row] = 1'b1;
  endfunction

  function automatic void residual_written(input int bank, input logic [5:0] address);
    int row;
    int slot;
    row = 2 * int'(address[1:0]) + bank;
    slot = active_count % ROW_HISTORY;
    if (due_cycle[slot] == active_count && due_rows[slot][row]) begin
      due_rows[slot][row] = 1'b0;
      rows_matched++;
    end else begin
      fail($sformatf("residual bank %0d written with row %0d (address %h) in active cycle %0d, with no raw write of that row %0d active cycles before",
                     bank, row, address, active_count, 27 + 2 * row));
    end
  endfunction

  function automatic void rows_due(input int cycle);
    if (due_cycle[cycle % ROW_HISTORY] == cycle && due_rows[cycle % ROW_HISTORY] != '0) begin
      fail($sformatf("rows %b written to a raw bank were not written to the residual banks in active cycle %0d",
                     due_rows[cycle % ROW_HISTORY], cycle));
      due_rows[cycle % ROW_HISTORY] = '0;
    end
  endfunction

  function automatic void take_macro_reports();
    ztc_macro_watch::report_t report;
    int id;

    while (macro_of_report.size() < ztc_macro_watch::names.size()) begin
      id = macro_named(ztc_macro_watch::names[macro_of_report.size()]);
      if (id < 0)
        fail($sformatf("bench: the macro model %s is none of the nine macros",
                       ztc_macro_watch::names[macro_of_report.size()]));
      else
        macro_models[id]++;
      macro_of_report.push_back(id);
    end
    quiet_edges += int'(edge_live && edge_quiet);

    while (ztc_macro_watch::reports.size() > 0) begin
      report = ztc_macro_watch::reports.pop_front();
      id = report.macro < macro_of_report.size() ? macro_of_report[report.macro] : -1;
      if (id < 0)
        continue;

      // frozen cycles, and the inputs inside a freeze and at its end
      if (edge_frozen) begin
        macro_frozen[id]++;
        if (report.enables !== 2'b00) begin
          macro_enabled[id]++;
          if (macro_enabled[id] <= 2)
            fail($sformatf("%s has enables %b in a frozen cycle after active cycle %0d", macro_name(id),
                           report.enables, active_count));
        end
        if (macro_frozen_before[id]) begin
          macro_held[id]++;
          macro_address_moved[id] += int'(!report.address_held);
          macro_data_moved[id] += int'(!report.data_held);
        end
      end else if (macro_frozen_before[id]) begin
        macro_thaws[id]++;
        macro_address_thawed[id] += int'(!report.address_held);
        macro_data_thawed[id] += int'(!report.data_held);
      end
      macro_frozen_before[id] = edge_frozen;

      if (edge_live && edge_quiet && report.enables !== 2'b00)
        fail($sformatf("%s has enables %b after a core reset, before any row or command", macro_name(id),
                       report.enables));

      if (edge_live && !edge_frozen && report.write === 1'b1) begin
        if (id < RES_BANK0)
          raw_written(int'(report.write_address[2:0]));
        else if (id < META_RAM)
          residual_written(id - RES_BANK0, report.write_address);
      end
    end
  endfunction

  // CORE MONITOR
  // Sampled mid-cycle, so every value is the one of the current cycle; l2_credit is driven from here.
  always @(negedge core_clk) begin : core_monitor
    bit transfer;
    bit frozen_now;
    bit credit_now;
    int count_now;

    monitor_cycle++;
    take_macro_reports();
    // The pin is low from time zero with no falling edge, so the core logic takes the initial reset at core edge
    // 4, or 5 if the synchronizer resolves late.
    if (monitor_cycle == 5)
      core_checks = 1'b1;
    transfer = rop_valid === 1'b1 && rop_ready === 1'b1;

    // Until the core takes its reset, rows and beats of this cycle still transfer and credits still count.
    if (core_reset_plain[2] !== 1'b1) begin
      if (core_checks && rop_ready !== 1'b0)
        fail("rop_ready is not low during core reset");
      if (core_checks && l2_valid !== 1'b0)
        fail("l2_valid is not low during core reset");
      if (!in_core_reset)
        enter_core_reset();
      in_core_reset = 1'b1;
      edge_live = 1'b0;
      edge_frozen = 1'b0;
      edge_quiet = 1'b0;
      credit_count = 16;
      credit_d1 = 1'b0;
      credit_d2 = 1'b0;
      frozen_prev = 1'b0;
      l2_credit = l2_reset_pulses && core_reset_plain[1] !== 1'b1 ? 1'($urandom_range(1, 0)) : 1'b0;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        release_cycle = monitor_cycle;
        macros_quiet = 1'b1;
      end
      if (core_checks && ($isunknown(rop_ready) || $isunknown(l2_valid)))
        fail("rop_ready or l2_valid unknown out of reset");

      // credit count of this cycle
      count_now = credit_count - int'(l2_valid === 1'b1) + int'(credit_d2);
      if (l2_valid === 1'b1 && credit_count == 0)
        fail("sector sent after a frozen cycle (l2_valid set while frozen)");
      if (count_now < 0)
        fail("sector sent without a credit");
      if (count_now > 16)
        fail_now("bench: credit count above 16");
      frozen_now = count_now == 0;
      if (frozen_now && rop_ready === 1'b1)
        fail(transfer ? "ROP row accepted in a frozen cycle" : "rop_ready high in a frozen cycle");
      if (monitor_cycle - release_cycle < 10 && rop_ready === 1'b1)
        fail("rop_ready high before the configuration could reach the core after reset");

      if (transfer)
        accept_row();
      edge_live = 1'b1;
      edge_frozen = frozen_now;
      edge_quiet = macros_quiet;
      if (!frozen_now) begin
        rows_due(active_count);
        active_count++;
      end
      if (l2_valid === 1'b1) begin
        l2_beats++;
        l2_owed.push_back(monitor_cycle);
        check_beat();
        unfrozen_since_beat = 0;
      end
      unfrozen_since_beat += int'(!frozen_now);

      // full-rate window, opened at the second tile so that the wait for the first slot is left out
      if (measure_enable) begin
        if (transfer && rop_row == 3'd0) begin
          measure_row0++;
          if (measure_row0 == 2) begin
            measure_open = 1'b1;
          end else if (measure_open) begin
            measure_active += pending_active;
            measure_frozen += pending_frozen;
            measure_tiles++;
          end
          pending_active = 0;
          pending_frozen = 0;
        end
        if (measure_open) begin
          if (frozen_now)
            pending_frozen++;
          else
            pending_active++;
          if (!frozen_now && rop_valid === 1'b1 && rop_ready !== 1'b1)
            fail("full-rate stream: rop_ready low in a cycle with credit");
        end
      end

      credit_now = l2_decide(count_now);
      if (frozen_now && !frozen_prev) begin
        freeze_starts[{credit_d1, credit_now}]++;
        if (mirror_expected != 0 && tile_active && tile_sectors - tile_next >= 2)
          freeze_starts_loaded[{credit_d1, credit_now}]++;
      end
      credit_d2 = credit_d1;
      credit_d1 = credit_now;
      credit_count = count_now;
      frozen_prev = frozen_now;
      if (frozen_now)
        frozen_cycles++;
      else
        active_cycles++;
      l2_credit = credit_now;
    end
  end

  // RING DRIVER
  int ring_cycle = 0;
  int ring_reset_left = INITIAL_RING_RESET;
  int ring_reset_request = 0;
  int ring_reset_when_sent = 0;                 // reset right behind the queued messages
  int ring_quiet = 0;
  real ring_reset_phase = 0.0;                  // as for the core's pin
  logic ring_pin_level = 1'b0;
  event ring_pin_event;
  int ring_release_cycle = 0;                   // ring cycle in which the pin last rose
  int ring_sent_cycle = 0;                      // ring cycle of the last message sent
  logic [47:0] ring_send_queue[$];
  logic [47:0] ring_probe_queue[$];

  always @(posedge ring_clk) begin
    bit send;
    logic [47:0] message;
    ring_cycle <= ring_cycle + 1;
    send = 1'b0;
    message = {16'($urandom), $urandom};
    if (ring_reset_when_sent > 0 && ring_send_queue.size() == 0) begin
      ring_reset_request = ring_reset_when_sent;
      ring_reset_when_sent = 0;
    end
    if (ring_reset_request > 0) begin
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end
    if (ring_reset_left > 0) begin
      ring_pin_level = 1'b0;
      ring_reset_left = ring_reset_left - 1;
      ring_quiet = 3;
      // messages into a node in reset must be ignored
      if (ring_reset_left >= 2 && ring_probe_queue.size() > 0) begin
        send = 1'b1;
        message = ring_probe_queue.pop_front();
      end
    end else begin
      if (ring_pin_level !== 1'b1)
        ring_release_cycle = ring_cycle;
      ring_pin_level = 1'b1;
      if (ring_quiet > 0) begin
        ring_quiet = ring_quiet - 1;
      end else if (ring_send_queue.size() > 0) begin
        send = 1'b1;
        message = ring_send_queue.pop_front();
        ring_sent_cycle = ring_cycle;
        if (message[47:40] == {WRITE_REQUEST, 6'd0} && message[39:32] == REG_COMMAND && message[1:0] != 2'b00)
          macros_quiet = 1'b0;
      end
    end
    if (ring_reset_phase == 0.0)
      ring_rst_n <= ring_pin_level;
    else if (ring_rst_n !== ring_pin_level)
      -> ring_pin_event;
    ring_in_valid <= send;
    ring_in_data <= message;
  end

  initial forever begin
    @(ring_pin_event);
    #(ring_reset_phase * RING_PERIOD);
    ring_rst_n = ring_pin_level;
  end

  // RING MONITOR
  // A message is in the node's input flop and then its output flop only if the node is out of reset at the edge
  // that takes it, so the output after a reset edge is low and the one before it still leaves.
  bit ring_node_live [2];
  logic [47:0] ring_node_data [2];
  logic [47:0] ring_responses[$];
  event ring_response_event;
  int ring_monitor_cycle = 0;

  always @(posedge ring_clk) begin
    ring_node_live[1] <= ring_node_live[0] && ring_reset_sync[1];
    ring_node_data[1] <= ring_node_data[0];
    ring_node_live[0] <= ring_in_valid === 1'b1 && ring_reset_sync[1];
    ring_node_data[0] <= ring_in_data;
  end

  always @(negedge ring_clk) begin : ring_monitor
    logic [47:0] request;
    logic [47:0] expected;
    bit live;

    ring_monitor_cycle++;
    request = ring_node_data[1];
    live = ring_node_live[1];
    if (ring_monitor_cycle > 2) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        fail("ring output unknown");
      end else if (!live) begin
        if (ring_out_valid === 1'b1 && ring_reset_plain !== 1'b1)
          fail("ring_out_valid is not low during ring reset");
        else if (ring_out_valid === 1'b1)
          fail($sformatf("ring message %h with no message two cycles before", ring_out_data));
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring message %h sent two cycles before did not come out", request));
      end else if (request[47] || request[45:40] != 6'd0) begin
        expected = request[47] ? request : {request[47:46], request[45:40] - 6'd1, request[39:0]};
        if (ring_out_data !== expected)
          fail($sformatf("ring message %h forwarded as %h, expected %h", request, ring_out_data, expected));
      end else begin
        if (ring_out_data[47:32] !== {1'b1, request[46], 6'd0, request[39:32]})
          fail($sformatf("ring request %h answered with %h", request, ring_out_data));
        ring_responses.push_back(ring_out_data);
        -> ring_response_event;
      end
    end
  end

  // RING ACCESS
  // The ring monitor fails a request whose response is missing, so the caller waits on the event alone.
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] value,
                             output logic [31:0] result);
    logic [47:0] response;
    sync_ring();
    ring_send_queue.push_back({kind, 6'd0, index, value});
    while (ring_responses.size() == 0)
      @(ring_response_event);
    response = ring_responses.pop_front();
    result = response[31:0];
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] value, output logic [31:0] result);
    ring_access(WRITE_REQUEST, index, value, result);
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] result);
    ring_access(READ_REQUEST, index, 32'($urandom), result);
  endtask

  task automatic check_read(input logic [7:0] index, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    ring_read(index, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, index, value, expected, mask));
  endtask

  task automatic check_write(input logic [7:0] index, input logic [31:0] value, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] result;
    ring_write(index, value, result);
    if ((result & mask) !== (expected & mask))
      fail($sformatf("%s: write of %h to register 0x%02h answered %h, expected %h under mask %h", what, value,
                     index, result, expected, mask));
  endtask

  // CONFIGURATION AND COMMANDS
  task automatic write_configuration(input bit force_raw, input logic [34:0] surface, input logic [34:0] meta);
    check_write(REG_CONTROL, {31'($urandom), force_raw}, {31'd0, force_raw}, '1, "CONTROL");
    check_write(REG_SURFACE_LO, surface[31:0], surface[31:0], '1, "SURFACE_LO");
    check_write(REG_SURFACE_HI, {29'($urandom), surface[34:32]}, {29'd0, surface[34:32]}, '1, "SURFACE_HI");
    check_write(REG_META_LO, meta[31:0], meta[31:0], '1, "META_LO");
    check_write(REG_META_HI, {29'($urandom), meta[34:32]}, {29'd0, meta[34:32]}, '1, "META_HI");
  endtask

  task automatic configure(input bit force_raw, input logic [34:0] surface, input logic [34:0] meta);
    if (!rop_idle() || mirror_expected != 0)
      fail_now("bench: configuration written with tiles on the ROP link");
    write_configuration(force_raw, surface, meta);
    wait_ring(SETTLE_RING_CYCLES);
    sync_core();
    cfg_raw = force_raw;
    cfg_raw_old = force_raw;
    cfg_surface = surface;
    cfg_surface_old = surface;
    cfg_meta = meta;
  endtask

  task automatic check_configuration(input string what);
    check_read(REG_CONTROL, {31'd0, cfg_raw}, '1, what);
    check_read(REG_SURFACE_LO, cfg_surface[31:0], '1, what);
    check_read(REG_SURFACE_HI, {29'd0, cfg_surface[34:32]}, '1, what);
    check_read(REG_META_LO, cfg_meta[31:0], '1, what);
    check_read(REG_META_HI, {29'd0, cfg_meta[34:32]}, '1, what);
  endtask

  // FORCE_RAW changed while tiles flow; tiles completed shortly before the write may take either value
  task automatic change_force_raw(input bit force_raw);
    logic [31:0] result;
    sync_core();
    cfg_raw_old = cfg_raw;
    cfg_raw = force_raw;
    cfg_switched = 1'b0;
    foreach (expect_queue[i])
      if (monitor_cycle - expect_queue[i].accepted < 64)
        expect_queue[i].raw_new = force_raw;
    ring_write(REG_CONTROL, {31'd0, force_raw}, result);
    if (result !== {31'd0, force_raw})
      fail($sformatf("CONTROL write answered %h", result));
    wait_ring(SETTLE_RING_CYCLES);
    sync_core();
    cfg_raw_old = force_raw;
  endtask

  // No tile may complete between a clear's write and its arrival at the core, as the order is then unknown.
  task automatic run_command(input logic [1:0] bits, input int bound, output int took);
    logic [31:0] result;
    int start;
    sync_core();
    if (bits[0]) begin
      flush_wanted++;
      flush_then_clear = bits[1];
    end
    if (bits == COMMAND_CLEAR) begin
      clear_outstanding = 1'b1;
      clear_barrier = tiles_completed;
      model_clear();
    end
    start = ring_cycle;
    ring_write(REG_COMMAND, {30'd0, bits}, result);
    if (result[1:0] !== bits)
      fail($sformatf("COMMAND write of %b answered pending %b", bits, result[1:0]));
    do begin
      ring_read(REG_COMMAND, result);
      if (ring_cycle - start > bound)
        fail_now($sformatf("command %b not acknowledged within %0d ring cycles", bits, bound));
    end while (result[1:0] != 2'b00);
    took = ring_cycle - start;
    sync_core();
    if (bits[0] && flush_wanted != 0)
      fail($sformatf("flush acknowledged after %0d of its 64 metadata sectors", meta_next));
    if (bits == COMMAND_CLEAR) begin
      if ((tile_active && tile_order < clear_barrier)
          || (expect_queue.size() != 0 && expect_queue[0].order < clear_barrier))
        fail("clear acknowledged before the tiles ahead of it were sent");
      clear_outstanding = 1'b0;
    end
  endtask

  task automatic command(input logic [1:0] bits);
    int took;
    run_command(bits, COMMAND_BOUND_RING_CYCLES, took);
  endtask

  // WAITS
  task automatic wait_rop_idle();
    int waited;
    waited = 0;
    while (!rop_idle()) begin
      sync_core();
      waited++;
      if (waited > DRAIN_BOUND_CYCLES)
        fail_now($sformatf("ROP rows not accepted within %0d cycles (%0d tiles waiting)", DRAIN_BOUND_CYCLES,
                           rop_queue.size()));
    end
  endtask

  task automatic wait_drained();
    int waited;
    wait_rop_idle();
    waited = 0;
    while (expect_queue.size() != 0 || tile_active || flush_wanted != 0) begin
      sync_core();
      waited++;
      if (waited > DRAIN_BOUND_CYCLES)
        fail_now($sformatf("%0d tiles not sent within %0d cycles", expect_queue.size() + int'(tile_active),
                           DRAIN_BOUND_CYCLES));
    end
  endtask

  task automatic wait_tiles_completed(input int count);
    int waited;
    waited = 0;
    while (tiles_completed < count) begin
      sync_core();
      waited++;
      if (waited > DRAIN_BOUND_CYCLES)
        fail_now($sformatf("only %0d of %0d tiles accepted", tiles_completed, count));
    end
  endtask

  task automatic set_l2_auto(input int rate, input int delay, input int hold_chance, input int hold_longest);
    sync_core();
    l2_policy = L2_AUTO;
    l2_rate = rate;
    l2_delay = delay;
    l2_hold_chance = hold_chance;
    l2_hold_longest = hold_longest;
    l2_hold_left = 0;
  endtask

  task automatic set_l2_policy(input int policy);
    sync_core();
    l2_policy = policy;
    edge_state = 0;
    edge_pattern = $urandom_range(3, 0);
  endtask

  // STATUS AND COUNTERS
  task automatic check_counters(input string what);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_read(REG_TILES, tiles_since_reset, '1, {what, ": TILES"});
    check_read(REG_RAW_TILES, raw_since_reset, '1, {what, ": RAW_TILES"});
    check_read(REG_SECTORS, sectors_since_reset, '1, {what, ": SECTORS"});
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    check_read(REG_STATUS, expected, mask, {what, ": STATUS"});
  endtask

  // RUN START
  // Both resets come from time zero; the first ring access goes out at the end of the quiet window.
  int first_record = 0;
  int record_total = 0;

  task automatic start_run(input bit force_raw, input logic [34:0] surface, input logic [34:0] meta);
    check_read(REG_ID, ID_VALUE, '1, "first access after reset");
    configure(force_raw, surface, meta);
    command(COMMAND_CLEAR);
  endtask

  function automatic logic [34:0] random_base();
    return {3'($urandom), $urandom};
  endfunction

  function automatic logic [11:0] random_tile();
    return 12'($urandom);
  endfunction

  function automatic int pick_record(input bit raw);
    int record;
    for (int tries = 0; tries < 4 * record_total; tries++) begin
      record = first_record + $urandom_range(record_total - 1, 0);
      if ((record_code(record) == 4'd7) == raw)
        return record;
    end
    fail_now($sformatf("no %s tile in the vectors", raw ? "raw" : "compressed"));
    return first_record;
  endfunction

  function automatic int mean_sectors_x100(input int first, input int count);
    int total;
    total = 0;
    for (int i = 0; i < count; i++)
      total += record_count(first + i);
    return 100 * total / count;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int full_count;
    int rate;
    real interval;
    real starved;

    start_run(1'b0, random_base(), random_base());
    full_count = record_total * 2 / 3;
    if (full_count < 3)
      fail_now("workload needs at least three tiles");

    // full rate, credits returned below the block's demand
    rate = 1024 * 68 * mean_sectors_x100(first_record, full_count) / (100 * 800);
    set_l2_auto(rate > 1024 ? 1024 : rate, 6, 40, 24);
    measure_enable = 1'b1;
    for (int i = 0; i < full_count; i++)
      push_tile(first_record + i, random_tile(), -1, 0);
    wait_rop_idle();
    sync_core();
    measure_enable = 1'b0;

    // random ROP bubbles and credit holds
    set_l2_auto(600, 12, 200, 60);
    for (int i = full_count; i < record_total; i++)
      push_tile_random_gaps(first_record + i, random_tile(), 25, 4);
    wait_drained();
    set_l2_auto(1024, 3, 0, 0);
    command(COMMAND_FLUSH);
    check_counters("workload");

    if (measure_tiles < 1)
      fail_now("full-rate window holds no tile");
    interval = real'(measure_active) / real'(measure_tiles);
    starved = 100.0 * real'(measure_frozen) / real'(measure_active + measure_frozen);
    $display("INFO full-rate window: %0d tiles, %0d cycles with credit, %0d frozen", measure_tiles,
             measure_active, measure_frozen);
    $display("FIGURE tile_interval_cycles %0.3f", interval);
    $display("FIGURE credit_starved_pct %0.3f", starved);
    if (interval > 8.0)
      fail($sformatf("tile interval %0.3f cycles exceeds 8", interval));
    if (starved < 20.0)
      fail($sformatf("bench: credit starved on only %0.3f%% of the full-rate cycles", starved));
  endtask

  // TEST: LAST CREDIT
  task automatic test_last_credit();
    start_run(1'b0, random_base(), random_base());
    set_l2_policy(L2_EDGES);
    for (int i = 0; i < 320; i++)
      push_tile(pick_record(i % 2 == 0), random_tile(), -1, 0);
    wait_rop_idle();
    set_l2_auto(1024, 2, 0, 0);
    wait_drained();
    command(COMMAND_FLUSH);
    check_counters("last_credit");
    for (int p = 0; p < 4; p++) begin
      $display("INFO freeze starts with credit pulses (before %0d, frozen %0d): %0d, %0d mid-tile with two sectors to go",
               p[1], p[0], freeze_starts[p], freeze_starts_loaded[p]);
      if (freeze_starts_loaded[p] < 5)
        fail($sformatf("bench: only %0d loaded freeze starts with pulse pattern %0d", freeze_starts_loaded[p], p));
    end
  endtask

  // TEST: BUBBLES
  task automatic test_bubbles();
    start_run(1'b0, random_base(), random_base());
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        set_l2_auto(1024, 2, 0, 0);
      else
        set_l2_auto(400, 8, 100, 30);
      for (int raw = 0; raw < 2; raw++)
        for (int row = 0; row < 8; row++) begin
          push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
          push_tile(pick_record(1'(raw)), random_tile(), row, 1);
          push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
        end
      for (int i = 0; i < 40; i++) begin
        push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), $urandom_range(7, 0), $urandom_range(9, 1));
        push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
      end
      wait_drained();
    end
    set_l2_auto(1024, 2, 0, 0);
    command(COMMAND_FLUSH);
    check_counters("bubbles");
  endtask

  // TEST: WIDE16
  task automatic test_wide16();
    start_run(1'b0, random_base(), random_base());
    for (int i = 0; i < record_total; i++)
      if (record_code(first_record + i) != 4'd6)
        fail_now($sformatf("wide16.hex record %0d is not of width 16", i));
    set_l2_auto(1024, 2, 0, 0);
    for (int i = 0; i < record_total; i++)
      push_tile(first_record + i, random_tile(), -1, 0);
    wait_drained();
    set_l2_auto(500, 6, 60, 20);
    for (int i = 0; i < record_total; i++)
      push_tile(first_record + i, random_tile(), -1, 0);
    for (int i = 0; i < record_total; i++)
      push_tile_random_gaps(first_record + i, random_tile(), 20, 3);
    wait_drained();
    set_l2_auto(1024, 2, 0, 0);
    command(COMMAND_FLUSH);
    check_counters("wide16");
  endtask

  // TEST: FLUSH DURING NAN TILES
  task automatic test_flush_nan();
    int took;
    int frozen_before;
    start_run(1'b0, random_base(), random_base());
    for (int i = 0; i < record_total; i++)
      if (record_code(first_record + i) != 4'd7)
        fail_now($sformatf("nan.hex record %0d is not raw", i));
    set_l2_auto(1024, 1, 0, 0);
    frozen_before = frozen_cycles;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < record_total; i++)
        push_tile(first_record + i, random_tile(), -1, 0);

    wait_tiles_completed(tiles_completed + 40);
    run_command(COMMAND_FLUSH, FLUSH_BOUND_RING_CYCLES, took);
    $display("INFO flush acknowledged %0d ring cycles after the write", took);
    wait_tiles_completed(tiles_completed + 60);
    run_command(COMMAND_FLUSH | COMMAND_CLEAR, FLUSH_BOUND_RING_CYCLES, took);
    $display("INFO flush and clear acknowledged %0d ring cycles after the write", took);
    wait_tiles_completed(tiles_completed + 30);
    run_command(COMMAND_FLUSH, FLUSH_BOUND_RING_CYCLES, took);
    wait_drained();
    if (frozen_cycles != frozen_before)
      fail("bench: credit ran out in a run meant to have full credit");
    command(COMMAND_FLUSH);
    check_counters("flush_nan");
  endtask

  // TEST: CORE RESET
  // At power-up the ring side leaves reset first and takes the configuration, with FORCE_RAW set, while the core
  // is still in reset. The core must fetch it after its release without a drop.
  task automatic start_ring_first(input logic [34:0] surface, input logic [34:0] meta);
    realtime released;
    int ring_lead;

    // the core stays in reset until released below
    core_reset_left = WATCHDOG_CYCLES;
    check_read(REG_ID, ID_VALUE, '1, "first access with the core in reset");
    write_configuration(1'b1, surface, meta);
    wait_ring(SETTLE_RING_CYCLES);
    check_status(32'd0, STATUS_CORE_READY | STATUS_DROPPED, "ring side alone out of reset");
    if (core_rst_n !== 1'b0)
      fail_now("bench: the core left reset before the configuration was written");

    sync_core();
    core_reset_left = 0;
    wait (core_rst_n === 1'b1);
    released = $realtime;
    ring_lead = ring_cycle - ring_release_cycle;
    while (rop_ready !== 1'b1) begin
      sync_core();
      if ($realtime - released > SHORT_RESET_RING_CYCLES * RING_PERIOD)
        fail_now($sformatf("rop_ready still low %0d ring cycles after the core left its power-up reset",
                           SHORT_RESET_RING_CYCLES));
    end
    $display("INFO core released %0d ring cycles after the ring side: rop_ready high %0.1f ns later", ring_lead,
             $realtime - released);
    cfg_raw = 1'b1;
    cfg_raw_old = 1'b1;
    cfg_surface = surface;
    cfg_surface_old = surface;
    cfg_meta = meta;
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_DROPPED, "core released after the ring side");
    check_configuration("configuration written before the core's release");

    // forced raw tiles and a flush to the written bases, then compressed tiles again
    command(COMMAND_CLEAR);
    for (int i = 0; i < 8; i++)
      push_tile(pick_record(1'b0), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);
    if (raw_since_reset != 8)
      fail($sformatf("bench: %0d of 8 tiles raw with FORCE_RAW written before the core's release", raw_since_reset));
    configure(1'b0, surface, meta);
    check_status(32'd0, STATUS_DROPPED, "after the first tiles");
  endtask

  task automatic test_core_reset();
    logic [34:0] surface;
    logic [34:0] meta;
    logic [31:0] result;

    surface = random_base();
    meta = random_base();
    start_ring_first(surface, meta);
    set_l2_auto(700, 4, 60, 20);
    for (int i = 0; i < 40; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);

    // reset asserted between two edges after a row 0 while the ROP keeps offering, so the core takes up to three
    // more rows before it enters reset and at least four are left; credit pulses during reset are ignored
    for (int i = 0; i < 120; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_tiles_completed(tiles_completed + 50);
    sync_core();
    l2_reset_pulses = 1'b1;
    l2_hold_after_reset = 1'b1;
    core_reset_phase = 0.4;
    reset_after_row = 0;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    sync_core();
    core_reset_phase = 0.0;
    l2_reset_pulses = 1'b0;
    l2_hold_after_reset = 1'b0;

    // sixteen credits after reset, then the link must stop
    begin
      int waited;
      int frozen_run;
      waited = 0;
      frozen_run = 0;
      while (frozen_run < 30) begin
        sync_core();
        frozen_run = credit_count == 0 ? frozen_run + 1 : 0;
        waited++;
        if (waited > 5000)
          fail_now("credit count did not reach zero after core reset");
      end
    end
    set_l2_auto(700, 4, 60, 20);
    wait_drained();
    if (discards_since_reset < 4)
      fail_now("bench: the rows after the reset were not offered");
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE, STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE,
                 "after core reset between rows");
    check_counters("after core reset between rows");
    check_configuration("configuration after core reset");
    command(COMMAND_FLUSH);
    command(COMMAND_CLEAR);
    command(COMMAND_FLUSH);
    command(COMMAND_CLEAR);
    check_write(REG_CONTROL, 32'd0, 32'd0, '1, "CONTROL");
    check_write(REG_SURFACE_LO, surface[31:0], surface[31:0], '1, "SURFACE_LO");
    wait_ring(SETTLE_RING_CYCLES);

    // reset with the ROP idle; a tile is offered from the first cycle in reset on, and a base written during
    // the reset reaches the core with its configuration
    for (int i = 0; i < 30; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    sync_core();
    rop_pause = 1'b1;
    core_reset_request = 12 * CORE_RESET_CYCLES;
    wait (core_reset_plain[2] === 1'b0);
    sync_core();
    for (int i = 0; i < 60; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    rop_pause = 1'b0;
    surface = random_base();
    check_write(REG_SURFACE_LO, surface[31:0], surface[31:0], '1, "SURFACE_LO during core reset");
    check_write(REG_SURFACE_HI, {29'd0, surface[34:32]}, {29'd0, surface[34:32]}, '1,
                "SURFACE_HI during core reset");
    if (core_rst_n !== 1'b0)
      fail_now("bench: core reset ended before the base was written");
    cfg_surface = surface;
    cfg_surface_old = surface;
    wait (core_rst_n === 1'b1);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY | STATUS_IDLE, STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE,
                 "after core reset with the ROP idle");
    check_counters("after core reset with the ROP idle");
    command(COMMAND_FLUSH);

    // a flush held by the credit is dropped by a core reset
    set_l2_policy(L2_HOLD);
    for (int i = 0; i < 4; i++)
      push_tile(pick_record(1'b1), random_tile(), -1, 0);
    wait_rop_idle();
    wait_core(200);
    sync_core();
    flush_wanted++;
    flush_then_clear = 1'b0;
    flush_may_drop = 1'b1;
    check_write(REG_COMMAND, 32'h1, 32'h1, 32'h3, "COMMAND flush before core reset");
    wait_ring(8);
    sync_core();
    core_reset_phase = 0.75;
    core_reset_request = CORE_RESET_CYCLES;
    wait (core_rst_n === 1'b0);
    set_l2_auto(700, 4, 60, 20);
    wait (core_rst_n === 1'b1);
    core_reset_phase = 0.0;
    begin
      int start;
      start = ring_cycle;
      do begin
        ring_read(REG_COMMAND, result);
        if (ring_cycle - start > SNAPSHOT_RING_CYCLES)
          fail_now("COMMAND still pending after the core reset dropped it");
      end while (result[1:0] != 2'b00);
    end
    check_status(STATUS_DROPPED, STATUS_DROPPED, "flush dropped by core reset");
    check_write(REG_STATUS, STATUS_DROPPED, 32'd0, STATUS_DROPPED, "STATUS write one to clear");
    for (int i = 0; i < 20; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_CLEAR);
    command(COMMAND_FLUSH);
    ring_read(REG_COMMAND, result);
    if (result[1:0] !== 2'b00)
      fail("COMMAND pending after the flush");
  endtask

  // TEST: RING RESET
  // With probes, messages sent during the reset must be ignored; otherwise the reset asserts right behind
  // three forwarded messages, and those still inside the node are lost. The pin changes the given fraction of a
  // ring period after the edge.
  task automatic ring_reset_with_probes(input bit probes, input real phase);
    while (ring_send_queue.size() != 0)
      sync_ring();
    wait_ring(4);
    ring_reset_phase = phase;
    if (probes) begin
      ring_probe_queue.push_back({WRITE_REQUEST, 6'd0, REG_CONTROL, 32'h1});
      ring_probe_queue.push_back({WRITE_REQUEST, 6'd0, REG_COMMAND, 32'h3});
      ring_probe_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_LO, ~cfg_surface[31:0]});
      ring_probe_queue.push_back({READ_REQUEST, 6'd2, REG_ID, 32'h0});
      ring_reset_request = RING_RESET_CYCLES;
    end else begin
      ring_send_queue.push_back({READ_REQUEST, 6'd4, REG_ID, 32'($urandom)});
      ring_send_queue.push_back({WRITE_RESPONSE, 6'd0, REG_CONTROL, 32'($urandom)});
      ring_send_queue.push_back({WRITE_REQUEST, 6'd9, REG_SURFACE_LO, 32'($urandom)});
      ring_reset_when_sent = RING_RESET_CYCLES;
    end
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    ring_reset_phase = 0.0;
    ring_probe_queue.delete();
  endtask

  task automatic test_ring_reset();
    logic [31:0] result;
    logic [34:0] surface;
    logic [34:0] meta;

    start_run(1'b0, random_base(), random_base());
    set_l2_auto(700, 4, 60, 20);
    for (int i = 0; i < 30; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);

    for (int i = 0; i < 300; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_tiles_completed(tiles_completed + 40);
    ring_reset_with_probes(1'b1, 0.43);

    // first access at the end of the quiet window, then a write that the returning copy must not undo
    check_read(REG_ID, ID_VALUE, '1, "first access after ring reset");
    meta = random_base();
    check_write(REG_META_LO, meta[31:0], meta[31:0], '1, "META_LO just after ring reset");
    cfg_meta[31:0] = meta[31:0];
    wait_ring(FETCH_RING_CYCLES);
    check_configuration("configuration fetched back after ring reset");
    if (rop_idle())
      fail_now("bench: tiles ran out before the ring reset ended");
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY | STATUS_IDLE, STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE,
                 "after ring reset");
    check_counters("after ring reset");

    // the ring side drives the core again
    surface = random_base();
    configure(1'b0, surface, cfg_meta);
    for (int i = 0; i < 40; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);

    // a flush running in the core completes across a ring reset
    set_l2_policy(L2_HOLD);
    for (int i = 0; i < 4; i++)
      push_tile(pick_record(1'b1), random_tile(), -1, 0);
    wait_rop_idle();
    wait_core(200);
    sync_core();
    flush_wanted++;
    flush_then_clear = 1'b0;
    check_write(REG_COMMAND, 32'h1, 32'h1, 32'h3, "COMMAND flush before ring reset");
    wait_ring(10);
    ring_reset_with_probes(1'b0, 0.6);
    check_read(REG_COMMAND, 32'd0, 32'h3, "COMMAND after ring reset");

    // a clear written now meets the flush still running in the core, so it is dropped
    check_write(REG_COMMAND, 32'h2, 32'h2, 32'h3, "COMMAND clear while the core runs a flush");
    begin
      int start;
      start = ring_cycle;
      do begin
        ring_read(REG_COMMAND, result);
        if (ring_cycle - start > SNAPSHOT_RING_CYCLES)
          fail_now("COMMAND clear still pending while the core runs a flush");
      end while (result[1:0] != 2'b00);
    end
    check_status(STATUS_DROPPED, STATUS_DROPPED, "clear dropped behind a running flush");
    check_write(REG_STATUS, STATUS_DROPPED, 32'd0, STATUS_DROPPED, "STATUS write one to clear");
    set_l2_auto(700, 4, 60, 20);
    wait_drained();
    wait_ring(FETCH_RING_CYCLES);
    check_configuration("configuration after a ring reset during a flush");
    for (int i = 0; i < 20; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);

    // every configuration register written at the end of the quiet window keeps its value
    ring_reset_with_probes(1'b0, 0.0);
    surface = random_base();
    meta = random_base();
    write_configuration(1'b1, surface, meta);
    wait_ring(FETCH_RING_CYCLES);
    sync_core();
    cfg_raw = 1'b1;
    cfg_raw_old = 1'b1;
    cfg_surface = surface;
    cfg_surface_old = surface;
    cfg_meta = meta;
    check_configuration("configuration written just after ring reset");
    for (int i = 0; i < 20; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);
    ring_read(REG_COMMAND, result);
    if (result[1:0] !== 2'b00)
      fail("COMMAND pending after the flush");
  endtask

  // TEST: SHORT RESET
  // Core reset pulses of 4 ns and of one core cycle start 1 to 5 ns after a ring edge, so no ring edge may fall
  // inside them. Random waits place them anywhere in the stream of status messages, with the request toggle at
  // either value. The ring side must still see each one: CORE_READY reads 0 once it has, and the fetch that
  // sets it again cannot have finished six ring cycles after the pin fell.
  task automatic short_core_pulse(input real width);
    @(posedge ring_clk);
    #(1.0 + 0.001 * $urandom_range(4000, 0));
    core_pin_manual = 1'b1;
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    core_pin_manual = 1'b0;
  endtask

  task automatic test_short_reset();
    realtime fall;
    realtime took;
    realtime longest;

    start_run(1'b0, random_base(), random_base());
    set_l2_auto(1024, 2, 0, 0);
    longest = 0.0;
    for (int pulse = 0; pulse < 24; pulse++) begin
      // every other pulse lands in tile traffic
      if (pulse % 2 == 1) begin
        for (int i = 0; i < 3; i++)
          push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
        wait_core($urandom_range(60, 0));
      end
      wait_ring($urandom_range(7, 0));
      fork
        short_core_pulse(pulse < 12 ? 4.0 : core_period);
      join_none
      wait (core_rst_n === 1'b0);
      fall = $realtime;
      wait_ring(6);
      check_status(32'd0, STATUS_CORE_READY, "six ring cycles after a short core reset");
      while (rop_ready !== 1'b1) begin
        sync_core();
        if ($realtime - fall > SHORT_RESET_RING_CYCLES * RING_PERIOD)
          fail_now($sformatf("rop_ready still low %0d ring cycles after a core reset pulse of %0.1f ns",
                             SHORT_RESET_RING_CYCLES, pulse < 12 ? 4.0 : core_period));
      end
      took = $realtime - fall;
      if (took > longest)
        longest = took;
      for (int i = 0; i < 2; i++)
        push_tile(pick_record(1'(i)), random_tile(), -1, 0);
      wait_drained();
    end
    $display("INFO rop_ready high at most %0.1f ns after the pin fell, bound %0d ring cycles", longest,
             SHORT_RESET_RING_CYCLES);
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY, STATUS_CORE_READY, "after the short core resets");
    check_configuration("configuration after the short core resets");
    command(COMMAND_FLUSH);
    check_counters("short_reset");
  endtask

  // TEST: RING BURST
  // The messages of a burst leave in consecutive ring cycles, and their responses are collected after the last.
  logic [47:0] burst_messages[$];
  logic [31:0] burst_answers[$];

  function automatic void burst_write(input logic [7:0] index, input logic [31:0] value, input logic [31:0] answer);
    burst_messages.push_back({WRITE_REQUEST, 6'd0, index, value});
    burst_answers.push_back(answer);
  endfunction

  task automatic send_burst(input string what);
    logic [47:0] response;
    int count;
    int start;

    count = burst_messages.size();
    sync_ring();
    if (ring_send_queue.size() != 0)
      fail_now("bench: a burst queued behind other messages");
    start = ring_cycle;
    foreach (burst_messages[i])
      ring_send_queue.push_back(burst_messages[i]);
    while (ring_responses.size() < count)
      @(ring_response_event);
    if (ring_sent_cycle != start + count - 1)
      fail_now($sformatf("bench: %s took ring cycles %0d to %0d", what, start, ring_sent_cycle));
    for (int i = 0; i < count; i++) begin
      response = ring_responses.pop_front();
      if (response[39:0] !== {burst_messages[i][39:32], burst_answers[i]})
        fail($sformatf("%s: write %0d of %h answered %h, expected %h", what, i, burst_messages[i][39:0],
                       response[39:0], burst_answers[i]));
    end
    burst_messages.delete();
    burst_answers.delete();
  endtask

  task automatic wait_command_idle(input string what);
    logic [31:0] result;
    int start;
    start = ring_cycle;
    do begin
      ring_read(REG_COMMAND, result);
      if (ring_cycle - start > COMMAND_BOUND_RING_CYCLES)
        fail_now($sformatf("%s: command not acknowledged within %0d ring cycles", what, COMMAND_BOUND_RING_CYCLES));
    end while (result[1:0] != 2'b00);
    sync_core();
    if (flush_wanted != 0)
      fail($sformatf("%s: flush acknowledged after %0d of its 64 metadata sectors", what, meta_next));
  endtask

  task automatic wait_frozen(input int cycles);
    int frozen_run;
    int waited;
    frozen_run = 0;
    waited = 0;
    while (frozen_run < cycles) begin
      sync_core();
      frozen_run = credit_count == 0 ? frozen_run + 1 : 0;
      waited++;
      if (waited > DRAIN_BOUND_CYCLES)
        fail_now("bench: the core did not freeze with the credit withheld");
    end
  endtask

  task automatic test_ring_burst();
    logic [34:0] surface;
    logic [34:0] meta;
    logic [31:0] value [3];
    int active_mark;

    start_run(1'b0, random_base(), random_base());
    set_l2_auto(1024, 2, 0, 0);
    for (int i = 0; i < 8; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);

    // both bases and a flush in five consecutive ring cycles while the withheld credit freezes the core; tiles
    // that have not launched may take either surface base
    set_l2_policy(L2_HOLD);
    for (int i = 0; i < 4; i++)
      push_tile(pick_record(1'b1), random_tile(), -1, 0);
    wait_rop_idle();
    wait_frozen(50);
    surface[31:0] = cfg_surface[31:0] ^ ($urandom | 32'h1);
    surface[34:32] = cfg_surface[34:32] + 3'($urandom_range(7, 1));
    meta[31:0] = cfg_meta[31:0] ^ ($urandom | 32'h1);
    meta[34:32] = cfg_meta[34:32] + 3'($urandom_range(7, 1));
    sync_core();
    cfg_surface_old = cfg_surface;
    cfg_surface = surface;
    cfg_switched = 1'b0;
    foreach (expect_queue[i])
      expect_queue[i].surface_new = surface;
    flush_wanted++;
    flush_then_clear = 1'b0;
    cfg_meta = meta;
    active_mark = active_cycles;
    burst_write(REG_SURFACE_LO, surface[31:0], surface[31:0]);
    burst_write(REG_SURFACE_HI, {29'($urandom), surface[34:32]}, {29'd0, surface[34:32]});
    burst_write(REG_META_LO, meta[31:0], meta[31:0]);
    burst_write(REG_META_HI, {29'($urandom), meta[34:32]}, {29'd0, meta[34:32]});
    burst_write(REG_COMMAND, {30'd0, COMMAND_FLUSH}, {30'd0, COMMAND_FLUSH});
    send_burst("bases and flush while frozen");
    wait_ring(SETTLE_RING_CYCLES);
    check_read(REG_COMMAND, {30'd0, COMMAND_FLUSH}, 32'h3, "flush pending while the core is frozen");
    if (active_cycles != active_mark)
      fail_now("bench: the core left the freeze while the burst crossed");
    set_l2_auto(1024, 2, 0, 0);
    wait_command_idle("flush behind both bases");
    wait_drained();
    sync_core();
    cfg_surface_old = surface;
    for (int i = 0; i < 8; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();

    // META_LO directly followed by a flush, first with the pipeline empty, then with tiles in flight
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int i = 0; i < 30; i++)
          push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
        wait_tiles_completed(tiles_completed + 8);
      end
      value[0] = cfg_meta[31:0] ^ ($urandom | 32'h1);
      sync_core();
      flush_wanted++;
      flush_then_clear = 1'b0;
      cfg_meta[31:0] = value[0];
      burst_write(REG_META_LO, value[0], value[0]);
      burst_write(REG_COMMAND, {30'd0, COMMAND_FLUSH}, {30'd0, COMMAND_FLUSH});
      send_burst("META_LO and flush");
      wait_command_idle("flush behind META_LO");
      wait_drained();
    end

    // three writes to one register in consecutive cycles; the core takes the last
    for (int i = 0; i < 3; i++)
      value[i] = cfg_surface[31:0] ^ ($urandom | 32'h1);
    for (int i = 0; i < 3; i++)
      burst_write(REG_SURFACE_LO, value[i], value[i]);
    send_burst("three writes to SURFACE_LO");
    wait_ring(SETTLE_RING_CYCLES);
    sync_core();
    cfg_surface[31:0] = value[2];
    cfg_surface_old = cfg_surface;
    check_read(REG_SURFACE_LO, value[2], '1, "SURFACE_LO after three writes");
    for (int i = 0; i < 8; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();

    // and three to META_LO with a flush in the fourth cycle
    for (int i = 0; i < 3; i++)
      value[i] = cfg_meta[31:0] ^ ($urandom | 32'h1);
    sync_core();
    flush_wanted++;
    flush_then_clear = 1'b0;
    cfg_meta[31:0] = value[2];
    for (int i = 0; i < 3; i++)
      burst_write(REG_META_LO, value[i], value[i]);
    burst_write(REG_COMMAND, {30'd0, COMMAND_FLUSH}, {30'd0, COMMAND_FLUSH});
    send_burst("three writes to META_LO and flush");
    wait_command_idle("flush behind three writes to META_LO");
    check_configuration("configuration after the bursts");
    check_counters("ring_burst");
  endtask

  // TEST: RING RESET WRITE
  // Later parts of the ring_reset run, since the sign-off takes at most 12 runs. The ring side alone is reset and
  // configuration registers are written from the first cycle after the quiet window on. The returning copy must
  // not undo them, the core must use them, and a later core reset fetches them. The copy leaves with CONTROL first,
  // about two ring cycles after a CONTROL written alone has reached the core, so only a CONTROL write held behind
  // another one is still in flight when its old value returns.
  function automatic logic [31:0] written_value(input logic [7:0] index);
    case (index)
      REG_CONTROL: return {31'($urandom), !cfg_raw};
      REG_SURFACE_LO: return cfg_surface[31:0] ^ ($urandom | 32'h1);
      default: return cfg_meta[31:0] ^ ($urandom | 32'h1);
    endcase
  endfunction

  function automatic logic [31:0] read_value(input logic [7:0] index, input logic [31:0] value);
    return index == REG_CONTROL ? {31'd0, value[0]} : value;
  endfunction

  function automatic void take_written(input logic [7:0] index, input logic [31:0] value);
    case (index)
      REG_CONTROL: begin
        cfg_raw = value[0];
        cfg_raw_old = value[0];
      end
      REG_SURFACE_LO: begin
        cfg_surface[31:0] = value;
        cfg_surface_old = cfg_surface;
      end
      default: cfg_meta[31:0] = value;
    endcase
  endfunction

  task automatic test_ring_reset_write(input logic [7:0] first, input bit control_behind);
    logic [7:0] index [2];
    logic [31:0] value [2];
    logic [47:0] response;
    int count;
    int released;

    start_run(1'b0, random_base(), random_base());
    set_l2_auto(800, 4, 30, 20);
    for (int i = 0; i < 10; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();

    count = control_behind ? 2 : 1;
    index[0] = first;
    index[1] = REG_CONTROL;
    for (int i = 0; i < count; i++)
      value[i] = written_value(index[i]);
    while (ring_send_queue.size() != 0)
      sync_ring();
    wait_ring(4);
    ring_reset_phase = 0.5;
    ring_reset_request = RING_RESET_CYCLES;
    wait (ring_rst_n === 1'b0);
    for (int i = 0; i < count; i++)
      ring_send_queue.push_back({WRITE_REQUEST, 6'd0, index[i], value[i]});
    while (ring_responses.size() < count)
      @(ring_response_event);
    ring_reset_phase = 0.0;
    released = ring_release_cycle;
    if (ring_sent_cycle != released + 2 + count)
      fail_now($sformatf("bench: the writes after the ring reset ended in ring cycle %0d after the release, not the %0d",
                         ring_sent_cycle - released + 1, 3 + count));
    for (int i = 0; i < count; i++) begin
      response = ring_responses.pop_front();
      if (response[39:0] !== {index[i], read_value(index[i], value[i])})
        fail($sformatf("write %0d of register 0x%02h after the quiet window answered %h", i, index[i], response[39:0]));
      take_written(index[i], value[i]);
    end

    while (ring_cycle < released + FETCH_RING_CYCLES)
      sync_ring();
    check_configuration("configuration 64 ring cycles after the ring reset");
    for (int i = 0; i < 10; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY, STATUS_CORE_READY, "after the ring reset");

    // a core reset then fetches the written values
    sync_core();
    core_reset_phase = 0.3;
    core_reset_request = CORE_RESET_CYCLES;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    core_reset_phase = 0.0;
    for (int i = 0; i < 10; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY, STATUS_CORE_READY, "after the core reset");
    check_configuration("configuration after the core reset");
    command(COMMAND_CLEAR);
    command(COMMAND_FLUSH);
    check_counters("ring_reset_write");
  endtask

  // TEST: CORNERS
  task automatic test_corners();
    start_run(1'b0, random_base(), random_base());
    set_l2_auto(1024, 2, 0, 0);
    for (int i = 0; i < record_total; i++)
      push_tile(first_record + i, random_tile(), -1, 0);
    wait_drained();
    set_l2_auto(450, 7, 80, 30);
    for (int i = 0; i < record_total; i++)
      push_tile_random_gaps(first_record + i, random_tile(), 20, 5);
    wait_drained();
    set_l2_auto(1024, 2, 0, 0);
    command(COMMAND_FLUSH);
    check_counters("corners");
  endtask

  // TEST: REGISTERS
  task automatic check_reset_values(input string what);
    check_read(REG_ID, ID_VALUE, '1, what);
    for (int index = 1; index <= 6; index++)
      check_read(8'(index), 32'd0, '1, what);
    check_status(32'd0, ~(STATUS_CORE_READY | STATUS_IDLE), what);
    check_read(REG_TILES, 32'd0, '1, what);
    check_read(REG_RAW_TILES, 32'd0, '1, what);
    check_read(REG_SECTORS, 32'd0, '1, what);
    check_read(8'h0B, 32'd0, '1, what);
    check_read(8'hFF, 32'd0, '1, what);
  endtask

  task automatic check_forwarding();
    logic [47:0] burst[$];
    int own;
    logic [47:0] response;

    // back to back: forwarded requests, forwarded responses and own requests
    burst.push_back({WRITE_REQUEST, 6'd1, REG_CONTROL, 32'h1});
    burst.push_back({READ_REQUEST, 6'd0, REG_ID, 32'h0});
    burst.push_back({READ_RESPONSE, 6'd0, REG_CONTROL, 32'hDEAD_BEEF});
    burst.push_back({WRITE_RESPONSE, 6'd17, REG_STATUS, 32'h1234_5678});
    burst.push_back({WRITE_REQUEST, 6'd63, REG_SURFACE_LO, 32'hFFFF_FFFF});
    burst.push_back({READ_REQUEST, 6'd2, REG_META_LO, 32'h0});
    burst.push_back({WRITE_REQUEST, 6'd0, 8'h40, 32'hFFFF_FFFF});
    burst.push_back({WRITE_REQUEST, 6'd5, REG_COMMAND, 32'h3});
    burst.push_back({READ_RESPONSE, 6'd63, REG_ID, 32'h0});
    burst.push_back({READ_REQUEST, 6'd0, REG_CONTROL, 32'h0});
    for (int i = 0; i < 150; i++) begin
      logic [47:0] message;
      message = {16'($urandom), $urandom};
      if (message[47:46] < 2 && message[45:40] == 6'd0)
        message[45:40] = 6'($urandom_range(63, 1));
      burst.push_back(message);
      if (i % 7 == 0)
        burst.push_back({READ_REQUEST, 6'd0, REG_ID, 32'($urandom)});
    end
    own = 0;
    sync_ring();
    foreach (burst[i]) begin
      ring_send_queue.push_back(burst[i]);
      if (burst[i][47] == 1'b0 && burst[i][45:40] == 6'd0)
        own++;
    end
    while (ring_responses.size() < own)
      @(ring_response_event);
    response = ring_responses.pop_front();
    if (response[31:0] !== ID_VALUE)
      fail($sformatf("ID read in a burst answered %h", response[31:0]));
    response = ring_responses.pop_front();
    if (response[31:0] !== 32'd0)
      fail($sformatf("write to an unused index answered %h", response[31:0]));
    response = ring_responses.pop_front();
    if (response[31:0] !== 32'd0)
      fail($sformatf("CONTROL read after a forwarded write answered %h", response[31:0]));
    while (ring_responses.size() > 0) begin
      response = ring_responses.pop_front();
      if (response[31:0] !== ID_VALUE)
        fail($sformatf("ID read in a burst answered %h", response[31:0]));
    end
    check_read(REG_SURFACE_LO, 32'd0, '1, "SURFACE_LO after a forwarded write");
    check_read(REG_COMMAND, 32'd0, '1, "COMMAND after a forwarded write");
  endtask

  // COMMAND RIGHT AFTER AN ACKNOWLEDGE
  // Each pass runs a flush, then sends COMMAND reads in consecutive ring cycles from its last metadata sector, a
  // clear and more reads. The acknowledge reaches the ring side a few ring cycles after that sector, and the clear
  // goes out behind 3 to 8 reads in turn, so it meets the acknowledge in each of the cycles around its arrival. A
  // clear runs for 257 core cycles, so every read behind an accepted one must still show it pending.
  localparam int LEAD_LEAST = 3;
  localparam int LEAD_SPREAD = 6;
  localparam int COMMAND_PASSES = 30;
  localparam int TRAIL_READS = 6;

  task automatic command_after_acknowledge();
    logic [47:0] response;
    logic [31:0] result;
    logic [1:0] pending;
    int acknowledged;                           // first lead read of 0, -1 if none
    int close;                                  // clears taken within two ring cycles of the acknowledge
    int waited;
    string what;

    close = 0;
    for (int pass = 0; pass < COMMAND_PASSES; pass++) begin
      int lead;
      lead = LEAD_LEAST + pass % LEAD_SPREAD;
      what = $sformatf("clear behind %0d reads after a flush", lead);

      // flush to its last sector
      sync_core();
      flush_wanted++;
      flush_then_clear = 1'b0;
      ring_write(REG_COMMAND, {30'd0, COMMAND_FLUSH}, result);
      if (result[1:0] !== COMMAND_FLUSH)
        fail($sformatf("%s: COMMAND flush answered pending %b", what, result[1:0]));
      waited = 0;
      while (flush_wanted != 0) begin
        sync_core();
        waited++;
        if (waited > DRAIN_BOUND_CYCLES)
          fail_now($sformatf("%s: flush not sent within %0d cycles", what, DRAIN_BOUND_CYCLES));
      end

      // reads, the clear, reads
      sync_ring();
      if (ring_send_queue.size() != 0)
        fail_now("bench: the reads around the clear queued behind other messages");
      repeat (lead)
        ring_send_queue.push_back({READ_REQUEST, 6'd0, REG_COMMAND, 32'($urandom)});
      ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_COMMAND, {30'($urandom), COMMAND_CLEAR}});
      repeat (TRAIL_READS)
        ring_send_queue.push_back({READ_REQUEST, 6'd0, REG_COMMAND, 32'($urandom)});
      while (ring_responses.size() < lead + 1 + TRAIL_READS)
        @(ring_response_event);

      acknowledged = -1;
      for (int i = 0; i < lead; i++) begin
        response = ring_responses.pop_front();
        pending = response[1:0];
        if (response[31:2] !== '0 || (pending !== 2'b00 && pending !== COMMAND_FLUSH)
            || (acknowledged >= 0 && pending !== 2'b00))
          fail($sformatf("%s: read %0d of COMMAND gave %h while a flush ran", what, i, response[31:0]));
        else if (acknowledged < 0 && pending === 2'b00)
          acknowledged = i;
      end

      response = ring_responses.pop_front();
      if (response[31:0] === {30'd0, COMMAND_FLUSH}) begin
        // the flush still pending, so the clear is dropped
        if (acknowledged >= 0)
          fail($sformatf("%s: clear dropped %0d reads after COMMAND read 0", what, lead - acknowledged));
        for (int i = 0; i < TRAIL_READS; i++)
          void'(ring_responses.pop_front());
        waited = 0;
        do begin
          ring_read(REG_COMMAND, result);
          waited++;
          if (waited > 200)
            fail_now($sformatf("%s: flush not acknowledged", what));
        end while (result[1:0] != 2'b00);
        check_status(STATUS_DROPPED, STATUS_DROPPED, {what, ", dropped"});
        check_write(REG_STATUS, STATUS_DROPPED, 32'd0, STATUS_DROPPED, {what, ": STATUS write one to clear"});
      end else if (response[31:0] === {30'd0, COMMAND_CLEAR}) begin
        model_clear();
        if (acknowledged < 0 || lead - acknowledged <= 2)
          close++;
        for (int i = 0; i < TRAIL_READS; i++) begin
          response = ring_responses.pop_front();
          if (response[31:0] !== {30'd0, COMMAND_CLEAR})
            fail($sformatf("%s: read %0d behind the taken clear gave COMMAND %h", what, i + 1, response[31:0]));
        end
        waited = 0;
        do begin
          ring_read(REG_COMMAND, result);
          waited++;
          if (waited > 200)
            fail_now($sformatf("%s: clear not acknowledged", what));
        end while (result[1:0] != 2'b00);
        check_status(32'd0, STATUS_DROPPED, {what, ", taken"});
      end else begin
        fail_now($sformatf("%s: COMMAND write of %b answered %h", what, COMMAND_CLEAR, response[31:0]));
      end
    end
    $display("INFO %0d of %0d clears taken within two ring cycles of an acknowledge", close, COMMAND_PASSES);
    if (close < 8)
      fail($sformatf("bench: only %0d clears were taken within two ring cycles of an acknowledge", close));
  endtask

  task automatic test_registers();
    logic [34:0] surface;
    logic [34:0] meta;
    logic [31:0] result;

    check_reset_values("reset value");
    check_forwarding();
    check_reset_values("after forwarding");

    // tiles go to base zero before any configuration write
    set_l2_auto(1024, 2, 0, 0);
    for (int i = 0; i < 6; i++)
      push_tile(pick_record(i % 2 == 1), random_tile(), -1, 0);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_write(REG_TILES, 32'hFFFF_FFFF, tiles_since_reset, '1, "TILES");
    check_write(REG_RAW_TILES, 32'hFFFF_FFFF, raw_since_reset, '1, "RAW_TILES");
    check_write(REG_SECTORS, 32'h0, sectors_since_reset, '1, "SECTORS");

    // read and write access
    check_write(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, '1, "CONTROL");
    check_read(REG_CONTROL, 32'h1, '1, "CONTROL");
    check_write(REG_CONTROL, 32'hFFFF_FFFE, 32'h0, '1, "CONTROL");
    check_write(REG_SURFACE_LO, 32'hA5A5_5A5A, 32'hA5A5_5A5A, '1, "SURFACE_LO");
    check_read(REG_SURFACE_LO, 32'hA5A5_5A5A, '1, "SURFACE_LO");
    check_write(REG_SURFACE_HI, 32'hFFFF_FFFF, 32'h7, '1, "SURFACE_HI");
    check_read(REG_SURFACE_HI, 32'h7, '1, "SURFACE_HI");
    check_write(REG_SURFACE_HI, 32'hFFFF_FFF8, 32'h0, '1, "SURFACE_HI");
    check_write(REG_META_LO, 32'h5A5A_A5A5, 32'h5A5A_A5A5, '1, "META_LO");
    check_read(REG_META_LO, 32'h5A5A_A5A5, '1, "META_LO");
    check_write(REG_META_HI, 32'hFFFF_FFFD, 32'h5, '1, "META_HI");
    check_read(REG_META_HI, 32'h5, '1, "META_HI");
    check_write(REG_ID, 32'h0, ID_VALUE, '1, "ID");
    for (int index = 8'h0B; index <= 8'hFF; index += 13) begin
      check_write(8'(index), 32'hFFFF_FFFF, 32'd0, '1, "unused index");
      check_read(8'(index), 32'd0, '1, "unused index");
    end
    check_read(REG_ID, ID_VALUE, '1, "ID after write");

    check_write(REG_COMMAND, 32'hFFFF_FFFC, 32'd0, '1, "COMMAND write with neither bit");

    // three writes in consecutive ring cycles; the core takes the last
    surface = random_base();
    meta = random_base();
    configure(1'b0, random_base(), meta);
    sync_ring();
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_LO, 32'($urandom)});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_LO, 32'($urandom)});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_LO, surface[31:0]});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_HI, {29'd0, surface[34:32]}});
    while (ring_responses.size() < 4)
      @(ring_response_event);
    for (int i = 0; i < 4; i++)
      void'(ring_responses.pop_front());
    wait_ring(SETTLE_RING_CYCLES);
    sync_core();
    cfg_surface = surface;
    cfg_surface_old = surface;
    check_configuration("configuration");
    for (int i = 0; i < 4; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_CLEAR);
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY | STATUS_IDLE, '1, "configured and idle");

    // counters
    set_l2_auto(800, 4, 30, 20);
    for (int i = 0; i < 40; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);
    check_counters("counters");

    // IDLE drops while tiles are held by the credit; a second command is dropped
    set_l2_policy(L2_HOLD);
    for (int i = 0; i < 4; i++)
      push_tile(pick_record(1'b1), random_tile(), -1, 0);
    wait_rop_idle();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_DROPPED | STATUS_IDLE, "tiles held by the credit");
    sync_core();
    flush_wanted++;
    flush_then_clear = 1'b0;
    check_write(REG_COMMAND, 32'h1, 32'h1, 32'h3, "COMMAND flush");
    wait_ring(4);
    check_read(REG_COMMAND, 32'h1, 32'h3, "COMMAND pending");
    check_write(REG_COMMAND, 32'h2, 32'h1, 32'h3, "COMMAND while pending");
    check_status(STATUS_DROPPED, STATUS_DROPPED, "command dropped");
    check_write(REG_STATUS, 32'hFFFF_FFFD, STATUS_DROPPED, STATUS_DROPPED, "STATUS write without bit 1");
    check_write(REG_STATUS, STATUS_DROPPED, 32'd0, STATUS_DROPPED, "STATUS write one to clear");
    check_status(32'd0, STATUS_DROPPED, "DROPPED cleared");
    set_l2_auto(1024, 2, 0, 0);
    wait_drained();
    begin
      int waited;
      waited = 0;
      do begin
        ring_read(REG_COMMAND, result);
        waited++;
        if (waited > 200)
          fail_now("flush not acknowledged");
      end while (result[1:0] != 2'b00);
    end

    // FRAMING is sticky and not cleared by a write
    push_stray_row(5, 0);
    push_tile(pick_record(1'b0), random_tile(), -1, 0);
    push_stray_row(0, 0);
    push_stray_row(1, 0);
    push_tile(pick_record(1'b0), random_tile(), -1, 0);
    wait_drained();
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE, '1, "framing error");
    check_write(REG_STATUS, STATUS_FRAMING, STATUS_FRAMING, STATUS_FRAMING, "STATUS write to FRAMING");
    wait_ring(SNAPSHOT_RING_CYCLES);
    check_status(STATUS_FRAMING, STATUS_FRAMING, "FRAMING after a write");

    // FORCE_RAW takes effect at a tile boundary
    set_l2_auto(1024, 2, 0, 0);
    for (int i = 0; i < 320; i++)
      push_tile(pick_record(1'b0), random_tile(), -1, 0);
    wait_core(200);
    change_force_raw(1'b1);
    wait_core(200);
    change_force_raw(1'b0);
    if (rop_idle())
      fail_now("bench: tiles ran out before FORCE_RAW was cleared");
    wait_drained();
    command(COMMAND_FLUSH);
    check_counters("after FORCE_RAW");
    if (raw_since_reset < 40)
      fail($sformatf("only %0d raw tiles while FORCE_RAW was set", raw_since_reset));

    // a command written right after an acknowledge
    command_after_acknowledge();
    check_counters("after the commands");
  endtask

  // TEST: METADATA
  // META_LO, META_HI and a flush in consecutive ring cycles: the flush must use the new base.
  task automatic flush_behind_meta_writes(input string what);
    logic [34:0] meta;
    logic [47:0] response;
    logic [31:0] result;
    int start;

    // both halves differ, so a flush that overtakes either write shows
    meta[31:0] = cfg_meta[31:0] ^ ($urandom | 32'h1);
    meta[34:32] = cfg_meta[34:32] + 3'($urandom_range(7, 1));
    sync_core();
    flush_wanted++;
    flush_then_clear = 1'b0;
    cfg_meta = meta;
    sync_ring();
    start = ring_cycle;
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_META_LO, meta[31:0]});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_META_HI, {29'd0, meta[34:32]}});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_COMMAND, {30'd0, COMMAND_FLUSH}});
    while (ring_responses.size() < 3)
      @(ring_response_event);
    response = ring_responses.pop_front();
    if (response[39:0] !== {REG_META_LO, meta[31:0]})
      fail($sformatf("%s: META_LO write answered %h", what, response[39:0]));
    response = ring_responses.pop_front();
    if (response[39:0] !== {REG_META_HI, 29'd0, meta[34:32]})
      fail($sformatf("%s: META_HI write answered %h", what, response[39:0]));
    response = ring_responses.pop_front();
    if (response[39:0] !== {REG_COMMAND, 30'd0, COMMAND_FLUSH})
      fail($sformatf("%s: COMMAND write answered %h", what, response[39:0]));

    do begin
      ring_read(REG_COMMAND, result);
      if (ring_cycle - start > COMMAND_BOUND_RING_CYCLES)
        fail_now($sformatf("%s: flush not acknowledged within %0d ring cycles", what, COMMAND_BOUND_RING_CYCLES));
    end while (result[1:0] != 2'b00);
    sync_core();
    if (flush_wanted != 0)
      fail($sformatf("%s: flush acknowledged after %0d of its 64 metadata sectors", what, meta_next));
  endtask

  // SURFACE_LO and SURFACE_HI in consecutive ring cycles; tiles offered once both have crossed use the new base
  task automatic surface_writes_then_tiles();
    logic [34:0] surface;
    logic [47:0] response;
    int start;

    if (!rop_idle() || mirror_expected != 0)
      fail_now("bench: surface base written with tiles on the ROP link");
    surface[31:0] = cfg_surface[31:0] ^ ($urandom | 32'h1);
    surface[34:32] = cfg_surface[34:32] + 3'($urandom_range(7, 1));
    sync_ring();
    start = ring_cycle;
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_LO, surface[31:0]});
    ring_send_queue.push_back({WRITE_REQUEST, 6'd0, REG_SURFACE_HI, {29'd0, surface[34:32]}});
    while (ring_responses.size() < 2)
      @(ring_response_event);
    for (int i = 0; i < 2; i++) begin
      response = ring_responses.pop_front();
      if (response[31:0] !== (i == 0 ? surface[31:0] : {29'd0, surface[34:32]}))
        fail($sformatf("surface base write %0d answered %h", i, response[31:0]));
    end

    // SURFACE_HI is on ring_in in ring cycle start + 2
    while (ring_cycle < start + 2 + CROSSING_RING_CYCLES)
      sync_ring();
    sync_core();
    cfg_surface = surface;
    cfg_surface_old = surface;
    for (int i = 0; i < 8; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
  endtask

  // Tiles 0 to 3 and a flush before the first clear after power-up. Sector 0 then holds their four codes, and every
  // other code is whatever the SRAM held, which only a four-state simulator can check as X.
  task automatic flush_before_clear();
    bit four_state;

    four_state = $isunknown(unset_bit);
    for (int t = 0; t < 4; t++)
      push_tile(pick_record(t == 2), 12'(t), -1, 0);
    wait_drained();
    unknown_codes_x = four_state;
    unknown_codes_seen = 0;
    command(COMMAND_FLUSH);
    unknown_codes_x = 1'b0;
    for (int t = 0; t < 4; t++)
      if (!meta_known[t])
        fail($sformatf("bench: the code of tile %0d is not known before the first clear", t));
    if (four_state && unknown_codes_seen != 4092)
      fail($sformatf("bench: %0d of 4092 unwritten codes checked as X", unknown_codes_seen));
    if (four_state)
      $display("INFO flush before the first clear: codes of tiles 0 to 3 as sent, the other %0d codes X",
               unknown_codes_seen);
    else
      $display("INFO flush before the first clear: codes of tiles 0 to 3 as sent, the other 4092 not checked in two states");
  endtask

  task automatic test_metadata();
    logic [11:0] tile;
    int word;

    // bases close to the top of the address space, so addresses wrap
    check_read(REG_ID, ID_VALUE, '1, "first access after reset");
    configure(1'b0, 35'h7_FFFF_FF00, 35'h7_FFFF_FFF0);
    set_l2_auto(1024, 2, 0, 0);
    flush_before_clear();
    command(COMMAND_CLEAR);

    // two tiles of one metadata word back to back, the same tile twice and three times
    for (int i = 0; i < 24; i++) begin
      word = $urandom_range(255, 0);
      push_tile(pick_record(1'($urandom_range(1, 0))), 12'(16 * word + $urandom_range(7, 0)), -1, 0);
      push_tile(pick_record(1'($urandom_range(1, 0))), 12'(16 * word + $urandom_range(15, 8)), -1, 0);
    end
    for (int i = 0; i < 12; i++) begin
      tile = random_tile();
      push_tile(pick_record(1'b1), tile, -1, 0);
      push_tile(pick_record(1'b0), tile, -1, 0);
      if (i % 3 == 0)
        push_tile(pick_record(1'($urandom_range(1, 0))), tile, -1, 0);
    end
    push_tile(pick_record(1'b0), 12'd4095, -1, 0);
    push_tile(pick_record(1'b1), 12'd0, -1, 0);
    push_tile(pick_record(1'b0), 12'd4095, 3, 2);
    wait_drained();
    command(COMMAND_FLUSH);

    // clear, then a flush of zeros right behind a change of META_BASE
    command(COMMAND_CLEAR);
    sync_core();
    cfg_meta = random_base();
    check_write(REG_META_LO, cfg_meta[31:0], cfg_meta[31:0], '1, "META_LO");
    check_write(REG_META_HI, {29'd0, cfg_meta[34:32]}, {29'd0, cfg_meta[34:32]}, '1, "META_HI");
    command(COMMAND_FLUSH);

    // new metadata base and a flush back to back, first with an empty pipeline, then with tiles in flight
    flush_behind_meta_writes("flush behind META_BASE, pipeline empty");
    surface_writes_then_tiles();
    for (int i = 0; i < 40; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_tiles_completed(tiles_completed + 12);
    flush_behind_meta_writes("flush behind META_BASE, tiles in flight");
    if (rop_idle())
      fail_now("bench: tiles ran out before the flush behind META_BASE");
    wait_drained();

    // a tile split by a clear keeps its code
    push_tile(pick_record(1'b0), 12'd77, 4, 400);
    wait_core(120);
    command(COMMAND_CLEAR);
    wait_drained();

    // flush and clear in one command, then a flush of zeros and later tiles
    for (int i = 0; i < 30; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH | COMMAND_CLEAR);
    for (int i = 0; i < 10; i++)
      push_tile(pick_record(1'($urandom_range(1, 0))), random_tile(), -1, 0);
    wait_drained();
    command(COMMAND_FLUSH);
    check_counters("metadata");
  endtask

  // MAIN
  event run_start;

  // Each of the nine macros reports once, and every check has fired. The last frozen cycle may still wait for its
  // edge.
  task automatic check_macro_ports();
    int least;
    int most;

    take_macro_reports();
    least = frozen_cycles;
    most = 0;
    for (int id = 0; id < MACROS; id++) begin
      if (macro_models[id] != 1)
        fail($sformatf("bench: %0d models report as %s", macro_models[id], macro_name(id)));
      if (macro_frozen[id] < least)
        least = macro_frozen[id];
      if (macro_frozen[id] > most)
        most = macro_frozen[id];
    end
    if (frozen_cycles > 0 && (least == 0 || least < frozen_cycles - 1 || most > frozen_cycles))
      fail($sformatf("bench: the macros saw %0d to %0d of the run's %0d frozen cycles", least, most, frozen_cycles));
    if (rows_matched == 0)
      fail("bench: no residual row was matched to its raw row");
    if (quiet_edges == 0)
      fail("bench: no cycle between a core reset's release and the first row or command");
    $display("INFO macro ports: %0d of %0d frozen cycles checked at each of the nine macros, %0d residual rows matched, %0d cycles after a core reset with every enable low",
             least, frozen_cycles, rows_matched, quiet_edges);
    for (int id = 0; id < MACROS; id++)
      if (macro_frozen[id] > 0)
        $display("INFO %s: address and data changed in %0d and %0d of %0d frozen cycles after a frozen cycle, in %0d and %0d of %0d first cycles after a freeze",
                 macro_name(id), macro_address_moved[id], macro_data_moved[id], macro_held[id],
                 macro_address_thawed[id], macro_data_thawed[id], macro_thaws[id]);
  endtask

  task automatic finish_run();
    wait_core(20);
    check_macro_ports();
    if (errors != 0)
      finish_fail();
    $display("INFO test=%s: %0d tiles, %0d core cycles, %0d frozen", test_name, tiles_completed, monitor_cycle,
             frozen_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    for (int t = 0; t < 4096; t++) begin
      meta_code[t] = 4'd0;
      meta_known[t] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      freeze_starts[p] = 0;
      freeze_starts_loaded[p] = 0;
    end
    ring_node_data[0] = '0;
    ring_node_data[1] = '0;
    ring_node_live[0] = 1'b0;
    ring_node_live[1] = 1'b0;
    forget_rows();
    ztc_macro_watch::listening = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    $display("INFO test=%s", test_name);
    case (test_name)
      "wide16": load_vectors("wide16.hex", first_record, record_total);
      "flush_nan": load_vectors("nan.hex", first_record, record_total);
      "corners": load_vectors("corners.hex", first_record, record_total);
      "workload", "last_credit", "bubbles", "core_reset", "ring_reset", "registers", "metadata", "short_reset",
      "ring_burst":
        load_vectors("workload.hex", first_record, record_total);
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    #1;
    -> run_start;
  end

  // Each test runs in a process of its own.
  initial begin
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "last_credit") begin
      test_last_credit();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bubbles") begin
      test_bubbles();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "wide16") begin
      test_wide16();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "flush_nan") begin
      test_flush_nan();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_ring_reset_write(REG_SURFACE_LO, 1'b0);
      test_ring_reset_write(REG_CONTROL, 1'b0);
      test_ring_reset_write(REG_META_LO, 1'b1);
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "corners") begin
      test_corners();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "metadata") begin
      test_metadata();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "short_reset") begin
      test_short_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ring_burst") begin
      test_ring_burst();
      finish_run();
    end
  end

endmodule
