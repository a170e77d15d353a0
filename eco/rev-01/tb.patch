--- a/tb/ztc_tb.sv
+++ b/tb/ztc_tb.sv
@@ -31,12 +31,14 @@
   localparam logic [7:0] REG_TILES = 8'h08;
   localparam logic [7:0] REG_RAW_TILES = 8'h09;
   localparam logic [7:0] REG_SECTORS = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h5A7C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A7C_0101;
 
   localparam logic [31:0] STATUS_CORE_READY = 32'h1;
   localparam logic [31:0] STATUS_DROPPED = 32'h2;
   localparam logic [31:0] STATUS_FRAMING = 32'h4;
   localparam logic [31:0] STATUS_IDLE = 32'h8;
+  localparam logic [31:0] STATUS_RESERVED = 32'h10;
+  localparam logic [31:0] STATUS_SPECIAL = 32'h20;
 
   localparam logic [1:0] WRITE_REQUEST = 2'd0;
   localparam logic [1:0] READ_REQUEST = 2'd1;
@@ -487,6 +489,9 @@
   logic unset_bit;                              // X only in a four-state simulator
   bit unknown_codes_x = 1'b0;                   // codes not yet written must read X
   int unknown_codes_seen = 0;
+  bit special_seen = 1'b0;                      // SPECIAL once the tiles started so far are decided
+  int start_cycle [int];                        // cycle of each tile's first beat, by order
+  int freeze_start_cycle = 0;
 
   // counts since the last core reset
   int tiles_since_reset = 0;
@@ -544,6 +549,32 @@
     return force_raw || record_code(record) == 4'd7;
   endfunction
 
