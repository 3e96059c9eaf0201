// radix-2^2 pre-twiddle ahead of the stage pair that closes SIZE-point blocks
module comb_twiddle #(
    parameter SIZE = 16
) (
    input                clk,
    input                rst,
    input                in_first_ahead,
    input  signed [17:0] in_re,
    input  signed [17:0] in_im,
    output               out_first_ahead,
    output signed [17:0] out_re,
    output signed [17:0] out_im
);
    localparam LOG_SIZE = $clog2(SIZE);

    reg  [LOG_SIZE+1:0] position;

    always @(posedge clk)
        position <= in_first_ahead ? {(LOG_SIZE+2){1'b0}} : position + 1'b1;

    // Quarters of a block hold the sub-transforms of indices 0, 2, 1 and 3
    // modulo 4, so the exponent is r*k with r in that order.
    wire [1:0]          quarter = position[LOG_SIZE+1:LOG_SIZE];
    wire [LOG_SIZE-3:0] k       = position[LOG_SIZE-1:2];
    wire [1:0]          r       = {quarter[0], quarter[1]};
    wire [LOG_SIZE-1:0] k_once  = {2'b00, k};
    wire [LOG_SIZE-1:0] k_twice = {1'b0, k, 1'b0};
    wire [LOG_SIZE-1:0] exponent = (r[0] ? k_once : {LOG_SIZE{1'b0}}) + (r[1] ? k_twice : {LOG_SIZE{1'b0}});

    // address, ROM and operand alignment
    // the weight is registered once more on its way from block RAM to the multipliers
    reg  [LOG_SIZE-1:0] address;
    wire [35:0]         weight;
    reg  [35:0]         weight_held;
    reg  signed [17:0]  re_1, im_1, re_2, im_2, re_3, im_3;
    reg  [5:0]          first_line;

    always @(posedge clk) begin
        address     <= exponent;
        weight_held <= weight;
        re_1        <= in_re;
        im_1        <= in_im;
        re_2        <= re_1;
        im_2        <= im_1;
        re_3        <= re_2;
        im_3        <= im_2;
        first_line  <= rst ? 6'd0 : {first_line[4:0], in_first_ahead};
    end

    generate
        if (SIZE == 16) begin : rom16
            comb_twiddle16_rom rom (.clk(clk), .address(address), .data(weight));
        end else if (SIZE == 64) begin : rom64
            comb_twiddle64_rom rom (.clk(clk), .address(address), .data(weight));
        end else begin : rom256
            comb_twiddle256_rom rom (.clk(clk), .address(address), .data(weight));
        end
    endgenerate

    comb_cmul #(.SHIFT(16)) multiply (
        .clk (clk),
        .a_re(re_3),
        .a_im(im_3),
        .w_re(weight_held[35:18]),
        .w_im(weight_held[17:0]),
        .y_re(out_re),
        .y_im(out_im)
    );

    assign out_first_ahead = first_line[5];
endmodule
