// Chain correction for one half: offset, gain, integer delay and cubic
// Lagrange Farrow fractional delay on four antennas, one antenna per cycle.
// The corrected samples pass a 32-deep delay line per chain in one EBR, and
// the Farrow takes taps n+1 to n-2 of the delayed chain. The window flags are
// therefore taken two samples late, so the output at position n is the input
// interpolated at n - int_delay - mu. The calibration is staged with the
// samples, so a new copy is in force from the first output of the next slot.
module chain_correction (
    input             clk,
    input             rst,

    // timeline
    input      [13:0] tl_sample,
    input      [5:0]  tl_slot,
    input      [15:0] tl_sf_count,
    input      [3:0]  tl_gen,
    input             tl_sf_valid,
    input             tl_bank,

    // port readers 2h and 2h+1
    input             port0_valid,
    input      [11:0] port0_ant0_i,
    input      [11:0] port0_ant0_q,
    input      [11:0] port0_ant1_i,
    input      [11:0] port0_ant1_q,
    input             port0_lost,
    input      [11:0] port1_ant0_i,
    input      [11:0] port1_ant0_q,
    input      [11:0] port1_ant1_i,
    input      [11:0] port1_ant1_q,
    input             port1_lost,

    // calibration of antennas 4h..4h+3
    input      [63:0] chain_gain,
    input      [47:0] chain_offset_i,
    input      [47:0] chain_offset_q,
    input      [15:0] chain_int_delay,
    input      [63:0] chain_mu,
    input             tone_enable,
    input      [31:0] tone_step,
    input      [4:0]  tone_length_log2,
    input      [4:0]  tone_rd_addr,
    output     [31:0] tone_rd_data,
    output            tone_done,

    // sample stream
    output reg        valid,
    output reg        first,
    output reg [15:0] re,
    output reg [15:0] im,
    output reg [35:0] tag,
    output reg [3:0]  sample_lost
);
    // ------------------------------------------------------------------
    // capture and window flags
    // ------------------------------------------------------------------

    reg [95:0] in_x;
    reg [3:0]  in_lost;
    reg [1:0]  lane;
    reg        in_window;
    reg        in_first;
    reg        window_open;

    // The window flags are decoded from a local copy of tl_sample, one cycle
    // old, so that no compare logic sits between the timeline in the centre
    // of the die and this half. Port samples arrive in the phase-0 cycle, the
    // first of their sample, so the copy then holds the sample before and the
    // bounds are taken one lower. Slot sample 0 follows 15359, which the
    // bound of symbol 13 leaves out.
    // Each half keeps its own copy: without the keep, synthesis merges the two
    // halves' registers, as both take tl_sample, and one half's flags then
    // come from a register in the other half.
    reg [13:0] sample_before;

    (* keep *) always @(posedge clk)
        sample_before <= tl_sample;

    wire window_10 = sample_before >= 14'd11047 && sample_before <= 14'd12070;
    wire window_11 = sample_before >= 14'd12143 && sample_before <= 14'd13166;
    wire window_12 = sample_before >= 14'd13239 && sample_before <= 14'd14262;
    wire window_13 = sample_before >= 14'd14335 && sample_before != 14'd15359;
    wire [3:0] symbol = sample_before >= 14'd14335 ? 4'd13
                      : sample_before >= 14'd13239 ? 4'd12
                      : sample_before >= 14'd12143 ? 4'd11 : 4'd10;
    wire at_start = sample_before == 14'd11047 || sample_before == 14'd12143
                 || sample_before == 14'd13239 || sample_before == 14'd14335;

