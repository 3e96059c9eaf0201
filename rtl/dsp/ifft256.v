// 256-point inverse FFT, radix-2^2 decimation in time, four antennas interleaved
// Input is bit-reversed, output natural. Each symbol is 4,096 words in
// consecutive cycles, and in_first_ahead is high in the cycle before the first
// of them. out_first marks the first output word.
module ifft256 (
    input                clk,
    input                rst,
    input                in_first_ahead,
    input  signed [17:0] in_re,
    input  signed [17:0] in_im,
    output reg           out_first,
    output signed [15:0] out_re,
    output signed [15:0] out_im
);
    wire               first [0:11];
    wire signed [17:0] re    [0:11];
    wire signed [17:0] im    [0:11];

    assign first[0] = in_first_ahead;
    assign re[0]    = in_re;
    assign im[0]    = in_im;

    // 4-point blocks
    comb_stage #(.SPAN(4)) stage1 (
        .clk(clk), .rst(rst), .in_first_ahead(first[0]), .in_re(re[0]), .in_im(im[0]),
        .out_first_ahead(first[1]), .out_re(re[1]), .out_im(im[1]));
    comb_stage #(.SPAN(8), .ROTATE(1)) stage2 (
        .clk(clk), .rst(rst), .in_first_ahead(first[1]), .in_re(re[1]), .in_im(im[1]),
        .out_first_ahead(first[2]), .out_re(re[2]), .out_im(im[2]));

    // 16-point blocks
    comb_twiddle #(.SIZE(16)) twiddle16 (
        .clk(clk), .rst(rst), .in_first_ahead(first[2]), .in_re(re[2]), .in_im(im[2]),
        .out_first_ahead(first[3]), .out_re(re[3]), .out_im(im[3]));
    comb_stage #(.SPAN(16), .STYLE("distributed")) stage3 (
        .clk(clk), .rst(rst), .in_first_ahead(first[3]), .in_re(re[3]), .in_im(im[3]),
        .out_first_ahead(first[4]), .out_re(re[4]), .out_im(im[4]));
    comb_stage #(.SPAN(32), .ROTATE(1), .STYLE("distributed")) stage4 (
        .clk(clk), .rst(rst), .in_first_ahead(first[4]), .in_re(re[4]), .in_im(im[4]),
        .out_first_ahead(first[5]), .out_re(re[5]), .out_im(im[5]));

    // 64-point blocks
    comb_twiddle #(.SIZE(64)) twiddle64 (
        .clk(clk), .rst(rst), .in_first_ahead(first[5]), .in_re(re[5]), .in_im(im[5]),
        .out_first_ahead(first[6]), .out_re(re[6]), .out_im(im[6]));
    comb_stage #(.SPAN(64), .STYLE("distributed")) stage5 (
        .clk(clk), .rst(rst), .in_first_ahead(first[6]), .in_re(re[6]), .in_im(im[6]),
        .out_first_ahead(first[7]), .out_re(re[7]), .out_im(im[7]));
    comb_stage #(.SPAN(128), .ROTATE(1)) stage6 (
        .clk(clk), .rst(rst), .in_first_ahead(first[7]), .in_re(re[7]), .in_im(im[7]),
        .out_first_ahead(first[8]), .out_re(re[8]), .out_im(im[8]));

    // 256-point blocks
    comb_twiddle #(.SIZE(256)) twiddle256 (
        .clk(clk), .rst(rst), .in_first_ahead(first[8]), .in_re(re[8]), .in_im(im[8]),
        .out_first_ahead(first[9]), .out_re(re[9]), .out_im(im[9]));
    comb_stage #(.SPAN(256)) stage7 (
        .clk(clk), .rst(rst), .in_first_ahead(first[9]), .in_re(re[9]), .in_im(im[9]),
        .out_first_ahead(first[10]), .out_re(re[10]), .out_im(im[10]));
    comb_stage #(.SPAN(512), .ROTATE(1), .LAST(1)) stage8 (
        .clk(clk), .rst(rst), .in_first_ahead(first[10]), .in_re(re[10]), .in_im(im[10]),
        .out_first_ahead(first[11]), .out_re(re[11]), .out_im(im[11]));

    // the last stage saturates to 16 bits
    always @(posedge clk)
        out_first <= first[11] && !rst;
    assign out_re    = re[11][15:0];
    assign out_im    = im[11][15:0];
endmodule