+  // SPECIAL SAMPLES
+  localparam logic [2:0] KIND_NAN = 3'b001;
+  localparam logic [2:0] KIND_INFINITY = 3'b010;
+  localparam logic [2:0] KIND_DENORMAL = 3'b100;
+
+  function automatic logic [2:0] sample_kind(input logic [31:0] sample);
+    if (sample[30:23] == 8'hFF)
+      return sample[22:0] != '0 ? KIND_NAN : KIND_INFINITY;
+    if (sample[30:23] == 8'h00 && sample[22:0] != '0)
+      return KIND_DENORMAL;
+    return 3'b000;
+  endfunction
+
+  function automatic logic [2:0] record_kinds(input int record);
+    logic [2:0] kinds;
+    kinds = '0;
+    for (int r = 0; r < 8; r++)
+      for (int c = 0; c < 8; c++)
+        kinds |= sample_kind(record_row(record, r)[32 * c +: 32]);
+    return kinds;
+  endfunction
+
+  function automatic logic [31:0] special_status();
+    return special_seen ? STATUS_SPECIAL : 32'd0;
+  endfunction
+
   function automatic logic [34:0] sector_address(input logic [34:0] base, input logic [11:0] tile, input int k);
     return base + {20'd0, tile, 3'd0} + 35'(k);
   endfunction
@@ -563,6 +594,7 @@
       meta_code[t] = 4'd0;
       meta_known[t] = 1'b1;
     end
+    special_seen = 1'b0;
   endfunction
 
   // TILE COMPLETION
@@ -653,12 +685,15 @@
     tile_sectors = tile_raw ? 8 : record_count(entry.record);
     tile_next = 0;
     tile_order = entry.order;
+    start_cycle[entry.order] = monitor_cycle;
 
-    // a clear written after this tile was complete erases its code
+    // a clear written after this tile was complete erases its code and its SPECIAL
     if (clear_outstanding && entry.order < clear_barrier)
       meta_code[entry.tile] = 4'd0;
     else
       meta_code[entry.tile] = tile_raw ? 4'd7 : record_code(entry.record);
+    if (!(clear_outstanding && entry.order < clear_barrier) && record_kinds(entry.record) != '0)
+      special_seen = 1'b1;
     meta_known[entry.tile] = 1'b1;
     tiles_since_reset++;
     if (tile_raw)
@@ -753,6 +788,7 @@
     raw_since_reset = 0;
     sectors_since_reset = 0;
     discards_since_reset = 0;
+    special_seen = 1'b0;
     l2_owed.delete();
     l2_beats = 0;
     l2_credits = 0;
@@ -1072,6 +1108,7 @@
 
       credit_now = l2_decide(count_now);
       if (frozen_now && !frozen_prev) begin
+        freeze_start_cycle = monitor_cycle;
         freeze_starts[{credit_d1, credit_now}]++;
         if (mirror_expected != 0 && tile_active && tile_sectors - tile_next >= 2)
           freeze_starts_loaded[{credit_d1, credit_now}]++;
@@ -1387,6 +1424,7 @@
     check_read(REG_TILES, tiles_since_reset, '1, {what, ": TILES"});
     check_read(REG_RAW_TILES, raw_since_reset, '1, {what, ": RAW_TILES"});
     check_read(REG_SECTORS, sectors_since_reset, '1, {what, ": SECTORS"});
+    check_read(REG_STATUS, special_status(), STATUS_SPECIAL | STATUS_RESERVED, {what, ": STATUS.SPECIAL"});
   endtask
 
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
@@ -2501,7 +2539,8 @@
     push_tile(pick_record(1'b0), random_tile(), -1, 0);
     wait_drained();
     wait_ring(SNAPSHOT_RING_CYCLES);
-    check_status(STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE, '1, "framing error");
+    // Random raw picks since the last clear may hold special samples, which set SPECIAL.
+    check_status(STATUS_CORE_READY | STATUS_FRAMING | STATUS_IDLE | special_status(), '1, "framing error");
     check_write(REG_STATUS, STATUS_FRAMING, STATUS_FRAMING, STATUS_FRAMING, "STATUS write to FRAMING");
     wait_ring(SNAPSHOT_RING_CYCLES);
     check_status(STATUS_FRAMING, STATUS_FRAMING, "FRAMING after a write");
@@ -2694,6 +2733,438 @@
     check_counters("metadata");
   endtask
 
+  // TEST: SPECIAL
+  // STATUS bit 5 of metal revision 0x01, on the corners vectors and on raw records made from their compressed
+  // ones. Every case starts from a SPECIAL that has been read, and is judged on its own.
+  localparam int SPECIAL_READ_PAIRS = 16;
+
+  int special_records[$];
+  int plain_records[$];                         // compressed, ordinary samples only
+  int wide_records[$];                          // raw by width alone
+
+  function automatic string kind_names(input logic [2:0] kinds);
+    string names;
+    names = "";
+    if (kinds & KIND_NAN)
+      names = "NaN";
+    if (kinds & KIND_INFINITY)
+      names = {names, names == "" ? "" : ", ", "infinity"};
+    if (kinds & KIND_DENORMAL)
+      names = {names, names == "" ? "" : ", ", "denormal"};
+    return names;
+  endfunction
+
+  function automatic void sort_records();
+    for (int i = 0; i < record_total; i++) begin
+      if (record_kinds(first_record + i) != '0)
+        special_records.push_back(first_record + i);
+      else if (record_code(first_record + i) == 4'd7)
+        wide_records.push_back(first_record + i);
+      else
+        plain_records.push_back(first_record + i);
+    end
+    if (special_records.size() == 0 || wide_records.size() == 0 || plain_records.size() == 0)
+      fail_now("bench: the vectors lack special, wide or compressed records");
+  endfunction
+
+  function automatic int any_plain();
+    return plain_records[$urandom_range(plain_records.size() - 1, 0)];
+  endfunction
+
+  // A compressed record with one sample replaced; it goes out raw, so its sectors are its rows.
+  function automatic int add_raw_record(input int base, input int row, input int column, input logic [31:0] sample);
+    int record;
+    if (stored_tiles >= STORED_TILES)
+      fail_now("bench: no room for another record");
+    record = stored_tiles;
+    stored_tiles++;
+    vector_words[RECORD_WORDS * record] = {240'd0, 8'd255, 4'd8, 4'd7};
+    for (int r = 0; r < 8; r++)
+      vector_words[RECORD_WORDS * record + 1 + r] = record_row(base, r);
+    vector_words[RECORD_WORDS * record + 1 + row][32 * column +: 32] = sample;
+    for (int k = 0; k < 8; k++)
+      vector_words[RECORD_WORDS * record + 9 + k] = record_row(record, k);
+    return record;
+  endfunction
+
+  task automatic check_special(input bit expected, input string what);
+    check_status(expected ? STATUS_SPECIAL : 32'd0, STATUS_SPECIAL | STATUS_RESERVED, what);
+  endtask
+
+  task automatic settle();
+    wait_drained();
+    wait_ring(SNAPSHOT_RING_CYCLES);
+  endtask
+
+  task automatic set_special(input string what);
+    push_tile(special_records[$urandom_range(special_records.size() - 1, 0)], random_tile(), -1, 0);
+    settle();
+    check_special(1'b1, {what, ", set first"});
+  endtask
+
+  // STATUS read in every ring cycle from the first access after a ring reset: CORE_READY and SPECIAL come
+  // back in one snapshot, so every read shows both or neither.
+  task automatic status_reads_to_snapshot(input string what);
+    logic [47:0] response;
+    int start;
+    int reads;
+    int restored_at;
+    bit restored;
+
+    start = ring_cycle;
+    reads = 0;
+    restored_at = 0;
+    restored = 1'b0;
+    while (!restored) begin
+      if (ring_cycle - start > FETCH_RING_CYCLES + SNAPSHOT_RING_CYCLES)
+        fail_now($sformatf("%s: no STATUS snapshot within %0d ring cycles", what,
+                           FETCH_RING_CYCLES + SNAPSHOT_RING_CYCLES));
+      sync_ring();
+      repeat (SPECIAL_READ_PAIRS)
+        ring_send_queue.push_back({READ_REQUEST, 6'd0, REG_STATUS, 32'($urandom)});
+      while (ring_responses.size() < SPECIAL_READ_PAIRS)
+        @(ring_response_event);
+      repeat (SPECIAL_READ_PAIRS) begin
+        response = ring_responses.pop_front();
+        reads++;
+        if (response[5] !== response[0] || response[4] !== 1'b0
+            || (restored && (response[31:0] & (STATUS_CORE_READY | STATUS_SPECIAL)) !== 32'h21))
+          fail($sformatf("%s: STATUS read %0d reads %h", what, reads, response[31:0]));
+        if (!restored && response[0] === 1'b1) begin
+          restored = 1'b1;
+          restored_at = reads;
+        end
+      end
+    end
+    if (restored_at <= 1)
+      fail_now($sformatf("bench: %s: the first STATUS read already had the snapshot", what));
+    $display("INFO %s: SPECIAL back with CORE_READY at STATUS read %0d", what, restored_at);
+  endtask
+
+  // One tile of special samples between two compressed ones, after a clear
+  task automatic special_case(input int record, input bit force_raw, input string what);
+    int raw_before;
+    if (force_raw != cfg_raw)
+      configure(force_raw, cfg_surface, cfg_meta);
+    command(COMMAND_CLEAR);
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b0, {what, ", after the clear"});
+    raw_before = raw_since_reset;
+    push_tile(any_plain(), random_tile(), -1, 0);
+    push_tile(record, random_tile(), -1, 0);
+    push_tile(any_plain(), random_tile(), -1, 0);
+    check_counters(what);
+    check_special(1'b1, what);
+    if (raw_since_reset != raw_before + (force_raw ? 3 : 1))
+      fail($sformatf("bench: %s: %0d raw tiles, expected %0d", what, raw_since_reset - raw_before,
+                     force_raw ? 3 : 1));
+  endtask
+
+  // COMMAND and STATUS are read in turn in consecutive ring cycles from the write on. A STATUS read that a
+  // COMMAND read still showing the command follows came before the acknowledge, so SPECIAL is 1 there.
+  task automatic command_with_reads(input logic [1:0] bits, input string what);
+    logic [31:0] result;
+    logic [47:0] response;
+    logic [31:0] last_status;
+    bit acknowledged;
+    bit status_open;                            // last STATUS read not yet placed against the acknowledge
+    int reads_before;
+    int reads_after;
+    int start;
+
+    if (!rop_idle() || expect_queue.size() != 0 || tile_active)
+      fail_now("bench: command with reads issued with tiles in flight");
+    check_special(1'b1, {what, ", before the command"});
+    sync_core();
+    if (bits[0]) begin
+      flush_wanted++;
+      flush_then_clear = bits[1];
+    end
+    if (bits == COMMAND_CLEAR)
+      model_clear();
+    start = ring_cycle;
+    ring_write(REG_COMMAND, {30'd0, bits}, result);
+    if (result[1:0] !== bits)
+      fail($sformatf("%s: COMMAND write of %b answered pending %b", what, bits, result[1:0]));
+
+    acknowledged = 1'b0;
+    status_open = 1'b0;
+    reads_before = 0;
+    reads_after = 0;
+    while (!acknowledged) begin
+      if (ring_cycle - start > COMMAND_BOUND_RING_CYCLES)
+        fail_now($sformatf("%s: command not acknowledged within %0d ring cycles", what, COMMAND_BOUND_RING_CYCLES));
+      sync_ring();
+      repeat (SPECIAL_READ_PAIRS) begin
+        ring_send_queue.push_back({READ_REQUEST, 6'd0, REG_COMMAND, 32'($urandom)});
+        ring_send_queue.push_back({READ_REQUEST, 6'd0, REG_STATUS, 32'($urandom)});
+      end
+      while (ring_responses.size() < 2 * SPECIAL_READ_PAIRS)
+        @(ring_response_event);
+      for (int i = 0; i < SPECIAL_READ_PAIRS; i++) begin
+        response = ring_responses.pop_front();
+        if (response[31:0] === 32'd0) begin
+          acknowledged = 1'b1;
+        end else if (acknowledged || response[31:0] !== {30'd0, bits}) begin
+          fail($sformatf("%s: COMMAND read %h", what, response[31:0]));
+        end else if (status_open) begin
+          reads_before++;
+          if (last_status[5] !== 1'b1)
+            fail($sformatf("%s: STATUS read %h before the acknowledge", what, last_status));
+        end
+        status_open = 1'b0;
+
+        response = ring_responses.pop_front();
+        if (response[4] !== 1'b0)
+          fail($sformatf("%s: STATUS read %h, bit 4 set", what, response[31:0]));
+        if (acknowledged) begin
+          reads_after++;
+          if (response[5] !== !bits[1])
+            fail($sformatf("%s: STATUS read %h after COMMAND read 0", what, response[31:0]));
+        end else begin
+          status_open = 1'b1;
+          last_status = response[31:0];
+        end
+      end
+    end
+    sync_core();
+    if (bits[0] && flush_wanted != 0)
+      fail($sformatf("%s: flush acknowledged after %0d of its 64 metadata sectors", what, meta_next));
+    if (reads_before == 0 || reads_after == 0)
+      fail_now($sformatf("bench: %s: %0d STATUS reads before the acknowledge and %0d after", what,
+                       reads_before, reads_after));
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(!bits[1], {what, ", next snapshot"});
+  endtask
+
+  // Three raw tiles and a special one, launched back to back with the credit withheld and c credits already
+  // used: their beats are continuous, and the freeze starts at the (16 - c)th. The special tile's summary
+  // reaches the coder at L + 52, seven cycles after the first beat of the first tile (L - 24 + 69), and only a
+  // summary taken in an unfrozen cycle may set SPECIAL.
+  task automatic special_held_by_freeze(input int used);
+    int left;
+    int record;
+    int first;
+    int summary;
+    bit decided;
+
+    command(COMMAND_CLEAR);
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b0, $sformatf("freeze after %0d credits, after the clear", used));
+    set_l2_policy(L2_HOLD);
+    left = used;
+    while (left > 0) begin
+      record = any_plain();
+      if (record_count(record) <= left) begin
+        push_tile(record, random_tile(), -1, 0);
+        left -= record_count(record);
+      end
+    end
+    wait_drained();
+    if (credit_count != 16 - used)
+      fail_now($sformatf("bench: %0d credits left, not %0d", credit_count, 16 - used));
+
+    first = tiles_completed;
+    for (int i = 0; i < 3; i++)
+      push_tile(wide_records[i % wide_records.size()], random_tile(), -1, 0);
+    push_tile(special_records[$urandom_range(special_records.size() - 1, 0)], random_tile(), -1, 0);
+    wait_rop_idle();
+    wait_frozen(50);
+    if (!start_cycle.exists(first) || freeze_start_cycle != start_cycle[first] + 15 - used)
+      fail_now($sformatf("bench: freeze after %0d credits did not start %0d beats into the stream", used,
+                         16 - used));
+    summary = start_cycle[first] + 7;
+    decided = freeze_start_cycle > summary;
+    $display("INFO %0d credits used: freeze from %0d cycles after the special tile's summary, SPECIAL %0d expected",
+             used, freeze_start_cycle - summary, decided);
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(decided, $sformatf("freeze from %0d cycles after the special tile's summary",
+                                     freeze_start_cycle - summary));
+    set_l2_auto(1024, 2, 0, 0);
+    settle();
+    check_special(1'b1, $sformatf("freeze after %0d credits, released", used));
+  endtask
+
+  task automatic test_special();
+    logic [31:0] result;
+    int made [3];
+    int raw_before;
+    int start;
+    bit [2:0] kinds_alone;
+
+    sort_records();
+    start_run(1'b0, random_base(), random_base());
+    set_l2_auto(1024, 2, 0, 0);
+
+    // ID and the reserved bit
+    check_read(REG_ID, 32'h5A7C_0101, '1, "ID of metal revision 0x01");
+    check_write(REG_ID, 32'h0, 32'h5A7C_0101, '1, "ID write");
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b0, "after the first clear");
+    check_write(REG_STATUS, 32'hFFFF_FFFF, 32'd0, STATUS_SPECIAL | STATUS_RESERVED, "STATUS write of ones, SPECIAL 0");
+
+    // raw by width and by FORCE_RAW alone
+    raw_before = raw_since_reset;
+    foreach (plain_records[i])
+      push_tile(plain_records[i], random_tile(), -1, 0);
+    foreach (wide_records[i])
+      push_tile(wide_records[i], random_tile(), -1, 0);
+    check_counters("compressed and wide tiles");
+    check_special(1'b0, "compressed and wide tiles");
+    if (raw_since_reset - raw_before != wide_records.size())
+      fail($sformatf("bench: %0d raw tiles of %0d wide ones", raw_since_reset - raw_before, wide_records.size()));
+    configure(1'b1, cfg_surface, cfg_meta);
+    raw_before = raw_since_reset;
+    for (int i = 0; i < 12; i++)
+      push_tile(i < 4 ? wide_records[i % wide_records.size()] : any_plain(), random_tile(), -1, 0);
+    check_counters("tiles under FORCE_RAW");
+    check_special(1'b0, "tiles under FORCE_RAW");
+    if (raw_since_reset - raw_before != 12)
+      fail($sformatf("bench: %0d of 12 tiles raw under FORCE_RAW", raw_since_reset - raw_before));
+    configure(1'b0, cfg_surface, cfg_meta);
+
+    // each special record of the vectors, then one made of each kind, at rows 0, 7 and 4
+    kinds_alone = '0;
+    foreach (special_records[i]) begin
+      if ($countones(record_kinds(special_records[i])) == 1)
+        kinds_alone |= record_kinds(special_records[i]);
+      special_case(special_records[i], 1'b0, $sformatf("tile %0d with %s", special_records[i] - first_record,
+                                                       kind_names(record_kinds(special_records[i]))));
+    end
+    if (kinds_alone != 3'b111)
+      fail_now($sformatf("bench: the vectors have tiles of one special kind only for kinds %b", kinds_alone));
+    made[0] = add_raw_record(any_plain(), 0, 0, 32'h7F80_0001);
+    made[1] = add_raw_record(any_plain(), 7, 7, 32'hFF80_0000);
+    made[2] = add_raw_record(any_plain(), 4, 3, 32'h8000_0001);
+    special_case(made[0], 1'b1, "signaling NaN at row 0, FORCE_RAW set");
+    special_case(made[1], 1'b0, "-infinity at row 7");
+    special_case(made[2], 1'b1, "negative denormal at row 4, FORCE_RAW set");
+    configure(1'b0, cfg_surface, cfg_meta);
+
+    // reads and writes of STATUS
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_SPECIAL, STATUS_SPECIAL | STATUS_RESERVED | STATUS_DROPPED,
+                "STATUS write of ones, SPECIAL 1");
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b1, "after a STATUS write of ones");
+
+    // flush, clear, and both in one write
+    command_with_reads(COMMAND_FLUSH, "flush");
+    command_with_reads(COMMAND_CLEAR, "clear");
+    set_special("flush and clear");
+    command_with_reads(COMMAND_FLUSH | COMMAND_CLEAR, "flush and clear");
+
+    // the credit withheld with SPECIAL set, then a special tile offered while frozen
+    set_special("credit starvation");
+    set_l2_policy(L2_HOLD);
+    for (int i = 0; i < 4; i++)
+      push_tile(wide_records[i % wide_records.size()], random_tile(), -1, 0);
+    wait_rop_idle();
+    wait_frozen(50);
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b1, "frozen");
+    wait_core(2000);
+    check_special(1'b1, "frozen for 2000 cycles");
+    set_l2_policy(L2_EDGES);
+    for (int i = 0; i < 40; i++)
+      push_tile(i % 4 == 0 ? wide_records[i % wide_records.size()] : any_plain(), random_tile(), -1, 0);
+    wait_drained();
+    set_l2_auto(1024, 2, 0, 0);
+    check_counters("after credit starvation");
+    check_special(1'b1, "after credit starvation");
+
+    command(COMMAND_CLEAR);
+    set_l2_policy(L2_HOLD);
+    for (int i = 0; i < 4; i++)
+      push_tile(wide_records[i % wide_records.size()], random_tile(), -1, 0);
+    wait_rop_idle();
+    wait_frozen(50);
+    push_tile(special_records[$urandom_range(special_records.size() - 1, 0)], random_tile(), -1, 0);
+    wait_ring(2 * SNAPSHOT_RING_CYCLES);
+    if (rop_idle() || credit_count != 0)
+      fail_now("bench: the special tile was taken while the credit was withheld");
+    check_special(1'b0, "special tile offered while frozen");
+    set_l2_policy(L2_EDGES);
+    for (int i = 0; i < 20; i++)
+      push_tile(any_plain(), random_tile(), -1, 0);
+    wait_drained();
+    set_l2_auto(1024, 2, 0, 0);
+    check_counters("special tile under credit starvation");
+    check_special(1'b1, "special tile under credit starvation");
+
+    // a freeze from just before to just after the coder takes a special tile
+    for (int used = 6; used <= 9; used++)
+      special_held_by_freeze(used);
+
+    // core reset: the ring side keeps SPECIAL until the first snapshot after it
+    command(COMMAND_FLUSH);
+    sync_core();
+    core_reset_request = 20 * CORE_RESET_CYCLES;
+    wait (core_reset_plain[2] === 1'b0);
+    start = ring_cycle;
+    do begin
+      ring_read(REG_STATUS, result);
+      if (ring_cycle - start > SHORT_RESET_RING_CYCLES)
+        fail_now("CORE_READY still reads 1 during a core reset");
+    end while (result[0] !== 1'b0);
+    if (core_rst_n !== 1'b0)
+      fail_now("bench: the core reset ended before the ring side saw it");
+    if ((result & (STATUS_SPECIAL | STATUS_RESERVED)) !== STATUS_SPECIAL)
+      fail($sformatf("core reset: STATUS reads %h before the next snapshot", result));
+    wait (core_rst_n === 1'b1);
+    start = ring_cycle;
+    do begin
+      ring_read(REG_STATUS, result);
+      if (ring_cycle - start > SHORT_RESET_RING_CYCLES + SNAPSHOT_RING_CYCLES)
+        fail_now("CORE_READY not back after a core reset");
+    end while (result[0] !== 1'b1);
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b0, "after a core reset");
+    check_counters("after a core reset");
+
+    // ring reset: the copy clears and the next snapshot restores it
+    command(COMMAND_CLEAR);
+    set_special("ring reset");
+    ring_reset_with_probes(1'b1, 0.43);
+    status_reads_to_snapshot("ring reset");
+    check_configuration("configuration after a ring reset");
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b1, "after a ring reset");
+
+    // a clear refused behind a flush that runs across a ring reset leaves SPECIAL
+    set_l2_policy(L2_HOLD);
+    for (int i = 0; i < 4; i++)
+      push_tile(wide_records[i % wide_records.size()], random_tile(), -1, 0);
+    wait_rop_idle();
+    wait_core(200);
+    sync_core();
+    flush_wanted++;
+    flush_then_clear = 1'b0;
+    check_write(REG_COMMAND, 32'h1, 32'h1, 32'h3, "COMMAND flush before ring reset");
+    wait_ring(10);
+    ring_reset_with_probes(1'b0, 0.6);
+    wait_ring(FETCH_RING_CYCLES + SNAPSHOT_RING_CYCLES);
+    check_special(1'b1, "ring reset during a flush");
+    check_write(REG_COMMAND, 32'h2, 32'h2, 32'h3, "COMMAND clear while the core runs a flush");
+    start = ring_cycle;
+    do begin
+      ring_read(REG_COMMAND, result);
+      if (ring_cycle - start > SNAPSHOT_RING_CYCLES)
+        fail_now("COMMAND clear still pending while the core runs a flush");
+    end while (result[1:0] != 2'b00);
+    check_status(STATUS_DROPPED | STATUS_SPECIAL, STATUS_DROPPED | STATUS_SPECIAL | STATUS_RESERVED,
+                 "clear refused");
+    check_write(REG_STATUS, STATUS_DROPPED, STATUS_SPECIAL, STATUS_DROPPED | STATUS_SPECIAL | STATUS_RESERVED,
+                "STATUS write one to clear after the refusal");
+    set_l2_auto(1024, 2, 0, 0);
+    wait_drained();
+    wait_ring(SNAPSHOT_RING_CYCLES);
+    check_special(1'b1, "flush done after the refused clear");
+
+    command(COMMAND_FLUSH);
+    check_counters("special");
+  endtask
+
   // MAIN
   event run_start;
 
@@ -2760,7 +3231,7 @@
     case (test_name)
       "wide16": load_vectors("wide16.hex", first_record, record_total);
       "flush_nan": load_vectors("nan.hex", first_record, record_total);
-      "corners": load_vectors("corners.hex", first_record, record_total);
+      "corners", "special": load_vectors("corners.hex", first_record, record_total);
       "workload", "last_credit", "bubbles", "core_reset", "ring_reset", "registers", "metadata", "short_reset",
       "ring_burst":
         load_vectors("workload.hex", first_record, record_total);
@@ -2834,6 +3305,9 @@
     @(run_start);
     if (test_name == "corners") begin
       test_corners();
+      // wide16 runs here in this revision, so that special keeps the bench at the sign-off's 12 runs
+      load_vectors("wide16.hex", first_record, record_total);
+      test_wide16();
       finish_run();
     end
   end
@@ -2869,5 +3343,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(run_start);
+    if (test_name == "special") begin
+      test_special();
+      finish_run();
+    end
+  end
 
 endmodule
