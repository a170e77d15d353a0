// ROP intake: link edge, row framing, one-tile staging and the slot grid that launches tiles.
module ztc_input (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,
    input  logic         freeze,
    input  logic         stall_next,
    input  logic         intake_stop,
    input  logic         configured,
    input  logic         force_raw,
    input  logic [34:0]  surface_base,
    input  logic         rop_valid,
    input  logic [2:0]   rop_row,
    input  logic [11:0]  rop_tile,
    input  logic [255:0] rop_data,
    output logic         rop_ready,
    output logic [1:0]   raw_we,
    output logic [5:0]   raw_waddr,
    output logic [255:0] raw_wdata,
    output logic         launch,
    output logic         launch_next,
    output logic         framing_error,
    output logic         input_waiting,
    output logic [2:0]   phase,
    output logic [3:0]   slot,
    output logic [255:0] row_ordered,
    output logic [31:0]  z00,
    output logic [31:0]  z01,
    output logic [31:0]  z10,
    output logic [11:0]  launch_tile,
    output logic [3:0]   launch_slot,
    output logic [34:0]  launch_surface_base,
    output logic         launch_force_raw,
    output logic         tile_special      // a NaN, infinity or denormal in the tile that finished its slot
);

    // CLOCK

    logic pipe_enable;
    logic pipe_clk;

    assign pipe_enable = !freeze || !rst_n;

    ztc_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // LINK EDGE
    // These flops run on the free clock. A row taken just before a frozen cycle stays here until the
    // first active cycle, because the staging does not move while frozen.

    logic         edge_valid;
    logic [2:0]   edge_row;
    logic [11:0]  edge_tile;
    logic [255:0] edge_data;
    logic         edge_hold;

    assign edge_hold = edge_valid && freeze;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
        end else begin
            edge_valid <= (rop_valid && rop_ready) || edge_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (!edge_hold) begin
            edge_row  <= rop_row;
            edge_tile <= rop_tile;
            edge_data <= rop_data;
        end
    end

    // SLOT GRID

    logic [3:0] slot_next;

    assign slot_next = (phase == 3'd7) ? slot + 4'd1 : slot;

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            phase <= 3'd0;
            slot  <= 4'd0;
        end else begin
            phase <= phase + 3'd1;
            slot  <= slot_next;
        end
    end

    // FRAMING

    logic [2:0] expected;
    logic       row_match;
    logic       row_restart;
    logic       stage_write;
    logic [2:0] stage_index;
    logic       tile_complete;
    logic [2:0] expected_next;

    assign row_match     = (edge_row == expected);
    assign row_restart   = !row_match && (edge_row == 3'd0);
    assign stage_write   = edge_valid && (row_match || row_restart);
    assign stage_index   = row_match ? expected : 3'd0;
    assign tile_complete = edge_valid && row_match && (expected == 3'd7);

    always_comb begin
        expected_next = expected;
        if (edge_valid && row_match) begin
            expected_next = expected + 3'd1;
        end else if (edge_valid && row_restart) begin
            expected_next = 3'd1;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            expected      <= 3'd0;
            framing_error <= 1'b0;
        end else begin
            expected      <= expected_next;
            framing_error <= edge_valid && !row_match;
        end
    end

    // STAGING
    // Each row has a gate of its own. The gates take the free clock with the freeze in their enable,
    // because a gate behind the pipe gate would add a second gate delay to the row's clock.

    logic [255:0] staging [8];
    logic [7:0]   stage_clk;

    for (genvar r = 0; r < 8; r++) begin : g_stage_row
        ztc_clock_gate u_stage_gate (
            .clk       (clk),
            .enable    (stage_write && (stage_index == 3'(r)) && pipe_enable),
            .scan_en   (scan_en),
            .gated_clk (stage_clk[r])
        );

        always_ff @(posedge stage_clk[r]) begin
            staging[r] <= edge_data;
        end
    end

    assign z00 = staging[0][31:0];
    assign z01 = staging[0][63:32];
    assign z10 = staging[1][31:0];

    // LAUNCH AND ROW READ-OUT
    // A complete tile sends row 0 in phase 7 and rows 1..7 in phases 0..6, so row r is on the bus in
    // phase r of the launch slot.

    logic       staged;           // a complete tile holds staging rows it has not sent yet
    logic [2:0] sent;             // rows of that tile already sent
    logic       sending;
    logic [11:0] staged_tile;
    logic       staged_next;
    logic [2:0] sent_next;

    assign sending     = staged && ((sent != 3'd0) || (phase == 3'd7));
    assign launch_next = staged && (sent == 3'd0) && (phase == 3'd7);
    // A row in the edge flop may be the one that completes a tile, so it counts as waiting too.
    assign input_waiting = (staged && (sent == 3'd0)) || edge_valid;

    always_comb begin
        staged_next = staged;
        sent_next   = sent;
        if (sending) begin
            sent_next = sent + 3'd1;
            if (sent == 3'd7) begin
                staged_next = 1'b0;
            end
        end
        if (tile_complete) begin
            staged_next = 1'b1;
            sent_next   = 3'd0;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            staged <= 1'b0;
            sent   <= 3'd0;
            launch <= 1'b0;
            raw_we <= 2'b00;
        end else begin
            staged <= staged_next;
            sent   <= sent_next;
            launch <= launch_next;
            raw_we <= {sending && slot_next[0], sending && !slot_next[0]};
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (tile_complete) begin
            staged_tile <= edge_tile;
        end
    end

    // LAUNCH REGISTERS

    logic launch_clk;

    ztc_clock_gate u_launch_gate (
        .clk       (clk),
        .enable    (launch_next && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        launch_tile         <= staged_tile;
        launch_slot         <= slot_next;
        launch_surface_base <= surface_base;
        launch_force_raw    <= force_raw;
    end

    // ROW BUS
    // The bus reads a copy of the whole staging, so that tools keep the rows as registers and do not
    // take them for one memory with eight write clocks.

    logic [255:0] bus_rows [8];
    logic [2:0]   bus_row;

    assign bus_rows = staging;

    always_ff @(posedge pipe_clk) begin
        raw_wdata <= bus_rows[sent];
        raw_waddr <= {slot_next[3:1], sent};
        bus_row   <= sent;
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [31:0] sample;
            sample = raw_wdata[32*c +: 32];
            row_ordered[32*c +: 32] = sample[31] ? ~sample : {1'b1, sample[30:0]};
        end
    end

    // SPECIAL SAMPLES

    logic row_special;

    always_comb begin
        row_special = 1'b0;
        for (int c = 0; c < 8; c++) begin
            logic [7:0] exponent;
            logic       fraction_set;
            exponent     = raw_wdata[32*c + 23 +: 8];
            fraction_set = (raw_wdata[32*c +: 23] != 23'd0);
            row_special  = row_special || (exponent == 8'hFF) || ((exponent == 8'd0) && fraction_set);
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (raw_we != 2'b00) begin
            tile_special <= ((bus_row != 3'd0) && tile_special) || row_special;
        end
    end

    // READY
    // The flop predicts room for a row taken in the next cycle, which lands in the staging at the expected
    // count that the rows before it leave. In an active cycle these are the row in the edge flop and a row
    // that transfers now, and in a frozen cycle the row held in the edge flop. The staged tile must have
    // sent that row by then. Once the count reaches 8, the row is row 0 of a new tile, which is only safe
    // when the completing tile launches right away (phase 6 now).

    logic [2:0] expected_settled;
    logic       staged_settled;
    logic [2:0] sent_settled;
    logic [2:0] phase_settled;
    logic       row_ahead;
    logic [2:0] row_ahead_index;
    logic [3:0] landing_index;
    logic [3:0] sent_by_write;
    logic       room;

    assign expected_settled = freeze ? expected : expected_next;
    assign staged_settled   = freeze ? staged : staged_next;
    assign sent_settled     = freeze ? sent : sent_next;
    assign phase_settled    = freeze ? phase : phase + 3'd1;
    assign row_ahead        = freeze ? edge_valid : (rop_valid && rop_ready);
    assign row_ahead_index  = freeze ? edge_row : rop_row;

    always_comb begin
        if (!row_ahead) begin
            landing_index = {1'b0, expected_settled};
        end else if (row_ahead_index == expected_settled) begin
            landing_index = {1'b0, expected_settled} + 4'd1;
        end else if (row_ahead_index == 3'd0) begin
            landing_index = 4'd1;
        end else begin
            landing_index = {1'b0, expected_settled};
        end
    end

    always_comb begin
        if (!staged_settled) begin
            sent_by_write = 4'd8;
        end else if (sent_settled >= 3'd6) begin
            sent_by_write = 4'd8;
        end else if (sent_settled != 3'd0) begin
            sent_by_write = {1'b0, sent_settled} + 4'd2;
        end else if (phase_settled == 3'd7) begin
            sent_by_write = 4'd2;
        end else if (phase_settled == 3'd6) begin
            sent_by_write = 4'd1;
        end else begin
            sent_by_write = 4'd0;
        end
    end

    assign room = landing_index[3] ? ((phase_settled == 3'd6) && (sent_by_write == 4'd8))
                                 : (landing_index < sent_by_write);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rop_ready <= 1'b0;
        end else begin
            rop_ready <= configured && !intake_stop && !stall_next && room;
        end
    end

    // CHECKS

    always_ff @(posedge pipe_clk) begin
        if (rst_n) begin
            assert (!(stage_write && staged && ({1'b0, stage_index} >= {1'b0, sent} + {3'd0, sending})))
                else $error("staging row %0d overwritten before it was sent", stage_index);
            assert (!(tile_complete && staged && !(sending && (sent == 3'd7))))
                else $error("tile completed while the staged tile still holds rows");
            assert (!launch || (phase == 3'd0))
                else $error("launch outside phase 0");
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(rop_valid && rop_ready && freeze))
                else $error("row accepted in a frozen cycle");
        end
    end

endmodule
