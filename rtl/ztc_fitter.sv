// Plane fitter: dy and dx on one adder, the chain of row starts on a second, and dx for the lanes.
module ztc_fitter (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        freeze,
    input  logic        rst_n,
    input  logic        launch_next,   // the staged tile launches at the coming edge
    input  logic        launch,
    input  logic [31:0] z00,
    input  logic [31:0] z01,
    input  logic [31:0] z10,
    output logic [31:0] anchor,
    output logic [31:0] row_start,     // rs[r] at L + 4 + 3r
    output logic [31:0] lane_dx,       // dx of the thread that lane 0 issues in this cycle
    output logic        lane_start,    // lane 0 loads rs[0] in this cycle (L + 4)
    output logic [31:0] tile_dx,
    output logic [31:0] tile_dy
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

    // LAUNCH TIMING

    logic [3:0] launch_delay;    // bit i is high at L + 1 + i

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            launch_delay <= 4'd0;
        end else begin
            launch_delay <= {launch_delay[2:0], launch};
        end
    end

    assign lane_start = launch_delay[3];

    // OPERANDS
    // dy is issued at L and dx at L + 1, so dy reaches the chain one cycle before dx reaches lane 0.

    logic [31:0] operand;
    logic [31:0] held_z01;
    logic        sample_clk;
    logic        operand_clk;

    ztc_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (launch_next && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    ztc_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    ((launch_next || launch) && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge sample_clk) begin
        anchor   <= z00;
        held_z01 <= z01;
    end

    always_ff @(posedge operand_clk) begin
        operand <= launch_next ? z10 : held_z01;
    end

    // GRADIENTS

    logic [31:0] difference;

    ztc_fp32_add u_gradient (
        .clk        (pipe_clk),
        .a          (operand),
        .b          (anchor),
        .negate_b   (1'b1),
        .load       (1'b0),
        .load_value (32'd0),
        .sum        (difference)
    );

    logic dy_clk;
    logic dx_clk;

    ztc_clock_gate u_dy_gate (
        .clk       (clk),
        .enable    (launch_delay[2] && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (dy_clk)
    );

    ztc_clock_gate u_dx_gate (
        .clk       (clk),
        .enable    (launch_delay[3] && pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (dx_clk)
    );

    always_ff @(posedge dy_clk) begin
        tile_dy <= difference;
    end

    always_ff @(posedge dx_clk) begin
        tile_dx <= difference;
    end

    // THREAD RINGS
    // Each ring turns every cycle, so a value loaded into entry 0 comes back there every third cycle.

    logic [31:0] dy_ring [3];
    logic [31:0] dx_ring [3];

    always_ff @(posedge pipe_clk) begin
        dy_ring[0] <= launch_delay[2] ? difference : dy_ring[1];
        dy_ring[1] <= dy_ring[2];
        dy_ring[2] <= dy_ring[0];
        dx_ring[0] <= launch_delay[3] ? difference : dx_ring[1];
        dx_ring[1] <= dx_ring[2];
        dx_ring[2] <= dx_ring[0];
    end

    assign lane_dx = dx_ring[0];

    // ROW START CHAIN

    ztc_fp32_add u_chain (
        .clk        (pipe_clk),
        .a          (row_start),
        .b          (dy_ring[0]),
        .negate_b   (1'b0),
        .load       (launch_delay[2]),
        .load_value (anchor),
        .sum        (row_start)
    );

endmodule
