// Comb de-spread, 256-point inverse transform and window cutting for one half.
// The FFT output is delayed by 256 cycles so that the allocator's plan, and
// with it the root of the first comb, arrives before its bins do. Each comb's
// conj(z_q) coefficients are built by the q n(n+1)/2 recursion into one of two
// banks while the other bank serves the de-spread. The windows of both shifts
// are cut from the natural-order taps and written to the dual-clock buffer.
module comb_unit (
    input             dsp_clk,
    input             dsp_rst,

    // FFT output, bins bit-reversed, four antennas interleaved
    input             in_valid,
    input             in_first,
    input      [15:0] in_re,
    input      [15:0] in_im,

    // one plan record per comb from window_alloc, comb order 0, 2, 1, 3
    input             plan_valid,
    input      [7:0]  plan_root,
    input      [1:0]  plan_accept,
    input      [4:0]  plan_index0,
    input      [4:0]  plan_index1,
    input      [7:0]  plan_start0,
    input      [7:0]  plan_start1,
    input      [1:0]  plan_epoch,

    output reg        written_valid,
    output reg [1:0]  written_count,
    output reg [1:0]  written_epoch,
    output reg        coef_late,

    input             track_clk,
    input             track_rst,
    input      [11:0] wb_rd_addr,
    output     [31:0] wb_rd_data
);
    // input delay
    wire [32:0] delayed;
    comb_delay #(.WIDTH(33), .DEPTH(256), .STYLE("block")) input_delay (
        .clk (dsp_clk),
        .din ({in_valid && in_first, in_re, in_im}),
        .dout(delayed)
    );
    wire               d_first = delayed[32];
    wire signed [15:0] d_re    = delayed[31:16];
    wire signed [15:0] d_im    = delayed[15:0];

    // plan records, registered where they enter this half
    // The allocator sits in the centre of the die, so the plan is taken into
    // registers with no logic in front of them. The other half's copy has the
    // same inputs, and keep stops synthesis from merging the two, which would
    // leave one copy in one half feeding the other half across the die.
    reg         plan_arrived;
    reg  [37:0] plan_record;

    (* keep *)
    always @(posedge dsp_clk) begin
        plan_arrived <= plan_valid;
        plan_record  <= {plan_root, plan_accept, plan_index0, plan_index1,
                         plan_start0, plan_start1, plan_epoch};
    end

    // the root is stored reduced mod 151
    wire [7:0]  root_arrived = plan_record[37:30];
    wire [7:0]  root_mod     = root_arrived >= 8'd151 ? root_arrived - 8'd151 : root_arrived;

    reg  [37:0] plan [0:7];
    reg  [3:0]  plan_wr;
    reg  [3:0]  plan_gen;
    reg  [3:0]  plan_cut;
    reg  [3:0]  despread_done;

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            plan_wr <= 4'd0;
        end else if (plan_arrived) begin
            plan[plan_wr[2:0]] <= {root_mod, plan_record[29:0]};
            plan_wr            <= plan_wr + 1'b1;
        end
    end

    // coefficient generation
    reg        gen_busy;
    reg [7:0]  gen_n;
    reg [7:0]  gen_p;
    reg [7:0]  gen_step;
    reg [7:0]  gen_q;
    reg        gen_bank;
    reg        coef_we;
    reg [8:0]  coef_wr_addr;
    wire [35:0] zc_word;

    wire [7:0] root_next = plan[plan_gen[2:0]][37:30];
    // the start condition is registered, so it never meets a start in flight
    wire [3:0] gen_lead  = plan_gen - despread_done;
    reg        gen_start;

    function [7:0] add_mod151(input [7:0] a, input [7:0] b);
        reg [8:0] s;
        begin
            s = a + b;
            add_mod151 = s >= 9'd151 ? s[7:0] - 8'd151 : s[7:0];
        end
    endfunction

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            gen_busy  <= 1'b0;
            gen_start <= 1'b0;
            plan_gen  <= 4'd0;
            coef_we   <= 1'b0;
        end else begin
            gen_start    <= !gen_busy && !gen_start && plan_gen != plan_wr && gen_lead <= 4'd1;
            coef_we      <= gen_busy;
            coef_wr_addr <= {gen_bank, gen_n};
            if (gen_start) begin
                gen_busy <= 1'b1;
                gen_bank <= plan_gen[0];
                gen_q    <= root_next;
                gen_step <= root_next;
                gen_p    <= 8'd0;
                gen_n    <= 8'd0;
            end else if (gen_busy) begin
                gen_p    <= add_mod151(gen_p, gen_step);
                gen_step <= add_mod151(gen_step, gen_q);
                gen_n    <= gen_n + 1'b1;
                if (gen_n == 8'd152) begin
                    gen_busy <= 1'b0;
                    plan_gen <= plan_gen + 1'b1;
                end
            end
        end
    end

    comb_zc_rom zc_table (.clk(dsp_clk), .address(gen_p), .data(zc_word));

    // de-spread addressing
    reg  [12:0] in_count;
    // bit 11 is not needed, the coefficient bank follows bit 10
    // verilator lint_off UNUSEDSIGNAL
    wire [12:0] in_position = d_first ? 13'd0 : in_count;
    // verilator lint_on UNUSEDSIGNAL
    // A symbol whose four plan records are not all in, as after a dsp reset
    // in the middle of the input delay, is neither transformed nor cut.
    reg         in_planned;
    wire [3:0]  plans_ready = plan_wr - despread_done;
    wire        in_active   = !in_position[12] && (d_first ? plans_ready >= 4'd4 : in_planned);
    // the combs arrive in order 0, 2, 1, 3, so odd places hold combs 2 and 3
    wire        odd_place   = in_position[10];
    wire [7:0]  bin_rev     = in_position[9:2];
    wire [7:0]  m           = {bin_rev[0], bin_rev[1], bin_rev[2], bin_rev[3],
                               bin_rev[4], bin_rev[5], bin_rev[6], bin_rev[7]};
    wire [7:0]  n           = m + (odd_place ? 8'd77 : 8'd76);

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            in_count   <= 13'h1fff;
            in_planned <= 1'b0;
        end else if (d_first) begin
            in_count   <= 13'd1;
            in_planned <= plans_ready >= 4'd4;
        end else if (in_count != 13'h1fff) begin
            in_count   <= in_count + 1'b1;
        end
    end

    reg               a_first, b_first, c_first;
    reg               a_used;
    reg signed [15:0] a_re, a_im;
    reg signed [17:0] b_re, b_im, c_re, c_im;
    reg [35:0]        coef_held;
    reg [8:0]         coef_rd_addr;
    reg [35:0]        coef_word;

    always @(posedge dsp_clk) begin
        coef_rd_addr <= {odd_place, n};
        a_first      <= d_first && in_active;
        a_used       <= in_active && n <= 8'd152;
        a_re         <= d_re;
        a_im         <= d_im;
        b_first      <= a_first;
        b_re         <= a_used ? {{2{a_re[15]}}, a_re} : 18'sd0;
        b_im         <= a_used ? {{2{a_im[15]}}, a_im} : 18'sd0;
        c_first      <= b_first;
        c_re         <= b_re;
        c_im         <= b_im;
        coef_held    <= coef_word;
    end

    // a comb's bank is free once the comb two places back is de-spread
    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            despread_done <= 4'd0;
            coef_late     <= 1'b0;
        end else begin
            if (in_active && in_position[9:0] == 10'd1023)
                despread_done <= despread_done + 1'b1;
            coef_late <= in_active && in_position[9:0] == 10'd0 && plan_gen == despread_done;
        end
    end

    // The generator and the de-spread always use different banks, so the
    // coefficient RAM needs no read-during-write bypass.
    (* ram_style = "block", no_rw_check *) reg [35:0] coefficients [0:511];

    always @(posedge dsp_clk) begin
        if (coef_we)
            coefficients[coef_wr_addr] <= zc_word;
        coef_word <= coefficients[coef_rd_addr];
    end

    // X conj(z) scaled by two
    wire signed [17:0] despread_re, despread_im;
    reg  [1:0]         despread_first;

    comb_cmul #(.SHIFT(15)) despread (
        .clk (dsp_clk),
        .a_re(c_re),
        .a_im(c_im),
        .w_re(coef_held[35:18]),
        .w_im(coef_held[17:0]),
        .y_re(despread_re),
        .y_im(despread_im)
    );

    always @(posedge dsp_clk)
        despread_first <= dsp_rst ? 2'd0 : {despread_first[0], c_first};

    // comb transform
    wire               taps_first;
    wire signed [15:0] taps_re, taps_im;

    ifft256 transform (
        .clk           (dsp_clk),
        .rst           (dsp_rst),
        .in_first_ahead(despread_first[1]),
        .in_re         (despread_re),
        .in_im         (despread_im),
        .out_first     (taps_first),
        .out_re        (taps_re),
        .out_im        (taps_im)
    );

    // window cutting
    reg  [12:0] out_count;
    // the comb place bits 11:10 are not needed for cutting
    // verilator lint_off UNUSEDSIGNAL
    wire [12:0] out_position = taps_first ? 13'd0 : out_count;
    // verilator lint_on UNUSEDSIGNAL
    wire        out_active   = !out_position[12];

    always @(posedge dsp_clk) begin
        if (dsp_rst)
            out_count <= 13'h1fff;
        else if (taps_first)
            out_count <= 13'd1;
        else if (out_count != 13'h1fff)
            out_count <= out_count + 1'b1;
    end

    // the record of the current comb, registered with its tap
    // the root field is read only by the coefficient generator
    // verilator lint_off UNUSEDSIGNAL
    reg  [37:0] cut;
    // verilator lint_on UNUSEDSIGNAL
    reg         tap_active;
    reg  [7:0]  tap;
    reg  [1:0]  antenna;
    reg         comb_end;
    reg  [31:0] tap_data;

    always @(posedge dsp_clk) begin
        cut        <= plan[plan_cut[2:0]];
        tap_active <= out_active && !dsp_rst;
        tap        <= out_position[9:2];
        antenna    <= out_position[1:0];
        comb_end   <= out_active && !dsp_rst && out_position[9:0] == 10'd1023;
        tap_data   <= {taps_re, taps_im};
    end

    wire [1:0]  accept   = cut[29:28];
    wire [4:0]  index0   = cut[27:23];
    wire [4:0]  index1   = cut[22:18];
    wire [7:0]  offset0  = tap - cut[17:10];
    wire [7:0]  offset1  = tap + 8'd128 - cut[9:2];
    wire        hit0     = tap_active && accept[0] && offset0 < 8'd32;
    wire        hit1     = tap_active && accept[1] && offset1 < 8'd32;
    wire [10:0] address0 = {index0[4:1], antenna, offset0[4:0]};
    wire [10:0] address1 = {index1[4:1], antenna, offset1[4:0]};

    // The two shifts of a comb get consecutive buffer indices, so their
    // words always land in different banks and can be written together.
    reg         even_we, odd_we;
    reg  [10:0] even_addr, odd_addr;
    reg  [31:0] tap_word;

    always @(posedge dsp_clk) begin
        even_we   <= (hit0 && !index0[0]) || (hit1 && !index1[0]);
        odd_we    <= (hit0 &&  index0[0]) || (hit1 &&  index1[0]);
        even_addr <= (hit0 && !index0[0]) ? address0 : address1;
        odd_addr  <= (hit0 &&  index0[0]) ? address0 : address1;
        tap_word  <= tap_data;
    end

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            plan_cut      <= 4'd0;
            written_valid <= 1'b0;
            written_count <= 2'd0;
            written_epoch <= 2'd0;
        end else begin
            written_valid <= comb_end && accept != 2'b00;
            written_count <= {1'b0, accept[0]} + {1'b0, accept[1]};
            written_epoch <= cut[1:0];
            if (out_active && out_position[9:0] == 10'd1023)
                plan_cut <= plan_cut + 1'b1;
        end
    end

    // window buffer, even and odd buffer indices
    wire [31:0] even_data, odd_data;
    wire [10:0] read_address = {wb_rd_addr[11:8], wb_rd_addr[6:0]};
    reg         read_odd;

    ram_dual_clock #(.WIDTH(32), .ADDR_WIDTH(11)) buffer_even (
        .wr_clk (dsp_clk),
        .wr_en  (even_we),
        .wr_addr(even_addr),
        .wr_data(tap_word),
        .rd_clk (track_clk),
        .rd_en  (1'b1),
        .rd_addr(read_address),
        .rd_data(even_data)
    );

    ram_dual_clock #(.WIDTH(32), .ADDR_WIDTH(11)) buffer_odd (
        .wr_clk (dsp_clk),
        .wr_en  (odd_we),
        .wr_addr(odd_addr),
        .wr_data(tap_word),
        .rd_clk (track_clk),
        .rd_en  (1'b1),
        .rd_addr(read_address),
        .rd_data(odd_data)
    );

    always @(posedge track_clk)
        read_odd <= track_rst ? 1'b0 : wb_rd_addr[7];

    assign wb_rd_data = read_odd ? odd_data : even_data;
endmodule
