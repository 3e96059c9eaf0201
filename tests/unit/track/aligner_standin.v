// behavioural aligner stand-in for the tracking testbench
// Linear interpolation by mu and derotation by the nearest sixteenth of a
// turn, matching standin_align in make_cases.py. Not synthesizable.
module aligner_standin #(
    parameter SEED = 1
) (
    input             clk,
    input             rst,
    input             cmd_valid,
    output            cmd_ready,
    input      [44:0] cmd,
    input             in_valid,
    output            in_ready,
    input      [31:0] in_data,
    output reg        new_valid,
    output reg [7:0]  new_addr,
    output reg [15:0] new_re,
    output reg [15:0] new_im,
    output reg        sum_valid,
    output reg [7:0]  sum_addr,
    output reg [17:0] sum_re,
    output reg [17:0] sum_im,
    output reg        sum_done
);
    localparam WAIT = 0, COLLECT = 1, EMIT = 2, DONE = 3;

    integer state;
    integer count;
    integer stall;
    reg [44:0] command;
    reg [31:0] words [0:255];
    reg [35:0] accumulator [0:64*256-1];

    wire [5:0]        ue_local = command[44:39];
    wire [1:0]        op       = command[38:37];
    wire              is_new   = command[36];
    wire              last     = command[35];
    wire signed [9:0] shift    = command[34:25];
    wire [7:0]        mu       = command[24:17];
    wire [15:0]       phase    = command[16:1];

    assign cmd_ready = state == WAIT;
    assign in_ready  = state == COLLECT && stall[2:0] != 3'd0;

    function integer tap(input integer antenna, input integer index, input integer imaginary);
        reg [15:0] half;
        begin
            if (index < 0 || index > 31) begin
                tap = 0;
            end else begin
                half = imaginary ? words[antenna*32 + index][15:0] : words[antenna*32 + index][31:16];
                tap = $signed(half);
            end
        end
    endfunction

    function integer cosine(input integer index);
        case (index)
            0: cosine = 16384;   1: cosine = 15137;   2: cosine = 11585;   3: cosine = 6270;
            4: cosine = 0;       5: cosine = -6270;   6: cosine = -11585;  7: cosine = -15137;
            8: cosine = -16384;  9: cosine = -15137;  10: cosine = -11585; 11: cosine = -6270;
            12: cosine = 0;      13: cosine = 6270;   14: cosine = 11585;  default: cosine = 15137;
        endcase
    endfunction

    function integer saturate(input integer value);
        saturate = value > 32767 ? 32767 : value < -32768 ? -32768 : value;
    endfunction

    function [17:0] wrap18(input integer value);
        wrap18 = value[17:0];
    endfunction

    integer antenna, t, base, weight, y_re, y_im, c, s, rotation, out_re, out_im, old_re, old_im, word_index;
    reg [35:0] old;

    always @(posedge clk) begin
        new_valid <= 1'b0;
        sum_valid <= 1'b0;
        sum_done  <= 1'b0;
        stall     <= (stall * 1103515245 + 12345 + SEED) & 32'h7fffffff;
        if (rst) begin
            state <= WAIT;
            count <= 0;
            stall <= SEED;
        end else begin
            case (state)
                WAIT: if (cmd_valid) begin
                    command <= cmd;
                    count   <= 0;
                    state   <= COLLECT;
                end
                COLLECT: if (in_valid && in_ready) begin
                    words[count] <= in_data;
                    count <= count + 1;
                    if (count == 255) begin
                        count <= 0;
                        state <= EMIT;
                    end
                end
                EMIT: begin
                    antenna = count / 32;
                    t = count % 32;
                    base = t + shift;
                    // integer weights keep the arithmetic signed
                    weight = mu;
                    y_re = ((256 - weight) * tap(antenna, base, 0) + weight * tap(antenna, base + 1, 0) + 128) >>> 8;
                    y_im = ((256 - weight) * tap(antenna, base, 1) + weight * tap(antenna, base + 1, 1) + 128) >>> 8;
                    rotation = ((phase + 2048) >> 12) & 15;
                    c = cosine(rotation);
                    s = cosine((rotation + 12) & 15);
                    out_re = saturate((y_re * c + y_im * s + 8192) >>> 14);
                    out_im = saturate((y_im * c - y_re * s + 8192) >>> 14);
                    word_index = ue_local * 256 + count;
                    old = accumulator[word_index];
                    old_re = $signed(old[35:18]);
                    old_im = $signed(old[17:0]);
                    if (op == 2'd1) begin
                        out_re = old_re + out_re;
                        out_im = old_im + out_im;
                    end else if (op == 2'd2) begin
                        out_re = old_re - saturate((y_re * c + y_im * s + 8192) >>> 14);
                        out_im = old_im - saturate((y_im * c - y_re * s + 8192) >>> 14);
                    end
                    accumulator[word_index] <= {wrap18(out_re), wrap18(out_im)};
                    if (is_new) begin
                        new_valid <= 1'b1;
                        new_addr  <= count[7:0];
                        new_re    <= saturate((y_re * c + y_im * s + 8192) >>> 14);
                        new_im    <= saturate((y_im * c - y_re * s + 8192) >>> 14);
                    end
                    if (last) begin
                        sum_valid <= 1'b1;
                        sum_addr  <= count[7:0];
                        sum_re    <= wrap18(out_re);
                        sum_im    <= wrap18(out_im);
                    end
                    count <= count + 1;
                    if (count == 255)
                        state <= DONE;
                end
                default: begin
                    sum_done <= last;
                    state    <= WAIT;
                end
            endcase
        end
    end
endmodule
