// One evaluator lane: steps a row start by dx for three interleaved tiles and writes the row's residuals.
module ztc_lane #(
    parameter int ROW = 0
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         freeze,
    input  logic         rst_n,
    input  logic [2:0]   phase,
    input  logic [3:0]   slot,
    input  logic [255:0] row_ordered,     // ordered integers of the row on the bus
    input  logic         start_in,        // row start is loaded in this cycle
    input  logic [31:0]  dx_in,           // dx of the thread issuing in this cycle
    input  logic [31:0]  row_start,
    output logic         start_out,
    output logic [31:0]  dx_out,
    output logic         res_we,
    output logic [5:0]   res_waddr,
    output logic [127:0] res_wdata,
    output logic         row_class_valid,
    output logic [2:0]   row_class
);

    // The row start enters the loop at L + 4 + 3*ROW, so p[c] sits in the loop register at L + 5 + 3*ROW + 3c.
    // The store takes the row at the end of phase ROW and shifts once per slot, so column c is found in
    // stage (4 + 2*ROW + 3c) / 8 when its prediction is ready.
    function automatic int tap_stage(int column);
        return (4 + 2 * ROW + 3 * column) / 8;
    endfunction

    // The last column leaves the loop at L + 26 + 3*ROW, in slot (26 + 3*ROW) / 8 after the launch slot.
    localparam logic [3:0] WriteSlotOffset = 4'((26 + 3 * ROW) / 8);
    localparam logic [1:0] RowPair = 2'(ROW / 2);

    // CLOCKS

    logic pipe_clk;
    logic store_clk;
    logic store_shift;

    assign store_shift = (phase == 3'(ROW));

    ztc_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (!freeze || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    ztc_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_shift && !freeze),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    // ROW STORE

    logic [31:0] tap [8];

    for (genvar c = 0; c < 8; c++) begin : g_column
        localparam int Depth = tap_stage(c) + 1;
        logic [31:0] stage [Depth];

        always_ff @(posedge store_clk) begin
            stage[0] <= row_ordered[32*c +: 32];
            for (int k = 1; k < Depth; k++) begin
                stage[k] <= stage[k - 1];
            end
        end

        assign tap[c] = stage[Depth - 1];
    end

    // DX AND START DELAY TO THE NEXT LANE

    logic [31:0] dx_delay [2];
    logic [1:0]  start_delay;

    always_ff @(posedge pipe_clk) begin
        dx_delay[0] <= dx_in;
        dx_delay[1] <= dx_delay[0];
        dx_out      <= dx_delay[1];
    end

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            start_delay <= 2'b00;
            start_out   <= 1'b0;
        end else begin
            start_delay <= {start_delay[0], start_in};
            start_out   <= start_delay[1];
        end
    end

    // STEP ADDER

    logic [31:0] prediction;

    ztc_fp32_add u_add (
        .clk        (pipe_clk),
        .a          (prediction),
        .b          (dx_in),
        .negate_b   (1'b0),
        .load       (start_in),
        .load_value (row_start),
        .sum        (prediction)
    );

    // Column tags travel beside the adder stages.
    logic       loop_valid;
    logic [2:0] loop_column;
    logic       stage1_valid;
    logic [2:0] stage1_column;
    logic       stage2_valid;
    logic [2:0] stage2_column;

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            loop_valid   <= 1'b0;
        end else begin
            stage1_valid <= loop_valid && (loop_column != 3'd7);
            stage2_valid <= stage1_valid;
            loop_valid   <= start_in || stage2_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin
        stage1_column <= loop_column + 3'd1;
        stage2_column <= stage1_column;
        loop_column   <= start_in ? 3'd0 : stage2_column;
    end

    // RESIDUAL

    logic [31:0] ordered_prediction;
    logic [31:0] actual;
    logic [32:0] residual;
    logic        residual_wide;
    logic [15:0] residual_clamped;

    assign ordered_prediction = prediction[31] ? ~prediction : {1'b1, prediction[30:0]};
    assign actual             = tap[loop_column];
    assign residual           = {1'b0, actual} - {1'b0, ordered_prediction};
    assign residual_wide      = (residual[32:15] != {18{residual[32]}});
    assign residual_clamped   = residual_wide ? {residual[32], {15{!residual[32]}}} : residual[15:0];

    // The last 22 residuals are kept. At the write, the eight of one tile sit three cycles apart.
    logic [16:0] history [22];

    always_ff @(posedge pipe_clk) begin
        history[0] <= {residual_wide, residual_clamped};
        for (int k = 1; k < 22; k++) begin
            history[k] <= history[k - 1];
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            res_wdata[16*c +: 16] = history[3 * (7 - c)][15:0];
        end
    end

    // RESIDUAL ROW WRITE

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            res_we <= 1'b0;
        end else begin
            res_we <= loop_valid && (loop_column == 3'd7);
        end
    end

    always_ff @(posedge pipe_clk) begin
        res_waddr <= {slot - WriteSlotOffset, RowPair};
    end

    // ROW WIDTH CLASS

    logic any_nonzero;
    logic any_over2;
    logic any_over4;
    logic any_over8;
    logic any_over12;
    logic any_wide;

    always_comb begin
        any_nonzero = 1'b0;
        any_over2   = 1'b0;
        any_over4   = 1'b0;
        any_over8   = 1'b0;
        any_over12  = 1'b0;
        any_wide    = 1'b0;
        for (int c = 0; c < 8; c++) begin
            logic [16:0] entry;
            entry       = history[3 * (7 - c)];
            any_nonzero = any_nonzero || (entry[15:0] != 16'd0) || entry[16];
            any_over2   = any_over2 || (entry[15:1] != {15{entry[15]}}) || entry[16];
            any_over4   = any_over4 || (entry[15:3] != {13{entry[15]}}) || entry[16];
            any_over8   = any_over8 || (entry[15:7] != {9{entry[15]}}) || entry[16];
            any_over12  = any_over12 || (entry[15:11] != {5{entry[15]}}) || entry[16];
            any_wide    = any_wide || entry[16];
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            row_class_valid <= 1'b0;
        end else begin
            row_class_valid <= res_we;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (any_wide) begin
            row_class <= 3'd6;
        end else if (any_over12) begin
            row_class <= 3'd5;
        end else if (any_over8) begin
            row_class <= 3'd4;
        end else if (any_over4) begin
            row_class <= 3'd3;
        end else if (any_over2) begin
            row_class <= 3'd2;
        end else if (any_nonzero) begin
            row_class <= 3'd1;
        end else begin
            row_class <= 3'd0;
        end
    end

    // CHECKS

    always_ff @(posedge pipe_clk) begin
        if (rst_n && start_in) begin
            assert (!stage2_valid)
                else $error("lane %0d: row start loaded over a running thread", ROW);
        end
    end

endmodule
