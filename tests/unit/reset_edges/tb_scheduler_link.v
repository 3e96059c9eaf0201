`timescale 1ns / 1ps
// scheduler: history and report links in reset, and a stray read word
module tb_scheduler_link;

    reg clk = 1'b0;
    always #5.425 clk = ~clk;

    localparam UES    = 8;
    localparam TL_GEN = 4'd1;

    reg         rst = 1'b1;
    reg  [3:0]  gen = 4'd0;
    reg         desc_valid = 1'b0;
    reg  [63:0] desc = 64'd0;
    wire        desc_ready;

    wire        wb_rd_en;
    wire [11:0] wb_rd_addr;
    reg  [31:0] wb_rd_data_left = 32'd0, wb_rd_data_right = 32'd0;
    wire        wb_retire;
    wire        hist_cmd_valid, hist_cmd_ready, hist_wdata_valid, hist_wdata_ready;
    wire        hist_rdata_valid, hist_rdata_ready, hist_rdata_header;
    wire [23:0] hist_cmd;
    wire [31:0] hist_wdata, hist_rdata;
    wire        report_valid, report_ready, report_last;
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

    // links: ready low while in reset, as the store and the MAC
    reg history_link = 1'b0;
    reg report_link  = 1'b0;

    // estimator stand-in, done 20 cycles after start
    reg         est_done = 1'b0;
    reg  [23:0] est_context_delay = 24'd0;
    reg  [4:0]  est_wait = 5'd0;
    reg         est_busy = 1'b0;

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

    // window buffer stand-in
    always @(posedge clk)
        if (wb_rd_en) begin
            wb_rd_data_left  <= {20'h5a5a5, wb_rd_addr};
            wb_rd_data_right <= {20'ha5a5a, wb_rd_addr};
        end

    // history store stand-in: a READ returns its header and 256 words, and
    // a stray data word can be placed ahead of the next header
    reg  [32:0] read_queue [0:2047];
    reg  [10:0] read_head = 11'd0, read_tail = 11'd0;
    reg         stray_armed = 1'b0;
    integer     reads_answered = 0;
    integer     k;

    assign hist_cmd_ready    = !history_link;
    assign hist_wdata_ready  = !history_link;
    assign hist_rdata_valid  = !history_link && read_head != read_tail;
    assign hist_rdata        = read_queue[read_head][31:0];
    assign hist_rdata_header = read_queue[read_head][32];
    assign report_ready      = !report_link;

    always @(posedge clk) begin
        if (hist_rdata_valid && hist_rdata_ready)
            read_head <= read_head + 11'd1;
        if (history_link) begin
            read_tail <= read_head;
        end else if (hist_cmd_valid && hist_cmd_ready && hist_cmd[23]) begin
            reads_answered <= reads_answered + 1;
            if (stray_armed) begin
                read_queue[read_tail] <= {1'b0, 32'h57a7_0000};
                read_tail             <= read_tail + 11'd258;
                stray_armed           <= 1'b0;
                k = 1;
            end else begin
                read_tail <= read_tail + 11'd257;
                k = 0;
            end
            read_queue[read_tail + k] <= {1'b1, 13'd0, hist_cmd[22:19], hist_cmd[18], hist_cmd[7:4],
                                          hist_cmd[17:11], hist_cmd[10:8]};
            for (integer w = 0; w < 256; w = w + 1)
                read_queue[read_tail + k + 1 + w] <= {1'b0, 16'hd47a, hist_cmd[17:11], hist_cmd[10:8], w[5:0]};
        end
    end

    scheduler #(.UES(UES)) dut (
        .clk(clk), .rst(rst), .gen(gen),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .wb_rd_en(wb_rd_en), .wb_rd_addr(wb_rd_addr),
        .wb_rd_data_left(wb_rd_data_left), .wb_rd_data_right(wb_rd_data_right), .wb_retire(wb_retire),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready),
        .hist_rdata(hist_rdata), .hist_rdata_header(hist_rdata_header), .hist_link_reset(history_link),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_word(report_word), .report_last(report_last), .report_link_reset(report_link),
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
        .est_delay_out(est_context_delay), .est_doppler_out(24'd0),
        .est_delay_acquired_out(1'b1), .est_doppler_acquired_out(1'b0),
        .est_moved(1'b0), .est_peak_power(16'h0abc), .est_phase(128'd0),
        .track_max_age(8'd64), .retired_count_bank0(retired_count_bank0),
        .retired_count_bank1(retired_count_bank1), .track_status(track_status),
        .apply_ok(apply_ok), .history_late(history_late)
    );

    aligner_standin aligner0 (
        .clk(clk), .rst(rst), .cmd_valid(al0_cmd_valid), .cmd_ready(al0_cmd_ready), .cmd(al0_cmd),
        .in_valid(al0_in_valid), .in_ready(al0_in_ready), .sum_done(al0_sum_done)
    );

    aligner_standin aligner1 (
        .clk(clk), .rst(rst), .cmd_valid(al1_cmd_valid), .cmd_ready(al1_cmd_ready), .cmd(al1_cmd),
        .in_valid(al1_in_valid), .in_ready(al1_in_ready), .sum_done(al1_sum_done)
    );

    function [63:0] descriptor;
        input [6:0]  ue;
        input [5:0]  slot;
        input [4:0]  buffer;
        input [15:0] sf_count;
        descriptor = {ue, slot, 2'd3, 2'd0, 1'b0, 1'b0, 8'd20, buffer, 8'd0, 1'b0, TL_GEN, sf_count, 3'd0};
    endfunction

    // ------------------------------------------------------------------
    // monitor
    // ------------------------------------------------------------------

    integer retires = 0, records = 0, record_words = 0, late_records = 0;
    integer commands_in_link = 0, words_in_link = 0, report_words_in_link = 0;
    integer write_words = 0;
    reg [31:0] first_word;

    always @(posedge clk) begin
        if (wb_retire)
            retires = retires + 1;
        if (report_valid && (report_ready || report_link)) begin
            if (record_words % 8 == 0)
                first_word = report_word;
            record_words = record_words + 1;
            if (report_last) begin
                records = records + 1;
                if (first_word[21])
                    late_records = late_records + 1;
            end
            if (report_link)
                report_words_in_link = report_words_in_link + 1;
        end
        if (hist_wdata_valid && hist_wdata_ready)
            write_words = write_words + 1;
        if (history_link && hist_wdata_valid)
            words_in_link = words_in_link + 1;
        if (history_link && hist_cmd_valid && !hist_cmd[23])
            commands_in_link = commands_in_link + 1;
    end

    task after_edge;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    // ------------------------------------------------------------------
    // steps
    // ------------------------------------------------------------------

    integer slot_number = 0;
    integer buffer_number = 0;
    integer cycles;
    integer drain_errors = 0, cut_errors = 0, stray_errors = 0;

    // offer one descriptor, then wait until it is taken
    reg desc_fire = 1'b0;
    always @(posedge clk)
        desc_fire = desc_valid && desc_ready;

    task offer;
        input [6:0] ue;
        output integer waited;
        begin
            desc = descriptor(ue, slot_number % 60, buffer_number[4:0], 16'd7 + slot_number / 60);
            buffer_number = buffer_number + 1;
            desc_valid = 1'b1;
            waited = 0;
            while (desc_valid && waited < 20000) begin
                after_edge;
                if (desc_fire)
                    desc_valid = 1'b0;
                waited = waited + 1;
            end
            desc_valid = 1'b0;
        end
    endtask

    task wait_idle;
        output integer waited;
        begin
            waited = 0;
            while (!(apply_ok && track_status[1:0] == 2'b00) && waited < 20000) begin
                after_edge;
                waited = waited + 1;
            end
            // the retire of the last occasion lands in the next cycles
            repeat (4) after_edge;
        end
    endtask

    // one occasion of a UE with both links up
    task occasion;
        input [6:0] ue;
        integer waited;
        begin
            offer(ue, waited);
            wait_idle(waited);
            slot_number = slot_number + 1;
        end
    endtask

    // link reset rising, with gen stepping three cycles later as in the receiver
    task links_down;
        begin
            history_link = 1'b1;
            report_link  = 1'b1;
            repeat (3) after_edge;
            gen = gen + 4'd1;
        end
    endtask

    integer retires_before, records_before, header_errors_before, waited, n, dropped_before;
    reg     stop_on_fail;

    // +stop_on_fail ends the run at the first failing step
    task verdict;
        input integer errors;
        input [8*16-1:0] name;
        input [8*100-1:0] passed;
        input [8*100-1:0] failed;
        begin
            if (errors == 0)
                $display("PASS reset_edges_link_%0s: %0s", name, passed);
            else
                $display("FAIL reset_edges_link_%0s: %0s", name, failed);
            if (errors != 0 && stop_on_fail)
                $finish;
        end
    endtask
    integer total_cycles = 0;
    always @(posedge clk) begin
        total_cycles = total_cycles + 1;
        if (total_cycles > 600000) begin
            $display("FAIL reset_edges_link_bound: more than 600000 cycles simulated");
            $fatal(1, "cycle bound");
        end
    end

    initial begin
        stop_on_fail = $test$plusargs("stop_on_fail");
        repeat (8) after_edge;
        rst = 1'b0;
        wait_idle(waited);

        // A stray data word ahead of a header must be skipped and counted,
        // and the burst behind it used whole.
        for (n = 0; n < 3; n = n + 1)
            occasion(7'd3);
        header_errors_before = track_status[23:16];
        records_before = records;
        stray_armed = 1'b1;
        offer(7'd3, waited);
        wait_idle(waited);
        slot_number = slot_number + 1;
        if (stray_armed)
            $display("- stray: the occasion read no history, the case needs a reading occasion");
        if (stray_armed || waited >= 20000 || records != records_before + 1 || late_records != 0
                || track_status[23:16] != header_errors_before + 1 || read_head != read_tail)
            stray_errors = stray_errors + 1;
        $display("- stray: %0d cycles to idle, %0d records, header count %0d to %0d, %0d read words left",
                 waited, records - records_before, header_errors_before, track_status[23:16],
                 read_tail - read_head);
        verdict(stray_errors, "stray", "a data word where the header was due was skipped and counted",
                "the burst behind a stray data word was not used");

        // A long link reset with descriptors coming: each is retired unread,
        // with no command, word or record presented.
        links_down;
        wait_idle(waited);
        retires_before = retires;
        records_before = records;
        dropped_before = track_status[15:8];
        commands_in_link = 0;
        words_in_link = 0;
        report_words_in_link = 0;
        for (n = 0; n < 40; n = n + 1) begin
            offer(n[6:0] % UES, waited);
            if (waited >= 2000)
                drain_errors = drain_errors + 1;
            slot_number = slot_number + 1;
        end
        wait_idle(waited);
        if (retires != retires_before + 40 || records != records_before || commands_in_link != 0
                || words_in_link != 0 || report_words_in_link != 0
                || track_status[15:8] != ((dropped_before + 40) & 8'hff))
            drain_errors = drain_errors + 1;
        $display("- drain: %0d retires, %0d records, %0d commands, %0d words in the link reset",
                 retires - retires_before, records - records_before, commands_in_link, words_in_link);
        history_link = 1'b0;
        report_link  = 1'b0;
        records_before = records;
        occasion(7'd3);
        if (records != records_before + 1)
            drain_errors = drain_errors + 1;
        verdict(drain_errors, "drain", "40 descriptors retired unread while the links were in reset",
                "descriptors not retired unread while the links were in reset");

        // A link reset 100 words into the raw window write: the occasion
        // lets the rest of its words, its WRITE and its record go, and the
        // descriptors behind it are retired as above.
        retires_before = retires;
        write_words = 0;
        offer(7'd2, waited);
        cycles = 0;
        while (write_words < 100 && cycles < 20000) begin
            after_edge;
            cycles = cycles + 1;
        end
        links_down;
        for (n = 0; n < 10; n = n + 1) begin
            offer(7'd4 + n[6:0] % 4, waited);
            if (waited >= 2000)
                cut_errors = cut_errors + 1;
            slot_number = slot_number + 1;
        end
        wait_idle(waited);
        if (retires != retires_before + 11 || waited >= 20000 || commands_in_link == 0
                || words_in_link + write_words < 256)
            cut_errors = cut_errors + 1;
        $display("- cut: %0d retires, %0d words written and %0d let go, %0d WRITE let go",
                 retires - retires_before, write_words, words_in_link, commands_in_link);
        history_link = 1'b0;
        report_link  = 1'b0;
        records_before = records;
        occasion(7'd2);
        if (records != records_before + 1)
            cut_errors = cut_errors + 1;
        verdict(cut_errors, "cut", "the occasion cut by the link reset finished and 10 more were retired",
                "the occasion cut by the link reset held up the window buffer");
        $finish;
    end
endmodule
