// Farrow coefficients of one component, four register stages
// With h = b - c, e = a - 2b + c and f = d - a the coefficients are
// c3 = f + 3h, c2 = 3e and c1 = -(f + 9h + 3e); c1 leaves negated as n1.
// c3 leaves after three stages, because its fourth register is the input
// register of the multiplier that takes it.
module front_farrow_coefficients (
    input                    clk,
    input      signed [15:0] a,
    input      signed [15:0] b,
    input      signed [15:0] c,
    input      signed [15:0] d,
    output     signed [19:0] c3,
    output reg signed [19:0] c2,
    output reg signed [19:0] n1
);
    wire signed [19:0] a_wide = {{4{a[15]}}, a};
    wire signed [19:0] b_wide = {{4{b[15]}}, b};
    wire signed [19:0] c_wide = {{4{c[15]}}, c};
    wire signed [19:0] d_wide = {{4{d[15]}}, d};

    // differences
    reg signed [19:0] h, sum_ac, b_1, f_1;
    always @(posedge clk) begin
        h      <= b_wide - c_wide;
        sum_ac <= a_wide + c_wide;
        b_1    <= b_wide;
        f_1    <= d_wide - a_wide;
    end

    // second difference and 3h
    reg signed [19:0] e, h3, f_2;
    always @(posedge clk) begin
        e   <= sum_ac - (b_1 <<< 1);
        h3  <= h + (h <<< 1);
        f_2 <= f_1;
    end

    // c3, c2 and 9h
    reg signed [19:0] c3_3, c2_3, h9, f_3;
    always @(posedge clk) begin
        c3_3 <= f_2 + h3;
        c2_3 <= e + (e <<< 1);
        h9   <= h3 + (h3 <<< 1);
        f_3  <= f_2;
    end

    assign c3 = c3_3;

    always @(posedge clk) begin
        c2 <= c2_3;
        n1 <= f_3 + h9 + c2_3;
    end
endmodule
