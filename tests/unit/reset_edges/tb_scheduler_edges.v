`timescale 1ns / 1ps
// scheduler: a descriptor around the end of a track reset
module tb_scheduler_edges;

    reg clk = 1'b0;
    always #5.425 clk = ~clk;

    localparam UES          = 8;
    localparam RESET_CYCLES = 6;
    localparam UE           = 7'd3;
    localparam WINDOW_START = 8'd20;
    localparam TL_GEN       = 4'd1;

    reg         rst = 1'b1;
    reg  [3:0]  gen = 4'd0;
    reg         desc_valid = 1'b0;
    reg  [63:0] desc = 64'd0;
    wire        desc_ready;

    wire        wb_rd_en;
    wire [11:0] wb_rd_addr;
    reg  [31:0] wb_rd_data_left = 32'd0, wb_rd_data_right = 32'd0;
    wire        wb_retire;
    wire        hist_cmd_valid, hist_wdata_valid, hist_rdata_ready;
    wire [23:0] hist_cmd;
    wire [31:0] hist_wdata;
    wire        report_valid, report_last;
    wire [31:0] report_word;
    wire        al0_cmd_valid, al0_cmd_ready, al0_in_valid, al0_in_ready, al0_sum_done;
    wire        al1_cmd_valid, al1_cmd_ready, al1_in_valid, al1_in_ready, al1_sum_done;
    wire [44:0] al0_cmd, al1_cmd;
    wire [31:0] al0_in_data, al1_in_data;
    wire        est_start, est_aligner, est_capture_half, est_read_half;
    wire [15:0] est_applied_delay, est_applied_doppler;
    wire [23:0] est_delay, est_doppler;
    wire        est_delay_acquired, est_doppler_acquired;
    wire [1:0]  est_others;
    wire [33:0] est_spread;
    wire [7:0]  retired_count_bank0, retired_count_bank1;
    wire [31:0] track_status;
    wire        apply_ok, history_late;

    // estimator stand-in: the context delay plus one tap, 20 cycles after start
    reg          est_done = 1'b0;
    reg  [23:0]  est_context_delay = 24'd0;
    reg  [4:0]   est_wait = 5'd0;
    reg          est_busy = 1'b0;
    localparam [127:0] STUB_PHASE = 128'h1111_2222_3333_4444_5555_6666_7777_8888;

    always @(posedge clk) begin
        est_done <= 1'b0;
        if (rst) begin
            est_busy <= 1'b0;
        end else if (est_start) begin
            est_busy          <= 1'b1;
            est_wait          <= 5'd0;
            est_context_delay <= est_delay;
        end else if (est_busy) begin
            est_wait <= est_wait + 5'd1;
            if (est_wait == 5'd19) begin
                est_busy <= 1'b0;
                est_done <= 1'b1;
            end
        end
    end

    // window buffer stand-in, one cycle of read latency
    function [31:0] window_word;
        input [4:0] buffer;
        input [7:0] index;
        window_word = {3'b101, buffer, index, buffer ^ 5'h15, 3'b011, ~index};
    endfunction

    always @(posedge clk)
        if (wb_rd_en) begin
            wb_rd_data_left  <= window_word(wb_rd_addr[11:7], {1'b0, wb_rd_addr[6:0]});
            wb_rd_data_right <= window_word(wb_rd_addr[11:7], {1'b1, wb_rd_addr[6:0]});
        end

    scheduler #(.UES(UES)) dut (
        .clk(clk), .rst(rst), .gen(gen),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .wb_rd_en(wb_rd_en), .wb_rd_addr(wb_rd_addr),
        .wb_rd_data_left(wb_rd_data_left), .wb_rd_data_right(wb_rd_data_right), .wb_retire(wb_retire),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(1'b1), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(1'b1), .hist_wdata(hist_wdata),
        .hist_rdata_valid(1'b0), .hist_rdata_ready(hist_rdata_ready),
        .hist_rdata(32'd0), .hist_rdata_header(1'b0), .hist_link_reset(1'b0),
        .report_valid(report_valid), .report_ready(1'b1),
        .report_word(report_word), .report_last(report_last), .report_link_reset(1'b0),
        .al0_cmd_valid(al0_cmd_valid), .al0_cmd_ready(al0_cmd_ready), .al0_cmd(al0_cmd),
        .al0_in_valid(al0_in_valid), .al0_in_ready(al0_in_ready), .al0_in_data(al0_in_data),
        .al0_sum_done(al0_sum_done),
        .al1_cmd_valid(al1_cmd_valid), .al1_cmd_ready(al1_cmd_ready), .al1_cmd(al1_cmd),
        .al1_in_valid(al1_in_valid), .al1_in_ready(al1_in_ready), .al1_in_data(al1_in_data),
        .al1_sum_done(al1_sum_done),
        .est_start(est_start), .est_aligner(est_aligner), .est_capture_half(est_capture_half),
        .est_read_half(est_read_half), .est_applied_delay(est_applied_delay),
        .est_applied_doppler(est_applied_doppler), .est_delay(est_delay), .est_doppler(est_doppler),
        .est_delay_acquired(est_delay_acquired), .est_doppler_acquired(est_doppler_acquired),
        .est_others(est_others), .est_spread(est_spread), .est_done(est_done),
        .est_delay_out(est_context_delay + 24'h010000), .est_doppler_out(24'd0),
        .est_delay_acquired_out(1'b1), .est_doppler_acquired_out(1'b0),
        .est_moved(1'b0), .est_peak_power(16'h0abc), .est_phase(STUB_PHASE),
        .track_max_age(8'd64), .retired_count_bank0(retired_count_bank0),
        .retired_count_bank1(retired_count_bank1), .track_status(track_status),
        .apply_ok(apply_ok), .history_late(history_late)
    );

    // The aligner RTL is tested alone in tb_aligner_edges. Here both
    // aligners are stand-ins, because the RTL pair made this run ten times
    // slower.
    aligner_standin aligner0 (
        .clk(clk), .rst(rst), .cmd_valid(al0_cmd_valid), .cmd_ready(al0_cmd_ready), .cmd(al0_cmd),
        .in_valid(al0_in_valid), .in_ready(al0_in_ready), .sum_done(al0_sum_done)
    );

    aligner_standin aligner1 (
        .clk(clk), .rst(rst), .cmd_valid(al1_cmd_valid), .cmd_ready(al1_cmd_ready), .cmd(al1_cmd),
        .in_valid(al1_in_valid), .in_ready(al1_in_ready), .sum_done(al1_sum_done)
    );

    // descriptor, packed from bit 63 down in the order of the format table
    function [63:0] descriptor;
        input [6:0]  ue;
        input [5:0]  slot;
        input [7:0]  window_start;
        input [4:0]  buffer;
        input [15:0] sf_count;
        descriptor = {ue, slot, 2'd0, 2'd0, 1'b0, 1'b0, window_start, buffer, 8'd0, 1'b0,
                      TL_GEN, sf_count, 3'd0};
    endfunction

    // ------------------------------------------------------------------
    // edge monitor: edge 0 is the first to sample rst low again
    // ------------------------------------------------------------------

    integer start_errors = 0, refused_errors = 0, occasion_errors = 0;
    integer edge_index = -1000;
    reg     desc_fire = 1'b0;
    reg     watching = 1'b0;
    integer point = 0;
    integer offer_edge;

    // transfers after the release
    integer taken_edge;
    integer write_commands, other_commands, write_words, word_errors;
    integer al0_commands, al1_commands, al1_words, al1_word_errors;
    integer retires, record_words;
    reg [23:0] last_command;
    reg [44:0] last_pass;
    reg [31:0] record [0:15];
    reg [4:0]  test_buffer;

    task complain;
        inout integer counter;
        input [8*24-1:0] check;
        input [8*100-1:0] message;
        begin
            if (counter < 6)
                $display("- %0s, point %0d (offer at edge %0d): %0s", check, point, offer_edge, message);
            counter = counter + 1;
        end
    endtask

    always @(posedge clk) begin
        edge_index = edge_index + 1;
        desc_fire  = desc_valid && desc_ready;
        if (watching) begin
            if (^{desc_ready, hist_cmd_valid, hist_wdata_valid, report_valid, wb_retire,
                  al0_cmd_valid, al1_cmd_valid, al0_in_valid, al1_in_valid} === 1'bx)
                complain(refused_errors, "refused", "ready or valid output unknown");
            if (desc_fire && taken_edge == -1000)
                taken_edge = edge_index;
            if (!rst && edge_index >= 0) begin
                if (hist_cmd_valid) begin
                    if (hist_cmd[23])
                        other_commands = other_commands + 1;
                    else
                        write_commands = write_commands + 1;
                    last_command = hist_cmd;
                end
                if (hist_wdata_valid) begin
                    if (write_words > 255 || hist_wdata !== window_word(test_buffer, write_words[7:0]))
                        word_errors = word_errors + 1;
                    write_words = write_words + 1;
                end
                if (al0_cmd_valid && al0_cmd_ready)
                    al0_commands = al0_commands + 1;
                if (al1_cmd_valid && al1_cmd_ready) begin
                    al1_commands = al1_commands + 1;
                    last_pass = al1_cmd;
                end
                if (al1_in_valid && al1_in_ready) begin
                    if (al1_words > 255 || al1_in_data !== window_word(test_buffer, al1_words[7:0]))
                        al1_word_errors = al1_word_errors + 1;
                    al1_words = al1_words + 1;
                end
                if (wb_retire)
                    retires = retires + 1;
                if (report_valid) begin
                    if (record_words < 16)
                        record[record_words] = report_word;
                    if (report_last !== (record_words % 8 == 7))
                        word_errors = word_errors + 1;
                    record_words = record_words + 1;
                end
            end
        end
    end

    task after_edge;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    // ------------------------------------------------------------------
    // one point: an occasion, a reset of RESET_CYCLES edges and a descriptor
    // offered from edge offset on
    // ------------------------------------------------------------------

    integer slot_number = 0;
    integer first_taken = -1000;
    integer taken_min = 100000, taken_max = -100000;

    // descriptor time of a slot number, three slots apart
    function [15:0] sf_of;
        input integer number;
        sf_of = 16'd7 + number / 60;
    endfunction

    function [5:0] slot_of;
        input integer number;
        slot_of = number % 60;
    endfunction

    integer cycles, words;
    reg        lost;
    reg [31:0] expected [0:7];
    integer i;

    // one occasion of UE 3 that the reset then either finds done or cuts
    task earlier_occasion;
        input cut;
        begin
            desc = descriptor(UE, slot_of(slot_number), WINDOW_START, 5'd9, sf_of(slot_number));
            slot_number = slot_number + 3;
            desc_valid = 1'b1;
            cycles = 0;
            while (desc_valid && cycles < 3000) begin
                after_edge;
                if (desc_fire)
                    desc_valid = 1'b0;
                cycles = cycles + 1;
            end
            desc_valid = 1'b0;
            words = 0;
            cycles = 0;
            if (cut) begin
                while (words < 100 && cycles < 3000) begin
                    after_edge;
                    if (hist_wdata_valid)
                        words = words + 1;
                    cycles = cycles + 1;
                end
            end else begin
                while (!(apply_ok && track_status[0] == 1'b0) && cycles < 3000) begin
                    after_edge;
                    cycles = cycles + 1;
                end
                repeat (5) after_edge;
            end
            if (cycles >= 3000)
                complain(occasion_errors, "occasion", "the occasion before the reset did not get going");
        end
    endtask

    task run_point;
        input integer offset;
        input cut;
        input start_point;
        begin
            offer_edge = offset;
            earlier_occasion(cut);

            // reset, with the history generation stepping inside it
            taken_edge = -1000;
            write_commands = 0;
            other_commands = 0;
            write_words = 0;
            word_errors = 0;
            al0_commands = 0;
            al1_commands = 0;
            al1_words = 0;
            al1_word_errors = 0;
            retires = 0;
            record_words = 0;
            test_buffer = 5'd17 + point[4:0];
            cycles = -RESET_CYCLES;
            edge_index = cycles - 1;
            rst = 1'b1;
            watching = 1'b1;
            lost = 1'b0;
            while (cycles < 4000 && (cycles <= offset || cycles <= 0
                                     || (!lost && (record_words < 8 || cycles < taken_edge + 50)))) begin
                if (cycles == offset) begin
                    desc = descriptor(UE, slot_of(slot_number), WINDOW_START, test_buffer, sf_of(slot_number));
                    desc_valid = 1'b1;
                end
                if (cycles == -RESET_CYCLES + 2)
                    gen = gen + 4'd1;
                if (cycles == 0)
                    rst = 1'b0;
                after_edge;
                if (desc_fire) begin
                    desc_valid = 1'b0;
                    if (rst || edge_index < 0) begin
                        if (start_point)
                            complain(start_errors, "reset_start", "descriptor taken at the first edge with rst high");
                        else
                            complain(refused_errors, "refused", "descriptor taken with rst high");
                        lost = 1'b1;
                    end
                end
                cycles = cycles + 1;
            end
            desc_valid = 1'b0;
            watching = 1'b0;
            slot_number = slot_number + 3;

            // a descriptor lost inside the reset is reported above only
            if (taken_edge >= 0) begin
                if (taken_edge < taken_min) taken_min = taken_edge;
                if (taken_edge > taken_max) taken_max = taken_edge;
                if (offset <= 0 && first_taken == -1000)
                    first_taken = taken_edge;
                expected[0] = {1'b0, UE, 8'h03, 8'd1, 8'd0};
                expected[1] = {sf_of(slot_number - 3), 2'b00, slot_of(slot_number - 3), 8'd10};
                expected[2] = {WINDOW_START + 8'd9, 8'd0, 16'd0};
                expected[3] = {16'h0abc, 16'd0};
                expected[4] = STUB_PHASE[127:96];
                expected[5] = STUB_PHASE[95:64];
                expected[6] = STUB_PHASE[63:32];
                expected[7] = STUB_PHASE[31:0];
                if (record_words != 8)
                    complain(occasion_errors, "occasion", "not exactly one record after the reset");
                for (i = 0; i < 8; i = i + 1)
                    if (record_words == 8 && record[i] !== expected[i])
                        complain(occasion_errors, "occasion", "record word differs from a first occasion after a clear");
                if (write_commands != 1 || other_commands != 0
                        || last_command !== {1'b0, gen, 1'b1, UE, 3'd0, 4'd0, 4'd0})
                    complain(occasion_errors, "occasion", "history commands are not one WRITE of entry 0 in the new generation");
                if (write_words != 256 || word_errors != 0)
                    complain(occasion_errors, "occasion", "raw window write differs from the window buffer");
                if (al0_commands != 0 || al1_commands != 1
                        || last_pass !== {UE[6:1], 2'd0, 1'b1, 1'b1, 10'd0, 8'd0, 16'd0, 1'b0})
                    complain(occasion_errors, "occasion", "passes are not one load of the new occasion at shift 0");
                if (al1_words != 256 || al1_word_errors != 0)
                    complain(occasion_errors, "occasion", "aligner words differ from the window buffer");
                if (retires != 1)
                    complain(occasion_errors, "occasion", "not exactly one window-buffer retire");
            end else if (taken_edge == -1000) begin
                complain(occasion_errors, "occasion", "descriptor not taken within 4000 cycles");
            end

            // leave the scheduler idle for the next point
            cycles = 0;
            while (!(apply_ok && track_status[1:0] == 2'b00) && cycles < 3000) begin
                after_edge;
                cycles = cycles + 1;
            end
            point = point + 1;
        end
    endtask

    // simulated-cycle bound for the whole run, +cycle_bound=<n> to change it
    integer total_cycles = 0;
    integer cycle_bound;
    initial
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 400000;
    always @(posedge clk) begin
        total_cycles = total_cycles + 1;
        if (total_cycles > cycle_bound) begin
            $display("FAIL reset_edges_scheduler_bound: more than %0d cycles simulated", cycle_bound);
            $fatal(1, "cycle bound");
        end
    end

    integer offset, release_points, errors_before;
    reg     stop_on_fail;
    initial begin
        repeat (8) after_edge;
        rst = 1'b0;
        cycles = 0;
        while (!(apply_ok && track_status[1:0] == 2'b00) && cycles < 3000) begin
            after_edge;
            cycles = cycles + 1;
        end

        // +stop_on_fail ends the run at the first point with an error other
        // than the one at the start of the reset
        stop_on_fail = $test$plusargs("stop_on_fail");

        // the descriptor offered in the first reset cycle
        run_point(-RESET_CYCLES, 1'b0, 1'b1);
        errors_before = refused_errors + occasion_errors;

        // around the release, alternately after an idle spell and in mid-occasion
        for (offset = -RESET_CYCLES + 1; offset <= 4 && !(stop_on_fail && refused_errors + occasion_errors > errors_before);
                offset = offset + 1)
            run_point(offset, offset % 2 != 0, 1'b0);
        release_points = point - 1;

        // around the end of the UE state clear
        if (first_taken > 0)
            for (offset = first_taken - 3;
                    offset <= first_taken + 3 && !(stop_on_fail && refused_errors + occasion_errors > errors_before);
                    offset = offset + 1)
                run_point(offset, offset % 2 != 0, 1'b0);

        if (start_errors == 0)
            $display("PASS reset_edges_scheduler_reset_start: no descriptor taken at the first edge with rst high");
        else
            $display("FAIL reset_edges_scheduler_reset_start: desc_ready is high at the first edge with rst high, the descriptor is taken and lost");
        if (refused_errors == 0)
            $display("PASS reset_edges_scheduler_refused: no descriptor taken at the other %0d reset edges, %0d points",
                     RESET_CYCLES - 1, release_points);
        else
            $display("FAIL reset_edges_scheduler_refused: %0d descriptors taken with rst high", refused_errors);
        if (occasion_errors == 0 && first_taken > 0)
            $display("PASS reset_edges_scheduler_occasion: %0d descriptors offered from edge %0d to %0d each gave one WRITE of entry 0, one load pass and a warm-up record with sequence 0",
                     point - 1, -RESET_CYCLES + 1, first_taken + 3);
        else
            $display("FAIL reset_edges_scheduler_occasion: %0d errors", occasion_errors);
        if (first_taken > 0)
            $display("- observed: descriptors offered up to edge %0d were taken at edge %0d, the end of the UE state clear; later ones at the edge offered (edges %0d to %0d)",
                     first_taken, first_taken, taken_min, taken_max);
        $finish;
    end
endmodule

// aligner stand-in with the handshakes of the aligner chapter: a command,
// then its 256 words, and sum_done 47 cycles after the last word of a last pass
module aligner_standin (
    input        clk,
    input        rst,
    input        cmd_valid,
    output       cmd_ready,
    input [44:0] cmd,
    input        in_valid,
    output       in_ready,
    output reg   sum_done
);
    reg       busy = 1'b0;
    reg       last = 1'b0;
    reg [8:0] words = 9'd0;
    reg [5:0] tail = 6'd0;

    assign cmd_ready = !rst && !busy;
    assign in_ready  = !rst && busy && words != 9'd256;

    always @(posedge clk) begin
        sum_done <= 1'b0;
        if (rst) begin
            busy <= 1'b0;
        end else if (cmd_valid && cmd_ready) begin
            busy  <= 1'b1;
            last  <= cmd[35];
            words <= 9'd0;
            tail  <= 6'd0;
        end else if (busy) begin
            if (in_valid && in_ready)
                words <= words + 9'd1;
            if (words == 9'd256) begin
                tail <= tail + 6'd1;
                if (tail == 6'd46) begin
                    busy     <= 1'b0;
                    sum_done <= last;
                end
            end
        end
    end
endmodule
