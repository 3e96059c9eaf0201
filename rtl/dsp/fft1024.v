// 1,024-point radix-2^2 SDF FFT, decimation in frequency, four antennas
// interleaved word by word. Five stages of two butterflies each, with a
// twiddle multiplier after the first four, give bins in bit-reversed order.
// Every stage halves once with rounding, so the output is X[k]/32 saturated
// to 16 bits. Each stage drains on its own when the input goes idle, and the
// tag of a symbol is queued at the input and leaves with its first bin, its
// lost bits ORed with those of every sample of the symbol.
module fft1024 (
    input                    clk,
    input                    rst,
    input                    in_valid,
    input                    in_first,
    input      signed [15:0] in_re,
    input      signed [15:0] in_im,
    input             [35:0] in_tag,
    input             [3:0]  in_lost,
    output reg               out_valid,
    output reg               out_first,
    output reg signed [15:0] out_re,
    output reg signed [15:0] out_im,
    output reg        [35:0] out_tag
);
    localparam W = 17;

    // input register
    reg          valid_0, first_0;
    reg  [W-1:0] re_0, im_0;

    always @(posedge clk) begin
        re_0 <= {in_re[15], in_re};
        im_0 <= {in_im[15], in_im};
        if (rst) begin
            valid_0 <= 1'b0;
            first_0 <= 1'b0;
        end else begin
            valid_0 <= in_valid;
            first_0 <= in_valid & in_first;
        end
    end

    // stage chain, stage s takes its input from slot s
    wire [5:0]     stage_valid, stage_first;
    wire [5*W-1:0] stage_re, stage_im;
    wire [17:0]    last_re, last_im;

    assign stage_valid[0]   = valid_0;
    assign stage_first[0]   = first_0;
    assign stage_re[W-1:0]  = re_0;
    assign stage_im[W-1:0]  = im_0;

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : g_stage
            localparam SIZE_LOG2 = 10 - 2 * s;

            wire        one_valid, one_first, two_valid, two_first;
            wire [17:0] one_re, one_im, two_re, two_im;

            fft_butterfly #(
                .WIDTH      (W),
                .DEPTH_LOG2 (SIZE_LOG2 + 1),
                .SECOND     (0)
            ) bf1 (
                .clk       (clk),
                .rst       (rst),
                .in_valid  (stage_valid[s]),
                .in_first  (stage_first[s]),
                .in_re     (stage_re[W*s +: W]),
                .in_im     (stage_im[W*s +: W]),
                .out_valid (one_valid),
                .out_first (one_first),
                .out_re    (one_re),
                .out_im    (one_im)
            );

            fft_butterfly #(
                .WIDTH      (W + 1),
                .DEPTH_LOG2 (SIZE_LOG2),
                .SECOND     (1)
            ) bf2 (
                .clk       (clk),
                .rst       (rst),
                .in_valid  (one_valid),
                .in_first  (one_first),
                .in_re     (one_re),
                .in_im     (one_im),
                .out_valid (two_valid),
                .out_first (two_first),
                .out_re    (two_re),
                .out_im    (two_im)
            );

            if (s < 4) begin : g_twiddle
                fft_rotator #(
                    .STAGE     (s + 1),
                    .WIDTH     (W + 1),
                    .OUT_WIDTH (W)
                ) rotator (
                    .clk       (clk),
                    .rst       (rst),
                    .in_valid  (two_valid),
                    .in_first  (two_first),
                    .in_re     (two_re),
                    .in_im     (two_im),
                    .out_valid (stage_valid[s + 1]),
                    .out_first (stage_first[s + 1]),
                    .out_re    (stage_re[W*(s+1) +: W]),
                    .out_im    (stage_im[W*(s+1) +: W])
                );
            end else begin : g_last
                assign stage_valid[5] = two_valid;
                assign stage_first[5] = two_first;
                assign last_re        = two_re;
                assign last_im        = two_im;
            end
        end
    endgenerate

    // saturate to 16 bits
    function signed [15:0] clamp;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                clamp = 16'sd32767;
            else if (value < -18'sd32768)
                clamp = -16'sd32768;
            else
                clamp = value[15:0];
        end
    endfunction

    // tag queue
    // At most two symbols are in flight, when they arrive back to back. A
    // port lost after the first sample of a window must still flag it, so
    // the lost bits of every sample are gathered beside the tag.
    reg [35:0] tag_queue [0:3];
    reg [3:0]  lost_queue [0:3];
    reg [1:0]  tag_write, tag_read;
    wire [1:0] tag_current = tag_write - 2'd1;

    always @(posedge clk) begin
        if (in_valid & in_first) begin
            tag_queue[tag_write]  <= in_tag;
            lost_queue[tag_write] <= in_lost;
        end else if (in_valid) begin
            lost_queue[tag_current] <= lost_queue[tag_current] | in_lost;
        end
        if (rst) begin
            tag_write <= 2'd0;
            tag_read  <= 2'd0;
        end else begin
            if (in_valid & in_first)
                tag_write <= tag_write + 2'd1;
            if (stage_first[5])
                tag_read <= tag_read + 2'd1;
        end
    end

    // output register
    always @(posedge clk) begin
        out_re  <= clamp(last_re);
        out_im  <= clamp(last_im);
        out_tag <= tag_queue[tag_read] | {1'b0, lost_queue[tag_read], 31'd0};
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= stage_valid[5];
            out_first <= stage_first[5];
        end
    end
endmodule
