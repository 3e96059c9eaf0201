// four LVDS ports and the timeline against transceiver models with wandering clocks
`timescale 1ps/1ps

module tb_port_alignment;
    // short frame so that several frame pulses fit in a unit run
    localparam SLOT_SAMPLES    = 160;
    localparam SLOTS_PER_FRAME = 4;
    localparam FRAME           = SLOT_SAMPLES * SLOTS_PER_FRAME;
    localparam PERIOD          = 8138;

    reg [8*16-1:0] scenario;
    integer        errors = 0;

    // clocks and resets
    reg dsp_clk = 1'b0;
    always #(PERIOD/2) dsp_clk = ~dsp_clk;

    reg       dsp_rst   = 1'b1;
    reg       board_rst = 1'b1;
    reg [3:0] soft_port_rst = 4'b0000;

    reg  [3:0]  port_clk = 4'b0000;
    wire [3:0]  port_rst;
    wire [3:0]  clock_stopped;
    reg  [6:0]  rise [0:3];
    reg  [6:0]  fall [0:3];

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : port_reset
            reset_sync sync (.clk(port_clk[gp]), .rst_in(soft_port_rst[gp] | clock_stopped[gp]), .rst(port_rst[gp]));
        end
    endgenerate

    // transceiver models
    integer arrival    [0:3];   // samples of transceiver latency, shifts the frame pulse
    integer phase_ps   [0:3];
    integer period_ps  [0:3];
    integer skip       [0:3];   // cycles still to be swallowed at the FPGA input
    integer stopped    [0:3];
    integer pulse_move [0:3];   // samples by which the next frame pulse is misplaced
    integer phase_step [0:3];   // one-off delay of the next clock edge, in ps
    integer wander_on;
    integer wander_limit = 1500;

    reg signed [7:0] offset [0:3];
    wire [31:0] port_offset = {offset[3], offset[2], offset[1], offset[0]};

    function [13:0] transceiver_word(input integer port, input integer word_index, input integer move);
        integer sample, position, frame_number, word;
        reg     pulse;
        begin
            sample       = word_index / 4 - arrival[port];
            word         = word_index % 4;
            position     = ((sample % FRAME) + FRAME) % FRAME;
            frame_number = (sample - position) / FRAME;
            pulse        = word == 0 && position == ((move % FRAME) + FRAME) % FRAME;
            case (word)
                0: transceiver_word = {pulse, 1'b1, position[11:0]};
                1: transceiver_word = {2'b00, port[1:0], frame_number[9:0]};
                2: transceiver_word = {2'b00, ~position[11:0]};
                default: transceiver_word = {2'b00, position[5:0], port[1:0], 4'hA};
            endcase
        end
    endfunction

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : transceiver
            integer word_index;
            integer wander;
            integer wander_step;
            integer move;
            reg [13:0] word;
            initial begin
                word_index  = 0;
                wander      = 0;
                wander_step = 7 + 3 * gp;
                move        = 0;
                rise[gp]    = 7'd0;
                fall[gp]    = 7'd0;
                #(phase_ps[gp]);
                forever begin
                    // bounded phase wander, a triangle of 2 x wander_limit peak to peak
                    if (wander_on) begin
                        wander = wander + wander_step;
                        if (wander > wander_limit || wander < -wander_limit)
                            wander_step = -wander_step;
                    end
                    word_index = word_index + 1;
                    if (word_index % (4 * FRAME) == 0) begin
                        move = pulse_move[gp];
                        pulse_move[gp] = 0;
                    end
                    if (phase_step[gp] != 0) begin
                        #(phase_step[gp]);
                        phase_step[gp] = 0;
                    end
                    if (skip[gp] > 0 || stopped[gp]) begin
                        if (skip[gp] > 0)
                            skip[gp] = skip[gp] - 1;
                        #(period_ps[gp] + (wander_on ? wander_step : 0));
                    end else begin
                        port_clk[gp] = 1'b1;
                        word = transceiver_word(gp, word_index, move);
                        #100;
                        {rise[gp], fall[gp]} = {word[12], word[11:6], word[13], word[5:0]};
                        #(period_ps[gp] / 2 - 100);
                        port_clk[gp] = 1'b0;
                        #(period_ps[gp] - period_ps[gp] / 2 + (wander_on ? wander_step : 0));
                    end
                end
            end
        end
    endgenerate

    // design under test
    wire [3:0]  start_request;
    wire        tl_run;
    wire [1:0]  tl_phase;
    wire [13:0] tl_sample;
    wire [5:0]  tl_slot;
    wire [18:0] tl_frame_sample;
    wire [15:0] tl_sf_count;
    wire [3:0]  tl_gen;
    wire        tl_sf_valid, tl_bank, slot_start;

    wire [3:0]  sample_valid, lost, fault;
    wire [11:0] ant0_i [0:3];
    wire [11:0] ant0_q [0:3];
    wire [11:0] ant1_i [0:3];
    wire [11:0] ant1_q [0:3];
    wire [2:0]  fault_cause [0:3];

    timeline #(.SLOT_SAMPLES(SLOT_SAMPLES), .SLOTS_PER_FRAME(SLOTS_PER_FRAME)) tl (
        .clk(dsp_clk), .rst(dsp_rst), .board_rst(board_rst),
        .start_request(start_request), .port_offset(port_offset),
        .active_bank(1'b0), .sf_phase(2'd0), .sf_phase_load(1'b0),
        .tl_run(tl_run), .tl_phase(tl_phase), .tl_sample(tl_sample), .tl_slot(tl_slot),
        .tl_frame_sample(tl_frame_sample), .tl_sf_count(tl_sf_count), .tl_gen(tl_gen),
        .tl_sf_valid(tl_sf_valid), .tl_bank(tl_bank), .slot_start(slot_start)
    );

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : dut
            lvds_port #(.FRAME_SAMPLES(FRAME)) port (
                .port_clk(port_clk[gp]), .port_rst(port_rst[gp]), .rise(rise[gp]), .fall(fall[gp]),
                .dsp_clk(dsp_clk), .dsp_rst(dsp_rst), .port_offset(offset[gp]),
                .tl_run(tl_run), .tl_phase(tl_phase), .tl_frame_sample(tl_frame_sample),
                .start_request(start_request[gp]),
                .sample_valid(sample_valid[gp]), .ant0_i(ant0_i[gp]), .ant0_q(ant0_q[gp]),
                .ant1_i(ant1_i[gp]), .ant1_q(ant1_q[gp]), .lost(lost[gp]),
                .clock_stopped(clock_stopped[gp]), .fault(fault[gp]), .fault_cause(fault_cause[gp]),
                .ctrl_clk(dsp_clk), .ctrl_rst(board_rst), .trim_mode(1'b0), .trim_held(),
                .count_start(1'b0), .count_command(7'd0), .count_valid(), .count_result(),
                .pattern_hold()
            );
        end
    endgenerate

    // alignment checker: a sample at frame position f must be transceiver sample f - offset
    integer good       [0:3];
    integer losses     [0:3];
    integer rejoins    [0:3];
    integer last_cause [0:3];
    integer rejoin_position [0:3];
    reg [3:0] lost_last = 4'hF;
    integer p, expected, offset_value;

    always @(posedge dsp_clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (fault[p])
                last_cause[p] = fault_cause[p];
            if (sample_valid[p]) begin
                offset_value = offset[p];
                expected = (((tl_frame_sample - offset_value) % FRAME) + FRAME) % FRAME;
`ifdef PLANT_OFFSET
                if (p == 1) expected = (expected + 1) % FRAME;
