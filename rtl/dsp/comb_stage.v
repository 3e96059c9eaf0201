// radix-2 delay-feedback stage of the comb transform, four antennas interleaved
module comb_stage #(
    parameter SPAN   = 4,
    parameter ROTATE = 0,
    parameter LAST   = 0,
    parameter STYLE  = "block"
) (
    input                    clk,
    input                    rst,
    input                    in_first_ahead,
    input  signed [17:0]     in_re,
    input  signed [17:0]     in_im,
    output reg               out_first_ahead,
    output reg signed [17:0] out_re,
    output reg signed [17:0] out_im
);
    localparam LOG_SPAN = $clog2(SPAN);

    // Position in the block, cleared one cycle ahead of the first word so
    // that every control bit comes straight from a register.
    reg  [LOG_SPAN:0] position;
    reg               armed;
    wire              second = position[LOG_SPAN];

    wire [LOG_SPAN:0] position_next = in_first_ahead ? {(LOG_SPAN+1){1'b0}} : position + 1'b1;

    always @(posedge clk) begin
        position <= position_next;
        if (rst)
            armed <= 1'b0;
        else if (in_first_ahead)
            armed <= 1'b1;
        else if (position == SPAN)
            armed <= 1'b0;
    end

    wire [35:0]        feedback;
    wire signed [17:0] a_re = feedback[35:18];
    wire signed [17:0] a_im = feedback[17:0];

    // Trivial twiddle +j on the second quarter of the block. The bit selects
    // the operand and the carry-in of all four adders, so each adder takes
    // its own registered copy to keep the fan-out off the carry chains.
    wire rotate_next = (ROTATE != 0) && position_next[LOG_SPAN-1];
    reg  rotate_sum_re, rotate_sum_im, rotate_diff_re, rotate_diff_im;

    (* keep *) always @(posedge clk) rotate_sum_re  <= rotate_next;
    (* keep *) always @(posedge clk) rotate_sum_im  <= rotate_next;
    (* keep *) always @(posedge clk) rotate_diff_re <= rotate_next;
    (* keep *) always @(posedge clk) rotate_diff_im <= rotate_next;

`ifndef SYNTHESIS
    // every copy must equal the quarter bit of the position
    always @(posedge clk) begin
        if (!rst && armed
            && {rotate_sum_re, rotate_sum_im, rotate_diff_re, rotate_diff_im}
               !== {4{(ROTATE != 0) && position[LOG_SPAN-1]}}) begin
            $display("ERROR comb_stage: twiddle copies do not match the position at %0t", $time);
            $finish(1);
        end
    end
`endif

    // Each output is one carry chain a + y or a - y. Halved sums round half
    // up and halved differences round half down, so the carry-in is always
    // one and no second adder is needed.
    function signed [17:0] butterfly(input signed [17:0] a, input signed [17:0] y, input negate);
        reg signed [19:0] a_wide, y_wide, value;
        begin
            a_wide = {{2{a[17]}}, a};
            y_wide = {{2{y[17]}}, y};
            if (LAST != 0) begin
                value = a_wide + (negate ? ~y_wide : y_wide) + {19'd0, negate};
                if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
                    butterfly = value[17:0];
                else
                    butterfly = value[19] ? -18'sd32768 : 18'sd32767;
            end else begin
                value     = a_wide + (negate ? ~y_wide : y_wide) + 20'sd1;
                butterfly = value[18:1];
            end
        end
    endfunction

    wire signed [17:0] sum_re  = butterfly(a_re, rotate_sum_re  ? in_im : in_re, rotate_sum_re);
    wire signed [17:0] sum_im  = butterfly(a_im, rotate_sum_im  ? in_re : in_im, 1'b0);
    wire signed [17:0] diff_re = butterfly(a_re, rotate_diff_re ? in_im : in_re, !rotate_diff_re);
    wire signed [17:0] diff_im = butterfly(a_im, rotate_diff_im ? in_re : in_im, 1'b1);

    // the feed register is one cycle of the SPAN-cycle loop
    reg [35:0] feed;
    always @(posedge clk)
        feed <= second ? {diff_re, diff_im} : {in_re, in_im};

    comb_delay #(.WIDTH(36), .DEPTH(SPAN - 1), .STYLE(STYLE)) line (
        .clk (clk),
        .din (feed),
        .dout(feedback)
    );

    // first-half output is the stored difference of the previous block
    always @(posedge clk) begin
        out_first_ahead <= !rst && armed && position == SPAN - 1;
        if (second) begin
            out_re <= sum_re;
            out_im <= sum_im;
        end else begin
            out_re <= a_re;
            out_im <= a_im;
        end
    end
endmodule
