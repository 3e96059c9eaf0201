// scheduler and estimator against the reports of model/track.py
`timescale 1ns / 1ps
module tb_track;
    parameter UES = 8;
    localparam MAX_OCCASIONS = 64;
    localparam MAX_WORDS = 4 + MAX_OCCASIONS * 258;
    localparam TIMEOUT = 3000000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.425 clk = ~clk;

    reg [3:0] gen = 4'd3;

    // case file
    reg [31:0] case_words [0:MAX_WORDS-1];
    reg [1023:0] case_file, out_file;
    integer occasions, expected_reports, gen_change_at, accepted, out, estimates, errors;

    // descriptors
    reg         desc_valid;
    wire        desc_ready;
    reg  [63:0] desc;

    // window buffer
    reg  [31:0] wb_left [0:4095];
    reg  [31:0] wb_right [0:4095];
    wire        wb_rd_en;
    wire [11:0] wb_rd_addr;
    reg  [31:0] wb_rd_data_left, wb_rd_data_right;
    wire        wb_retire;
    always @(posedge clk)
        if (wb_rd_en) begin
            wb_rd_data_left  <= wb_left[wb_rd_addr];
            wb_rd_data_right <= wb_right[wb_rd_addr];
        end

    // history store stand-in
    wire        hist_cmd_valid, hist_wdata_valid, hist_rdata_ready;
    wire [23:0] hist_cmd;
    wire [31:0] hist_wdata;
    reg         hist_cmd_ready, hist_wdata_ready;
    reg  [31:0] history [0:UES*8*256-1];
    reg  [31:0] write_queue [0:1023];
    reg  [32:0] read_queue [0:2047];
    integer     write_head, write_tail, read_head, read_tail;
    reg         gen_dropped;
    reg         rdata_stall;
    wire        hist_rdata_valid = read_head != read_tail && !rdata_stall;
    wire [31:0] hist_rdata = read_queue[read_head % 2048][31:0];
    wire        hist_rdata_header = read_queue[read_head % 2048][32];

    // reports
    wire        report_valid, report_last;
    wire [31:0] report_word;
    reg         report_ready;
    integer     report_count, report_words, late_records, late_pulses;
    reg  [31:0] record [0:7];

    // aligners and estimator
    wire        al0_cmd_valid, al0_cmd_ready, al0_in_valid, al0_in_ready, al0_sum_done;
    wire        al1_cmd_valid, al1_cmd_ready, al1_in_valid, al1_in_ready, al1_sum_done;
    wire [44:0] al0_cmd, al1_cmd;
    wire [31:0] al0_in_data, al1_in_data;
    wire        al0_new_valid, al0_sum_valid, al1_new_valid, al1_sum_valid;
    wire [7:0]  al0_new_addr, al0_sum_addr, al1_new_addr, al1_sum_addr;
    wire [15:0] al0_new_re, al0_new_im, al1_new_re, al1_new_im;
    wire [17:0] al0_sum_re, al0_sum_im, al1_sum_re, al1_sum_im;

    wire         est_start, est_aligner, est_capture_half, est_read_half, est_delay_acquired, est_doppler_acquired;
    wire         est_doppler_check;
    wire [15:0]  est_applied_delay, est_applied_doppler;
    wire [23:0]  est_delay, est_doppler;
    wire [1:0]   est_others;
    wire [33:0]  est_spread;
    wire         est_done, est_delay_acquired_out, est_doppler_acquired_out, est_moved;
    wire [23:0]  est_delay_out, est_doppler_out;
    wire [15:0]  est_peak_power;
    wire [127:0] est_phase;

    reg  [15:0] delay_gain, doppler_gain, move_delay, move_doppler;
    reg  [7:0]  max_age;
    wire [7:0]  retired_count_bank0, retired_count_bank1;
    wire [31:0] track_status;
    wire        apply_ok;
    wire        history_late;

    scheduler #(.UES(UES)) dut_scheduler (
        .clk(clk), .rst(rst), .gen(gen),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .wb_rd_en(wb_rd_en), .wb_rd_addr(wb_rd_addr), .wb_rd_data_left(wb_rd_data_left),
        .wb_rd_data_right(wb_rd_data_right), .wb_retire(wb_retire),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready), .hist_rdata(hist_rdata),
        .hist_rdata_header(hist_rdata_header), .hist_link_reset(1'b0),
        .report_valid(report_valid), .report_ready(report_ready), .report_word(report_word),
        .report_last(report_last), .report_link_reset(1'b0),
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
        .est_doppler_check(est_doppler_check), .est_others(est_others), .est_spread(est_spread), .est_done(est_done),
        .est_delay_out(est_delay_out), .est_doppler_out(est_doppler_out),
        .est_delay_acquired_out(est_delay_acquired_out), .est_doppler_acquired_out(est_doppler_acquired_out),
        .est_moved(est_moved), .est_peak_power(est_peak_power), .est_phase(est_phase),
        .track_max_age(max_age), .retired_count_bank0(retired_count_bank0),
        .retired_count_bank1(retired_count_bank1), .track_status(track_status), .apply_ok(apply_ok),
        .history_late(history_late)
    );

    estimator dut_estimator (
        .clk(clk), .rst(rst), .capture_aligner(est_aligner), .capture_half(est_capture_half),
        .read_half(est_read_half),
        .al0_new_valid(al0_new_valid), .al0_new_addr(al0_new_addr), .al0_new_re(al0_new_re), .al0_new_im(al0_new_im),
        .al0_sum_valid(al0_sum_valid), .al0_sum_addr(al0_sum_addr), .al0_sum_re(al0_sum_re), .al0_sum_im(al0_sum_im),
        .al1_new_valid(al1_new_valid), .al1_new_addr(al1_new_addr), .al1_new_re(al1_new_re), .al1_new_im(al1_new_im),
        .al1_sum_valid(al1_sum_valid), .al1_sum_addr(al1_sum_addr), .al1_sum_re(al1_sum_re), .al1_sum_im(al1_sum_im),
        .start(est_start), .applied_delay(est_applied_delay), .applied_doppler(est_applied_doppler),
        .delay_in(est_delay), .doppler_in(est_doppler), .delay_acquired_in(est_delay_acquired),
        .doppler_acquired_in(est_doppler_acquired), .doppler_check(est_doppler_check), .others(est_others), .spread(est_spread),
        .delay_gain(delay_gain), .doppler_gain(doppler_gain), .move_delay(move_delay), .move_doppler(move_doppler),
        .done(est_done), .delay_out(est_delay_out), .doppler_out(est_doppler_out),
        .delay_acquired_out(est_delay_acquired_out), .doppler_acquired_out(est_doppler_acquired_out),
        .moved(est_moved), .peak_power(est_peak_power), .phase(est_phase)
    );

`ifdef REAL_ALIGNER
    // the 104-UE build needs local UEs up to 51, as at the top
    localparam ALIGNER_UES = UES > 96 ? UES / 2 : 48;

    aligner #(.UES(ALIGNER_UES)) aligner0 (
        .clk(clk), .rst(rst), .cmd_valid(al0_cmd_valid), .cmd_ready(al0_cmd_ready),
        .cmd(al0_cmd),
        .in_valid(al0_in_valid), .in_ready(al0_in_ready), .in_data(al0_in_data),
        .new_valid(al0_new_valid), .new_addr(al0_new_addr), .new_re(al0_new_re), .new_im(al0_new_im),
        .new_ue_local(), .sum_valid(al0_sum_valid), .sum_addr(al0_sum_addr), .sum_re(al0_sum_re),
        .sum_im(al0_sum_im), .sum_ue_local(), .sum_done(al0_sum_done)
    );

    aligner #(.UES(ALIGNER_UES)) aligner1 (
        .clk(clk), .rst(rst), .cmd_valid(al1_cmd_valid), .cmd_ready(al1_cmd_ready),
        .cmd(al1_cmd),
        .in_valid(al1_in_valid), .in_ready(al1_in_ready), .in_data(al1_in_data),
        .new_valid(al1_new_valid), .new_addr(al1_new_addr), .new_re(al1_new_re), .new_im(al1_new_im),
        .new_ue_local(), .sum_valid(al1_sum_valid), .sum_addr(al1_sum_addr), .sum_re(al1_sum_re),
        .sum_im(al1_sum_im), .sum_ue_local(), .sum_done(al1_sum_done)
    );
