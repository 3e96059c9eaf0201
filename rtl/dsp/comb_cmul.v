// complex multiply with rounding, three register stages
module comb_cmul #(
    parameter SHIFT = 16
) (
    input                    clk,
    input  signed [17:0]     a_re,
    input  signed [17:0]     a_im,
    input  signed [17:0]     w_re,
    input  signed [17:0]     w_im,
    output reg signed [17:0] y_re,
    output reg signed [17:0] y_im
);
    wire signed [35:0] rr, ii, ri, ir;

    mult_registered mult_rr (.clk(clk), .a(a_re), .b(w_re), .p(rr));
    mult_registered mult_ii (.clk(clk), .a(a_im), .b(w_im), .p(ii));
    mult_registered mult_ri (.clk(clk), .a(a_re), .b(w_im), .p(ri));
    mult_registered mult_ir (.clk(clk), .a(a_im), .b(w_re), .p(ir));

    // low bits go in the rounding, and the operand bounds keep the result
    // inside 18 bits, so the top bits are sign copies
    wire signed [36:0] half   = 37'sd1 <<< (SHIFT - 1);
    // verilator lint_off UNUSEDSIGNAL
    wire signed [36:0] sum_re = {rr[35], rr} - {ii[35], ii} + half;
    wire signed [36:0] sum_im = {ri[35], ri} + {ir[35], ir} + half;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        y_re <= sum_re[SHIFT+17:SHIFT];
        y_im <= sum_im[SHIFT+17:SHIFT];
    end
endmodule
