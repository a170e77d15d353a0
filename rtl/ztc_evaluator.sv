// Evaluator: fitter, the lanes, residual bank write ports and the tile summary for the coder.
module ztc_evaluator #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  rst_n,
    input  logic                  freeze_fitter,
    input  logic [LANES-1:0]      freeze_lane,
    input  logic [2:0]            phase,
    input  logic [3:0]            slot,
    input  logic                  launch_next,
    input  logic                  launch,
    input  logic [31:0]           z00,
    input  logic [31:0]           z01,
    input  logic [31:0]           z10,
    input  logic [255:0]          row_ordered,
    input  logic [11:0]           launch_tile,
    input  logic [3:0]            launch_slot,
    input  logic [34:0]           launch_surface_base,
    input  logic                  launch_force_raw,
    input  logic                  tile_special,
    output logic [1:0]            res_we,
    output logic [1:0][5:0]       res_waddr,
    output logic [1:0][255:0]     res_wdata,
    output logic                  summary_valid,
    output logic [3:0]            summary_slot,
    output logic [11:0]           summary_tile,
    output logic [34:0]           summary_surface_base,
    output logic                  summary_force_raw,
    output logic                  summary_input_raw,
    output logic [7:0][2:0]       summary_row_class,
    output logic [31:0]           summary_anchor,
    output logic [31:0]           summary_dx,
    output logic [31:0]           summary_dy
);

    // The schedule gives one lane per row of the 8x8 tile and places no other lane count.
    if (LANES != 8) begin : g_lanes_unsupported
        ztc_evaluator_supports_eight_lanes_only u_unsupported ();
    end

    // FITTER

    logic [31:0] anchor;
    logic [31:0] row_start;
    logic [31:0] lane_dx;
    logic        lane_start;
    logic [31:0] tile_dx;
    logic [31:0] tile_dy;

    ztc_fitter u_fitter (
        .clk         (clk),
        .scan_en     (scan_en),
        .freeze      (freeze_fitter),
        .rst_n       (rst_n),
        .launch_next (launch_next),
        .launch      (launch),
        .z00         (z00),
        .z01         (z01),
        .z10         (z10),
        .anchor      (anchor),
        .row_start   (row_start),
        .lane_dx     (lane_dx),
        .lane_start  (lane_start),
        .tile_dx     (tile_dx),
        .tile_dy     (tile_dy)
    );

    // LANES
    // Start and dx pass from lane to lane three cycles apart, as each lane runs three cycles behind the
    // one above it.

    logic [8:0]         start_chain;
    logic [31:0]        dx_chain [9];
    logic [7:0]         lane_we;
    logic [5:0]         lane_waddr [8];
    logic [127:0]       lane_wdata [8];
    logic [7:0]         class_valid;
    logic [2:0]         class_value [8];

    assign start_chain[0] = lane_start;
    assign dx_chain[0]    = lane_dx;

    for (genvar r = 0; r < 8; r++) begin : g_lane
        ztc_lane #(
            .ROW (r)
        ) u_lane (
            .clk             (clk),
            .scan_en         (scan_en),
            .freeze          (freeze_lane[r]),
            .rst_n           (rst_n),
            .phase           (phase),
            .slot            (slot),
            .row_ordered     (row_ordered),
            .start_in        (start_chain[r]),
            .dx_in           (dx_chain[r]),
            .row_start       (row_start),
            .start_out       (start_chain[r + 1]),
            .dx_out          (dx_chain[r + 1]),
            .res_we          (lane_we[r]),
            .res_waddr       (lane_waddr[r]),
            .res_wdata       (lane_wdata[r]),
            .row_class_valid (class_valid[r]),
            .row_class       (class_value[r])
        );
    end

    // RESIDUAL BANK PORTS
    // Even rows share bank 0 and odd rows bank 1. No two lanes of one bank write in the same cycle.

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            res_we[b]    = 1'b0;
            res_waddr[b] = 6'd0;
            res_wdata[b] = 256'd0;
            for (int r = b; r < 8; r += 2) begin
                res_we[b]             = res_we[b] || lane_we[r];
                res_waddr[b]          = res_waddr[b] | (lane_we[r] ? lane_waddr[r] : 6'd0);
                res_wdata[b][127:0]   = res_wdata[b][127:0] | (lane_we[r] ? lane_wdata[r] : 128'd0);
            end
        end
    end

    // SUMMARY PIPELINE
    // One entry per launch slot, moved on at the end of each phase 0, so the tile launched at L is in
    // entry k during L + 1 + 8k .. L + 8 + 8k. Lane r delivers its row class at L + 28 + 3r.

    localparam int Entries = 7;

    function automatic int class_entry(int row);
        return (28 + 3 * row) / 8;
    endfunction

    logic        pipe_enable;
    logic        pipe_clk;
    logic        advance;
    logic        advance_clk;

    assign pipe_enable = !freeze_fitter || !rst_n;
    assign advance     = (phase == 3'd0);

    ztc_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    ztc_clock_gate u_advance_gate (
        .clk       (clk),
        .enable    (advance && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (advance_clk)
    );

    logic              entry_valid [Entries];
    logic [3:0]        entry_slot [Entries];
    logic [11:0]       entry_tile [Entries];
    logic [34:0]       entry_base [Entries];
    logic              entry_force_raw [Entries];
    logic [31:0]       entry_anchor [Entries];
    logic              entry_special [Entries];
    logic [31:0]       entry_dx [Entries];
    logic [31:0]       entry_dy [Entries];

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            for (int k = 0; k < Entries; k++) begin
                entry_valid[k] <= 1'b0;
            end
        end else if (advance) begin
            entry_valid[0] <= launch;
            for (int k = 1; k < Entries; k++) begin
                entry_valid[k] <= entry_valid[k - 1];
            end
        end
    end

    always_ff @(posedge advance_clk) begin
        entry_slot[0]      <= launch_slot;
        entry_tile[0]      <= launch_tile;
        entry_base[0]      <= launch_surface_base;
        entry_force_raw[0] <= launch_force_raw;
        entry_anchor[0]    <= anchor;
        entry_special[1]   <= tile_special;
        entry_dx[1]        <= tile_dx;
        entry_dy[1]        <= tile_dy;
        for (int k = 1; k < Entries; k++) begin
            entry_slot[k]      <= entry_slot[k - 1];
            entry_tile[k]      <= entry_tile[k - 1];
            entry_base[k]      <= entry_base[k - 1];
            entry_force_raw[k] <= entry_force_raw[k - 1];
            entry_anchor[k]    <= entry_anchor[k - 1];
        end
        for (int k = 2; k < Entries; k++) begin
            entry_special[k] <= entry_special[k - 1];
            entry_dx[k]      <= entry_dx[k - 1];
            entry_dy[k]      <= entry_dy[k - 1];
        end
    end

    logic [7:0][2:0]   last_class;

    for (genvar r = 0; r < 8; r++) begin : g_class
        localparam int First = class_entry(r);
        logic [2:0] entry_class [First:Entries-1];

        always_ff @(posedge pipe_clk) begin
            if (class_valid[r]) begin
                entry_class[First] <= class_value[r];
            end
            for (int k = First + 1; k < Entries; k++) begin
                if (advance) begin
                    entry_class[k] <= entry_class[k - 1];
                end
            end
        end

        assign last_class[r] = entry_class[Entries - 1];
    end

    // The summary is read from the last entry, in phase 4, which is L + 52.
    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            summary_valid <= 1'b0;
        end else begin
            summary_valid <= entry_valid[Entries - 1] && (phase == 3'd3);
        end
    end

    assign summary_slot         = entry_slot[Entries - 1];
    assign summary_tile         = entry_tile[Entries - 1];
    assign summary_surface_base = entry_base[Entries - 1];
    assign summary_force_raw    = entry_force_raw[Entries - 1];
    assign summary_input_raw    = entry_special[Entries - 1];
    assign summary_row_class    = last_class;
    assign summary_anchor       = entry_anchor[Entries - 1];
    assign summary_dx           = entry_dx[Entries - 1];
    assign summary_dy           = entry_dy[Entries - 1];

    // CHECKS

    always_ff @(posedge pipe_clk) begin
        if (rst_n) begin
            assert ($countones(lane_we & 8'h55) <= 1 && $countones(lane_we & 8'hAA) <= 1)
                else $error("two lanes write one residual bank in one cycle");
            assert (!res_we[0] || phase[0])
                else $error("residual bank 0 written in an even cycle of the slot");
            assert (!res_we[1] || !phase[0])
                else $error("residual bank 1 written in an odd cycle of the slot");
            assert (!(launch && !advance))
                else $error("launch outside phase 0");
        end
    end

endmodule
