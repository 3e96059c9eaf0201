// estimator: delay, Doppler and antenna phase of one UE from its written sum
// We capture the sums and the new occasion's aligned taps of the last pass in
// two block RAMs, then work through them one step at a time: tap power and
// peak, parabolic fraction and delay loop, Doppler from the new occasion
// against the rest of the sum, and a CORDIC phase per antenna at the peak.
module estimator (
    input                clk,
    input                rst,

    // aligner outputs of the last pass, captured in alternate halves
    input                capture_aligner,
    input                capture_half,
    input                read_half,
    input                al0_new_valid,
    input         [7:0]  al0_new_addr,
    input         [15:0] al0_new_re,
    input         [15:0] al0_new_im,
    input                al0_sum_valid,
    input         [7:0]  al0_sum_addr,
    input         [17:0] al0_sum_re,
    input         [17:0] al0_sum_im,
    input                al1_new_valid,
    input         [7:0]  al1_new_addr,
    input         [15:0] al1_new_re,
    input         [15:0] al1_new_im,
    input                al1_sum_valid,
    input         [7:0]  al1_sum_addr,
    input         [17:0] al1_sum_re,
    input         [17:0] al1_sum_im,

    // occasion context
    input                start,
    input         [15:0] applied_delay,
    input  signed [15:0] applied_doppler,
    input         [23:0] delay_in,
    input  signed [23:0] doppler_in,
    input                delay_acquired_in,
    input                doppler_acquired_in,
    input                doppler_check,
    input         [1:0]  others,
    input  signed [33:0] spread,

    input         [15:0] delay_gain,
    input         [15:0] doppler_gain,
    input         [15:0] move_delay,
    input         [15:0] move_doppler,

    output reg           done,
    output reg    [23:0] delay_out,
    output reg signed [23:0] doppler_out,
    output reg           delay_acquired_out,
    output reg           doppler_acquired_out,
    output reg           moved,
    output reg    [15:0] peak_power,
    output reg   [127:0] phase
);
    // steps
    localparam [4:0] IDLE          = 5'd0,
                     POWER         = 5'd1,
                     FRACTION      = 5'd2,
                     FRACTION_WAIT = 5'd3,
                     DELAY         = 5'd4,
                     DELAY_UPDATE  = 5'd5,
                     DELAY_WAIT    = 5'd6,
                     CORRELATE     = 5'd7,
                     ANGLE_WAIT    = 5'd8,
                     SCALE_WAIT    = 5'd9,
                     DIVIDE_WAIT   = 5'd10,
                     DOPPLER_WAIT  = 5'd11,
                     PHASE         = 5'd12,
                     PHASE_WAIT    = 5'd13,
                     MOVE          = 5'd14,
                     FINISH        = 5'd15,
                     CURVATURE     = 5'd16;

    reg [4:0] state;

    // capture buffers
    wire        sum_write      = capture_aligner ? al1_sum_valid : al0_sum_valid;
    wire [7:0]  sum_write_addr = capture_aligner ? al1_sum_addr : al0_sum_addr;
    wire [35:0] sum_write_data = capture_aligner ? {al1_sum_re, al1_sum_im} : {al0_sum_re, al0_sum_im};
    wire        new_write      = capture_aligner ? al1_new_valid : al0_new_valid;
    wire [7:0]  new_write_addr = capture_aligner ? al1_new_addr : al0_new_addr;
    wire [31:0] new_write_data = capture_aligner ? {al1_new_re, al1_new_im} : {al0_new_re, al0_new_im};

    reg         read_enable;
    reg  [7:0]  read_addr;
    reg         half;
    wire [35:0] sum_word;
    wire [31:0] new_word;

    ram_simple #(.WIDTH(36), .ADDR_WIDTH(9)) sum_buffer (
        .clk(clk), .wr_en(sum_write), .wr_addr({capture_half, sum_write_addr}), .wr_data(sum_write_data),
        .rd_en(read_enable), .rd_addr({half, read_addr}), .rd_data(sum_word)
    );

    ram_simple #(.WIDTH(32), .ADDR_WIDTH(9)) new_buffer (
        .clk(clk), .wr_en(new_write), .wr_addr({capture_half, new_write_addr}), .wr_data(new_write_data),
        .rd_en(read_enable), .rd_addr({half, read_addr}), .rd_data(new_word)
    );

    // block RAM outputs are registered once more to leave the read path short
    reg  [35:0] sum_word_q;
    reg  [31:0] new_word_q;
    always @(posedge clk) begin
        sum_word_q <= sum_word;
        new_word_q <= new_word;
    end

    wire signed [17:0] sum_re = sum_word_q[35:18];
    wire signed [17:0] sum_im = sum_word_q[17:0];
    wire signed [15:0] new_re = new_word_q[31:16];
    wire signed [15:0] new_im = new_word_q[15:0];
    /* verilator lint_off UNUSEDSIGNAL */
    // The rest of the sum drops its LSB to fit the 18-bit multiplier.
    wire signed [18:0] rest_re_wide = {sum_re[17], sum_re} - {{3{new_re[15]}}, new_re};
    wire signed [18:0] rest_im_wide = {sum_im[17], sum_im} - {{3{new_im[15]}}, new_im};
    /* verilator lint_on UNUSEDSIGNAL */

    // two hardware multipliers, shared by tap power and correlation
    reg  signed [17:0] mul0_a, mul0_b, mul1_a, mul1_b;
    reg  signed [35:0] product0, product1;
    always @(posedge clk) begin
        product0 <= mul0_a * mul0_b;
        product1 <= mul1_a * mul1_b;
    end

    // context
    reg        [15:0] ctx_delay_applied;
    reg signed [15:0] ctx_doppler_applied;
    reg        [1:0]  ctx_others;
    reg signed [33:0] ctx_spread;
    reg               pairing;
    reg               doppler_usable;
    reg               ctx_check;

    // First tracked error that withdraws the Doppler, 40 Hz in 1/4096 Hz. An
    // acquisition on the alias of its 3-slot pair reads 60 Hz or more there.
    localparam [54:0] WITHDRAW_ERROR = 55'd163840;

    // power pipeline and peak search
    reg  [8:0]  count;
    reg  [2:0]  sub;
    reg  [6:0]  stage_valid;
    reg  [7:0]  stage0_tag, stage1_tag, stage2_tag, stage3_tag, stage4_tag, stage5_tag;
    reg  signed [36:0] pair_sum;
    reg  [38:0] power_partial;
    reg  [38:0] tap_power;
    reg  [4:0]  tap_index;
    reg         stage_tap_done;
    reg  [38:0] power_previous;
    reg  [38:0] best, best_left, best_right, power_tap8;
    reg  [4:0]  best_tap;
    wire [2:0]  power_antenna = stage5_tag[7:5];
    wire [38:0] power_sum = (power_antenna == 3'd0 ? 39'd0 : power_partial) + {2'd0, pair_sum[36:0]};

    wire [4:0]  peak = pairing ? 5'd8 : best_tap;
    wire [5:0]  peak_offset = {1'b0, peak} - 6'd8;
    wire [38:0] centre = pairing ? power_tap8 : best;
    reg  signed [40:0] curvature;
    reg  signed [40:0] slope;
    reg                fraction_divide;
    wire [39:0] slope_magnitude = slope[40] ? -slope[39:0] : slope[39:0];

    // sequential multiplier, divider and CORDIC
    reg                multiplier_start;
    reg  signed [39:0] multiplier_a;
    reg         [22:0] multiplier_b;
    wire               multiplier_done;
    wire signed [40:0] multiplier_product;
    track_multiplier #(.A_WIDTH(40), .B_WIDTH(23), .PRODUCT_WIDTH(41)) scalar_multiplier (
        .clk(clk), .rst(rst), .start(multiplier_start), .a(multiplier_a), .b(multiplier_b), .b_signed(1'b0),
        .done(multiplier_done), .product(multiplier_product)
    );

    reg                divider_start;
    reg         [54:0] divider_dividend;
    reg         [40:0] divider_divisor;
    wire               divider_done;
    /* verilator lint_off UNUSEDSIGNAL */
    // Quotients are narrower than the shared dividend, the top bits stay zero.
    wire        [54:0] divider_quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    track_divider #(.DIVIDEND_WIDTH(55), .DIVISOR_WIDTH(41)) divider (
        .clk(clk), .rst(rst), .start(divider_start), .dividend(divider_dividend),
        .divisor(divider_divisor), .done(divider_done), .quotient(divider_quotient)
    );

    reg                cordic_start;
    reg  signed [39:0] cordic_x, cordic_y;
    wire               cordic_done;
    wire        [15:0] cordic_angle;
    track_cordic #(.INPUT_WIDTH(40)) cordic (
        .clk(clk), .rst(rst), .start(cordic_start), .x_in(cordic_x), .y_in(cordic_y),
        .done(cordic_done), .angle(cordic_angle)
    );

    // loop arithmetic
    // delay fraction modulo 2**24, like the measurement it is added to
    reg         [23:0] fraction;
    reg         [23:0] measured;
    reg                negative;
    reg  signed [39:0] correlation_re, correlation_im;
    reg  signed [17:0] rest_re, rest_im;
    reg  signed [15:0] hold_re, hold_im;
    reg         [16:0] delay_moved_by, doppler_moved_by;
    wire        [23:0] delay_error = measured - delay_out;
    /* verilator lint_off UNUSEDSIGNAL */
    // Loop updates are modulo 2**24 after the 16-bit gain shift, and the
    // rounded estimates keep the upper bits only.
    wire signed [40:0] rounded_product = multiplier_product + 41'sd32768;
    wire        [23:0] delay_rounded_wide = delay_out + 24'd128;
    wire        [15:0] delay_rounded = delay_rounded_wide[23:8];
    wire signed [24:0] doppler_rounded_wide = {doppler_out[23], doppler_out} + 25'sd128;
    wire signed [15:0] doppler_rounded = doppler_rounded_wide[23:8];
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [15:0] delay_move = delay_rounded - ctx_delay_applied;
    wire        [16:0] delay_move_magnitude = delay_move[15] ? -{1'b1, delay_move} : {1'b0, delay_move};
    wire signed [16:0] doppler_move = {doppler_rounded[15], doppler_rounded}
                                    - {ctx_doppler_applied[15], ctx_doppler_applied};
    wire        [16:0] doppler_move_magnitude = doppler_move[16] ? -doppler_move : doppler_move;
    wire        [39:0] product_magnitude = multiplier_product[40] ? -multiplier_product[39:0]
                                                                  : multiplier_product[39:0];

    // 7500 * 256 per occasion in the mean
    reg         [22:0] doppler_scale;
    always @(*) begin
        case (ctx_others)
            2'd1:    doppler_scale = 23'd1920000;
            2'd2:    doppler_scale = 23'd3840000;
            default: doppler_scale = 23'd5760000;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state                <= IDLE;
            done                 <= 1'b0;
            read_enable          <= 1'b0;
            read_addr            <= 8'd0;
            multiplier_start     <= 1'b0;
            divider_start        <= 1'b0;
            cordic_start         <= 1'b0;
            stage_valid          <= 7'd0;
            delay_out            <= 24'd0;
            doppler_out          <= 24'sd0;
            delay_acquired_out   <= 1'b0;
            doppler_acquired_out <= 1'b0;
            moved                <= 1'b0;
            peak_power           <= 16'd0;
            phase                <= 128'd0;
            count                <= 9'd0;
            sub                  <= 3'd0;
            pairing              <= 1'b0;
            doppler_usable       <= 1'b0;
        end else begin
            done             <= 1'b0;
            read_enable      <= 1'b0;
            multiplier_start <= 1'b0;
            divider_start    <= 1'b0;
            cordic_start     <= 1'b0;
            stage_valid      <= {stage_valid[5:0], 1'b0};
            stage1_tag       <= stage0_tag;
            stage2_tag       <= stage1_tag;
            stage3_tag       <= stage2_tag;
            stage4_tag       <= stage3_tag;
            stage5_tag       <= stage4_tag;

            case (state)
                IDLE: if (start) begin
                    half                 <= read_half;
                    ctx_delay_applied    <= applied_delay;
                    ctx_doppler_applied  <= applied_doppler;
                    ctx_others           <= others;
                    ctx_spread           <= spread;
                    pairing              <= others != 2'd0 && !doppler_acquired_in;
                    doppler_usable       <= others != 2'd0 && !spread[33] && spread != 34'sd0;
                    ctx_check            <= doppler_check;
                    delay_out            <= delay_in;
                    doppler_out          <= doppler_in;
                    delay_acquired_out   <= delay_acquired_in;
                    doppler_acquired_out <= doppler_acquired_in;
                    count                <= 9'd0;
                    best                 <= 39'd0;
                    best_left            <= 39'd0;
                    best_right           <= 39'd0;
                    best_tap             <= 5'd0;
                    power_tap8           <= 39'd0;
                    power_previous       <= 39'd0;
                    state                <= POWER;
                end

                // tap by tap, antennas inner
                POWER: begin
                    if (!count[8]) begin
                        read_enable    <= 1'b1;
                        read_addr      <= {count[2:0], count[7:3]};
                        stage_valid[0] <= 1'b1;
                        stage0_tag     <= {count[2:0], count[7:3]};
                        count          <= count + 1'b1;
                    end else if (stage_valid == 7'd0) begin
                        state <= CURVATURE;
                    end
                end

                CURVATURE: begin
                    fraction_divide <= !pairing && !curvature[40] && curvature != 41'sd0;
                    state           <= FRACTION;
                end

                // The divider operands are loaded either way, since the divider
                // ignores them without a start.
                FRACTION: begin
                    fraction         <= 24'd0;
                    negative         <= slope[40];
                    divider_dividend <= {slope_magnitude, 15'd0};
                    divider_divisor  <= curvature;
                    if (fraction_divide) begin
                        divider_start <= 1'b1;
                        state         <= FRACTION_WAIT;
                    end else begin
                        state <= DELAY;
                    end
                end

                FRACTION_WAIT: if (divider_done) begin
                    fraction <= negative ? -divider_quotient[23:0] : divider_quotient[23:0];
                    state    <= DELAY;
                end

                DELAY: begin
                    measured       <= {ctx_delay_applied, 8'd0} + {{2{peak_offset[5]}}, peak_offset, 16'd0}
                                    + fraction;
                    count          <= 9'd0;
                    sub            <= 3'd0;
                    correlation_re <= 40'sd0;
                    correlation_im <= 40'sd0;
                    state          <= DELAY_UPDATE;
                end

                DELAY_UPDATE: begin
                    if (pairing) begin
                        state <= CORRELATE;
                    end else if (!delay_acquired_out) begin
                        delay_out          <= measured;
                        delay_acquired_out <= 1'b1;
                        state              <= CORRELATE;
                    end else begin
                        multiplier_a     <= {{16{delay_error[23]}}, delay_error};
                        multiplier_b     <= {7'd0, delay_gain};
                        multiplier_start <= 1'b1;
                        state            <= DELAY_WAIT;
                    end
                end

                DELAY_WAIT: if (multiplier_done) begin
                    delay_out <= delay_out + rounded_product[39:16];
                    state     <= CORRELATE;
                end

                // new occasion against the rest of the sum, eight cycles an antenna
                CORRELATE: begin
                    if (!doppler_usable) begin
                        count <= 9'd0;
                        state <= PHASE;
                    end else if (count[3]) begin
                        cordic_x     <= correlation_re;
                        cordic_y     <= correlation_im;
                        cordic_start <= 1'b1;
                        state        <= ANGLE_WAIT;
                    end else begin
                        sub <= sub + 1'b1;
                        case (sub)
                            3'd0: begin
                                read_enable <= 1'b1;
                                read_addr   <= {count[2:0], peak};
                            end
                            3'd3: begin
                                mul0_a  <= {{2{new_re[15]}}, new_re};
                                mul0_b  <= rest_re_wide[18:1];
                                mul1_a  <= {{2{new_im[15]}}, new_im};
                                mul1_b  <= rest_im_wide[18:1];
                                rest_re <= rest_re_wide[18:1];
                                rest_im <= rest_im_wide[18:1];
                                hold_re <= new_re;
                                hold_im <= new_im;
                            end
                            // the negated real part makes both sums additions
                            3'd4: begin
                                mul0_a <= {{2{hold_im[15]}}, hold_im};
                                mul0_b <= rest_re;
                                mul1_a <= -{{2{hold_re[15]}}, hold_re};
                                mul1_b <= rest_im;
                            end
                            3'd6: correlation_re <= correlation_re + {{3{pair_sum[36]}}, pair_sum};
                            3'd7: begin
                                correlation_im <= correlation_im + {{3{pair_sum[36]}}, pair_sum};
                                count          <= count + 1'b1;
                            end
                            default: ;
                        endcase
                    end
                end

                ANGLE_WAIT: if (cordic_done) begin
                    multiplier_a     <= {{24{cordic_angle[15]}}, cordic_angle};
                    multiplier_b     <= doppler_scale;
                    multiplier_start <= 1'b1;
                    state            <= SCALE_WAIT;
                end

                SCALE_WAIT: if (multiplier_done) begin
                    negative         <= multiplier_product[40];
                    divider_dividend <= {15'd0, product_magnitude};
                    divider_divisor  <= {7'd0, ctx_spread};
                    divider_start    <= 1'b1;
                    state            <= DIVIDE_WAIT;
                end

                DIVIDE_WAIT: if (divider_done) begin
                    count <= 9'd0;
                    if (!doppler_acquired_out) begin
                        doppler_out          <= {ctx_doppler_applied, 8'd0}
                                              + (negative ? -divider_quotient[23:0] : divider_quotient[23:0]);
                        doppler_acquired_out <= 1'b1;
                        state                <= PHASE;
                    end else if (ctx_check && divider_quotient > WITHDRAW_ERROR) begin
                        doppler_out          <= 24'sd0;
                        doppler_acquired_out <= 1'b0;
                        state                <= PHASE;
                    end else begin
                        multiplier_a     <= negative ? -divider_quotient[39:0] : divider_quotient[39:0];
                        multiplier_b     <= {7'd0, doppler_gain};
                        multiplier_start <= 1'b1;
                        state            <= DOPPLER_WAIT;
                    end
                end

                DOPPLER_WAIT: if (multiplier_done) begin
                    doppler_out <= doppler_out + rounded_product[39:16];
                    state       <= PHASE;
                end

                // antenna phase of the sum at the peak
                PHASE: begin
                    if (count[3]) begin
                        state <= MOVE;
                    end else begin
                        read_enable <= 1'b1;
                        read_addr   <= {count[2:0], peak};
                        sub         <= 3'd0;
                        state       <= PHASE_WAIT;
                    end
                end

                PHASE_WAIT: begin
                    if (sub != 3'd7)
                        sub <= sub + 1'b1;
                    if (sub == 3'd2) begin
                        cordic_x     <= {{22{sum_re[17]}}, sum_re};
                        cordic_y     <= {{22{sum_im[17]}}, sum_im};
                        cordic_start <= 1'b1;
                    end
                    if (cordic_done) begin
                        phase <= {phase[111:0], cordic_angle};
                        count <= count + 1'b1;
                        state <= PHASE;
                    end
                end

                MOVE: begin
                    delay_moved_by   <= delay_move_magnitude;
                    doppler_moved_by <= doppler_move_magnitude;
                    state            <= FINISH;
                end

                default: begin
                    peak_power <= centre[38:32] != 7'd0 ? 16'hFFFF : centre[31:16];
                    moved      <= delay_moved_by >= {1'b0, move_delay}
                               || doppler_moved_by >= {1'b0, move_doppler};
                    done       <= 1'b1;
                    state      <= IDLE;
                end
            endcase

            // Curvature and slope follow the peak search every cycle. The last
            // peak update is a cycle before POWER leaves, so both are final in
            // CURVATURE.
            curvature <= {1'b0, centre, 1'b0} - {2'b0, best_left} - {2'b0, best_right};
            slope     <= {2'b0, best_right} - {2'b0, best_left};

            // power pipeline: read, RAM, data, operands, products, pair, tap power, peak
            if (stage_valid[2]) begin
                mul0_a <= sum_re;
                mul0_b <= sum_re;
                mul1_a <= sum_im;
                mul1_b <= sum_im;
            end
            pair_sum <= {product0[35], product0} + {product1[35], product1};
            if (stage_valid[5]) begin
                power_partial <= power_sum;
                tap_power     <= power_sum;
                tap_index     <= stage5_tag[4:0];
            end
            if (stage_valid[6] && stage_tap_done) begin
                power_previous <= tap_power;
                if (tap_index == best_tap + 5'd1)
                    best_right <= tap_power;
                if (tap_index == 5'd8)
                    power_tap8 <= tap_power;
                if (tap_index != 5'd0 && tap_index != 5'd31 && (tap_index == 5'd1 || tap_power > best)) begin
                    best      <= tap_power;
                    best_left <= power_previous;
                    best_tap  <= tap_index;
                end
            end
            stage_tap_done <= stage_valid[5] && power_antenna == 3'd7;
        end
    end
`ifndef SYNTHESIS
    // curvature and slope must already hold the final peak when they are used
    always @(posedge clk) begin
        if (!rst && (state == CURVATURE || state == FRACTION)
                && (curvature != {1'b0, centre, 1'b0} - {2'b0, best_left} - {2'b0, best_right}
                    || slope != {2'b0, best_right} - {2'b0, best_left})) begin
            $display("ERROR estimator: curvature not settled at %0t", $time);
            $finish(1);
        end
    end
`endif
endmodule
