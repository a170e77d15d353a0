// Three-stage FP32 adder with round to nearest even, operand and result flush to zero, and a result-load select.
module ztc_fp32_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic        negate_b,
    input  logic        load,          // stage 3 takes load_value instead of the sum
    input  logic [31:0] load_value,
    output logic [31:0] sum
);

    localparam logic [31:0] DefaultNan = 32'h7FC0_0000;

    // STAGE 1 UNPACK, ORDER AND ALIGN

    logic        sign_a;
    logic        sign_b;
    logic [7:0]  exp_a;
    logic [7:0]  exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic        zero_a;
    logic        zero_b;
    logic        max_exp_a;
    logic        max_exp_b;

    assign sign_a    = a[31];
    assign sign_b    = b[31] ^ negate_b;
    assign exp_a     = a[30:23];
    assign exp_b     = b[30:23];
    assign frac_a    = a[22:0];
    assign frac_b    = b[22:0];
    assign zero_a    = (exp_a == 8'd0);
    assign zero_b    = (exp_b == 8'd0);
    assign max_exp_a = (exp_a == 8'hFF);
    assign max_exp_b = (exp_b == 8'hFF);

    // special operands
    logic nan_in;
    logic inf_in;
    logic inf_sign_in;

    assign nan_in      = (max_exp_a && (frac_a != 23'd0)) || (max_exp_b && (frac_b != 23'd0))
                       || (max_exp_a && max_exp_b && (sign_a != sign_b));
    assign inf_in      = max_exp_a || max_exp_b;
    assign inf_sign_in = max_exp_a ? sign_a : sign_b;

    // magnitude order, denormals counted as zero
    logic [30:0] key_a;
    logic [30:0] key_b;
    logic        a_larger;

    assign key_a    = zero_a ? 31'd0 : a[30:0];
    assign key_b    = zero_b ? 31'd0 : b[30:0];
    assign a_larger = (key_a >= key_b);

    logic [7:0] diff_ab;
    logic [7:0] diff_ba;
    logic [7:0] shift;

    assign diff_ab = exp_a - exp_b;
    assign diff_ba = exp_b - exp_a;
    assign shift   = a_larger ? diff_ab : diff_ba;

    logic        sign_x;
    logic [7:0]  exp_x;
    logic [23:0] mant_a;
    logic [23:0] mant_b;
    logic [23:0] mant_x;
    logic [23:0] mant_y;

    assign mant_a = zero_a ? 24'd0 : {1'b1, frac_a};
    assign mant_b = zero_b ? 24'd0 : {1'b1, frac_b};
    assign sign_x = a_larger ? sign_a : sign_b;
    assign exp_x  = a_larger ? exp_a : exp_b;
    assign mant_x = a_larger ? mant_a : mant_b;
    assign mant_y = a_larger ? mant_b : mant_a;

    // alignment with guard, round and sticky
    logic [4:0]  shift_sat;
    logic [25:0] shifted;
    logic [23:0] sticky_mask;
    logic        sticky;
    logic [26:0] aligned_y;

    assign shift_sat = (shift[7:5] != 3'd0) ? 5'd31 : shift[4:0];
    assign shifted   = {mant_y, 2'd0} >> shift_sat;

    // Bit i of the smaller mantissa falls below the round bit when i + 3 <= shift.
    always_comb begin
        for (int i = 0; i < 24; i++) begin
            sticky_mask[i] = ({3'd0, shift} >= 11'(i + 3)) || (shift[7:5] != 3'd0);
        end
    end

    assign sticky    = |(mant_y & sticky_mask);
    assign aligned_y = {shifted, sticky};

    logic        s1_sign;
    logic [7:0]  s1_exp;
    logic [23:0] s1_mant_x;
    logic [26:0] s1_aligned_y;
    logic        s1_subtract;
    logic        s1_zero_sign;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;

    always_ff @(posedge clk) begin
        s1_sign      <= sign_x;
        s1_exp       <= exp_x;
        s1_mant_x    <= mant_x;
        s1_aligned_y <= aligned_y;
        s1_subtract  <= sign_a ^ sign_b;
        s1_zero_sign <= sign_a & sign_b;
        s1_nan       <= nan_in;
        s1_inf       <= inf_in;
        s1_inf_sign  <= inf_sign_in;
    end

    // STAGE 2 ADD AND COUNT LEADING ZEROS

    logic [27:0] wide_x;
    logic [27:0] wide_y;
    logic [27:0] total;

    assign wide_x = {1'b0, s1_mant_x, 3'd0};
    assign wide_y = {1'b0, s1_aligned_y};
    assign total  = s1_subtract ? (wide_x - wide_y) : (wide_x + wide_y);

    logic [4:0] lead_zeros;

    always_comb begin
        lead_zeros = 5'd28;
        for (int i = 0; i < 28; i++) begin
            if (total[i]) begin
                lead_zeros = 5'(27 - i);
            end
        end
    end

    logic        s2_sign;
    logic [7:0]  s2_exp;
    logic [27:0] s2_total;
    logic [4:0]  s2_lead_zeros;
    logic        s2_zero_sign;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;

    always_ff @(posedge clk) begin
        s2_sign       <= s1_sign;
        s2_exp        <= s1_exp;
        s2_total      <= total;
        s2_lead_zeros <= lead_zeros;
        s2_zero_sign  <= s1_zero_sign;
        s2_nan        <= s1_nan;
        s2_inf        <= s1_inf;
        s2_inf_sign   <= s1_inf_sign;
    end

    // STAGE 3 NORMALIZE, ROUND AND PACK

    logic [27:0] normal;
    logic [23:0] mant;
    logic        guard;
    logic        rest;
    logic        round_up;
    logic [24:0] rounded;

    assign normal   = s2_total << s2_lead_zeros;
    assign mant     = normal[27:4];
    assign guard    = normal[3];
    assign rest     = |normal[2:0];
    assign round_up = guard && (rest || mant[0]);
    assign rounded  = {1'b0, mant} + 25'(round_up);

    // Biased exponent of the leading one is exp + 1 - lead_zeros, one more after a rounding carry.
    logic signed [9:0] exp_plain;
    logic signed [9:0] exp_carry;
    logic signed [9:0] exp_final;

    assign exp_plain = $signed({2'b00, s2_exp}) + 10'sd1 - $signed({5'd0, s2_lead_zeros});
    assign exp_carry = exp_plain + 10'sd1;
    assign exp_final = rounded[24] ? exp_carry : exp_plain;

    logic [31:0] result;

    always_comb begin
        if (s2_nan) begin
            result = DefaultNan;
        end else if (s2_inf) begin
            result = {s2_inf_sign, 8'hFF, 23'd0};
        end else if (s2_total == 28'd0) begin
            result = {s2_zero_sign, 31'd0};
        end else if (exp_plain <= 10'sd0) begin
            result = {s2_sign, 31'd0};
        end else if (exp_final >= 10'sd255) begin
            result = {s2_sign, 8'hFF, 23'd0};
        end else begin
            result = {s2_sign, exp_final[7:0], rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= load ? load_value : result;
    end

endmodule