`else
    aligner_standin #(.SEED(7)) aligner0 (
        .clk(clk), .rst(rst), .cmd_valid(al0_cmd_valid), .cmd_ready(al0_cmd_ready), .cmd(al0_cmd),
        .in_valid(al0_in_valid), .in_ready(al0_in_ready), .in_data(al0_in_data),
        .new_valid(al0_new_valid), .new_addr(al0_new_addr), .new_re(al0_new_re), .new_im(al0_new_im),
        .sum_valid(al0_sum_valid), .sum_addr(al0_sum_addr), .sum_re(al0_sum_re), .sum_im(al0_sum_im),
        .sum_done(al0_sum_done)
    );

    aligner_standin #(.SEED(11)) aligner1 (
        .clk(clk), .rst(rst), .cmd_valid(al1_cmd_valid), .cmd_ready(al1_cmd_ready), .cmd(al1_cmd),
        .in_valid(al1_in_valid), .in_ready(al1_in_ready), .in_data(al1_in_data),
        .new_valid(al1_new_valid), .new_addr(al1_new_addr), .new_re(al1_new_re), .new_im(al1_new_im),
        .sum_valid(al1_sum_valid), .sum_addr(al1_sum_addr), .sum_re(al1_sum_re), .sum_im(al1_sum_im),
        .sum_done(al1_sum_done)
    );
`endif

    // pass trace
    reg trace;
    initial trace = $test$plusargs("trace");
    always @(posedge clk) begin
        if (trace && al0_cmd_valid && al0_cmd_ready)
            $display("PASS0 ue_local=%0d op=%0d new=%0d last=%0d shift=%0d mu=%0d phase=%0d source=%0d", al0_cmd[44:39],
                     al0_cmd[38:37], al0_cmd[36], al0_cmd[35], $signed(al0_cmd[34:25]), al0_cmd[24:17], al0_cmd[16:1], al0_cmd[0]);
        if (trace && al1_cmd_valid && al1_cmd_ready)
            $display("PASS1 ue_local=%0d op=%0d new=%0d last=%0d shift=%0d mu=%0d phase=%0d source=%0d", al1_cmd[44:39],
                     al1_cmd[38:37], al1_cmd[36], al1_cmd[35], $signed(al1_cmd[34:25]), al1_cmd[24:17], al1_cmd[16:1], al1_cmd[0]);
    end

    // random stalls
    integer noise = 1;
    reg stalls;
    initial stalls = !$test$plusargs("nostall");
    always @(posedge clk) begin
        noise            <= (noise * 1103515245 + 12345) & 32'h7fffffff;
        hist_cmd_ready   <= !stalls || noise[5:4] != 2'd0;
        hist_wdata_ready <= !stalls || noise[8:6] != 3'd0;
        rdata_stall      <= stalls && noise[11:9] == 3'd0;
        report_ready     <= !stalls || noise[13:12] != 2'd0;
    end

    // A new generation arrives with the first history read of the chosen
    // occasion, and the store drops everything it still holds, as after a
    // mem reset.
    reg gen_changed;
    always @(posedge clk) begin
        if (rst) begin
            accepted    <= 0;
            gen_changed <= 1'b0;
        end else begin
            if (desc_valid && desc_ready)
                accepted <= accepted + 1;
            if (!gen_changed && accepted == gen_change_at + 1 && hist_cmd_valid && hist_cmd_ready && hist_cmd[23]) begin
                gen_changed <= 1'b1;
                gen         <= gen + 4'd1;
            end
        end
    end

    // history store: write data queue, commands in order, read bursts with a header
    integer i, ue, entry, base;
    reg [23:0] command;
    always @(posedge clk) begin
        if (rst) begin
            write_head  <= 0;
            write_tail  <= 0;
            read_head   <= 0;
            read_tail   <= 0;
            gen_dropped <= 1'b0;
        end else begin
            if (gen_changed && !gen_dropped) begin
                write_head  <= write_tail;
                read_head   <= read_tail;
                gen_dropped <= 1'b1;
            end else if (hist_wdata_valid && hist_wdata_ready) begin
                write_queue[write_tail % 1024] <= hist_wdata;
                write_tail <= write_tail + 1;
            end
            if (hist_rdata_valid && hist_rdata_ready && !(gen_changed && !gen_dropped))
                read_head <= read_head + 1;
            if (hist_cmd_valid && hist_cmd_ready && !(gen_changed && !gen_dropped)) begin
                command = hist_cmd;
                ue = command[17:11];
                entry = command[10:8];
                base = (ue * 8 + entry) * 256;
                if (command[22:19] != gen) begin
                    $display("ERROR history command with generation %0d", command[22:19]);
                    errors = errors + 1;
                end
                if (ue >= UES) begin
                    $display("ERROR history command for UE %0d", ue);
                    errors = errors + 1;
                end else if (!command[23]) begin
                    if (write_tail - write_head < 256) begin
                        $display("ERROR history write queued before its data");
                        errors = errors + 1;
                    end
                    for (i = 0; i < 256; i = i + 1)
                        history[base + i] = write_queue[(write_head + i) % 1024];
                    write_head <= write_head + 256;
                end else begin
                    read_queue[read_tail % 2048] = {1'b1, 13'd0, gen, command[18], command[7:4], command[17:11], command[10:8]};
                    for (i = 0; i < 256; i = i + 1)
                        read_queue[(read_tail + 1 + i) % 2048] = {1'b0, history[base + i]};
                    read_tail <= read_tail + 257;
                end
            end
        end
    end

    // report collection
    always @(posedge clk) begin
        if (!rst && report_valid && report_ready) begin
            record[report_words] = report_word;
            if (report_last != (report_words == 7)) begin
                $display("ERROR report_last on word %0d", report_words);
                errors = errors + 1;
            end
            report_words = report_words + 1;
            if (report_words == 8) begin
                $fdisplay(out, "R %08x %08x %08x %08x %08x %08x %08x %08x", record[0], record[1], record[2],
                          record[3], record[4], record[5], record[6], record[7]);
                report_words = 0;
                report_count = report_count + 1;
                if (record[0][21])
                    late_records = late_records + 1;
            end
        end
    end

    // history-late interrupt pulses, never two in a row
    reg history_late_last;
    always @(posedge clk) begin
        history_late_last <= history_late;
        if (!rst && history_late) begin
            late_pulses = late_pulses + 1;
            if (history_late_last) begin
                $display("ERROR history_late held for more than one cycle");
                errors = errors + 1;
            end
        end
    end

    // estimator results, with the check bit that the scheduler will store
    always @(posedge clk)
        if (!rst && est_done)
            $fdisplay(estimates, "E %06x %06x %x %x", est_delay_out, est_doppler_out,
                      {dut_scheduler.doppler_check_next, est_delay_acquired_out, est_doppler_acquired_out}, est_moved);

    // no unknown control output once the reset is over
    always @(posedge clk)
        if (!rst && ^{desc_ready, wb_rd_en, wb_retire, hist_cmd_valid, hist_wdata_valid, hist_rdata_ready,
                      report_valid, al0_cmd_valid, al1_cmd_valid, al0_in_valid, al1_in_valid, est_start,
                      est_done, apply_ok, history_late} === 1'bx) begin
            $display("ERROR unknown control output at %0t", $time);
            errors = errors + 1;
        end

    // retired entries
    integer retired, expected_retired;
    always @(posedge clk)
        if (!rst && wb_retire)
            retired = retired + 1;

    // descriptor feed
    integer k, a, t, cycles, index;
    reg [63:0] next_desc;
    initial begin
        errors = 0;
        report_count = 0;
        report_words = 0;
        late_records = 0;
        late_pulses = 0;
        retired = 0;
        expected_retired = 0;
        desc_valid = 1'b0;
        desc = 64'd0;
        if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("out=%s", out_file)) begin
            $display("ERROR missing +case or +out");
            $finish;
        end
        for (i = 0; i < MAX_WORDS; i = i + 1)
            case_words[i] = 32'hxxxxxxxx;
        $readmemh(case_file, case_words);
        occasions = case_words[0];
        if (^case_words[0] === 1'bx || occasions > MAX_OCCASIONS) begin
            $display("ERROR case file unreadable");
            $finish;
        end
        for (i = 0; i < 4 + occasions * 258; i = i + 1)
            if (^case_words[i] === 1'bx) begin
                $display("ERROR case word %0d missing or unparsed", i);
                $finish;
            end
        out = $fopen(out_file, "w");
        estimates = out;
        delay_gain   = case_words[1][31:16];
        doppler_gain = case_words[1][15:0];
        move_delay   = case_words[2][31:16];
        move_doppler = case_words[2][15:0];
        max_age      = case_words[3][7:0];
        expected_reports = case_words[3][23:8];
        gen_change_at    = case_words[3][31:24];

        repeat (20) @(posedge clk);
        rst = 1'b0;

        for (k = 0; k < occasions; k = k + 1) begin
            index = 4 + k * 258;
            next_desc = {case_words[index], case_words[index + 1]};
            // fill the buffer entry before the descriptor goes out
            if (!next_desc[23]) begin
                expected_retired = expected_retired + 1;
                for (a = 0; a < 8; a = a + 1)
                    for (t = 0; t < 32; t = t + 1)
                        if (a < 4) wb_left[{next_desc[36:32], a[1:0], t[4:0]}] = case_words[index + 2 + a * 32 + t];
                        else       wb_right[{next_desc[36:32], a[1:0], t[4:0]}] = case_words[index + 2 + a * 32 + t];
            end
            if (stalls)
                repeat (noise[3:0]) @(posedge clk);
            desc <= next_desc;
            desc_valid <= 1'b1;
            @(posedge clk);
            while (!desc_ready) @(posedge clk);
            desc_valid <= 1'b0;
        end
    end

    // end of run
    initial begin
        cycles = 0;
        wait (!rst);
        while (cycles < TIMEOUT && !(report_count == expected_reports && k == occasions && apply_ok)) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (50) @(posedge clk);
        if (cycles >= TIMEOUT) begin
            $display("ERROR timeout after %0d cycles with %0d of %0d reports", cycles, report_count, expected_reports);
            errors = errors + 1;
        end
        if (retired != expected_retired) begin
            $display("ERROR %0d buffer entries retired, %0d expected", retired, expected_retired);
            errors = errors + 1;
        end
        if (late_pulses != late_records) begin
            $display("ERROR %0d history_late pulses for %0d late records", late_pulses, late_records);
            errors = errors + 1;
        end
        $fclose(out);
        $display("RESULT errors=%0d reports=%0d cycles=%0d late=%0d", errors, report_count, cycles, late_pulses);
        $finish;
    end
endmodule
