// Calibration tone correlator for the four chains of one half.
// From the rising edge of tone_enable it sums x and x·exp(-j·2π·tone_step·n/2**32)
// per chain over 2**length samples. One pair of multipliers does a complex
// product in two cycles, so chains 0 and 1 take the even samples and chains 2
// and 3 the odd ones, while the plain sums take every sample.
module tone_correlator (
    input             clk,
    input             rst,

    input             sample_strobe,
    input      [1:0]  lane,
    input      [95:0] x,
    input      [3:0]  x_lost,

    input             tone_enable,
    input      [31:0] tone_step,
    input      [4:0]  tone_length_log2,

    input      [4:0]  rd_addr,
    output reg [31:0] rd_data,
    output reg        done
);
    // run control
    reg        enable_last;
    reg        running;
    reg        counting;
    reg [20:0] remaining;
    reg [4:0]  length;
    reg [31:0] phase;
    reg        take_rest;
    reg        odd_sample;
    reg [3:0]  lost_seen;
    reg [3:0]  drain;

    wire [4:0] length_clamped = tone_length_log2 == 5'd0 ? 5'd1
                              : tone_length_log2 > 5'd20 ? 5'd20 : tone_length_log2;
    wire       start          = tone_enable && !enable_last;

    // The take decision of a sample is live in lane 0 and registered for
    // lanes 1 to 3, because the count moves on at the end of lane 0.
    wire       take_first  = counting;
    wire       sample_take = lane == 2'd0 ? take_first : take_rest;

    always @(posedge clk) begin
        if (rst) begin
            enable_last <= 1'b0;
            running     <= 1'b0;
            counting    <= 1'b0;
            done        <= 1'b0;
            remaining   <= 21'd0;
            length      <= 5'd1;
            phase       <= 32'd0;
            take_rest   <= 1'b0;
            odd_sample  <= 1'b0;
            lost_seen   <= 4'd0;
            drain       <= 4'd0;
        end else begin
            enable_last <= tone_enable;
            if (sample_strobe)
                take_rest <= take_first && tone_enable;

            if (start) begin
                running    <= 1'b1;
                counting   <= 1'b1;
                done       <= 1'b0;
                length     <= length_clamped;
                remaining  <= 21'd1 << length_clamped;
                phase      <= 32'd0;
                odd_sample <= 1'b1;
                lost_seen  <= 4'd0;
                drain      <= 4'd0;
            end else if (!tone_enable) begin
                running  <= 1'b0;
                counting <= 1'b0;
                done     <= 1'b0;
            end else if (running) begin
                if (sample_strobe && counting) begin
                    remaining  <= remaining - 21'd1;
                    counting   <= remaining != 21'd1;
                    phase      <= phase + tone_step;
                    odd_sample <= !odd_sample;
                    lost_seen  <= lost_seen | x_lost;
                end
                // the last products are summed within twelve cycles
                if (!counting) begin
                    if (drain != 4'd15)
                        drain <= drain + 4'd1;
                    else begin
                        running <= 1'b0;
                        done    <= 1'b1;
                    end
                end
            end
        end
    end

    // antenna a sits at x[24a +: 24], I in the upper half
    reg [23:0] lane_x;
    always @(*) begin
        case (lane)
            2'd0:    lane_x = x[23:0];
            2'd1:    lane_x = x[47:24];
            2'd2:    lane_x = x[71:48];
            default: lane_x = x[95:72];
        endcase
    end
    reg [11:0] sum_x_i;
    reg [11:0] sum_x_q;
    reg [1:0]  sum_lane;
    reg        sum_take;

    always @(posedge clk) begin
        sum_x_i  <= lane_x[23:12];
        sum_x_q  <= lane_x[11:0];
        sum_lane <= lane;
        sum_take <= sample_take;
    end

    // a copy of !running with a fanout of its own selects the RAM address
    reg host_owns;
    always @(posedge clk)
        host_owns <= rst || !(running || start);

    // Plain sums of I and Q per chain in distributed RAM. An entry is read,
    // added to and written back in one cycle, and a valid bit per entry
    // stands for the clear at the start of a run. The host reads through the
    // same port once the run is over.
    reg  [63:0] sum_ram [0:3];
    reg  [3:0]  sum_valid;
    wire [1:0]  sum_address = host_owns ? rd_addr[3:2] : sum_lane;
    wire [63:0] sum_word    = sum_ram[sum_address];

    // read, then add and write back a cycle later; a chain's entry comes
    // round again only every four cycles
    reg [63:0] sum_read;
    reg        sum_read_valid;
    reg [11:0] add_x_i;
    reg [11:0] add_x_q;
    reg [1:0]  add_lane;
    reg        add_take;

    always @(posedge clk) begin
        sum_read       <= sum_word;
        sum_read_valid <= sum_valid[sum_lane];
        add_x_i        <= sum_x_i;
        add_x_q        <= sum_x_q;
        add_lane       <= sum_lane;
        add_take       <= sum_take;
    end

    wire [31:0] sum_i_old = sum_read_valid ? sum_read[63:32] : 32'd0;
    wire [31:0] sum_q_old = sum_read_valid ? sum_read[31:0]  : 32'd0;

    always @(posedge clk) begin
        if (add_take)
            sum_ram[add_lane] <= {sum_i_old + {{20{add_x_i[11]}}, add_x_i},
                                  sum_q_old + {{20{add_x_q[11]}}, add_x_q}};
    end

    always @(posedge clk) begin
        if (rst || start)
            sum_valid <= 4'd0;
        else if (add_take)
            sum_valid[add_lane] <= 1'b1;
    end

    // reference of the sample, read in lane 1 and ready in lane 3
    reg  [1:0]  quadrant;
    reg  [1:0]  quadrant_table;
    wire [31:0] table_word;
    reg  [31:0] table_word_q;
    reg  [15:0] ref_cos;
    reg  [15:0] ref_sin;

    front_tone_rom table_rom (.clk(clk), .addr(phase[29:21]), .data(table_word));

    wire [15:0] table_cos = table_word_q[31:16];
    wire [15:0] table_sin = table_word_q[15:0];

    always @(posedge clk) begin
        quadrant       <= phase[31:30];
        quadrant_table <= quadrant;
        table_word_q   <= table_word;
        case (quadrant_table)
            2'd0:    begin ref_cos <= table_cos;  ref_sin <= table_sin;  end
            2'd1:    begin ref_cos <= -table_sin; ref_sin <= table_cos;  end
            2'd2:    begin ref_cos <= -table_cos; ref_sin <= -table_sin; end
            default: begin ref_cos <= table_sin;  ref_sin <= -table_cos; end
        endcase
    end

    // The products of a sample are formed during the next sample period, so
    // its reference, chain pair and take flag are held from lane 3 on.
    reg [31:0] hold_ref;
    reg [47:0] hold_pair;
    reg        hold_take;
    reg        hold_odd;

    always @(posedge clk) begin
        if (rst) begin
            hold_ref  <= 32'd0;
            hold_pair <= 48'd0;
            hold_take <= 1'b0;
            hold_odd  <= 1'b0;
        end else if (lane == 2'd3) begin
            hold_ref  <= {ref_cos, ref_sin};
            hold_pair <= odd_sample ? x[95:48] : x[47:0];
            hold_take <= take_rest;
            hold_odd  <= odd_sample;
        end
    end

    wire [15:0] hold_cos = hold_ref[31:16];
    wire [15:0] hold_sin = hold_ref[15:0];

    // operands: I·cos, Q·sin then Q·cos, I·sin, for the first then the second chain
    wire [23:0] chain_word = lane[1] ? hold_pair[47:24] : hold_pair[23:0];
    wire [11:0] chain_i    = chain_word[23:12];
    wire [11:0] chain_q    = chain_word[11:0];

    // the operands are registered inside the multipliers
    wire signed [11:0] operand_x_a = lane[0] ? chain_q : chain_i;
    wire signed [11:0] operand_x_b = lane[0] ? chain_i : chain_q;
    reg [1:0]         operand_lane;
    reg               operand_take;
    reg               operand_odd;

    always @(posedge clk) begin
        operand_lane <= lane;
        operand_take <= hold_take;
        operand_odd  <= hold_odd;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // a 12-bit sample times a 16-bit table value fits the low 28 bits
    wire signed [35:0] product_cos_full, product_sin_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [27:0] product_cos = product_cos_full[27:0];
    wire signed [27:0] product_sin = product_sin_full[27:0];
    wire signed [17:0] multiplicand_a = {{6{operand_x_a[11]}}, operand_x_a};
    wire signed [17:0] multiplicand_b = {{6{operand_x_b[11]}}, operand_x_b};
    wire signed [17:0] cos_operand    = {{2{hold_cos[15]}}, hold_cos};
    wire signed [17:0] sin_operand    = {{2{hold_sin[15]}}, hold_sin};

    mult_registered cos_product (.clk(clk), .a(multiplicand_a), .b(cos_operand), .p(product_cos_full));
    mult_registered sin_product (.clk(clk), .a(multiplicand_b), .b(sin_operand), .p(product_sin_full));
    reg [1:0]         product_lane;
    reg               product_take;
    reg               product_odd;

    always @(posedge clk) begin
        product_lane <= operand_lane;
        product_take <= operand_take;
        product_odd  <= operand_odd;
    end

    // correlation sums
    /* verilator lint_off UNUSEDSIGNAL */
    // seven fraction bits are dropped before the sum
    wire signed [28:0] real_part = product_cos + product_sin;
    wire signed [28:0] imag_part = product_cos - product_sin;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [39:0] real_term = {{18{real_part[28]}}, real_part[28:7]};
    wire signed [39:0] imag_term = {{18{imag_part[28]}}, imag_part[28:7]};
    // entry {chain, imaginary}, chain {odd sample, second of the pair}
    wire [2:0]  corr_label   = {product_odd, product_lane};
    wire [2:0]  corr_address = host_owns ? {rd_addr[3:2], rd_addr[0]} : corr_label;

    reg  [39:0] corr_ram [0:7];
    reg  [7:0]  corr_valid;
    wire [39:0] corr_word = corr_ram[corr_address];
    wire [39:0] corr_term = product_lane[0] ? imag_term : real_term;

    reg [39:0] corr_read;
    reg        corr_read_valid;
    reg [39:0] add_term;
    reg [2:0]  add_label;
    reg        add_product;

    always @(posedge clk) begin
        corr_read       <= corr_word;
        corr_read_valid <= corr_valid[corr_label];
        add_term        <= corr_term;
        add_label       <= corr_label;
        add_product     <= product_take;
    end

    always @(posedge clk) begin
        if (add_product)
            corr_ram[add_label] <= (corr_read_valid ? corr_read : 40'd0) + add_term;
    end

    always @(posedge clk) begin
        if (rst || start)
            corr_valid <= 8'd0;
        else if (add_product)
            corr_valid[add_label] <= 1'b1;
    end

    // read port, valid once the run is over
    always @(posedge clk) begin
        if (rst) begin
            rd_data <= 32'd0;
        end else begin
            case (rd_addr[4:2])
                3'd0, 3'd1, 3'd2, 3'd3: begin
                    case (rd_addr[1:0])
                        2'd0:    rd_data <= sum_valid[sum_address] ? sum_word[63:32] : 32'd0;
                        2'd1:    rd_data <= sum_valid[sum_address] ? sum_word[31:0] : 32'd0;
                        default: rd_data <= corr_valid[corr_address] ? corr_word[39:8] : 32'd0;
                    endcase
                end
                3'd4:    rd_data <= rd_addr[1:0] == 2'd0
                                    ? {done, running, 10'd0, lost_seen, 11'd0, length} : 32'd0;
                default: rd_data <= 32'd0;
            endcase
        end
    end
endmodule
