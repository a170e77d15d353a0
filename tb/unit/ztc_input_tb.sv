// Unit testbench of the ROP intake: rop_ready in tile traffic with gaps, stray rows, restarts and freezes.
`timescale 1ns / 1ps
module ztc_input_tb;

    // DESIGN

    logic         clk = 1'b0;
    logic         rst_n;
    logic         stall_next;
    logic         freeze;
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

    ztc_input u_input (
        .clk                 (clk),
        .scan_en             (1'b0),
        .rst_n               (rst_n),
        .freeze              (freeze),
        .stall_next          (stall_next),
        .intake_stop         (1'b0),
        .configured          (1'b1),
        .force_raw           (1'b0),
        .surface_base        (35'd0),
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

    always #0.5 clk = ~clk;

    // The freeze copy is stall_next registered, as in the formatter.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freeze <= 1'b0;
        end else begin
            freeze <= stall_next;
        end
    end

    // PORT MODEL
    // The expected row follows the framing rules of the ROP link. A complete tile waits from the cycle after
    // its row 7 transfers until its launch, and row r of the next tile may land from phase r of the launch
    // slot on. In every other unfrozen cycle that follows a cycle without stall_next, rop_ready must be high.

    typedef logic [7:0][255:0] tile_rows_t;

    int           expected;
    tile_rows_t   staging;
    logic         waiting;
    tile_rows_t   complete_rows [$];
    int           complete_tile [$];
    tile_rows_t   sending_rows;
    logic         launched;
    longint       launch_active;
    longint       active;
    longint       cycle;
    logic         stall_before;
    logic         freeze_before;
    int           rows_written;
    int           tiles_completed;
    int           tiles_launched;
    int           ready_checks;
    int           ready_checks_row7;
    int           frozen_cycles;
    int           discarded;
    int           restarts;
    int           errors;
    string        step;

    task automatic fail(string what);
        errors++;
        if (errors <= 20) $display("BENCH FAIL cycle %0d (%s): %s", cycle, step, what);
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            expected      = 0;
            waiting       = 1'b0;
            launched      = 1'b0;
            active        = 0;
            stall_before  = 1'b1;
            freeze_before = 1'b0;
            complete_rows.delete();
            complete_tile.delete();
        end else begin
            // the cycle that this edge ends
            if (freeze) begin
                frozen_cycles++;
                if (rop_ready) fail("rop_ready high in a frozen cycle");
            end else if (!stall_before && !waiting && (!launched || active - launch_active >= expected)) begin
                ready_checks++;
                if (expected == 7) ready_checks_row7++;
                if (!rop_ready) begin
                    string where;
                    where = launched ? $sformatf("%0d active cycles after the last launch", active - launch_active)
                                     : "no launch yet";
                    if (freeze_before) where = {where, ", first cycle after a freeze"};
                    fail($sformatf("rop_ready low with expected row %0d, %s", expected, where));
                end
            end

            if (!freeze && launch) begin
                if (complete_rows.size() == 0) begin
                    fail("launch without a complete tile");
                end else begin
                    int tile;
                    sending_rows = complete_rows.pop_front();
                    tile = complete_tile.pop_front();
                    if (launch_tile !== 12'(tile)) fail($sformatf("launch of tile %h, expected %h", launch_tile, tile));
                end
                waiting       = 1'b0;
                launched      = 1'b1;
                launch_active = active;
                tiles_launched++;
            end

            if (!freeze && raw_we != 2'b00) begin
                rows_written++;
                if (raw_wdata !== sending_rows[raw_waddr[2:0]]) begin
                    fail($sformatf("row %0d on the row bus differs from the row sent", raw_waddr[2:0]));
                end
            end

            if (rop_valid && rop_ready) begin
                if (int'(rop_row) == expected) begin
                    staging[expected] = rop_data;
                    expected++;
                end else if (rop_row == 3'd0) begin
                    staging[0] = rop_data;
                    expected   = 1;
                    restarts++;
                end else begin
                    discarded++;
                end
                if (expected == 8) begin
                    if (waiting) fail("a tile completed while an older one still waits");
                    complete_rows.push_back(staging);
                    complete_tile.push_back(int'(rop_tile));
                    tiles_completed++;
                    expected = 0;
                    waiting  = 1'b1;
                end
            end

            if (!freeze) active++;
            stall_before  = stall_next;
            freeze_before = freeze;
            cycle++;
        end
    end

    // ROP DRIVER

    int gap_pct;
    int stray_pct;
    int restart_pct;
    int stall_pct;
    int next_tile;

    function automatic logic [255:0] row_data(int tile, int row);
        logic [255:0] data;
        for (int c = 0; c < 8; c++) data[32*c +: 32] = $urandom;
        data[11:0]  = 12'(tile);
        data[14:12] = 3'(row);
        return data;
    endfunction

    // Offers a row from the cycle after the next edge until it transfers. A stall can be requested for the
    // cycle in which it transfers, so that the cycles after it are frozen.
    task automatic send(int row, int tile, int stall_cycles = 0);
        @(posedge clk);
        #0.1;
        rop_valid = 1'b1;
        rop_row   = 3'(row);
        rop_tile  = 12'(tile);
        rop_data  = row_data(tile, row);
        forever begin
            logic taken;
            @(negedge clk);
            taken = rop_ready;
            if (taken && stall_cycles > 0) stall_next = 1'b1;
            @(posedge clk);
            #0.1;
            if (taken) break;
        end
        rop_valid = 1'b0;
        if (stall_cycles > 0) begin
            repeat (stall_cycles - 1) @(posedge clk);
            #0.1;
            stall_next = 1'b0;
        end
    endtask

    task automatic gap(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic traced_gap(int cycles);
        string trace;
        trace = "";
        repeat (cycles) begin
            @(negedge clk);
            trace = {trace, rop_ready ? "1" : "0"};
        end
        @(posedge clk);
        $display("%s: rop_ready in the %0d cycles after row 6: %s", step, cycles, trace);
    endtask

    task automatic rows(int first, int last, int tile);
        for (int r = first; r <= last; r++) send(r, tile);
    endtask

    // Each cycle offers a gap, a stray row or the next row of the tile stream, which may restart its tile.
    task automatic random_traffic(int tiles);
        int row;
        int tile;
        row  = 0;
        tile = next_tile;
        while (tile < next_tile + tiles) begin
            @(posedge clk);
            #0.1;
            stall_next = ($urandom_range(99) < stall_pct);
            rop_valid  = 1'b0;
            if ($urandom_range(99) < gap_pct) begin
                continue;
            end
            rop_valid = 1'b1;
            if ($urandom_range(99) < stray_pct) begin
                int stray;
                do stray = $urandom_range(1, 7); while (stray == expected);
                rop_row  = 3'(stray);
                rop_tile = 12'hF00;
                rop_data = row_data(12'hF00, stray);
            end else begin
                if (row != 0 && $urandom_range(99) < restart_pct) begin
                    tile++;
                    row = 0;
                end
                rop_row  = 3'(row);
                rop_tile = 12'(tile);
                rop_data = row_data(tile, row);
                @(negedge clk);
                if (rop_ready) begin
                    row++;
                    if (row == 8) begin
                        row = 0;
                        tile++;
                    end
                end
            end
        end
        next_tile = tile;
        @(posedge clk);
        #0.1;
        rop_valid  = 1'b0;
        stall_next = 1'b0;
    endtask

    // SEQUENCE

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gaps=%d", gap_pct)) gap_pct = 30;
        if (!$value$plusargs("strays=%d", stray_pct)) stray_pct = 5;
        if (!$value$plusargs("restarts=%d", restart_pct)) restart_pct = 3;
        if (!$value$plusargs("stalls=%d", stall_pct)) stall_pct = 15;
        void'($urandom(seed));
        errors            = 0;
        cycle             = 0;
        rows_written      = 0;
        tiles_completed   = 0;
        tiles_launched    = 0;
        ready_checks      = 0;
        ready_checks_row7 = 0;
        frozen_cycles     = 0;
        discarded         = 0;
        restarts          = 0;
        next_tile         = 16;
        rst_n      = 1'b0;
        stall_next = 1'b0;
        rop_valid  = 1'b0;
        rop_row    = '0;
        rop_tile   = '0;
        rop_data   = '0;
        repeat (5) @(posedge clk);
        #0.1;
        rst_n = 1'b1;

        step = "gap before row 7";
        rows(0, 6, 1);
        traced_gap(10);
        send(7, 1);
        gap(20);

        step = "stray row before row 7";
        rows(0, 6, 2);
        send(4, 12'hF00);
        gap(6);
        send(3, 12'hF00);
        send(7, 2);
        gap(20);

        step = "restart before row 7";
        rows(0, 6, 3);
        send(0, 4);
        rows(1, 6, 4);
        gap(5);
        send(0, 5);
        gap(5);
        rows(1, 7, 5);
        gap(20);

        step = "frozen after a row";
        rows(0, 6, 6);
        send(2, 12'hF00, 3);
        gap(4);
        send(0, 7, 2);
        rows(1, 6, 7);
        gap(3);
        send(5, 12'hF00, 1);
        send(7, 7, 4);
        gap(20);

        step = "random traffic";
        random_traffic(300);
        gap(40);

        step = "end";
        if (complete_rows.size() != 0 || tiles_launched != tiles_completed) begin
            fail($sformatf("%0d tiles completed, %0d launched", tiles_completed, tiles_launched));
        end
        if (rows_written != 8 * tiles_launched) begin
            fail($sformatf("%0d rows on the row bus for %0d tiles", rows_written, tiles_launched));
        end
        if (ready_checks_row7 < 20 || restarts == 0 || discarded == 0 || frozen_cycles == 0) begin
            fail("too little traffic of each kind");
        end
        $display("FIGURE tiles %0d", tiles_launched);
        $display("FIGURE ready_checks %0d (expected row 7: %0d)", ready_checks, ready_checks_row7);
        $display("FIGURE rows_discarded %0d restarts %0d frozen_cycles %0d", discarded, restarts, frozen_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
