// Twiddle multiplier between radix-2^2 stages, four real products
module fft_rotator #(
    parameter STAGE     = 1,
    parameter WIDTH     = 18,
    parameter OUT_WIDTH = 17
) (
    input                             clk,
    input                             rst,
    input                             in_valid,
    input                             in_first,
    input  signed [WIDTH-1:0]         in_re,
    input  signed [WIDTH-1:0]         in_im,
    output reg                        out_valid,
    output reg                        out_first,
    output reg signed [OUT_WIDTH-1:0] out_re,
    output reg signed [OUT_WIDTH-1:0] out_im
);
    localparam SIZE_LOG2 = 12 - 2 * STAGE;
    localparam DELAY     = 7;

    // position in the sub-block
    reg  [11:0] count;
    wire [11:0] position = in_first ? 12'd0 : count;
    wire [SIZE_LOG2-1:0] index = position[SIZE_LOG2+1:2];
    wire        k1 = index[SIZE_LOG2-1];
    wire        k2 = index[SIZE_LOG2-2];
    wire [9:0]  n3 = {{(12 - SIZE_LOG2){1'b0}}, index[SIZE_LOG2-3:0]};

    always @(posedge clk) begin
        if (rst)
            count <= 12'd0;
        else if (in_valid)
            count <= position + 12'd1;
    end

    // exponent n3 * (k1 + 2 k2)
    reg [9:0] exponent;
    always @(posedge clk) begin
        case ({k2, k1})
            2'b00:   exponent <= 10'd0;
            2'b01:   exponent <= n3;
            2'b10:   exponent <= {n3[8:0], 1'b0};
            default: exponent <= n3 + {n3[8:0], 1'b0};
        endcase
    end

    wire [35:0] twiddle;
    fft_twiddle_rom #(.STAGE(STAGE)) rom (
        .clk     (clk),
        .address (exponent),
        .value   (twiddle)
    );

    // data waits two cycles for the table
    reg signed [17:0] re_0, im_0, re_1, im_1, re_2, im_2;
    reg signed [17:0] cos_2, sin_2;
    always @(posedge clk) begin
        re_0  <= in_re;
        im_0  <= in_im;
        re_1  <= re_0;
        im_1  <= im_0;
        re_2  <= re_1;
        im_2  <= im_1;
        cos_2 <= twiddle[35:18];
        sin_2 <= twiddle[17:0];
    end

    // products, two cycles in the multiplier blocks
    wire signed [35:0] p_ac, p_bd, p_ad, p_bc;
    mult_registered mult_ac (.clk(clk), .a(re_2), .b(cos_2), .p(p_ac));
    mult_registered mult_bd (.clk(clk), .a(im_2), .b(sin_2), .p(p_bd));
    mult_registered mult_ad (.clk(clk), .a(re_2), .b(sin_2), .p(p_ad));
    mult_registered mult_bc (.clk(clk), .a(im_2), .b(cos_2), .p(p_bc));

    // bits below the rounding position are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [36:0] sum_re, sum_im;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        sum_re <= p_ac - p_bd;
        sum_im <= p_ad + p_bc;
    end

    // round half up at bit 16, then saturate
    reg signed [20:0] round_re, round_im;
    always @(posedge clk) begin
        round_re <= sum_re[36:16] + {20'd0, sum_re[15]};
        round_im <= sum_im[36:16] + {20'd0, sum_im[15]};
    end

    function signed [OUT_WIDTH-1:0] saturate_product;
        input signed [20:0] value;
        begin
            if (value > $signed((21'sd1 <<< (OUT_WIDTH - 1)) - 21'sd1))
                saturate_product = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
            else if (value < -$signed(21'sd1 <<< (OUT_WIDTH - 1)))
                saturate_product = {1'b1, {(OUT_WIDTH - 1){1'b0}}};
            else
                saturate_product = value[OUT_WIDTH-1:0];
        end
    endfunction

    // valid and first follow the data
    reg [DELAY-1:0] valid_line, first_line;
    always @(posedge clk) begin
        if (rst) begin
            valid_line <= {DELAY{1'b0}};
            first_line <= {DELAY{1'b0}};
            out_valid  <= 1'b0;
            out_first  <= 1'b0;
        end else begin
            valid_line <= {valid_line[DELAY-2:0], in_valid};
            first_line <= {first_line[DELAY-2:0], in_first & in_valid};
            out_valid  <= valid_line[DELAY-1];
            out_first  <= first_line[DELAY-1];
        end
    end

    always @(posedge clk) begin
        out_re <= saturate_product(round_re);
        out_im <= saturate_product(round_im);
    end
endmodule
