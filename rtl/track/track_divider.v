// restoring divider for unsigned operands, one quotient bit per cycle
module track_divider #(
    parameter DIVIDEND_WIDTH = 55,
    parameter DIVISOR_WIDTH  = 41
) (
    input                           clk,
    input                           rst,
    input                           start,
    input      [DIVIDEND_WIDTH-1:0] dividend,
    input      [DIVISOR_WIDTH-1:0]  divisor,
    output reg                      done,
    output reg [DIVIDEND_WIDTH-1:0] quotient
);
    localparam COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

    reg  [DIVISOR_WIDTH:0]   remainder;
    reg  [DIVISOR_WIDTH-1:0] denominator;
    reg  [COUNT_WIDTH-1:0]   remaining;
    reg                      running;

    wire [DIVISOR_WIDTH+1:0] shifted    = {remainder, quotient[DIVIDEND_WIDTH-1]};
    wire [DIVISOR_WIDTH+1:0] difference = shifted - {2'b00, denominator};
    wire                     fits       = !difference[DIVISOR_WIDTH+1];

    always @(posedge clk) begin
        if (rst) begin
            running   <= 1'b0;
            done      <= 1'b0;
            remaining <= {COUNT_WIDTH{1'b0}};
            remainder <= {(DIVISOR_WIDTH+1){1'b0}};
            quotient  <= {DIVIDEND_WIDTH{1'b0}};
        end else begin
            done <= 1'b0;
            if (start) begin
                running     <= 1'b1;
                remaining   <= DIVIDEND_WIDTH[COUNT_WIDTH-1:0];
                remainder   <= {(DIVISOR_WIDTH+1){1'b0}};
                quotient    <= dividend;
                denominator <= divisor;
            end else if (running) begin
                remainder <= fits ? difference[DIVISOR_WIDTH:0] : shifted[DIVISOR_WIDTH:0];
                quotient  <= {quotient[DIVIDEND_WIDTH-2:0], fits};
                remaining <= remaining - 1'b1;
                if (remaining == 1) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end
endmodule