`ifndef SYNTHESIS
    // the copy must name the sample before the one being taken
    always @(posedge clk) begin
        if (!rst && port0_valid && (sample_before == 14'd15359 ? 14'd0 : sample_before + 14'd1) !== tl_sample) begin
            $display("ERROR chain_correction: sample copy %0d is not the one before %0d at %0t",
                     sample_before, tl_sample, $time);
            $finish(1);
        end
    end
`endif

    always @(posedge clk) begin
        if (rst) begin
            in_x      <= 96'd0;
            in_lost   <= 4'hF;
            in_window   <= 1'b0;
            in_first    <= 1'b0;
            window_open <= 1'b0;
            lane        <= 2'd0;
            tag         <= 36'd0;
        end else begin
            lane <= lane + 2'd1;
            if (port0_valid) begin
                lane      <= 2'd0;
                in_x      <= {port1_ant1_i, port1_ant1_q, port1_ant0_i, port1_ant0_q,
                              port0_ant1_i, port0_ant1_q, port0_ant0_i, port0_ant0_q};
                in_lost   <= {port1_lost, port1_lost, port0_lost, port0_lost};
                // A window is sent only from its first sample on. The timeline
                // can start inside a window, and the FFT must never see the
                // tail of one without its first sample.
                in_window <= (window_10 || window_11 || window_12 || window_13)
                          && (at_start || window_open);
                in_first  <= at_start;
                if (at_start)
                    window_open <= 1'b1;
                else if (!(window_10 || window_11 || window_12 || window_13))
                    window_open <= 1'b0;
                if (at_start)
                    tag <= {tl_sf_valid, port1_lost, port1_lost, port0_lost, port0_lost,
                            tl_sf_count, tl_gen, tl_bank, symbol, tl_slot};
            end
        end
    end

    // ------------------------------------------------------------------
    // calibration staging
    // ------------------------------------------------------------------

    // A new copy arrives at the end of the capture cycle of slot sample 0.
    // Gain and offset go with each sample's capture, and the output for
    // position n, formed while sample n + 2 is written, takes the integer
    // delay and mu captured with sample n + 1, so the last output of a slot
    // keeps the old copy in every field.
    reg [63:0] sample_gain;
    reg [47:0] sample_offset_i;
    reg [47:0] sample_offset_q;
    reg [79:0] delay_capture [0:2];

    always @(posedge clk) begin
        if (port0_valid) begin
            sample_gain      <= chain_gain;
            sample_offset_i  <= chain_offset_i;
            sample_offset_q  <= chain_offset_q;
            delay_capture[0] <= {chain_int_delay, chain_mu};
            delay_capture[1] <= delay_capture[0];
            delay_capture[2] <= delay_capture[1];
        end
    end

    // ------------------------------------------------------------------
    // offset and gain
    // ------------------------------------------------------------------

    reg [23:0] lane_x;
    reg [15:0] lane_gain;
    reg [11:0] lane_off_i;
    reg [11:0] lane_off_q;

    always @(*) begin
        case (lane)
            2'd0: begin
                lane_x = in_x[23:0];   lane_gain = sample_gain[15:0];
                lane_off_i = sample_offset_i[11:0];  lane_off_q = sample_offset_q[11:0];
            end
            2'd1: begin
                lane_x = in_x[47:24];  lane_gain = sample_gain[31:16];
                lane_off_i = sample_offset_i[23:12]; lane_off_q = sample_offset_q[23:12];
            end
            2'd2: begin
                lane_x = in_x[71:48];  lane_gain = sample_gain[47:32];
                lane_off_i = sample_offset_i[35:24]; lane_off_q = sample_offset_q[35:24];
            end
            default: begin
                lane_x = in_x[95:72];  lane_gain = sample_gain[63:48];
                lane_off_i = sample_offset_i[47:36]; lane_off_q = sample_offset_q[47:36];
            end
        endcase
    end

    // the difference and the gain are registered inside the multiplier
    wire signed [12:0] diff_i = $signed({lane_x[23], lane_x[23:12]}) - $signed({lane_off_i[11], lane_off_i});
    wire signed [12:0] diff_q = $signed({lane_x[11], lane_x[11:0]})  - $signed({lane_off_q[11], lane_off_q});
    wire signed [17:0] diff_operand_i = {{5{diff_i[12]}}, diff_i};
    wire signed [17:0] diff_operand_q = {{5{diff_q[12]}}, diff_q};
    wire signed [17:0] gain_operand   = {2'b00, lane_gain};

    // The lane multiplexer and the subtraction end in fabric registers, so
    // the route into the multiplier block starts from a register.
    reg signed [17:0] diff_operand_i_r;
    reg signed [17:0] diff_operand_q_r;
    reg signed [17:0] gain_operand_r;
    reg [1:0]         lane_s;
    reg               lost_s;
    reg [1:0]         lane_a;
    reg               lost_a;

    always @(posedge clk) begin
        diff_operand_i_r <= diff_operand_i;
        diff_operand_q_r <= diff_operand_q;
        gain_operand_r   <= gain_operand;
        lane_s           <= lane;
        lost_s           <= in_lost[lane];
        lane_a           <= lane_s;
        lost_a           <= lost_s;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // a 13-bit difference times a 16-bit gain fits the low 30 bits
    wire signed [35:0] gain_product_i, gain_product_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [29:0] scaled_i = gain_product_i[29:0];
    wire signed [29:0] scaled_q = gain_product_q[29:0];
    reg [1:0]          lane_b;
    reg                lost_b;

    mult_registered gain_i (.clk(clk), .a(diff_operand_i_r), .b(gain_operand_r), .p(gain_product_i));
    mult_registered gain_q (.clk(clk), .a(diff_operand_q_r), .b(gain_operand_r), .p(gain_product_q));

    always @(posedge clk) begin
        lane_b   <= lane_a;
        lost_b   <= lost_a;
    end

    function [15:0] round_saturate_gain(input signed [29:0] value);
        reg signed [29:0] rounded;
        begin
            rounded = (value + 30'sd512) >>> 10;
            if (rounded > 30'sd32767)
                round_saturate_gain = 16'h7FFF;
            else if (rounded < -30'sd32768)
                round_saturate_gain = 16'h8000;
            else
                round_saturate_gain = rounded[15:0];
        end
    endfunction

    // The product leaves the multiplier block through a fabric register
    // before rounding, because the route out of the block alone takes about
    // 4 ns.
    reg signed [29:0] scaled_i_r;
    reg signed [29:0] scaled_q_r;
    reg [1:0]         lane_b_r;
    reg               lost_b_r;

    always @(posedge clk) begin
        scaled_i_r <= scaled_i;
        scaled_q_r <= scaled_q;
        lane_b_r   <= lane_b;
        lost_b_r   <= lost_b;
    end

    reg [31:0] corrected;
    reg [1:0]  lane_c;

    always @(posedge clk) begin
        corrected <= lost_b_r ? 32'd0 : {round_saturate_gain(scaled_i_r), round_saturate_gain(scaled_q_r)};
        lane_c    <= lane_b_r;
    end

    // ------------------------------------------------------------------
    // integer delay
    // ------------------------------------------------------------------

    // Sample m reaches this stage after sample m + 1 has been captured, so
    // the copy taken with sample m - 1 sits in the third capture register.
    reg  [15:0] output_delay;
    reg  [63:0] output_mu;

    always @(posedge clk) begin
        if (lane_c == 2'd3)
            {output_delay, output_mu} <= delay_capture[2];
    end

    reg  [4:0]  write_index;
    wire [3:0]  lane_delay = output_delay[4*lane_c +: 4];
    wire [4:0]  read_index = write_index - {1'b0, lane_delay};
    wire [31:0] delayed;

    always @(posedge clk) begin
        if (rst)
            write_index <= 5'd0;
        else if (lane_c == 2'd3)
            write_index <= write_index + 5'd1;
    end

    // Read one sample further back than the delay, so that a delay of zero
    // never reads the word being written in the same cycle.
    ram_simple #(.WIDTH(32), .ADDR_WIDTH(7)) delay_line (
        .clk    (clk),
        .wr_en  (1'b1),
        .wr_addr({lane_c, write_index}),
        .wr_data(corrected),
        .rd_en  (1'b1),
        .rd_addr({lane_c, read_index - 5'd1}),
        .rd_data(delayed)
    );

    reg [1:0] lane_d;
    reg [1:0] lane_t;
    always @(posedge clk) begin
        lane_d <= lane_c;
        lane_t <= lane_d;
    end

    // mu follows its delay two cycles later
    reg [63:0] tap_mu;

    always @(posedge clk) begin
        if (lane_t == 2'd3)
            tap_mu <= output_mu;
    end

    // Farrow taps, one sample apart on the interleaved stream
    reg [31:0] taps [0:12];
    integer    k;
    always @(posedge clk) begin
        taps[0] <= delayed;
        for (k = 1; k < 13; k = k + 1)
            taps[k] <= taps[k-1];
    end

    // ------------------------------------------------------------------
    // Farrow coefficients
    // ------------------------------------------------------------------

    wire signed [15:0] newest_i = taps[0][31:16];
    wire signed [15:0] newest_q = taps[0][15:0];
    wire signed [15:0] next_i   = taps[4][31:16];
    wire signed [15:0] next_q   = taps[4][15:0];
    wire signed [15:0] prior_i  = taps[8][31:16];
    wire signed [15:0] prior_q  = taps[8][15:0];
    wire signed [15:0] oldest_i = taps[12][31:16];
    wire signed [15:0] oldest_q = taps[12][15:0];

    /* verilator lint_off UNUSEDSIGNAL */
    // c3 enters the multiplier divided by four
    wire signed [19:0] c3_i, c3_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [19:0] c2_i, c2_q, n1_i, n1_q;

    front_farrow_coefficients coefficients_i (
        .clk(clk), .a(newest_i), .b(next_i), .c(prior_i), .d(oldest_i),
        .c3(c3_i), .c2(c2_i), .n1(n1_i));
    front_farrow_coefficients coefficients_q (
        .clk(clk), .a(newest_q), .b(next_q), .c(prior_q), .d(oldest_q),
        .c3(c3_q), .c2(c2_q), .n1(n1_q));

    // base tap and mu follow the four coefficient stages
    reg signed [15:0] base_i_pipe [0:3];
    reg signed [15:0] base_q_pipe [0:3];
    reg [15:0]        mu_pipe [0:3];
    integer           depth;

    // 21845 * mu = 5 * 17 * 257 * mu, one adder per stage
    reg [18:0]        mu_5;
    reg [22:0]        mu_85;
    reg [30:0]        mu_21845;

    always @(posedge clk) begin
        mu_5     <= {3'd0, mu_pipe[0]} + {1'b0, mu_pipe[0], 2'd0};
        mu_85    <= {4'd0, mu_5} + {mu_5, 4'd0};
        mu_21845 <= {8'd0, mu_85} + {mu_85, 8'd0};
    end

    always @(posedge clk) begin
        base_i_pipe[0] <= next_i;
        base_q_pipe[0] <= next_q;
        mu_pipe[0]     <= tap_mu[16*lane_t +: 16];
        for (depth = 1; depth < 4; depth = depth + 1) begin
            base_i_pipe[depth] <= base_i_pipe[depth-1];
            base_q_pipe[depth] <= base_q_pipe[depth-1];
            mu_pipe[depth]     <= mu_pipe[depth-1];
        end
    end

    wire signed [15:0] base_i_e = base_i_pipe[3];
    wire signed [15:0] base_q_e = base_q_pipe[3];
    wire [15:0]        mu_e     = mu_pipe[3];

    // ------------------------------------------------------------------
    // Horner in mu
    // ------------------------------------------------------------------

    // The Horner sums stay within |u2| <= 49,151 and |u1| <= 55,295 for any
    // 16-bit taps, so they are cut to 18 bits without a saturation check.

    // stage f: c3 * mu, and sigma = round(87381 * mu / 2^16), about 4*mu/3
    /* verilator lint_off UNUSEDSIGNAL */
    // c3 and mu of the previous stage go into the multiplier's input registers
    wire signed [17:0] c3_quarter_i = c3_i[19:2];
    wire signed [17:0] c3_quarter_q = c3_q[19:2];
    wire signed [17:0] mu_operand_d = {2'b00, mu_pipe[2]};
    wire signed [17:0] mu_operand_e = {2'b00, mu_e};

    wire signed [35:0] p3_i, p3_q;

    mult_registered c3_mu_i (.clk(clk), .a(c3_quarter_i), .b(mu_operand_d), .p(p3_i));
    mult_registered c3_mu_q (.clk(clk), .a(c3_quarter_q), .b(mu_operand_d), .p(p3_q));

    reg signed [19:0] c2_i_f, c2_q_f, n1_i_f, n1_q_f;
    reg signed [15:0] base_i_f, base_q_f;
    reg signed [17:0] mu_f;
    reg [32:0]        sigma_f;

    always @(posedge clk) begin
        c2_i_f     <= c2_i;
        c2_q_f     <= c2_q;
        n1_i_f     <= n1_i;
        n1_q_f     <= n1_q;
        base_i_f   <= base_i_e;
        base_q_f   <= base_q_e;
        mu_f       <= mu_operand_e;
        sigma_f    <= {1'b0, mu_e, 1'b1, 15'd0} + {2'd0, mu_21845};
    end

    // stage g: u2 = (c2*2^14 + p3 + 2^16) >> 17, formed as (c2 + (p3 >> 14) + 4) >> 3
    wire signed [22:0] u2_sum_i = $signed({{3{c2_i_f[19]}}, c2_i_f}) + $signed({p3_i[35], p3_i[35:14]}) + 23'sd4;
    wire signed [22:0] u2_sum_q = $signed({{3{c2_q_f[19]}}, c2_q_f}) + $signed({p3_q[35], p3_q[35:14]}) + 23'sd4;
    /* verilator lint_on UNUSEDSIGNAL */


    // u2 is registered in the fabric before it enters the multiplier of
    // stage h, because the route from one multiplier row to the next
    // through the adder does not fit one dsp cycle
    reg signed [17:0] u2_operand_i, u2_operand_q;
    reg signed [17:0] mu_g;
    reg signed [19:0] n1_i_g, n1_q_g, n1_i_g2, n1_q_g2;
    reg signed [15:0] base_i_g, base_q_g, base_i_g2, base_q_g2;
    reg [17:0]        sigma_g, sigma_g2;

    always @(posedge clk) begin
        u2_operand_i <= u2_sum_i[20:3];
        u2_operand_q <= u2_sum_q[20:3];
        mu_g         <= mu_f;
        n1_i_g       <= n1_i_f;
        n1_q_g       <= n1_q_f;
        n1_i_g2      <= n1_i_g;
        n1_q_g2      <= n1_q_g;
        base_i_g     <= base_i_f;
        base_q_g     <= base_q_f;
        base_i_g2    <= base_i_g;
        base_q_g2    <= base_q_g;
        sigma_g      <= {1'b0, sigma_f[32:16]};
        sigma_g2     <= sigma_g;
    end

    // stage h: u2 * mu
    /* verilator lint_off UNUSEDSIGNAL */
    // the low product bits only feed the rounding, which is folded away
    wire signed [35:0] p2_i, p2_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [19:0] n1_i_h, n1_q_h;
    reg signed [15:0] base_i_h, base_q_h;
    reg [17:0]        sigma_h;

    mult_registered u2_mu_i (.clk(clk), .a(u2_operand_i), .b(mu_g), .p(p2_i));
    mult_registered u2_mu_q (.clk(clk), .a(u2_operand_q), .b(mu_g), .p(p2_q));

    always @(posedge clk) begin
        n1_i_h   <= n1_i_g2;
        n1_q_h   <= n1_q_g2;
        base_i_h <= base_i_g2;
        base_q_h <= base_q_g2;
        sigma_h  <= sigma_g2;
    end

    // stage i: u1 = (c1*2^13 + p2 + 2^15) >> 16, formed as ((p2 >> 13) - n1 + 4) >> 3
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [23:0] u1_sum_i = $signed({p2_i[35], p2_i[35:13]}) - $signed({{4{n1_i_h[19]}}, n1_i_h}) + 24'sd4;
    wire signed [23:0] u1_sum_q = $signed({p2_q[35], p2_q[35:13]}) - $signed({{4{n1_q_h[19]}}, n1_q_h}) + 24'sd4;
    /* verilator lint_on UNUSEDSIGNAL */

    // u1 is registered in the fabric before stage j, as u2 is before stage h
    reg signed [17:0] u1_operand_i, u1_operand_q;
    reg signed [17:0] sigma_i;
    reg signed [15:0] base_i_i, base_q_i, base_i_i2, base_q_i2;

    always @(posedge clk) begin
        u1_operand_i <= u1_sum_i[20:3];
        u1_operand_q <= u1_sum_q[20:3];
        sigma_i      <= sigma_h;
        base_i_i     <= base_i_h;
        base_q_i     <= base_q_h;
        base_i_i2    <= base_i_i;
        base_q_i2    <= base_q_i;
    end

    // stage j: u1 * sigma
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] p1_i, p1_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [15:0] base_i_j, base_q_j;

    mult_registered u1_sigma_i (.clk(clk), .a(u1_operand_i), .b(sigma_i), .p(p1_i));
    mult_registered u1_sigma_q (.clk(clk), .a(u1_operand_q), .b(sigma_i), .p(p1_q));

    always @(posedge clk) begin
        base_i_j <= base_i_i2;
        base_q_j <= base_q_i2;
    end

    // stage k: the rounded step, which fits 21 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] step_i_full = $signed({p1_i[35], p1_i[35:15]}) + 22'sd1;
    wire signed [21:0] step_q_full = $signed({p1_q[35], p1_q[35:15]}) + 22'sd1;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [20:0] step_i, step_q;
    reg signed [15:0] base_i_k, base_q_k;

    always @(posedge clk) begin
        step_i   <= step_i_full[21:1];
        step_q   <= step_q_full[21:1];
        base_i_k <= base_i_j;
        base_q_k <= base_q_j;
    end

    // stage l: y = sat16(b + step)
    // The range is judged on the top bits of the sum, because signed
    // compares put a second carry chain behind the adder on the critical path.
    function [15:0] interpolate(input signed [15:0] base, input signed [20:0] step);
        reg signed [20:0] sum;
        begin
            sum = $signed({{5{base[15]}}, base}) + step;
            if (!sum[20] && sum[19:15] != 5'b00000)
                interpolate = 16'h7FFF;
            else if (sum[20] && sum[19:15] != 5'b11111)
                interpolate = 16'h8000;
            else
                interpolate = sum[15:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // window flags
    // ------------------------------------------------------------------

    // The window flags of sample n are taken when sample n+2 enters, which
    // lines them up with the Farrow output for position n.
    reg [1:0] window_pipe;
    reg [1:0] first_pipe;
    reg [7:0] lost_pipe;
    reg       live;

    always @(posedge clk) begin
        if (rst) begin
            window_pipe <= 2'b00;
            first_pipe  <= 2'b00;
            lost_pipe   <= 8'hFF;
            live        <= 1'b0;
        end else begin
            if (port0_valid) begin
                window_pipe <= {window_pipe[0], in_window};
                first_pipe  <= {first_pipe[0], in_first};
                lost_pipe   <= {lost_pipe[3:0], in_lost};
            end
            if (port0_valid)
                live <= 1'b1;
            else if (lane == 2'd3)
                live <= 1'b0;
        end
    end

    // flags travel with the data from lane 0 of the mux stage
    localparam FLAG_DELAY = 19;
    reg [FLAG_DELAY-1:0] window_delay;
    reg [FLAG_DELAY-1:0] first_delay;
    reg [3:0]            lost_delay [0:FLAG_DELAY-1];
    integer              stage;

    always @(posedge clk) begin
        window_delay[0] <= window_pipe[1] && live;
        first_delay[0]  <= first_pipe[1] && live && lane == 2'd0;
        lost_delay[0]   <= lost_pipe[7:4];
        for (stage = 1; stage < FLAG_DELAY; stage = stage + 1) begin
            window_delay[stage] <= window_delay[stage-1];
            first_delay[stage]  <= first_delay[stage-1];
            lost_delay[stage]   <= lost_delay[stage-1];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid       <= 1'b0;
            first       <= 1'b0;
            re          <= 16'd0;
            im          <= 16'd0;
            sample_lost <= 4'd0;
        end else begin
            valid       <= window_delay[FLAG_DELAY-1];
            first       <= first_delay[FLAG_DELAY-1];
            re          <= interpolate(base_i_k, step_i);
            im          <= interpolate(base_q_k, step_q);
            sample_lost <= lost_delay[FLAG_DELAY-1];
        end
    end

    // ------------------------------------------------------------------
    // tone correlator
    // ------------------------------------------------------------------

    tone_correlator tone (
        .clk             (clk),
        .rst             (rst),
        .sample_strobe   (live && lane == 2'd0),
        .lane            (lane),
        .x               (in_x),
        .x_lost          (in_lost),
        .tone_enable     (tone_enable),
        .tone_step       (tone_step),
        .tone_length_log2(tone_length_log2),
        .rd_addr         (tone_rd_addr),
        .rd_data         (tone_rd_data),
        .done            (tone_done)
    );
endmodule
