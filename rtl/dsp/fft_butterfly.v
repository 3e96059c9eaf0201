// One radix-2 butterfly of the SDF pipeline with its feedback memory.
// The memory is a FIFO rather than a fixed delay: upper-half words and
// differences are pushed, and a pending difference is popped whenever the
// output is free, so a symbol drains during idle input without waiting for
// the next one. The second butterfly of a radix-2^2 stage (SECOND = 1)
// applies -j to the lower half of its odd block and halves with rounding.
module fft_butterfly #(
    parameter WIDTH      = 16,
    parameter DEPTH_LOG2 = 11,
    parameter SECOND     = 0,
    parameter OUT_WIDTH  = WIDTH + 1 - SECOND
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
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam MW    = OUT_WIDTH;

    // position in the symbol
    reg  [11:0] count;
    wire [11:0] position = in_first ? 12'd0 : count;

    // A first word always meets a count of zero, so combine skips in_first
    // and the FIFO read address stays one LUT away from the registers.
    wire        combine  = in_valid & count[DEPTH_LOG2];
    wire        rotate;

    generate
        if (SECOND) begin : g_rotate
            assign rotate = position[DEPTH_LOG2 + 1] & position[DEPTH_LOG2];
        end else begin : g_no_rotate
            assign rotate = 1'b0;
        end
    endgenerate

    wire [11:0] count_next = in_valid ? position + 12'd1 : count;

    always @(posedge clk) begin
        if (rst)
            count <= 12'd0;
        else
            count <= count_next;
    end

    // differences waiting in the FIFO
    // They sit behind the upper-half words of the current block, so they can
    // leave only once its lower half is complete. drain is kept in its own
    // register (pending_any and not in a lower half) to make pop one LUT.
    reg  [DEPTH_LOG2:0] pending;
    reg                 pending_any;
    reg                 drain;
    reg                 pending_any_next;
    wire                pop = combine | drain;

    always @(*) begin
        if (combine)
            pending_any_next = 1'b1;
        else if (drain)
            pending_any_next = pending != {{DEPTH_LOG2{1'b0}}, 1'b1};
        else
            pending_any_next = pending_any;
    end

    always @(posedge clk) begin
        if (rst) begin
            pending     <= {(DEPTH_LOG2 + 1){1'b0}};
            pending_any <= 1'b0;
            drain       <= 1'b0;
        end else begin
            if (combine)
                pending <= pending + 1'b1;
            else if (drain)
                pending <= pending - 1'b1;
            pending_any <= pending_any_next;
            drain       <= pending_any_next & ~count_next[DEPTH_LOG2];
        end
    end

    // feedback FIFO
    // The head is re-read on every cycle, so a word reaches it at most two
    // cycles after it is written, always before its partner arrives
    // (DEPTH >= 4). A block RAM read that meets the write is never used,
    // so the RAM is marked no_rw_check and synthesis adds no collision
    // bypass. LUT RAM reads from the registered pointer to keep the pop
    // decision off its read path.
    reg  [DEPTH_LOG2-1:0] read_pointer;
    reg  [DEPTH_LOG2-1:0] read_following;
    reg  [DEPTH_LOG2-1:0] write_pointer;
    wire [DEPTH_LOG2-1:0] read_next = pop ? read_following : read_pointer;
    wire [2*MW-1:0]       head;
    reg                   write_enable;
    wire [2*MW-1:0]       write_data;

    generate
        if (DEPTH_LOG2 > 5) begin : g_block_ram
            (* no_rw_check *)
            reg [2*MW-1:0] fifo [0:DEPTH-1];
            reg [2*MW-1:0] head_read;

            always @(posedge clk)
                head_read <= fifo[read_next];

            always @(posedge clk)
                if (write_enable)
                    fifo[write_pointer] <= write_data;

            assign head = head_read;
        end else begin : g_lut_ram
            reg [2*MW-1:0] fifo [0:DEPTH-1];

            always @(posedge clk)
                if (write_enable)
                    fifo[write_pointer] <= write_data;

            assign head = fifo[read_pointer];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            read_pointer   <= {DEPTH_LOG2{1'b0}};
            read_following <= {{(DEPTH_LOG2 - 1){1'b0}}, 1'b1};
            write_pointer  <= {DEPTH_LOG2{1'b0}};
        end else begin
            read_pointer   <= read_next;
            read_following <= pop ? read_following + 1'b1 : read_following;
            if (write_enable)
                write_pointer <= write_pointer + 1'b1;
        end
    end

    // operand register
    reg signed [MW-1:0] a_re, a_im;
    reg signed [WIDTH:0] b_re, b_im, nb_re, nb_im;
    reg combine_a, pass_a, first_a;

    wire signed [WIDTH:0] x_re  = {in_re[WIDTH-1], in_re};
    wire signed [WIDTH:0] x_im  = {in_im[WIDTH-1], in_im};
    wire signed [WIDTH:0] nx_re = -x_re;
    wire signed [WIDTH:0] nx_im = -x_im;

    always @(posedge clk) begin
        a_re  <= head[2*MW-1:MW];
        a_im  <= head[MW-1:0];
        b_re  <= rotate ? x_im : x_re;
        b_im  <= rotate ? nx_re : x_im;
        nb_re <= rotate ? nx_im : nx_re;
        nb_im <= rotate ? x_re : nx_im;
        if (rst) begin
            combine_a    <= 1'b0;
            pass_a       <= 1'b0;
            first_a      <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            combine_a    <= combine;
            pass_a       <= drain;
            first_a      <= combine & (position == DEPTH);
            write_enable <= in_valid;
        end
    end

    // sum and difference
    wire signed [MW-1:0] sum_re, sum_im, diff_re, diff_im;

    generate
        if (SECOND) begin : g_halve
            // Appending a one to both operands adds the rounding half in
            // the same carry chain, (a + b + 1) >> 1 from bits [MW+1:2].
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [MW+1:0] s_re = {a_re[MW-1], a_re, 1'b1} + {b_re, 1'b1};
            wire signed [MW+1:0] s_im = {a_im[MW-1], a_im, 1'b1} + {b_im, 1'b1};
            wire signed [MW+1:0] d_re = {a_re[MW-1], a_re, 1'b1} + {nb_re, 1'b1};
            wire signed [MW+1:0] d_im = {a_im[MW-1], a_im, 1'b1} + {nb_im, 1'b1};
            /* verilator lint_on UNUSEDSIGNAL */
            assign sum_re  = s_re[MW+1:2];
            assign sum_im  = s_im[MW+1:2];
            assign diff_re = d_re[MW+1:2];
            assign diff_im = d_im[MW+1:2];
        end else begin : g_full
            assign sum_re  = a_re + b_re;
            assign sum_im  = a_im + b_im;
            assign diff_re = a_re + nb_re;
            assign diff_im = a_im + nb_im;
        end
    endgenerate

    // upper half goes in unchanged, lower half leaves its difference
    wire signed [MW-1:0] keep_re = b_re[MW-1:0];
    wire signed [MW-1:0] keep_im = b_im[MW-1:0];
    assign write_data = combine_a ? {diff_re, diff_im} : {keep_re, keep_im};

    // output register
    always @(posedge clk) begin
        out_re <= combine_a ? sum_re : a_re;
        out_im <= combine_a ? sum_im : a_im;
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= combine_a | pass_a;
            out_first <= first_a;
        end
    end
endmodule
