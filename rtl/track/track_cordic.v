// vectoring CORDIC with input normalization, angle in 1/65536 turn
// The input is first shifted right until both parts fit in 18 bits, with the
// fit test registered so a shift takes two cycles, then 16 rotations follow.
// Angles run on 2**20 per turn inside.
module track_cordic #(
    parameter INPUT_WIDTH = 40
) (
    input                          clk,
    input                          rst,
    input                          start,
    input  signed [INPUT_WIDTH-1:0] x_in,
    input  signed [INPUT_WIDTH-1:0] y_in,
    output reg                     done,
    output reg [15:0]              angle
);
    localparam [1:0] IDLE = 2'd0, NORMALIZE = 2'd1, ROTATE = 2'd2, FINISH = 2'd3;

    reg [1:0]                     state;
    reg signed [INPUT_WIDTH-1:0]  x_wide, y_wide;
    reg signed [20:0]             x, y, z;
    reg [3:0]                     step;
    reg                           fit_checked;
    reg                           both_fit;

    // fits in 18 bits when the bits above bit 16 are all equal
    wire x_fits = (x_wide[INPUT_WIDTH-1:17] == {(INPUT_WIDTH-17){1'b0}}) ||
                  (x_wide[INPUT_WIDTH-1:17] == {(INPUT_WIDTH-17){1'b1}});
    wire y_fits = (y_wide[INPUT_WIDTH-1:17] == {(INPUT_WIDTH-17){1'b0}}) ||
                  (y_wide[INPUT_WIDTH-1:17] == {(INPUT_WIDTH-17){1'b1}});

    // arctangent of 2**-i, 2**20 per turn
    reg [17:0] arctangent;
    always @(*) begin
        case (step)
            4'd0:  arctangent = 18'd131072;
            4'd1:  arctangent = 18'd77376;
            4'd2:  arctangent = 18'd40884;
            4'd3:  arctangent = 18'd20753;
            4'd4:  arctangent = 18'd10417;
            4'd5:  arctangent = 18'd5213;
            4'd6:  arctangent = 18'd2607;
            4'd7:  arctangent = 18'd1304;
            4'd8:  arctangent = 18'd652;
            4'd9:  arctangent = 18'd326;
            4'd10: arctangent = 18'd163;
            4'd11: arctangent = 18'd81;
            4'd12: arctangent = 18'd41;
            4'd13: arctangent = 18'd20;
            4'd14: arctangent = 18'd10;
            default: arctangent = 18'd5;
        endcase
    end

    wire signed [20:0] x_shifted = x >>> step;
    wire signed [20:0] y_shifted = y >>> step;
    /* verilator lint_off UNUSEDSIGNAL */
    // The angle keeps 16 of the 21 bits, the rest is rounding and wrap.
    wire signed [20:0] z_rounded = z + 21'sd8;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done  <= 1'b0;
            angle <= 16'd0;
            step  <= 4'd0;
            x     <= 21'sd0;
            y     <= 21'sd0;
            z     <= 21'sd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: if (start) begin
                    x_wide      <= x_in;
                    y_wide      <= y_in;
                    fit_checked <= 1'b0;
                    state       <= NORMALIZE;
                end

                NORMALIZE: if (!fit_checked) begin
                    both_fit    <= x_fits && y_fits;
                    fit_checked <= 1'b1;
                end else begin
                    fit_checked <= 1'b0;
                    if (both_fit) begin
                        // start in the right half plane
                        if (x_wide[INPUT_WIDTH-1]) begin
                            x <= -{{3{x_wide[17]}}, x_wide[17:0]};
                            y <= -{{3{y_wide[17]}}, y_wide[17:0]};
                            z <= 21'sd524288;
                        end else begin
                            x <= {{3{x_wide[17]}}, x_wide[17:0]};
                            y <= {{3{y_wide[17]}}, y_wide[17:0]};
                            z <= 21'sd0;
                        end
                        step  <= 4'd0;
                        state <= ROTATE;
                    end else begin
                        x_wide <= x_wide >>> 1;
                        y_wide <= y_wide >>> 1;
                    end
                end

                ROTATE: begin
                    if (!y[20]) begin
                        x <= x + y_shifted;
                        y <= y - x_shifted;
                        z <= z + {3'd0, arctangent};
                    end else begin
                        x <= x - y_shifted;
                        y <= y + x_shifted;
                        z <= z - {3'd0, arctangent};
                    end
                    step <= step + 1'b1;
                    if (step == 4'd15)
                        state <= FINISH;
                end

                default: begin
                    angle <= z_rounded[19:4];
                    done  <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end
endmodule
