// Unit testbench of the front of the pipeline: input, fitter and lanes against the reference tile vectors.
`timescale 1ns / 1ps
module ztc_evaluator_tb;

    localparam int Words = 17;
    localparam int MaxTiles = 1024;
    localparam logic [255:0] Unused = {256{1'b1}};

    // DESIGN

    logic         clk = 1'b0;
    logic         rst_n;
    logic         stall_next;
    logic         freeze;
    logic         intake_stop;
    logic         configured;
    logic         force_raw;
    logic [34:0]  surface_base;
    logic         rop_valid;
    logic [2:0]   rop_row;
    logic [11:0]  rop_tile;
    logic [255:0] rop_data;
    logic         rop_ready;
    logic [1:0]   raw_we;
    logic [5:0]   raw_waddr;
    logic [255:0] raw_wdata;
    logic         launch;
    logic         launch_next;
    logic         framing_error;
    logic         input_waiting;
    logic [2:0]   phase;
    logic [3:0]   slot;
    logic [255:0] row_ordered;
    logic [31:0]  z00;
    logic [31:0]  z01;
    logic [31:0]  z10;
    logic [11:0]  launch_tile;
    logic [3:0]   launch_slot;
    logic [34:0]  launch_surface_base;
    logic         launch_force_raw;
    logic         tile_special;
    logic [1:0]           res_we;
    logic [1:0][5:0]      res_waddr;
    logic [1:0][255:0]    res_wdata;
    logic                 summary_valid;
    logic [3:0]           summary_slot;
    logic [11:0]          summary_tile;
    logic [34:0]          summary_surface_base;
    logic                 summary_force_raw;
    logic                 summary_input_raw;
    logic [7:0][2:0]      summary_row_class;
    logic [31:0]          summary_anchor;
    logic [31:0]          summary_dx;
    logic [31:0]          summary_dy;

    ztc_input u_input (
        .clk                 (clk),
        .scan_en             (1'b0),
        .rst_n               (rst_n),
        .freeze              (freeze),
        .stall_next          (stall_next),
        .intake_stop         (intake_stop),
        .configured          (configured),
        .force_raw           (force_raw),
        .surface_base        (surface_base),
        .rop_valid           (rop_valid),
        .rop_row             (rop_row),
        .rop_tile            (rop_tile),
        .rop_data            (rop_data),
        .rop_ready           (rop_ready),
        .raw_we              (raw_we),
        .raw_waddr           (raw_waddr),
        .raw_wdata           (raw_wdata),
        .launch              (launch),
        .launch_next         (launch_next),
        .framing_error       (framing_error),
        .input_waiting       (input_waiting),
        .phase               (phase),
        .slot                (slot),
        .row_ordered         (row_ordered),
        .z00                 (z00),
        .z01                 (z01),
        .z10                 (z10),
        .launch_tile         (launch_tile),
        .launch_slot         (launch_slot),
        .launch_surface_base (launch_surface_base),
        .launch_force_raw    (launch_force_raw),
        .tile_special        (tile_special)
    );

    ztc_evaluator u_evaluator (
        .clk                  (clk),
        .scan_en              (1'b0),
        .rst_n                (rst_n),
        .freeze_fitter        (freeze),
        .freeze_lane          ({8{freeze}}),
        .phase                (phase),
        .slot                 (slot),
        .launch_next          (launch_next),
        .launch               (launch),
        .z00                  (z00),
        .z01                  (z01),
        .z10                  (z10),
        .row_ordered          (row_ordered),
        .launch_tile          (launch_tile),
        .launch_slot          (launch_slot),
        .launch_surface_base  (launch_surface_base),
        .launch_force_raw     (launch_force_raw),
        .tile_special         (tile_special),
        .res_we               (res_we),
        .res_waddr            (res_waddr),
        .res_wdata            (res_wdata),
        .summary_valid        (summary_valid),
        .summary_slot         (summary_slot),
        .summary_tile         (summary_tile),
        .summary_surface_base (summary_surface_base),
        .summary_force_raw    (summary_force_raw),
        .summary_input_raw    (summary_input_raw),
        .summary_row_class    (summary_row_class),
        .summary_anchor       (summary_anchor),
        .summary_dx           (summary_dx),
        .summary_dy           (summary_dy)
    );

    always #0.5 clk = ~clk;

    // VECTORS

    logic [255:0] vectors [MaxTiles * Words];
    int           tiles;
    int           gap_pct;
    int           stall_pct;
    int           framing;
    int           stop_pct;
    int           resets;
    int           errors;
    string        path;

    initial begin
        for (int i = 0; i < MaxTiles * Words; i++) begin
            vectors[i] = Unused;
        end
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/corners.hex";
        end
        $readmemh(path, vectors);
        tiles = 0;
        while (tiles < MaxTiles && vectors[tiles * Words] !== Unused) begin
            tiles++;
        end
        if (!$value$plusargs("gaps=%d", gap_pct)) gap_pct = 0;
        if (!$value$plusargs("stalls=%d", stall_pct)) stall_pct = 0;
        if (!$value$plusargs("framing=%d", framing)) framing = 0;
        if (!$value$plusargs("stops=%d", stop_pct)) stop_pct = 0;
        if (!$value$plusargs("resets=%d", resets)) resets = 0;
    end

    function automatic logic [255:0] row_of(int tile, int r);
        return vectors[tile * Words + 1 + r];
    endfunction

    function automatic logic [255:0] sector_of(int tile, int k);
        return vectors[tile * Words + 9 + k];
    endfunction

    function automatic int width_of(int tile);
        return int'(vectors[tile * Words][15:8]);
    endfunction

    function automatic logic special_of(int tile);
        logic found;
        found = 1'b0;
        for (int r = 0; r < 8; r++) begin
            for (int c = 0; c < 8; c++) begin
                logic [31:0] z;
                z = row_of(tile, r)[32*c +: 32];
                found |= (z[30:23] == 8'hFF) || ((z[30:23] == 8'd0) && (z[22:0] != 23'd0));
            end
        end
        return found;
    endfunction

    function automatic int class_of_width(int width);
        case (width)
            0:       return 0;
            2:       return 1;
            4:       return 2;
            8:       return 3;
            12:      return 4;
            16:      return 5;
            default: return 6;
        endcase
    endfunction

    // Residual i of a compressed tile, sign-extended to 16 bits.
    function automatic logic [15:0] residual_of(int tile, int width, int i);
        logic [15:0] value;
        value = '0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            int position;
            position = 128 + width * i + bit_index;
            value[bit_index] = sector_of(tile, position / 256)[position % 256];
        end
        for (int bit_index = width; bit_index < 16; bit_index++) begin
            value[bit_index] = (width == 0) ? 1'b0 : value[width - 1];
        end
        return value;
    endfunction

    // FREEZE
    // The freeze copy is stall_next registered, as in the formatter.

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freeze <= 1'b0;
        end else begin
            freeze <= stall_next;
        end
    end

    // ACTIVE-CYCLE CLOCK AND BOOKKEEPING

    longint active;
    longint launch_time [$];
    int     launch_index [$];
    int     sent_tiles [$];           // tile index of every complete tile offered, in order
    int     by_slot_tile [16];
    longint by_slot_launch [16];
    logic [255:0] raw_bank [2][64];
    logic [255:0] res_bank [2][64];
    int     residual_writes;
    int     summaries;
    int     framing_pulses;
    longint first_launch;
    longint last_launch;
    int     launches;
    int     dropped;
    int     launched_dropped;
    logic   config_force_raw;
    logic [34:0] config_base;
    logic   expected_force_raw [16];
    logic [34:0] expected_base [16];

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 0;
        end else if (!freeze) begin
            active <= active + 1;

            if (launch_next) begin
                config_force_raw = force_raw;
                config_base      = surface_base;
            end

            if (launch) begin
                int tile;
                if (sent_tiles.size() == 0) begin
                    $display("BENCH FAIL launch with no complete tile sent");
                    errors++;
                end else begin
                    tile = sent_tiles.pop_front();
                    by_slot_tile[launch_slot]      = tile;
                    by_slot_launch[launch_slot]    = active;
                    expected_force_raw[launch_slot] = config_force_raw;
                    expected_base[launch_slot]     = config_base;
                    if (launch_tile !== 12'(tile)) begin
                        $display("BENCH FAIL launch tile %0h expected %0h", launch_tile, tile);
                        errors++;
                    end
                end
                if (launches == 0) first_launch = active;
                last_launch = active;
                launches++;
            end

            for (int b = 0; b < 2; b++) begin
                if (raw_we[b]) begin
                    raw_bank[b][raw_waddr] = raw_wdata;
                end
                if (res_we[b]) begin
                    int r;
                    int tile_slot;
                    r = 2 * int'(res_waddr[b][1:0]) + b;
                    tile_slot = int'(res_waddr[b][5:2]);
                    res_bank[b][res_waddr[b]] = res_wdata[b];
                    residual_writes++;
                    if (active != by_slot_launch[tile_slot] + 27 + 3 * r) begin
                        $display("BENCH FAIL row %0d residual write at L + %0d, expected L + %0d",
                                 r, active - by_slot_launch[tile_slot], 27 + 3 * r);
                        errors++;
                    end
                end
            end

            if (framing_error) framing_pulses++;

            if (summary_valid) begin
                check_summary();
            end
        end
    end

    task automatic check_summary();
        int tile;
        int width;
        int max_class;
        logic special;
        tile = by_slot_tile[summary_slot];
        summaries++;
        if (active != by_slot_launch[summary_slot] + 52) begin
            $display("BENCH FAIL summary at L + %0d", active - by_slot_launch[summary_slot]);
            errors++;
        end
        width = width_of(tile);
        special = special_of(tile);
        max_class = 0;
        for (int r = 0; r < 8; r++) begin
            if (int'(summary_row_class[r]) > max_class) max_class = int'(summary_row_class[r]);
        end
        if (summary_tile !== 12'(tile) || summary_anchor !== row_of(tile, 0)[31:0]
                || summary_input_raw !== special
                || summary_force_raw !== expected_force_raw[summary_slot]
                || summary_surface_base !== expected_base[summary_slot]) begin
            $display("BENCH FAIL tile %0d summary fields: tile %0h anchor %08h special %b force %b base %h",
                     tile, summary_tile, summary_anchor, summary_input_raw, summary_force_raw,
                     summary_surface_base);
            errors++;
        end
        if (width != 255) begin
            if (max_class != class_of_width(width) || summary_dx !== sector_of(tile, 0)[63:32]
                    || summary_dy !== sector_of(tile, 0)[95:64]) begin
                $display("BENCH FAIL tile %0d width %0d: class %0d dx %08h dy %08h, expected dx %08h dy %08h",
                         tile, width, max_class, summary_dx, summary_dy, sector_of(tile, 0)[63:32],
                         sector_of(tile, 0)[95:64]);
                errors++;
            end
            for (int r = 0; r < 8; r++) begin
                logic [255:0] word;
                word = res_bank[r % 2][{summary_slot, 2'(r / 2)}];
                for (int c = 0; c < 8; c++) begin
                    if (word[16*c +: 16] !== residual_of(tile, width, 8 * r + c)) begin
                        $display("BENCH FAIL tile %0d residual (%0d,%0d) %04h expected %04h", tile, r, c,
                                 word[16*c +: 16], residual_of(tile, width, 8 * r + c));
                        errors++;
                    end
                end
                if (word[255:128] !== 128'd0) begin
                    $display("BENCH FAIL tile %0d residual row %0d upper half not zero", tile, r);
                    errors++;
                end
            end
        end else if (!special && max_class != 6) begin
            $display("BENCH FAIL tile %0d raw by width but row classes reach only %0d", tile, max_class);
            errors++;
        end
        for (int r = 0; r < 8; r++) begin
            if (raw_bank[summary_slot[0]][{summary_slot[3:1], 3'(r)}] !== row_of(tile, r)) begin
                $display("BENCH FAIL tile %0d raw row %0d", tile, r);
                errors++;
            end
        end
    endtask

    // ROP DRIVER

    task automatic send_row(logic [2:0] row, logic [11:0] tile_number, logic [255:0] data);
        while ($urandom_range(99) < gap_pct) begin
            rop_valid = 1'b0;
            @(posedge clk);
            #0.1;
        end
        rop_valid = 1'b1;
        rop_row   = row;
        rop_tile  = tile_number;
        rop_data  = data;
        forever begin
            logic taken;
            @(negedge clk);
            taken = rop_ready;
            @(posedge clk);
            #0.1;
            if (taken) break;
        end
        rop_valid = 1'b0;
        rop_data  = {8{32'hDEAD_BEEF}};
    endtask

    // A core reset in the middle of a tile drops every tile in flight. The units see the synchronized reset, so
    // rop_ready falls at the first edge of the reset, and a row taken at that edge is lost with its tile.
    task automatic core_reset();
        repeat ($urandom_range(3)) @(posedge clk);
        #0.3;
        rst_n      = 1'b0;
        configured = 1'b0;
        @(posedge clk);
        #0.05;
        dropped += sent_tiles.size() + launches - summaries - launched_dropped;
        launched_dropped = launches - summaries;
        sent_tiles.delete();
        if (rop_ready !== 1'b0) begin
            $display("BENCH FAIL rop_ready still high in reset");
            errors++;
        end
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        configured = 1'b1;
    endtask

    initial begin
        errors          = 0;
        residual_writes = 0;
        summaries       = 0;
        framing_pulses  = 0;
        launches        = 0;
        dropped         = 0;
        launched_dropped = 0;
        rst_n           = 1'b0;
        stall_next      = 1'b0;
        intake_stop     = 1'b0;
        configured      = 1'b0;
        force_raw       = 1'b0;
        surface_base    = '0;
        rop_valid       = 1'b0;
        rop_row         = '0;
        rop_tile        = '0;
        rop_data        = '0;
        repeat (5) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        configured = 1'b1;

        for (int t = 0; t < tiles; t++) begin
            if (framing != 0 && (t % 5) == 2) begin
                // a stray row and a partial tile, both discarded
                send_row(3'd4, 12'hFFF, {8{32'h7F80_0001}});
                send_row(3'd0, 12'hFFF, {8{32'h7F80_0001}});
                send_row(3'd1, 12'hFFF, {8{32'h7F80_0001}});
            end
            for (int r = 0; r < 8; r++) begin
                if (resets != 0 && (t % 50) == 25 && r == 4) begin
                    core_reset();
                    dropped++;
                end
                if (r == 7 && !(resets != 0 && (t % 50) == 25)) sent_tiles.push_back(t);
                send_row(3'(r), 12'(t), row_of(t, r));
            end
        end
        repeat (200) @(posedge clk);

        if (summaries + dropped != tiles || (resets == 0 && residual_writes != 8 * tiles)) begin
            $display("BENCH FAIL %0d summaries and %0d residual rows for %0d tiles", summaries, residual_writes,
                     tiles);
            errors++;
        end
        if (framing != 0 && framing_pulses == 0) begin
            $display("BENCH FAIL no framing error reported");
            errors++;
        end
        $display("FIGURE tiles %0d", tiles);
        $display("FIGURE tiles_dropped_by_reset %0d", dropped);
        if (launches > 1 && resets == 0) begin
            $display("FIGURE tile_interval_active_cycles %0.2f", real'(last_launch - first_launch) / (launches - 1));
        end
        if (gap_pct == 0 && stall_pct == 0 && framing == 0 && stop_pct == 0 && resets == 0 && launches > 1
                && last_launch - first_launch != 8 * (launches - 1)) begin
            $display("BENCH FAIL full-rate rows did not give one tile per 8 cycles");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // STALLS AND CONFIGURATION CHANGES

    always @(posedge clk) begin
        #0.2;
        if (rst_n) begin
            stall_next  <= ($urandom_range(99) < stall_pct);
            intake_stop <= ($urandom_range(99) < stop_pct);
            if ($urandom_range(6) == 0) begin
                force_raw    <= $urandom_range(1);
                surface_base <= {$urandom_range(7), $urandom()};
            end
        end
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
