// Coder and packer against the model's tile records, with random freezes.
`timescale 1ns/1ps
module ztc_packer_tb;

  // CLOCK AND FREEZE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic freeze = 1'b0;

  always #1 clk = ~clk;

  // RECORDS
  localparam int MAX_TILES = 1024;

  logic [255:0] records [17 * MAX_TILES];
  int           tiles;

  // DUT
  logic            summary_valid;
  logic [3:0]      summary_slot;
  logic [11:0]     summary_tile;
  logic [34:0]     summary_surface_base;
  logic            summary_force_raw;
  logic            summary_input_raw;
  logic [7:0][2:0] summary_row_class;
  logic [31:0]     summary_anchor;
  logic [31:0]     summary_dx;
  logic [31:0]     summary_dy;

  logic            coded_valid;
  logic [11:0]     coded_tile;
  logic [3:0]      coded_code;
  logic            coded_raw;
  logic [2:0]      coded_class;
  logic [3:0]      coded_sectors;
  logic [3:0]      coded_slot;
  logic [34:0]     coded_addr;
  logic [127:0]    coded_header;
  logic            pack_start;
  logic            raw_tile;

  logic [1:0]        raw_re;
  logic [5:0]        raw_raddr;
  logic [1:0][255:0] raw_rdata;
  logic [1:0]        res_re;
  logic [1:0][5:0]   res_raddr;
  logic [1:0][255:0] res_rdata;
  logic              sector_we;
  logic [255:0]      sector_data;
  logic              desc_we;
  logic [34:0]       desc_addr;
  logic [3:0]        desc_count;
  logic              tile_done;

  ztc_coder u_coder (
    .core_clk             (clk),
    .scan_en              (1'b0),
    .rst_n                (rst_n),
    .freeze               (freeze),
    .summary_valid        (summary_valid),
    .summary_slot         (summary_slot),
    .summary_tile         (summary_tile),
    .summary_surface_base (summary_surface_base),
    .summary_force_raw    (summary_force_raw),
    .summary_input_raw    (summary_input_raw),
    .summary_row_class    (summary_row_class),
    .summary_anchor       (summary_anchor),
    .summary_dx           (summary_dx),
    .summary_dy           (summary_dy),
    .coded_valid          (coded_valid),
    .coded_tile           (coded_tile),
    .coded_code           (coded_code),
    .coded_raw            (coded_raw),
    .coded_class          (coded_class),
    .coded_sectors        (coded_sectors),
    .coded_slot           (coded_slot),
    .coded_addr           (coded_addr),
    .coded_header         (coded_header),
    .pack_start           (pack_start),
    .raw_tile             (raw_tile)
  );

  ztc_packer u_packer (
    .core_clk      (clk),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .freeze        (freeze),
    .pack_start    (pack_start),
    .coded_raw     (coded_raw),
    .coded_class   (coded_class),
    .coded_sectors (coded_sectors),
    .coded_slot    (coded_slot),
    .coded_addr    (coded_addr),
    .coded_header  (coded_header),
    .raw_re        (raw_re),
    .raw_raddr     (raw_raddr),
    .raw_rdata     (raw_rdata),
    .res_re        (res_re),
    .res_raddr     (res_raddr),
    .res_rdata     (res_rdata),
    .sector_we     (sector_we),
    .sector_data   (sector_data),
    .desc_we       (desc_we),
    .desc_addr     (desc_addr),
    .desc_count    (desc_count),
    .tile_done     (tile_done)
  );

  // BANKS
  // Read data follows an unfrozen read by one active cycle and holds across a
  // freeze; after an active cycle without a read it is unknown.
  logic [255:0] raw_bank [2][64];
  logic [255:0] res_bank [2][64];

  always @(posedge clk) begin
    if (!freeze) begin
      for (int b = 0; b < 2; b++) begin
        raw_rdata[b] <= raw_re[b] ? raw_bank[b][raw_raddr] : 'x;
        res_rdata[b] <= res_re[b] ? res_bank[b][res_raddr[b]] : 'x;
      end
    end
  end

  // EXPECTED TILES
  typedef struct {
    int           record;
    logic         raw;
    logic [3:0]   code;
    logic [3:0]   count;
    logic [34:0]  addr;
    longint       done_cycle;
  } expect_t;

  expect_t expected [$];

  function automatic logic [2:0] residual_class(logic [15:0] e);
    int v = $signed(e);
    if (v == 0) return 3'd0;
    if (v >= -2 && v <= 1) return 3'd1;
    if (v >= -8 && v <= 7) return 3'd2;
    if (v >= -128 && v <= 127) return 3'd3;
    if (v >= -2048 && v <= 2047) return 3'd4;
    return 3'd5;
  endfunction

  function automatic int width_of_class(int c);
    case (c)
      0: return 0;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 12;
      default: return 16;
    endcase
  endfunction

  // STIMULUS AND CHECKS
  longint active_cycle;
  longint next_summary;
  int     next_tile;
  int     slot_count;
  int     sector_index;
  int     errors;
  int     checked_tiles;
  int     checked_sectors;
  int     raw_expected;
  int     raw_seen;
  int     freeze_pct;
  int     seed;
  string  cases;

  task automatic drive_summary(int t);
    logic [2047:0] stream;
    logic [255:0]  header;
    logic [15:0]   residual [64];
    int            record_class;
    int            w;
    int            tile_class;
    logic          raw;
    logic          force_raw;
    logic [11:0]   tile;
    logic [34:0]   base;
    int            cause;
    expect_t       e;

    header = records[17 * t];
    for (int k = 0; k < 8; k++) begin
      stream[256*k +: 256] = records[17 * t + 9 + k];
    end
    raw = (header[15:8] == 8'hFF);
    force_raw = !raw && (t % 7 == 3);
    cause = $urandom_range(0, 2);

    summary_valid        <= 1'b1;
    summary_slot         <= 4'(slot_count);
    tile                  = 12'($urandom);
    base                  = {$urandom, 3'($urandom)};
    summary_tile         <= tile;
    summary_surface_base <= base;
    summary_anchor       <= raw ? records[17 * t + 1][31:0] : stream[31:0];
    summary_dx           <= raw ? $urandom : stream[63:32];
    summary_dy           <= raw ? $urandom : stream[95:64];
    summary_force_raw    <= force_raw || (raw && cause == 2);
    summary_input_raw    <= raw && cause == 0;

    // Raw rows and residual rows as the input and the lanes leave them
    for (int r = 0; r < 8; r++) begin
      raw_bank[slot_count % 2][{3'(slot_count / 2), 3'(r)}] = records[17 * t + 1 + r];
    end
    w = raw ? 0 : header[15:8];
    tile_class = 0;
    for (int i = 0; i < 64; i++) begin
      residual[i] = '0;
      for (int b = 0; b < 16; b++) begin
        if (b < w) begin
          residual[i][b] = stream[128 + w * i + b];
        end else if (w > 0) begin
          residual[i][b] = stream[128 + w * i + w - 1];
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      logic [2:0]   row_class;
      logic [255:0] word;
      row_class = 3'd0;
      word = '0;
      for (int c = 0; c < 8; c++) begin
        if (residual_class(residual[8*r + c]) > row_class) row_class = residual_class(residual[8*r + c]);
        word[16*c +: 16] = residual[8*r + c];
      end
      if (raw && cause == 1 && r == t % 8) row_class = 3'd6;
      summary_row_class[r] <= row_class;
      if (row_class > 3'(tile_class) && row_class != 3'd6) tile_class = int'(row_class);
      res_bank[r % 2][{4'(slot_count), 2'(r / 2)}] = word;
    end
    record_class = 0;
    for (int c = 0; c < 6; c++) begin
      if (width_of_class(c) == w) record_class = c;
    end
    if (!raw && tile_class != record_class) begin
      $display("BENCH FAIL record %0d: residual class %0d, record width %0d", t, tile_class, w);
      errors++;
    end

    e.record     = t;
    e.raw        = raw || force_raw;
    e.code       = e.raw ? 4'd7 : header[3:0];
    e.count      = e.raw ? 4'd8 : header[7:4];
    e.addr       = base + {20'd0, tile, 3'd0};
    e.done_cycle = active_cycle + 1 + 14;
    expected.push_back(e);
    if (e.raw) raw_expected++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      active_cycle <= 0;
    end else begin
      freeze <= ($urandom_range(0, 99) < freeze_pct);
      if (raw_tile) raw_seen++;
      if (!freeze) begin
        active_cycle <= active_cycle + 1;
        if (active_cycle % 8 == 7) slot_count <= slot_count + 1;
        summary_valid <= 1'b0;

        // Summary at phase 4, one slot in five left empty
        if (active_cycle % 8 == 3 && next_tile < tiles && active_cycle >= next_summary) begin
          if ($urandom_range(0, 4) != 0) begin
            drive_summary(next_tile);
            next_tile <= next_tile + 1;
          end
        end

        // Code and sector count of the tile being coded
        if (coded_valid) begin
          foreach (expected[i]) begin
            if (expected[i].done_cycle == active_cycle + 13) begin
              if (coded_code != expected[i].code || coded_sectors != expected[i].count) begin
                $display("BENCH FAIL record %0d: code %0d, %0d sectors, want %0d, %0d", expected[i].record,
                         coded_code, coded_sectors, expected[i].code, expected[i].count);
                errors++;
              end
            end
          end
        end

        // Sectors and descriptors
        if (sector_we) begin
          if (expected.size() == 0) begin
            $display("BENCH FAIL sector without a tile at active cycle %0d", active_cycle);
            errors++;
          end else begin
            logic [255:0] want;
            expect_t      e;
            e = expected[0];
            want = e.raw ? records[17 * e.record + 1 + sector_index] : records[17 * e.record + 9 + sector_index];
            if (sector_data !== want) begin
              $display("BENCH FAIL record %0d sector %0d: got %h want %h", e.record, sector_index, sector_data, want);
              errors++;
            end
            checked_sectors++;
            sector_index <= sector_index + 1;
            if (desc_we) begin
              if (desc_count != e.count || desc_addr != e.addr || sector_index + 1 != int'(e.count)) begin
                $display("BENCH FAIL record %0d descriptor: count %0d addr %h, want %0d %h (sectors %0d)",
                         e.record, desc_count, desc_addr, e.count, e.addr, sector_index + 1);
                errors++;
              end
              if (active_cycle != e.done_cycle) begin
                $display("BENCH FAIL record %0d done at active cycle %0d, want %0d", e.record, active_cycle, e.done_cycle);
                errors++;
              end
              checked_tiles++;
              sector_index <= 0;
              void'(expected.pop_front());
            end
          end
        end else if (desc_we) begin
          $display("BENCH FAIL descriptor without a sector");
          errors++;
        end
      end
    end
  end

  // coded_addr is compared through the expected queue, filled one cycle after coding
  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/workload.hex";
    if (!$value$plusargs("freeze_pct=%d", freeze_pct)) freeze_pct = 25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (records[i]) records[i] = '0;
    $readmemh(cases, records);
    tiles = 0;
    while (tiles < MAX_TILES && records[17 * tiles][3:0] != 4'd0) tiles++;
    if (tiles == 0) begin
      $display("BENCH FAIL no records in %s", cases);
      $finish;
    end
    $display("packer bench: %0d records from %s, %0d%% frozen", tiles, cases, freeze_pct);
    summary_valid = 1'b0;
    next_tile = 0;
    next_summary = 0;
    slot_count = 0;
    sector_index = 0;
    errors = 0;
    raw_expected = 0;
    raw_seen = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (next_tile == tiles && expected.size() == 0);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200 * tiles + 1000) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d tiles left", expected.size());
        errors++;
      end
    join_any
    if (raw_seen != raw_expected) begin
      $display("BENCH FAIL raw_tile pulses %0d, raw tiles %0d", raw_seen, raw_expected);
      errors++;
    end
    $display("packer bench: %0d tiles, %0d sectors checked, %0d errors", checked_tiles, checked_sectors, errors);
    if (errors == 0 && checked_tiles == tiles) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
