`timescale 1ns / 1ps
// Scheduler, estimator and two aligners against the tracking model
module tb_track_spec;

    localparam UES = 104;
    localparam WRITE_WAIT = 2000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg       rst = 1'b1;
    reg [3:0] gen = 4'd0;
    integer   out;
    integer   cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // case files
    reg [7:0]  max_age;
    reg [15:0] delay_gain, doppler_gain, move_delay, move_doppler;
    integer    stall_desc, stall_cmd, stall_wdata, stall_rdata, stall_report, read_latency, report_hold;

    reg [31:0] windows [0:65535];
    reg [63:0] desc_list [0:1023];
    integer    window_of [0:1023];
    integer    event_of [0:1023];
    integer    value_of [0:1023];
    integer    desc_count;

    // window buffer, antennas 0 to 3 left and 4 to 7 right
    reg [31:0] wb_left  [0:4095];
    reg [31:0] wb_right [0:4095];
    reg        allocated [0:31];
    integer    retire_pointer = 0;
    integer    retires = 0;
    integer    freed_by_reset = 0;

    // scheduler ports
    reg         desc_valid = 1'b0;
    wire        desc_ready;
    reg  [63:0] desc = 64'd0;
    wire        wb_rd_en;
    wire [11:0] wb_rd_addr;
    reg  [31:0] wb_rd_data_left, wb_rd_data_right;
    wire        wb_retire;
    wire        hist_cmd_valid, hist_cmd_ready;
    wire [23:0] hist_cmd;
    wire        hist_wdata_valid, hist_wdata_ready;
    wire [31:0] hist_wdata;
    wire        hist_rdata_valid, hist_rdata_ready;
    wire [31:0] hist_rdata;
    wire        hist_rdata_header;
    wire        report_valid;
    wire        report_ready;
    wire [31:0] report_word;
    wire        report_last;
    wire        al0_cmd_valid, al0_cmd_ready, al0_in_valid, al0_in_ready, al0_sum_done;
    wire        al1_cmd_valid, al1_cmd_ready, al1_in_valid, al1_in_ready, al1_sum_done;
    wire [44:0] al0_cmd, al1_cmd;
    wire [31:0] al0_in_data, al1_in_data;
    wire        est_start, est_aligner, est_capture_half, est_read_half;
    wire [15:0] est_applied_delay, est_applied_doppler;
    wire [23:0] est_delay, est_doppler;
    wire        est_delay_acquired, est_doppler_acquired, est_doppler_check;
    wire [1:0]  est_others;
    wire [33:0] est_spread;
    wire        est_done;
    wire [23:0] est_delay_out, est_doppler_out;
    wire        est_delay_acquired_out, est_doppler_acquired_out, est_moved;
    wire [15:0] est_peak_power;
    wire [127:0] est_phase;
    wire [7:0]  retired_count_bank0, retired_count_bank1;
    wire [31:0] track_status;
    wire        apply_ok;
    wire        history_late;

    // aligner outputs
    wire        al0_new_valid, al1_new_valid, al0_sum_valid, al1_sum_valid;
    wire [7:0]  al0_new_addr, al1_new_addr, al0_sum_addr, al1_sum_addr;
    wire [15:0] al0_new_re, al0_new_im, al1_new_re, al1_new_im;
    wire [17:0] al0_sum_re, al0_sum_im, al1_sum_re, al1_sum_im;
    wire [5:0]  al0_new_ue, al1_new_ue, al0_sum_ue, al1_sum_ue;

    // A planted fault can hand the scheduler gen some cycles late.
    integer   gen_delay = 0;
    reg [3:0] gen_line [0:63];
    integer   line_index;
    initial begin
        if (!$value$plusargs("gen_delay=%d", gen_delay))
            gen_delay = 0;
        for (line_index = 0; line_index < 64; line_index = line_index + 1)
            gen_line[line_index] = 4'd0;
    end
    always @(posedge clk) begin
        for (line_index = 63; line_index > 0; line_index = line_index - 1)
            gen_line[line_index] <= gen_line[line_index - 1];
        gen_line[0] <= gen;
    end
    wire [3:0] scheduler_gen = gen_delay > 0 ? gen_line[gen_delay - 1] : gen;

    scheduler #(.UES(UES)) scheduler (
        .clk(clk), .rst(rst), .gen(scheduler_gen),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .wb_rd_en(wb_rd_en), .wb_rd_addr(wb_rd_addr),
        .wb_rd_data_left(wb_rd_data_left), .wb_rd_data_right(wb_rd_data_right), .wb_retire(wb_retire),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready),
        .hist_rdata(hist_rdata), .hist_rdata_header(hist_rdata_header), .hist_link_reset(link),
        .report_valid(report_valid), .report_ready(report_ready),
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
        .est_doppler_check(est_doppler_check),
        .est_others(est_others), .est_spread(est_spread), .est_done(est_done),
        .est_delay_out(est_delay_out), .est_doppler_out(est_doppler_out),
        .est_delay_acquired_out(est_delay_acquired_out), .est_doppler_acquired_out(est_doppler_acquired_out),
        .est_moved(est_moved), .est_peak_power(est_peak_power), .est_phase(est_phase),
        .track_max_age(max_age), .retired_count_bank0(retired_count_bank0),
        .retired_count_bank1(retired_count_bank1), .track_status(track_status),
        .apply_ok(apply_ok), .history_late(history_late)
    );

    estimator estimator (
        .clk(clk), .rst(rst),
        .capture_aligner(est_aligner), .capture_half(est_capture_half), .read_half(est_read_half),
        .al0_new_valid(al0_new_valid), .al0_new_addr(al0_new_addr), .al0_new_re(al0_new_re),
        .al0_new_im(al0_new_im), .al0_sum_valid(al0_sum_valid), .al0_sum_addr(al0_sum_addr),
        .al0_sum_re(al0_sum_re), .al0_sum_im(al0_sum_im),
        .al1_new_valid(al1_new_valid), .al1_new_addr(al1_new_addr), .al1_new_re(al1_new_re),
        .al1_new_im(al1_new_im), .al1_sum_valid(al1_sum_valid), .al1_sum_addr(al1_sum_addr),
        .al1_sum_re(al1_sum_re), .al1_sum_im(al1_sum_im),
        .start(est_start), .applied_delay(est_applied_delay), .applied_doppler(est_applied_doppler),
        .delay_in(est_delay), .doppler_in(est_doppler), .delay_acquired_in(est_delay_acquired),
        .doppler_acquired_in(est_doppler_acquired), .doppler_check(est_doppler_check), .others(est_others), .spread(est_spread),
        .delay_gain(delay_gain), .doppler_gain(doppler_gain), .move_delay(move_delay),
        .move_doppler(move_doppler),
        .done(est_done), .delay_out(est_delay_out), .doppler_out(est_doppler_out),
        .delay_acquired_out(est_delay_acquired_out), .doppler_acquired_out(est_doppler_acquired_out),
        .moved(est_moved), .peak_power(est_peak_power), .phase(est_phase)
    );

    aligner #(.UES(52)) aligner0 (
        .clk(clk), .rst(rst), .cmd_valid(al0_cmd_valid), .cmd_ready(al0_cmd_ready), .cmd(al0_cmd),
        .in_valid(al0_in_valid), .in_ready(al0_in_ready), .in_data(al0_in_data),
        .new_valid(al0_new_valid), .new_addr(al0_new_addr), .new_re(al0_new_re), .new_im(al0_new_im),
        .new_ue_local(al0_new_ue), .sum_valid(al0_sum_valid), .sum_addr(al0_sum_addr),
        .sum_re(al0_sum_re), .sum_im(al0_sum_im), .sum_ue_local(al0_sum_ue), .sum_done(al0_sum_done)
    );

    aligner #(.UES(52)) aligner1 (
        .clk(clk), .rst(rst), .cmd_valid(al1_cmd_valid), .cmd_ready(al1_cmd_ready), .cmd(al1_cmd),
        .in_valid(al1_in_valid), .in_ready(al1_in_ready), .in_data(al1_in_data),
        .new_valid(al1_new_valid), .new_addr(al1_new_addr), .new_re(al1_new_re), .new_im(al1_new_im),
        .new_ue_local(al1_new_ue), .sum_valid(al1_sum_valid), .sum_addr(al1_sum_addr),
        .sum_re(al1_sum_re), .sum_im(al1_sum_im), .sum_ue_local(al1_sum_ue), .sum_done(al1_sum_done)
    );

    function chance;
        input integer percent;
        chance = ($urandom % 100) < percent;
    endfunction

    // window buffer reads and retires
    always @(posedge clk) begin
        if (wb_rd_en) begin
            if (!allocated[wb_rd_addr[11:7]])
                $fdisplay(out, "E window buffer read of free entry %0d at cycle %0d", wb_rd_addr[11:7], cycle);
            wb_rd_data_left  <= wb_left[wb_rd_addr];
            wb_rd_data_right <= wb_right[wb_rd_addr];
        end
        if (wb_retire && !rst) begin
            if (!allocated[retire_pointer])
                $fdisplay(out, "E retire of free entry %0d at cycle %0d", retire_pointer, cycle);
            allocated[retire_pointer] = 1'b0;
            retire_pointer = (retire_pointer + 1) % 32;
            retires = retires + 1;
        end
    end

    // ------------------------------------------------------------------
    // history store stand-in: command FIFO of 16, two write bursts ahead,
    // read bursts with a header, generation checks on both sides
    // ------------------------------------------------------------------

    reg        link = 1'b0;
    reg [31:0] memory [0:128*8*256-1];

    reg [31:0] burst_data [0:3][0:255];
    reg        burst_discarded [0:3];
    integer    word_position = 0;
    integer    bursts_finished = 0;
    integer    bursts_matched = 0;

    reg [23:0] queue_command [0:15];
    reg [1:0]  queue_burst   [0:15];
    reg        queue_drop    [0:15];
    integer    queue_head = 0, queue_count = 0;
    integer    execute_wait = 0;

    reg [32:0] read_queue [0:1023];
    integer    read_head = 0, read_count = 0;

    reg cmd_chance = 1'b0, wdata_chance = 1'b0, rdata_chance = 1'b0, report_chance = 1'b0;
    always @(posedge clk) begin
        cmd_chance    <= !chance(stall_cmd);
        wdata_chance  <= !chance(stall_wdata);
        rdata_chance  <= !chance(stall_rdata);
        report_chance <= !chance(stall_report);
    end

    // The stand-in keeps its state in blocking variables, so everything the
    // scheduler samples is registered here to avoid races at the clock edge.
    reg        command_room = 1'b0, write_room = 1'b0, wdata_room = 1'b0, rdata_ready_r = 1'b0;
    reg [32:0] rdata_r = 33'd0;
    integer    reads_seen = 0;
    integer    reads_taken = 0;
    reg        write_hold = 1'b0, read_hold = 1'b0;
    assign hist_cmd_ready    = !link && cmd_chance && command_room
                               && (hist_cmd[23] ? !(read_hold && reads_taken > reads_seen) : write_room && !write_hold);
    reg        wdata_hold = 1'b0, wdata_stop = 1'b0;
    assign hist_wdata_ready  = !link && wdata_chance && wdata_room && !wdata_stop;
    assign hist_rdata_valid  = !link && rdata_chance && rdata_ready_r;
    assign hist_rdata        = rdata_r[31:0];
    assign hist_rdata_header = rdata_r[32];

    function [31:0] burst_sum;
        input integer base;
        integer i;
        begin
            burst_sum = 32'd0;
            for (i = 0; i < 256; i = i + 1)
                burst_sum = burst_sum + memory[base + i] * (2 * i + 1);
        end
    endfunction

    integer i, slot, base, tail;
    reg [31:0] sum;
    reg [23:0] head_command;
    always @(posedge clk) begin
        // write data
        if (hist_wdata_valid && hist_wdata_ready) begin
            if (word_position == 0)
                burst_discarded[bursts_finished % 4] = 1'b0;
            burst_data[bursts_finished % 4][word_position] = hist_wdata;
            word_position = word_position + 1;
            if (word_position == 256) begin
                word_position = 0;
                bursts_finished = bursts_finished + 1;
            end
        end

        // words and WRITEs that the scheduler lets go during a link reset
        if (hist_wdata_valid && link) begin
            burst_discarded[bursts_finished % 4] = 1'b1;
            word_position = word_position + 1;
            if (word_position == 256) begin
                word_position = 0;
                bursts_finished = bursts_finished + 1;
            end
        end
        if (hist_cmd_valid && link && !hist_cmd[23]) begin
            $fdisplay(out, "W %x %x %02x %x let go", hist_cmd[22:19], hist_cmd[18], hist_cmd[17:11],
                      hist_cmd[10:8]);
            bursts_matched = bursts_matched + 1;
        end

        // commands
        if (hist_cmd_valid && hist_cmd_ready) begin
            tail = (queue_head + queue_count) % 16;
            queue_command[tail] = hist_cmd;
            queue_drop[tail] = hist_cmd[22:19] != gen;
            if (!hist_cmd[23]) begin
                slot = bursts_matched % 4;
                queue_burst[tail] = slot[1:0];
                sum = 32'd0;
                for (i = 0; i < 256; i = i + 1)
                    sum = sum + burst_data[slot][i] * (2 * i + 1);
                $fdisplay(out, "W %x %x %02x %x %08x%0s", hist_cmd[22:19], hist_cmd[18], hist_cmd[17:11],
                          hist_cmd[10:8], sum, burst_discarded[slot] ? " cut" : "");
                bursts_matched = bursts_matched + 1;
                queue_count = queue_count + 1;
            end else if (queue_drop[tail]) begin
                $fdisplay(out, "Q %x %x %02x %x %x stale", hist_cmd[22:19], hist_cmd[18], hist_cmd[17:11],
                          hist_cmd[10:8], hist_cmd[7:4]);
            end else begin
                queue_count = queue_count + 1;
            end
            if (hist_cmd[3:0] != 4'd0)
                $fdisplay(out, "E command %06x has nonzero low bits", hist_cmd);
        end

        // execution in order
        if (queue_count > 0 && !link) begin
            head_command = queue_command[queue_head];
            if (execute_wait == 0)
                execute_wait = head_command[23] ? 20 + (read_latency > 0 ? $urandom % read_latency : 0) : 10;
            else if (execute_wait > 1)
                execute_wait = execute_wait - 1;
            else if (!head_command[23]) begin
                slot = queue_burst[queue_head];
                base = ({head_command[17:11], head_command[10:8]}) * 256;
                if (!burst_discarded[slot] && !queue_drop[queue_head])
                    for (i = 0; i < 256; i = i + 1)
                        memory[base + i] = burst_data[slot][i];
                burst_discarded[slot] = 1'b0;
                execute_wait = 0;
                queue_head = (queue_head + 1) % 16;
                queue_count = queue_count - 1;
            end else if (read_count < 1024 - 257) begin
                base = ({head_command[17:11], head_command[10:8]}) * 256;
                tail = (read_head + read_count) % 1024;
                read_queue[tail] = {1'b1, 13'd0, head_command[22:19], head_command[18], head_command[7:4],
                                    head_command[17:11], head_command[10:8]};
                for (i = 0; i < 256; i = i + 1)
                    read_queue[(tail + 1 + i) % 1024] = {1'b0, memory[base + i]};
                read_count = read_count + 257;
                $fdisplay(out, "Q %x %x %02x %x %x %08x", head_command[22:19], head_command[18],
                          head_command[17:11], head_command[10:8], head_command[7:4], burst_sum(base));
                execute_wait = 0;
                queue_head = (queue_head + 1) % 16;
                queue_count = queue_count - 1;
            end
        end

        // read data
        if (hist_rdata_valid && hist_rdata_ready) begin
            read_head = (read_head + 1) % 1024;
            read_count = read_count - 1;
        end

        // Link reset: both sides empty, and the write burst in progress
        // and every finished burst not yet matched become discarded.
        if (link) begin
            queue_count = 0;
            read_count = 0;
            execute_wait = 0;
            for (i = bursts_matched; i < bursts_finished; i = i + 1)
                burst_discarded[i % 4] = 1'b1;
            if (word_position != 0)
                burst_discarded[bursts_finished % 4] = 1'b1;
        end

        // A track reset clears the track side as well, so no command for a
        // burst written before it will come.
        if (rst) begin
            word_position = 0;
            bursts_matched = bursts_finished;
        end

        command_room  <= queue_count < 16;
        write_room    <= bursts_finished > bursts_matched;
        wdata_room    <= bursts_finished - bursts_matched < 2;
        wdata_stop    <= wdata_hold && word_position >= 49;
        rdata_ready_r <= read_count > 0;
        rdata_r       <= read_queue[read_head];
    end

    initial begin
        for (i = 0; i < 4; i = i + 1)
            burst_discarded[i] = 1'b0;
        for (i = 0; i < 128 * 8 * 256; i = i + 1)
            memory[i] = 32'hdead0000 | i[15:0];
    end

    // ------------------------------------------------------------------
    // report sink, history-late pulses, pass commands
    // ------------------------------------------------------------------

    integer hold_count = 0;
    always @(posedge clk) hold_count <= (report_hold > 0) ? (hold_count + 1) % (report_hold + 3000) : 0;
    assign report_ready = !rst && report_chance && hold_count < 3000;

    reg [31:0] record [0:7];
    integer    record_words = 0;
    integer    late_pulses = 0;
    integer    late_records = 0;
    reg        late_previous = 1'b0;
    always @(posedge clk) begin
        if (rst && record_words != 0) begin
            $fdisplay(out, "X partial %0d", record_words);
            record_words = 0;
        end
        if (report_valid && report_ready) begin
            record[record_words] = report_word;
            if (report_last != (record_words == 7))
                $fdisplay(out, "E report_last on word %0d at cycle %0d", record_words, cycle);
            record_words = record_words + 1;
            if (report_last || record_words == 8) begin
                $fdisplay(out, "R %08x %08x %08x %08x %08x %08x %08x %08x", record[0], record[1], record[2],
                          record[3], record[4], record[5], record[6], record[7]);
                if (record[0][21])
                    late_records = late_records + 1;
                record_words = 0;
            end
        end
        if (history_late && !rst)
            late_pulses = late_pulses + 1;
        if (history_late && late_previous)
            $fdisplay(out, "E history_late longer than one cycle at cycle %0d", cycle);
        late_previous <= history_late;
    end

    always @(posedge clk) begin
        if (al0_cmd_valid && al0_cmd_ready && !rst)
            $fdisplay(out, "P 0 %012x", al0_cmd);
        if (al1_cmd_valid && al1_cmd_ready && !rst)
            $fdisplay(out, "P 1 %012x", al1_cmd);
    end

    // ------------------------------------------------------------------
    // history passes, write bursts and READs around a gen change
    // ------------------------------------------------------------------

    // A history pass must carry the words read for it, and zeros for the
    // words it never received once gen has changed in its occasion.
    reg [31:0] read_words [0:15][0:255];
    integer    read_taken [0:15];
    integer    read_seq = 0;
    reg        read_fresh = 1'b0;
    reg        pass_source [0:1][0:7];
    integer    pass_seq    [0:1][0:7];
    integer    pass_head   [0:1];
    integer    pass_count  [0:1];
    integer    pass_word   [0:1];
    integer    occasion_passes = 0;
    reg [3:0]  occasion_gen = 4'd0;
    reg [3:0]  gen_seen = 4'd0;
    reg        gen_moved = 1'b0;
    reg        burst_offered = 1'b0;
    reg        offered_at_change = 1'b0;
    reg        change_seen = 1'b0;
    reg        change_previous = 1'b0;
    integer    zero_words = 0;

    task pass_word_check;
        input integer aligner;
        input [31:0]  data;
        integer seq_index, word_index;
        begin
            // The aligner takes no word before its pass command.
            begin
                seq_index  = pass_seq[aligner][pass_head[aligner]];
                word_index = pass_word[aligner];
                if (pass_source[aligner][pass_head[aligner]]) begin
                    if (word_index < read_taken[seq_index]) begin
                        if (data != read_words[seq_index][word_index])
                            $fdisplay(out, "E history pass %0d word %0d is %08x, read %08x, at cycle %0d", seq_index,
                                      word_index, data, read_words[seq_index][word_index], cycle);
                    end else if (!gen_moved)
                        $fdisplay(out, "E history pass %0d word %0d fed before it was read, at cycle %0d",
                                  seq_index, word_index, cycle);
                    else if (data != 32'd0)
                        $fdisplay(out, "E history pass %0d word %0d is %08x after the gen change, not zero, at cycle %0d",
                                  seq_index, word_index, data, cycle);
                    else
                        zero_words = zero_words + 1;
                end
                pass_word[aligner] = word_index + 1;
                if (pass_word[aligner] == 256) begin
                    pass_word[aligner]  = 0;
                    pass_head[aligner]  = (pass_head[aligner] + 1) % 8;
                    pass_count[aligner] = pass_count[aligner] - 1;
                end
            end
        end
    endtask

    task pass_open;
        input integer aligner;
        input         source;
        integer tail_index;
        begin
            tail_index = (pass_head[aligner] + pass_count[aligner]) % 8;
            pass_source[aligner][tail_index] = source;
            pass_seq[aligner][tail_index]    = occasion_passes % 16;
            pass_count[aligner] = pass_count[aligner] + 1;
            occasion_passes = occasion_passes + 1;
        end
    endtask

    integer clear_index;
    always @(posedge clk) begin
        // The scheduler may see gen a cycle late, so a burst first offered
        // in the cycle after the change still counts as started.
        change_seen = gen != gen_seen;
        if (change_seen)
            gen_moved = 1'b1;
        if (change_previous)
            offered_at_change = burst_offered || hist_wdata_valid;
        change_previous = change_seen;
        gen_seen = gen;

        if (rst) begin
            for (clear_index = 0; clear_index < 2; clear_index = clear_index + 1) begin
                pass_head[clear_index]  = 0;
                pass_count[clear_index] = 0;
                pass_word[clear_index]  = 0;
            end
        end else begin
            if (desc_valid && desc_ready) begin
                if (word_position != 0)
                    $fdisplay(out, "E descriptor taken with a write burst at word %0d, cycle %0d", word_position, cycle);
                occasion_passes = 0;
                occasion_gen    = gen;
                gen_moved       = 1'b0;
                burst_offered   = 1'b0;
                for (clear_index = 0; clear_index < 16; clear_index = clear_index + 1)
                    read_taken[clear_index] = 0;
            end

            if (hist_rdata_valid && hist_rdata_ready) begin
                if (hist_rdata_header) begin
                    read_seq   = hist_rdata[13:10];
                    read_fresh = hist_rdata[18:15] == gen;
                    if (read_fresh)
                        read_taken[read_seq] = 0;
                end else if (read_fresh && read_taken[read_seq] < 256) begin
                    read_words[read_seq][read_taken[read_seq]] = hist_rdata;
                    read_taken[read_seq] = read_taken[read_seq] + 1;
                end
            end

            if (hist_cmd_valid && hist_cmd_ready && hist_cmd[23] && gen_moved)
                $fdisplay(out, "E READ %06x taken after the gen change of its occasion, cycle %0d", hist_cmd, cycle);
            if (hist_cmd_valid && hist_cmd_ready && !hist_cmd[23] && hist_cmd[22:19] != occasion_gen)
                $fdisplay(out, "E WRITE %06x carries gen %x, its occasion started with %x, cycle %0d", hist_cmd,
                          hist_cmd[22:19], occasion_gen, cycle);
            // A burst counts as started once its first word is offered.
            if (hist_wdata_valid) begin
                if (gen_moved && !change_seen && !offered_at_change)
                    $fdisplay(out, "E write burst started after the gen change of its occasion, cycle %0d", cycle);
                burst_offered = 1'b1;
            end

            if (al0_cmd_valid && al0_cmd_ready)
                pass_open(0, al0_cmd[0]);
            if (al1_cmd_valid && al1_cmd_ready)
                pass_open(1, al1_cmd[0]);
            if (al0_in_valid && al0_in_ready)
                pass_word_check(0, al0_in_data);
            if (al1_in_valid && al1_in_ready)
                pass_word_check(1, al1_in_data);
        end
    end

    // handshake trace for diagnosis
    reg trace = 1'b0;
    initial trace = $test$plusargs("trace");
    always @(posedge clk) begin
        if (trace && desc_valid && desc_ready)
            $display("trace cycle %0d descriptor %016x taken, rst %b, track_status %08x", cycle, desc, rst,
                     track_status);
        if (trace && hist_cmd_valid && hist_cmd_ready)
            $display("trace cycle %0d command %06x", cycle, hist_cmd);
        if (trace && report_valid && report_ready && report_last)
            $display("trace cycle %0d record end", cycle);
    end

    // no unknown control output once reset has ended
    always @(posedge clk)
        if (!rst && ^{desc_ready, wb_rd_en, wb_retire, hist_cmd_valid, hist_wdata_valid, hist_rdata_ready,
                     report_valid, al0_cmd_valid, al0_in_valid, al1_cmd_valid, al1_in_valid, est_start,
                     history_late, apply_ok} === 1'bx)
            $fdisplay(out, "E unknown control output at cycle %0d", cycle);

    // ------------------------------------------------------------------
    // descriptor driver
    // ------------------------------------------------------------------

    integer quiet = 0;
    always @(posedge clk)
        if (hist_cmd_valid || hist_wdata_valid || report_valid || read_count != 0 || queue_count != 0
                || al0_in_valid || al1_in_valid || track_status[1:0] != 2'b00 || desc_valid)
            quiet <= 0;
        else
            quiet <= quiet + 1;

    task wait_idle;
        begin
            @(posedge clk);
            while (quiet < 1500)
                @(posedge clk);
        end
    endtask

    // what the occasion had done when gen changed, and the zeros it fed
    task in_flight;
        begin
            $fdisplay(out, "S gen change at cycle %0d: history words read %0d %0d %0d, write burst at word %0d, %0d bursts before their WRITE, %0d passes opened",
                      cycle, read_taken[0], read_taken[1], read_taken[2], word_position,
                      bursts_finished - bursts_matched, occasion_passes);
            zero_words = 0;
        end
    endtask

    // link reset held for a number of cycles, gen changing three cycles in
    task link_hold;
        input [3:0] value;
        input integer cycles;
        begin
            link <= 1'b1;
            repeat (3) @(posedge clk);
            gen <= value;
            repeat (cycles > 6 ? cycles - 3 : 3) @(posedge clk);
            link <= 1'b0;
        end
    endtask

    task link_reset;
        input [3:0] value;
        begin
            link <= 1'b1;
            repeat (3) @(posedge clk);
            gen <= value;
            repeat (3) @(posedge clk);
            link <= 1'b0;
        end
    endtask

    integer    file, count, n, words_in;
    integer    event_code;
    integer    stored = 0;
    reg [63:0] value64;
    reg [8*256-1:0] line;
    string     path;
    string     window_path;
    string     out_path;
    integer    alloc_pointer = 0;

    integer first_ok;
    integer accepted_since_reset = 0;
    always @(posedge clk)
        if (rst)
            accepted_since_reset <= 0;
        else if (desc_valid && desc_ready)
            accepted_since_reset <= accepted_since_reset + 1;

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer bit_index;
        begin
            gray_to_binary[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction
    integer headers_seen;
    integer headers_taken = 0;
    integer aligner_words = 0;
    always @(posedge clk) begin
        if (hist_cmd_valid && hist_cmd_ready && hist_cmd[23])
            reads_taken <= reads_taken + 1;
        if (hist_rdata_valid && hist_rdata_ready && hist_rdata_header)
            headers_taken <= headers_taken + 1;
        if ((al0_in_valid && al0_in_ready) || (al1_in_valid && al1_in_ready))
            aligner_words <= aligner_words + 1;
    end
    initial begin
        if (!$value$plusargs("stim=%s", path) || !$value$plusargs("out=%s", out_path)) begin
            $display("FAIL track_spec: no +stim or +out");
            $finish;
        end
        out = $fopen(out_path, "w");
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL track_spec: cannot open %0s", path);
            $finish;
        end
        // the header line names the generator
        first_ok = $fgets(line, file);
        if (first_ok == 0 || line[8*first_ok-1 -: 8] != "#") begin
            $display("FAIL track_spec: %0s has no header line", path);
            $finish;
        end
        count = $fscanf(file, " C %h %h %h %h %h %h %h %h %h %h %h %h", max_age, delay_gain, doppler_gain,
                        move_delay, move_doppler, stall_desc, stall_cmd, stall_wdata, stall_rdata,
                        stall_report, read_latency, report_hold);
        if (count != 12) begin
            $display("FAIL track_spec: bad configuration line in %0s", path);
            $finish;
        end
        desc_count = 0;
        while ($fscanf(file, " D %h %h %h %h", value64, window_of[desc_count], event_of[desc_count],
                       value_of[desc_count]) == 4) begin
            desc_list[desc_count] = value64;
            desc_count = desc_count + 1;
        end
        $fclose(file);
        if (!$value$plusargs("windows=%s", window_path)) begin
            $display("FAIL track_spec: no +windows");
            $finish;
        end
        $readmemh(window_path, windows);
        for (i = 0; i < 32; i = i + 1)
            allocated[i] = 1'b0;

        repeat (10) @(posedge clk);
        rst <= 1'b0;

        for (n = 0; n < desc_count; n = n + 1) begin
            event_code = event_of[n];
            if (event_code != 0)
                wait_idle;
            if (event_code == 1)
                link_reset(value_of[n][3:0]);
            if (event_code == 5)
                write_hold = 1'b1;
            if (event_code == 6 && value_of[n][20])
                wdata_hold = 1'b1;
            reads_seen = reads_taken;
            while (chance(stall_desc))
                @(negedge clk);

            // window into the buffer entry named by the descriptor
            value64 = desc_list[n];
            if (!value64[23]) begin
                slot = value64[36:32];
                while (allocated[slot])
                    @(negedge clk);
                for (i = 0; i < 128; i = i + 1) begin
                    wb_left[slot * 128 + i]  = windows[window_of[n] * 256 + i];
                    wb_right[slot * 128 + i] = windows[window_of[n] * 256 + 128 + i];
                end
                allocated[slot] = 1'b1;
                alloc_pointer = (slot + 1) % 32;
                stored = stored + 1;
            end

            // Drive and look at the handshake at the falling edge, because a
            // process resumed at the rising edge may already see the new ready.
            @(negedge clk);
            desc = value64;
            desc_valid = 1'b1;
            #1;
            while (!desc_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            @(negedge clk);
            desc_valid = 1'b0;

            if (event_code == 2 || event_code == 3 || event_code == 6 || (event_code == 5 && value_of[n][4]))
                $fdisplay(out, "X skip");
            if (event_code == 2) begin
                // gen change with the first history read of the occasion
                // gen change at the first read command, the first header
                // taken or after 100 aligner words of the occasion
                reads_seen = reads_taken;
                headers_seen = headers_taken;
                words_in = aligner_words;
                if (value_of[n][7:4] == 0)
                    while (reads_taken == reads_seen)
                        @(negedge clk);
                else if (value_of[n][7:4] == 1)
                    while (headers_taken == headers_seen)
                        @(negedge clk);
                else
                    while (aligner_words < words_in + 100)
                        @(negedge clk);
                link_reset(value_of[n][3:0]);
                wait_idle;
                if (trace)
                    $display("trace cycle %0d after gen change: word position %0d, %0d bursts, %0d matched",
                             cycle, word_position, bursts_finished, bursts_matched);
                $fdisplay(out, "X resume");
            end
            if (event_code == 5) begin
                // WRITE held at the command port with its whole burst taken
                while (!(hist_cmd_valid && !hist_cmd[23] && bursts_finished > bursts_matched))
                    @(negedge clk);
                if (value_of[n][4]) begin
                    // gen change while it waits
                    repeat (50) @(posedge clk);
                    in_flight;
                    link_reset(value_of[n][3:0]);
                    @(negedge clk);
                    write_hold = 1'b0;
                    wait_idle;
                    $fdisplay(out, "S %0d history words fed as zeros", zero_words);
                    $fdisplay(out, "X resume");
                end else begin
                    // The next descriptor, which restarts the timeline, is
                    // offered while the WRITE waits.
                    fork
                        begin
                            repeat (WRITE_WAIT) @(negedge clk);
                            write_hold = 1'b0;
                        end
                    join_none
                end
            end
            if (event_code == 6 && value_of[n][21]) begin
                // READs held after the first, gen change while the second waits
                read_hold = 1'b1;
                while (!(reads_taken > reads_seen && hist_cmd_valid && hist_cmd[23]))
                    @(negedge clk);
            end else if (event_code == 6) begin
                // gen change 100 words into the read burst of one history
                // pass, with the store away for the given number of cycles
                // and the raw window burst held after 49 words if asked
                while (!(read_seq == value_of[n][7:4] && read_taken[value_of[n][7:4]] >= 100))
                    @(negedge clk);
            end
            if (event_code == 6) begin
                in_flight;
                wdata_hold = 1'b0;
                link_hold(value_of[n][3:0], value_of[n][19:8]);
                read_hold = 1'b0;
                wait_idle;
                $fdisplay(out, "S %0d history words fed as zeros", zero_words);
                $fdisplay(out, "X resume");
            end
            if (event_code == 3) begin
                // track reset after 100 aligner words of the occasion
                words_in = aligner_words;
                while (aligner_words < words_in + 100)
                    @(negedge clk);
                rst <= 1'b1;
                link <= 1'b1;
                repeat (4) @(posedge clk);
                gen <= value_of[n][3:0];
                for (i = 0; i < 32; i = i + 1)
                    if (allocated[i]) begin
                        allocated[i] = 1'b0;
                        freed_by_reset = freed_by_reset + 1;
                    end
                retire_pointer = alloc_pointer;
                repeat (2) @(posedge clk);
                rst <= 1'b0;
                link <= 1'b0;

                // the next descriptor is offered in the first cycle after the reset
                $fdisplay(out, "X resume");
            end
        end

        wait_idle;
        if (word_position != 0)
            $fdisplay(out, "E write burst left at word %0d", word_position);
        if (retires + freed_by_reset != stored)
            $fdisplay(out, "E %0d retires for %0d stored occasions", retires + freed_by_reset, stored);
        if (gray_to_binary(retired_count_bank0) != accepted_since_reset % 256 || retired_count_bank1 != 8'd0)
            $fdisplay(out, "E retired_count_bank0 %0d for %0d descriptors since the last reset",
                      gray_to_binary(retired_count_bank0), accepted_since_reset);
        if (late_pulses != late_records)
            $fdisplay(out, "E %0d history_late pulses for %0d late records", late_pulses, late_records);
        $fdisplay(out, "S %0d descriptors, %0d retires, %0d late, cycle %0d", desc_count, retires,
                  late_pulses, cycle);
        $fdisplay(out, "DONE");
        $fclose(out);
        $finish;
    end

    // cycle bound, twice the 117290 cycles of the longest case (report_hold)
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 235000;
        repeat (cycle_bound) @(posedge clk);
        $fdisplay(out, "E more than %0d cycles simulated (cycle bound), track_status %08x, hist_rdata_ready %b, hist_cmd_valid %b, hist_wdata_valid %b, report_valid %b",
                  cycle_bound, track_status, hist_rdata_ready, hist_cmd_valid, hist_wdata_valid, report_valid);
        $fclose(out);
        $finish;
    end
endmodule
