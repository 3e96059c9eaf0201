// chain correction and tone correlator against vectors from model/front.py
`timescale 1ns/1ps

module tb_chain_correction;
    reg clk = 1'b0;
    always #4.069 clk = ~clk;
    reg rst = 1'b1;

    reg  [13:0] tl_sample = 14'd0;
    reg         port_valid = 1'b0;
    reg  [95:0] x = 96'd0;
    reg  [1:0]  lost_ports = 2'b00;

    reg  [63:0] chain_gain = 64'd0;
    reg  [47:0] chain_offset_i = 48'd0;
    reg  [47:0] chain_offset_q = 48'd0;
    reg  [15:0] chain_int_delay = 16'd0;
    reg  [63:0] chain_mu = 64'd0;
    reg         tone_enable = 1'b0;
    reg  [31:0] tone_step = 32'd0;
    reg  [4:0]  tone_length_log2 = 5'd0;
    reg  [4:0]  tone_rd_addr = 5'd0;
    wire [31:0] tone_rd_data;
    wire        tone_done;

    wire        valid, first;
    wire [15:0] re, im;
    wire [35:0] tag;
    wire [3:0]  sample_lost;

    localparam [5:0]  SLOT     = 6'd17;
    localparam [15:0] SF_COUNT = 16'h1234;
    localparam [3:0]  GEN      = 4'd5;

    chain_correction dut (
        .clk(clk), .rst(rst),
        .tl_sample(tl_sample), .tl_slot(SLOT), .tl_sf_count(SF_COUNT), .tl_gen(GEN),
        .tl_sf_valid(1'b1), .tl_bank(1'b1),
        .port0_valid(port_valid),
        .port0_ant0_i(x[23:12]), .port0_ant0_q(x[11:0]), .port0_ant1_i(x[47:36]), .port0_ant1_q(x[35:24]),
        .port0_lost(lost_ports[0]),
        .port1_ant0_i(x[71:60]), .port1_ant0_q(x[59:48]), .port1_ant1_i(x[95:84]), .port1_ant1_q(x[83:72]),
        .port1_lost(lost_ports[1]),
        .chain_gain(chain_gain), .chain_offset_i(chain_offset_i), .chain_offset_q(chain_offset_q),
        .chain_int_delay(chain_int_delay), .chain_mu(chain_mu),
        .tone_enable(tone_enable), .tone_step(tone_step), .tone_length_log2(tone_length_log2),
        .tone_rd_addr(tone_rd_addr), .tone_rd_data(tone_rd_data), .tone_done(tone_done),
        .valid(valid), .first(first), .re(re), .im(im), .tag(tag), .sample_lost(sample_lost)
    );

    integer errors = 0;
    integer file, status, line_number;
    reg [8*256-1:0] line;
    reg [8*400-1:0] case_path;
    reg [8*16-1:0]  mode;

    // expected words by input index and antenna
    localparam MAX_SAMPLES = 2048;
    reg [15:0] expected_re    [0:4*MAX_SAMPLES-1];
    reg [15:0] expected_im    [0:4*MAX_SAMPLES-1];
    reg        expected_first [0:4*MAX_SAMPLES-1];
    reg [3:0]  expected_sym   [0:4*MAX_SAMPLES-1];
    reg        expected_here  [0:4*MAX_SAMPLES-1];
    reg        expected_seen  [0:4*MAX_SAMPLES-1];
    integer    expected_count, seen_count, warm_up = 0;

    // the copy applied at the slot boundary and outputs that must come from it
    reg [63:0] new_gain = 64'd0;
    reg [47:0] new_offset_i = 48'd0;
    reg [47:0] new_offset_q = 48'd0;
    reg [15:0] new_int_delay = 16'd0;
    reg [63:0] new_mu = 64'd0;
    reg [15:0] after_re   [0:4*MAX_SAMPLES-1];
    reg [15:0] after_im   [0:4*MAX_SAMPLES-1];
    reg        after_here [0:4*MAX_SAMPLES-1];
    reg        after_seen [0:4*MAX_SAMPLES-1];
    integer    after_count = 0, after_checked = 0;
    integer    reset_at = -1;
    integer    e_index, e_first, e_ant, e_re, e_im, e_sym;

    // inputs
    integer in_position [0:MAX_SAMPLES-1];
    reg [95:0] in_x [0:MAX_SAMPLES-1];
    integer in_lost [0:MAX_SAMPLES-1];
    integer in_count;

    integer tone_word [0:31];
    integer a, value, g, oi, oq, d, m, kind;
    integer v [0:8];

    task read_case;
        begin
            file = $fopen(case_path, "r");
            if (file == 0) begin
                $display("FAIL chain_correction: cannot open %0s", case_path);
                $fatal(1);
            end
            expected_count = 0;
            in_count = 0;
            line_number = 0;
            while (!$feof(file)) begin
                line = 0;
                status = $fgets(line, file);
                line_number = line_number + 1;
                if (status > 1) begin
                    kind = first_char(line, status);
                    if (kind == "C") begin
                        status = $sscanf(line, "C %d %d %d %d %d %d", a, g, oi, oq, d, m);
                        if (status != 6 || a < 0 || a > 3) bad_line;
                        chain_gain[16*a +: 16]      = g;
                        chain_offset_i[12*a +: 12]  = oi;
                        chain_offset_q[12*a +: 12]  = oq;
                        chain_int_delay[4*a +: 4]   = d;
                        chain_mu[16*a +: 16]        = m;
                    end else if (kind == "N") begin
                        status = $sscanf(line, "N %d %d %d %d %d %d", a, g, oi, oq, d, m);
                        if (status != 6 || a < 0 || a > 3) bad_line;
                        new_gain[16*a +: 16]     = g;
                        new_offset_i[12*a +: 12] = oi;
                        new_offset_q[12*a +: 12] = oq;
                        new_int_delay[4*a +: 4]  = d;
                        new_mu[16*a +: 16]       = m;
                    end else if (kind == "A") begin
                        status = $sscanf(line, "A %d %d %h %h", e_index, e_ant, e_re, e_im);
                        if (status != 4 || e_index < 0 || e_index >= MAX_SAMPLES || e_ant < 0 || e_ant > 3)
                            bad_line;
                        after_re[4*e_index + e_ant]   = e_re;
                        after_im[4*e_index + e_ant]   = e_im;
                        after_here[4*e_index + e_ant] = 1'b1;
                        after_count = after_count + 1;
                    end else if (kind == "I") begin
                        if (mode == "tone") begin
                            status = $sscanf(line, "I %h %h %h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
                            if (status != 8) bad_line;
                            in_position[in_count] = 0;
                            v[8] = 0;
                        end else begin
                            status = $sscanf(line, "I %d %h %h %h %h %h %h %h %h %d", in_position[in_count],
                                             v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8]);
                            if (status != 10) bad_line;
                        end
                        for (a = 0; a < 4; a = a + 1)
                            in_x[in_count][24*a +: 24] = {v[2*a][11:0], v[2*a+1][11:0]};
                        in_lost[in_count] = v[8];
                        in_count = in_count + 1;
                        if (in_count >= MAX_SAMPLES) bad_line;
                    end else if (kind == "E") begin
                        status = $sscanf(line, "E %d %d %d %h %h %d", e_index, e_first, e_ant, e_re, e_im, e_sym);
                        if (status != 6 || e_index < 0 || e_index >= MAX_SAMPLES || e_ant < 0 || e_ant > 3)
                            bad_line;
                        expected_re[4*e_index + e_ant]    = e_re;
                        expected_im[4*e_index + e_ant]    = e_im;
                        expected_first[4*e_index + e_ant] = e_first;
                        expected_sym[4*e_index + e_ant]   = e_sym;
                        expected_here[4*e_index + e_ant]  = 1'b1;
                        expected_count = expected_count + 1;
                    end else if (kind == "S") begin
                        status = $sscanf(line, "S %d", warm_up);
                        if (status != 1) bad_line;
                    end else if (kind == "T") begin
                        status = $sscanf(line, "T %d %d", v[0], v[1]);
                        if (status != 2) bad_line;
                        tone_step = v[0];
                        tone_length_log2 = v[1];
                    end else if (kind == "W") begin
                        status = $sscanf(line, "W %d %h", v[0], v[1]);
                        if (status != 2) bad_line;
                        tone_word[v[0]] = v[1];
                    end else if (kind != "#") begin
                        bad_line;
                    end
                end
            end
            $fclose(file);
        end
    endtask

    task bad_line;
        begin
            $display("FAIL chain_correction: unparsed line %0d of %0s", line_number, case_path);
            $fatal(1);
        end
    endtask

    // first character of a line read by $fgets (left-aligned in the top bytes)
    function integer first_char(input [8*256-1:0] text, input integer length);
        begin
            first_char = text[8*length-1 -: 8];
        end
    endfunction

    // Output words are matched to their input by the fixed latency: the
    // word of antenna a for input n leaves LATENCY + a cycles after input
    // n + 2 was presented.
    localparam LATENCY = 21;
    integer cycle = 0;
    integer presented [0:63];
    integer n_presented = -1;
    integer a_out, index_out, slot_out, a_after, slot_after;

    // inputs near a reset lose their outputs, which are not checked, and so
    // does the rest of a window whose first sample came before the reset
    function integer window_start_index(input integer index);
        integer position;
        begin
            position = in_position[index];
            if (position >= 14336)
                window_start_index = index - (position - 14336);
            else if (position >= 13240)
                window_start_index = index - (position - 13240);
            else if (position >= 12144)
                window_start_index = index - (position - 12144);
            else
                window_start_index = index - (position - 11048);
        end
    endfunction

    function skipped_index(input integer index);
        skipped_index = index < warm_up
                        || (reset_at >= 0 && index >= reset_at - 8
                            && window_start_index(index) < reset_at + 18);
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;
        presented[cycle % 64] = port_valid ? n_presented : -1;
        // outputs of the new copy are checked whether or not they are in a window
        for (a_after = 0; a_after < 4; a_after = a_after + 1)
            if (presented[(cycle - LATENCY - a_after + 64) % 64] >= 2) begin
                slot_after = 4 * (presented[(cycle - LATENCY - a_after + 64) % 64] - 2) + a_after;
                if (after_here[slot_after]) begin
                    after_seen[slot_after] = 1'b1;
                    after_checked = after_checked + 1;
                    if (re !== after_re[slot_after] || im !== after_im[slot_after]) begin
                        if (errors < 10)
                            $display("  input %0d antenna %0d after the apply: %h %h, expected %h %h",
                                     slot_after / 4, a_after, re, im, after_re[slot_after], after_im[slot_after]);
                        errors = errors + 1;
                    end
                end
            end
        if (valid) begin
            index_out = -1;
            for (a_out = 0; a_out < 4; a_out = a_out + 1)
                if (presented[(cycle - LATENCY - a_out + 64) % 64] >= 0 && index_out < 0) begin
                    index_out = presented[(cycle - LATENCY - a_out + 64) % 64] - 2;
                    slot_out  = 4 * index_out + a_out;
                end
            if (index_out < 0) begin
                if (errors < 10) $display("  output word at cycle %0d matches no input", cycle);
                errors = errors + 1;
            end else if (!skipped_index(index_out)) begin
                if (!expected_here[slot_out]) begin
                    if (errors < 10) $display("  unexpected word for input %0d antenna %0d", index_out, slot_out % 4);
                    errors = errors + 1;
                end else begin
                    expected_seen[slot_out] = 1'b1;
                    seen_count = seen_count + 1;
                    if (first !== expected_first[slot_out] || re !== expected_re[slot_out]
                        || im !== expected_im[slot_out]) begin
                        if (errors < 10)
                            $display("  input %0d antenna %0d: first %0d %h %h, expected %0d %h %h", index_out,
                                     slot_out % 4, first, re, im, expected_first[slot_out],
                                     expected_re[slot_out], expected_im[slot_out]);
                        errors = errors + 1;
                    end
                    if (first && (tag[5:0] !== SLOT || tag[9:6] !== expected_sym[slot_out] || tag[10] !== 1'b1
                                  || tag[14:11] !== GEN || tag[30:15] !== SF_COUNT || tag[35] !== 1'b1)) begin
                        $display("  tag %h wrong at input %0d", tag, index_out);
                        errors = errors + 1;
                    end
                end
            end
        end
    end

    // cycle bound, twice the 5250 cycles of the longest case (wrap)
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 10500;
        repeat (cycle_bound) @(posedge clk);
        $display("FAIL correction_%0s: more than %0d cycles simulated (cycle bound)", mode, cycle_bound);
        $fatal(1);
    end

    integer n, phase_count, address;

    initial begin
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("mode=%s", mode)) begin
            $display("FAIL chain_correction: +case and +mode are needed");
            $fatal(1);
        end
        seen_count = 0;
        for (n = 0; n < 4 * MAX_SAMPLES; n = n + 1) begin
            expected_here[n] = 1'b0;
            expected_seen[n] = 1'b0;
            after_here[n]    = 1'b0;
            after_seen[n]    = 1'b0;
        end
        for (n = 0; n < 64; n = n + 1)
            presented[n] = -1;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        read_case;
        if (in_count == 0 || (mode != "tone" && expected_count == 0) || (mode == "apply" && after_count == 0)) begin
            $display("FAIL chain_correction: empty case %0s", case_path);
            $fatal(1);
        end

        repeat (8) @(posedge clk);
        #1 rst = 1'b0;
        // the first access may come in the first cycle after reset
        if (mode == "tone") begin
            #1 tone_enable = 1'b1;
            @(posedge clk);
        end

        for (n = 0; n < in_count; n = n + 1) begin
            // a dsp reset in mid-traffic, the next sample in the first cycle after it
            if (n == reset_at) begin
                #1 rst = 1'b1;
                repeat (5) @(posedge clk);
                #1 rst = 1'b0;
                @(posedge clk);
            end
            // the timeline steps to the sample in the cycle that brings it
            #1 tl_sample = in_position[n] == 14'd0 ? 14'd15359 : in_position[n] - 14'd1;
            @(posedge clk);
            #1;
            n_presented = n;
            port_valid = 1'b1;
            tl_sample  = in_position[n];
            x          = in_x[n];
            lost_ports = in_lost[n];
            @(posedge clk);
            #1 port_valid = 1'b0;
            // dsp takes a new copy at the end of the capture cycle of slot sample 0
            if (mode == "apply" && in_position[n] == 0) begin
                chain_gain      = new_gain;
                chain_offset_i  = new_offset_i;
                chain_offset_q  = new_offset_q;
                chain_int_delay = new_int_delay;
                chain_mu        = new_mu;
            end
            repeat (2) @(posedge clk);
        end
        repeat (40) @(posedge clk);

        if (mode == "tone") begin
            if (!tone_done) begin
                $display("  tone_done not set");
                errors = errors + 1;
            end
            for (address = 0; address < 32; address = address + 1) begin
                #1 tone_rd_addr = address;
                @(posedge clk);
                #1;
                if (tone_rd_data !== tone_word[address]) begin
                    $display("  tone word %0d: %h, expected %h", address, tone_rd_data, tone_word[address]);
                    errors = errors + 1;
                end
            end
            #1 tone_enable = 1'b0;
            repeat (2) @(posedge clk);
            if (tone_done) begin
                $display("  tone_done not cleared");
                errors = errors + 1;
            end
        end else begin
            // every expected word outside the skipped inputs must have been seen
            for (n = 0; n < 4 * MAX_SAMPLES; n = n + 1)
                if (expected_here[n] && !expected_seen[n] && !skipped_index(n / 4)) begin
                    if (errors < 10) $display("  no output for input %0d antenna %0d", n / 4, n % 4);
                    errors = errors + 1;
                end
            if (seen_count == 0) begin
                $display("  no output checked");
                errors = errors + 1;
            end
            for (n = 0; n < 4 * MAX_SAMPLES; n = n + 1)
                if (after_here[n] && !after_seen[n]) begin
                    if (errors < 10) $display("  no output after the apply for input %0d antenna %0d", n / 4, n % 4);
                    errors = errors + 1;
                end
            if (mode == "apply")
                $display("  %0d window words and %0d words after the apply checked", seen_count, after_checked);
        end

        if (errors == 0)
            $display("PASS correction_%0s", mode);
        else begin
            $display("FAIL correction_%0s: %0d errors", mode, errors);
            $fatal(1);
        end
        $finish;
    end
endmodule