`endif
                if (!lost[p]) begin
                    if (ant0_i[p] !== expected[11:0] || ant1_i[p] !== ~expected[11:0]
                        || ant0_q[p][11:10] !== p[1:0]) begin
                        if (errors < 10)
                            $display("  port %0d: frame sample %0d holds %0d, expected %0d",
                                     p, tl_frame_sample, ant0_i[p], expected);
                        errors = errors + 1;
                    end
                    good[p] = good[p] + 1;
                    if (lost_last[p]) begin
                        rejoins[p] = rejoins[p] + 1;
                        rejoin_position[p] = tl_frame_sample;
                    end
                end else begin
                    if ({ant0_i[p], ant0_q[p], ant1_i[p], ant1_q[p]} !== 48'd0) begin
                        $display("  port %0d: lost but not zero", p);
                        errors = errors + 1;
                    end
                    if (!lost_last[p])
                        losses[p] = losses[p] + 1;
                end
                lost_last[p] = lost[p];
            end
        end
    end

    // report which port started each timeline
    reg tl_run_last = 1'b0;
    always @(posedge dsp_clk) begin
        if (tl_run && !tl_run_last)
            $display("  timeline %0d started by ports %b", tl_gen, start_request);
        tl_run_last <= tl_run;
    end

    task clear_counts;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                good[i] = 0; losses[i] = 0; rejoins[i] = 0; last_cause[i] = 0;
                rejoin_position[i] = -1;
            end
        end
    endtask

    task wait_samples(input integer count);
        begin
            repeat (4 * count) @(posedge dsp_clk);
        end
    endtask

    task fail(input [8*64-1:0] reason);
        begin
            $display("  %0s", reason);
            errors = errors + 1;
        end
    endtask

    task expect_running(input [3:0] ports);
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                if (ports[i] && (lost[i] || good[i] == 0)) begin
                    $display("  port %0d not running (lost %0d, good %0d, cause %0d)",
                             i, lost[i], good[i], last_cause[i]);
                    errors = errors + 1;
                end
        end
    endtask

    task expect_quiet(input [3:0] ports);
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                if (ports[i] && losses[i] != 0) begin
                    $display("  port %0d lost %0d times, cause %0d", i, losses[i], last_cause[i]);
                    errors = errors + 1;
                end
        end
    endtask

    // one disturbance on one port, then the port must rejoin at its frame pulse
    task disturb_and_rejoin(input integer port, input integer cycles, input integer expected_cause,
                            input integer max_detect_cycles);
        integer waited;
        begin
            clear_counts;
            // disturb in mid-frame, away from the frame pulse
            wait (tl_frame_sample == FRAME / 3);
            skip[port] = cycles;
            waited = 0;
            while (!lost[port] && waited < max_detect_cycles + 40) begin
                @(posedge dsp_clk);
                waited = waited + 1;
            end
            repeat (2) @(posedge dsp_clk);
            $display("  port %0d: %0d cycles swallowed, lost after %0d dsp cycles, cause %0d",
                     port, cycles, waited, last_cause[port]);
            if (!lost[port])
                fail("disturbed port was not declared lost");
            else if (waited > max_detect_cycles) begin
                $display("  port %0d declared lost after %0d cycles", port, waited);
                errors = errors + 1;
            end
            else if (expected_cause != 0 && last_cause[port] != expected_cause) begin
                $display("  port %0d lost with cause %0d, expected %0d", port, last_cause[port], expected_cause);
                errors = errors + 1;
            end
            wait_samples(2 * FRAME);
            if (rejoins[port] != 1)
                fail("disturbed port did not rejoin exactly once");
            else if (rejoin_position[port] != ((offset[port] % FRAME) + FRAME) % FRAME) begin
                $display("  port %0d rejoined at frame sample %0d", port, rejoin_position[port]);
                errors = errors + 1;
            end
            expect_running(4'hF);
            expect_quiet(4'hF & ~(4'h1 << port));
        end
    endtask

    task reset_dsp(input integer cycles);
        begin
            @(posedge dsp_clk);
            #100 dsp_rst = 1'b1;
            repeat (cycles) @(posedge dsp_clk);
            #100 dsp_rst = 1'b0;
            lost_last = 4'hF;
        end
    endtask

    // a new offset for one port, written while dsp is in reset so that no
    // sample in flight is checked against it
    task reset_dsp_offset(input integer port, input integer shift);
        begin
            @(posedge dsp_clk);
            #100 dsp_rst = 1'b1;
            repeat (2) @(posedge dsp_clk);
            offset[port] = offset[port] + shift;
            repeat (6) @(posedge dsp_clk);
            #100 dsp_rst = 1'b0;
            lost_last = 4'hF;
        end
    endtask

    integer i, gen_before, lateness;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            $display("FAIL port_alignment: no scenario given");
            $fatal(1);
        end
        wander_on = 1;
        for (i = 0; i < 4; i = i + 1) begin
            period_ps[i]  = PERIOD;
            skip[i]       = 0;
            stopped[i]    = 0;
            pulse_move[i] = 0;
            phase_step[i] = 0;
        end
        // ports 0 and 3 arrive in the same sample, so the clock phases decide
        // which of them starts the timeline
        arrival[0] = 3;  arrival[1] = 7;  arrival[2] = 12; arrival[3] = 3;
        phase_ps[0] = 1100; phase_ps[1] = 4700; phase_ps[2] = 300; phase_ps[3] = 6900;
        // offsets follow the arrival, so every port is within the release latency
        offset[0] = -40; offset[1] = -36; offset[2] = -31; offset[3] = -40;
        clear_counts;

        repeat (5) @(posedge dsp_clk);
        #100;
        board_rst = 1'b0;
        dsp_rst   = 1'b0;

        // first alignment
        wait_samples(3 * FRAME);
        if (!tl_run)
            fail("timeline did not start");
        expect_running(4'hF);
        if (tl_gen != 1)
            fail("timeline generation is not 1 after the first start");
        $display("  fill at release: %0d %0d %0d %0d words", dut[0].port.fill_high - 1,
                 dut[1].port.fill_high - 1, dut[2].port.fill_high - 1, dut[3].port.fill_high - 1);

        if (scenario == "align") begin
            // dsp resets in mid-traffic, each with new port clock phases
            for (i = 0; i < 3; i = i + 1) begin
                gen_before = tl_gen;
                wait (tl_frame_sample == FRAME / 2 + 37 * i);
                // the second restart puts port 0 two cycles behind port 3
                phase_step[0] = i == 1 ? 17000 : 2900 * (i + 1);
                phase_step[1] = 5100 + 1300 * i;
                phase_step[2] = 700 * (i + 3);
                phase_step[3] = 7300 - 1900 * i;
                skip[i] = 1 + i;
                reset_dsp(5 + 20 * i);
                clear_counts;
                wait_samples(3 * FRAME);
                expect_running(4'hF);
                expect_quiet(4'hF);
                if (tl_gen != gen_before + 1)
                    fail("timeline generation did not count the restart");
            end
            // board reset clears the generation
            @(posedge dsp_clk);
            #100;
            board_rst = 1'b1;
            dsp_rst   = 1'b1;
            repeat (3) @(posedge dsp_clk);
            #100;
            board_rst = 1'b0;
            dsp_rst   = 1'b0;
            @(posedge dsp_clk);
            #100;
            if (tl_gen != 0)
                fail("board reset did not clear the timeline generation");
            wait_samples(3 * FRAME);
            expect_running(4'hF);
        end else if (scenario == "dropout1") begin
            disturb_and_rejoin(1, 1, 0, 12);
        end else if (scenario == "dropout3") begin
            disturb_and_rejoin(2, 3, 0, 12);
        end else if (scenario == "dropout40") begin
            disturb_and_rejoin(0, 40, 0, 12);
        end else if (scenario == "miss4") begin
            disturb_and_rejoin(3, 4, 1, 12);
        end else if (scenario == "frequency") begin
            // 0.1 % fast, the fill drifts by a word every 1,000 cycles
            clear_counts;
            period_ps[2] = PERIOD - 8;
            wait_samples(FRAME);
            if (losses[2] == 0)
                fail("frequency offset not caught");
            else if (last_cause[2] != 1)
                fail("frequency offset caught by the wrong check");
            expect_quiet(4'b1011);
            expect_running(4'b1011);
        end else if (scenario == "stopped") begin
            // port 3 stops, then dsp is reset while it is stopped
            stopped[3] = 1;
            wait_samples(10);
            if (!lost[3])
                fail("stopped port not lost");
            reset_dsp(30);
            clear_counts;
            wait_samples(3 * FRAME);
            if (!tl_run)
                fail("timeline did not restart with a stopped port");
            expect_running(4'b0111);
            expect_quiet(4'b0111);
            if (!lost[3] || good[3] != 0)
                fail("stopped port is not lost");
            // the clock returns and the port rejoins at its frame pulse
            stopped[3] = 0;
            wait_samples(2 * FRAME);
            expect_running(4'hF);
            if (rejoins[3] != 1 || rejoin_position[3] != ((offset[3] % FRAME) + FRAME) % FRAME)
                fail("returning port did not rejoin at its stored alignment");
        end else if (scenario == "pulse") begin
            // port 0 marks the wrong sample once
            clear_counts;
            pulse_move[0] = 5;
            wait_samples(FRAME + 40);
            if (losses[0] != 1 || last_cause[0] != 4)
                fail("misplaced frame pulse not caught by the position check");
            wait_samples(2 * FRAME);
            expect_running(4'hF);
            expect_quiet(4'b1110);
            if (rejoins[0] != 1 || rejoin_position[0] != ((offset[0] % FRAME) + FRAME) % FRAME)
                fail("port did not rejoin after the misplaced pulse");
        end else if (scenario == "port_reset") begin
            // a port reset alone, in mid-traffic
            clear_counts;
            wait (tl_frame_sample == FRAME / 4);
            @(posedge port_clk[1]);
            #100 soft_port_rst[1] = 1'b1;
            repeat (6) @(posedge port_clk[1]);
            #100 soft_port_rst[1] = 1'b0;
            wait_samples(8);
            if (!lost[1] || last_cause[1] != 5)
                fail("port reset not seen as a port fault");
            wait_samples(2 * FRAME);
            expect_running(4'hF);
            expect_quiet(4'b1101);
            if (rejoins[1] != 1 || rejoin_position[1] != ((offset[1] % FRAME) + FRAME) % FRAME)
                fail("reset port did not rejoin at its stored alignment");
        end else if (scenario == "late") begin
            // a port more than the release latency behind never joins
            if (!$value$plusargs("lateness=%d", lateness))
                lateness = 20;
            arrival[2] = arrival[2] + lateness;
            reset_dsp(8);
            clear_counts;
            wait_samples(3 * FRAME);
            expect_running(4'b1011);
            if (good[2] != 0 || last_cause[2] != 7)
                fail("late port was not kept out");
        end else if (scenario == "wander") begin
            // 7 ns peak-to-peak wander, near the one-period budget, must not
            // be taken for a fault
            wander_limit = 3500;
            clear_counts;
            wait_samples(6 * FRAME);
            expect_running(4'hF);
            expect_quiet(4'hF);
        end else if (scenario == "late_edge") begin
            // exactly the release latency behind still joins
            arrival[2] = arrival[2] + 16;
            reset_dsp(8);
            clear_counts;
            wait_samples(3 * FRAME);
            expect_running(4'hF);
            expect_quiet(4'hF);
        end else if (scenario == "early_edge") begin
            // Port 2 reaches the FIFO head the release latency before the
            // starting port after the offsets, while its pulse still comes
            // later in time, so it holds for twice the latency and joins.
            reset_dsp_offset(2, 16);
            clear_counts;
            wait_samples(3 * FRAME);
            expect_running(4'hF);
            expect_quiet(4'hF);
            if (rejoins[2] != 1 || rejoin_position[2] != ((offset[2] % FRAME) + FRAME) % FRAME)
                fail("early port did not join at its offset");
            $display("  fill at release: %0d %0d %0d %0d words", dut[0].port.fill_high - 1,
                     dut[1].port.fill_high - 1, dut[2].port.fill_high - 1, dut[3].port.fill_high - 1);
        end else if (scenario == "early") begin
            // further ahead than the hold timer allows
            reset_dsp_offset(2, 20);
            clear_counts;
            wait_samples(3 * FRAME);
            expect_running(4'b1011);
            expect_quiet(4'b1011);
            if (good[2] != 0 || last_cause[2] != 7)
                fail("early port was not kept out by the hold timer");
        end else begin
            fail("unknown scenario");
        end

        if (errors == 0)
            $display("PASS port_%0s", scenario);
        else
            $display("FAIL port_%0s: %0d errors", scenario, errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

    // cycle bound, twice the 40280 cycles of the longest scenario (align)
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 81000;
        repeat (cycle_bound) @(posedge dsp_clk);
        $display("FAIL port_%0s: more than %0d dsp_clk cycles simulated (cycle bound)", scenario, cycle_bound);
        $fatal(1);
    end
endmodule
