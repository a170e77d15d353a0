// Unit testbench of the FP32 adder against the reference model's vectors.
`timescale 1ns / 1ps
module ztc_fp32_add_tb;

    localparam int MaxVectors = 1 << 17;
    localparam logic [95:0] Unused = {96{1'b1}};

    logic        clk = 1'b0;
    logic [31:0] a;
    logic [31:0] b;
    logic        negate_b;
    logic        load;
    logic [31:0] load_value;
    logic [31:0] sum;

    ztc_fp32_add dut (
        .clk        (clk),
        .a          (a),
        .b          (b),
        .negate_b   (negate_b),
        .load       (load),
        .load_value (load_value),
        .sum        (sum)
    );

    always #0.5 clk = ~clk;

    logic [95:0] vectors [MaxVectors];
    int          count;
    string       path;
    int          errors;
    int          checked;

    initial begin
        for (int i = 0; i < MaxVectors; i++) begin
            vectors[i] = Unused;
        end
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fp32_add.hex";
        end
        $readmemh(path, vectors);
        count = 0;
        while (count < MaxVectors && vectors[count] !== Unused) begin
            count++;
        end
        if (count == 0) begin
            $display("BENCH FAIL no vectors read from %s", path);
            $finish;
        end
    end

    // ISSUE AND CHECK
    // A sum issued in cycle t is on the output in cycle t + 3, after the edge that ends cycle t + 2.
    // Odd vectors go in with the sign of b flipped and negate_b set. Every 7th cycle loads a marker
    // value, and the issue slot two cycles earlier stays empty so that no vector is lost.
    initial begin
        int          next;
        int          issued [3];
        logic [31:0] want;
        errors     = 0;
        checked    = 0;
        next       = 0;
        issued     = '{-1, -1, -1};
        a          = '0;
        b          = '0;
        negate_b   = 1'b0;
        load       = 1'b0;
        load_value = '0;
        #0.1;
        @(negedge clk);
        for (int cycle = 0; next < count || issued[0] >= 0 || issued[1] >= 0; cycle++) begin
            issued[2] = -1;
            if (next < count && (cycle % 7) != 1) begin
                a         = vectors[next][31:0];
                b         = vectors[next][63:32] ^ {next[0], 31'd0};
                negate_b  = next[0];
                issued[2] = next;
                next++;
            end
            load       = (cycle % 7) == 3;
            load_value = 32'h1234_0000 + 32'(cycle);
            @(posedge clk);
            #0.1;
            if (load || issued[0] >= 0) begin
                want = load ? load_value : vectors[issued[0]][95:64];
                if (sum !== want) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("mismatch cycle %0d vector %0d: sum=%08h expected %08h",
                                 cycle, issued[0], sum, want);
                    end
                end
                checked++;
            end
            issued[0] = issued[1];
            issued[1] = issued[2];
            @(negedge clk);
        end
        $display("FIGURE fp32_add_vectors %0d", checked);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d of %0d results differ", errors, checked);
        end
        $finish;
    end

endmodule
