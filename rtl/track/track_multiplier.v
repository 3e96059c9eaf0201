// shift-and-add multiplier, one bit of b per cycle, b signed or unsigned
// PRODUCT_WIDTH must exceed A_WIDTH. A product narrower than A_WIDTH +
// B_WIDTH is the exact product modulo 2**PRODUCT_WIDTH.
module track_multiplier #(
    parameter A_WIDTH       = 24,
    parameter B_WIDTH       = 16,
    parameter PRODUCT_WIDTH = 40
) (
    input                             clk,
    input                             rst,
    input                             start,
    input      signed [A_WIDTH-1:0]   a,
    input             [B_WIDTH-1:0]   b,
    input                             b_signed,
    output reg                        done,
    output reg signed [PRODUCT_WIDTH-1:0] product
);
    localparam COUNT_WIDTH = $clog2(B_WIDTH + 1);

    reg signed [PRODUCT_WIDTH-1:0] addend;
    reg        [B_WIDTH-1:0]       multiplier;
    reg        [COUNT_WIDTH-1:0]   remaining;
    reg                            running;

    wire last_bit = remaining == 1;
    reg  signed_operand;
    wire negative_weight = signed_operand && last_bit;
    wire signed [PRODUCT_WIDTH-1:0] term = multiplier[0] ? addend : {PRODUCT_WIDTH{1'b0}};

    always @(posedge clk) begin
        if (rst) begin
            running   <= 1'b0;
            done      <= 1'b0;
            remaining <= {COUNT_WIDTH{1'b0}};
            product   <= {PRODUCT_WIDTH{1'b0}};
        end else begin
            done <= 1'b0;
            if (start) begin
                running    <= 1'b1;
                remaining  <= B_WIDTH[COUNT_WIDTH-1:0];
                product    <= {PRODUCT_WIDTH{1'b0}};
                addend     <= {{(PRODUCT_WIDTH-A_WIDTH){a[A_WIDTH-1]}}, a};
                multiplier <= b;
                signed_operand <= b_signed;
            end else if (running) begin
                product    <= negative_weight ? product - term : product + term;
                addend     <= addend <<< 1;
                multiplier <= multiplier >> 1;
                remaining  <= remaining - 1'b1;
                if (last_bit) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end
endmodule
