`timescale 1ns / 1ps
// Loop time, report latency and traffic rates of receiver_top at its pins.
// It stamps, on the LVDS pins, the start of every slot and the last sample of
// every sounding window, decodes every report frame on RGMII and takes each
// record's latency from the last of the four ports to the frame's last byte.
// Over one superframe it counts port samples, descriptors, SDRAM bursts and
// frames, and at the end it prints the figures and the drop counters that
// feed the status words. Nothing runs without +rate_log=<file>.

// The monitor counts with blocking assignments in its edge processes and
// starts its counters from declaration values, as a testbench model may.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module rate_monitor #(
    parameter real    LATENCY_LIMIT_NS = 1000000.0,
    parameter integer MAX_SLOTS        = 256
) (
    input [31:0] port_words0,
    input [31:0] port_words1,
    input [31:0] port_words2,
    input [31:0] port_words3,

    input        dsp_clk,
    input [3:0]  sample_valid,
    input        tl_sf_valid,

    input        track_clk,
    input        desc_valid,
    input        desc_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the slot fields of descriptors and records and the drop counters of the status words are read
    input [63:0] desc,
    input        report_valid,
    input        report_ready,
    input        report_last,
    input [31:0] report_word,

    input        sdram_clk,
    input        sdram_cke,
    input        sdram_cs_n,
    input        sdram_ras_n,
    input        sdram_cas_n,
    input        sdram_we_n,

    input        txc,
    input        tx_ctl,
    input [3:0]  txd,

    input        spi_cs_n,

    input [15:0] alloc_dropped,
    input [15:0] alloc_unreported,
    input [31:0] scheduler_status,
    input [15:0] report_dropped,
    input [15:0] track_hist_status,
    input [31:0] history_status
    /* verilator lint_on UNUSEDSIGNAL */
);
    localparam integer SLOT         = 15360;
    localparam integer WINDOW_SLOTS = 60;
    localparam integer MARKS        = 5;
    localparam real    NEVER        = -1.0;

    // settings
    reg             enabled = 1'b0;
    integer         log_file = 0;
    reg [8*400-1:0] log_name;
    reg [8*400-1:0] late_name;
    reg             late_tables = 1'b0;
    integer         first_sample = 0;
    integer         first_slot = 0;
    integer         last_slot = 0;
    integer         window_slot = 0;
    integer         sf_base = 0;

    // Pin times of each slot: mark 0 is its first sample, marks 1 to 4 the
    // last sample of the windows of symbols 10 to 13, for every port.
    real    stamp [0:4*MAX_SLOTS*MARKS-1];
    real    first_descriptor [0:MAX_SLOTS-1];
    real    scheduler_end [0:MAX_SLOTS-1];
    real    loop_end [0:MAX_SLOTS-1];
    real    slot_worst [0:MAX_SLOTS-1];
    integer slot_records [0:MAX_SLOTS-1];
    integer slot_rebuilt [0:MAX_SLOTS-1];
    integer i;

    initial begin
        for (i = 0; i < 4 * MAX_SLOTS * MARKS; i = i + 1)
            stamp[i] = NEVER;
        for (i = 0; i < MAX_SLOTS; i = i + 1) begin
            first_descriptor[i] = NEVER;
            scheduler_end[i]    = NEVER;
            loop_end[i]      = NEVER;
            slot_worst[i]    = NEVER;
            slot_records[i]  = 0;
            slot_rebuilt[i]  = 0;
        end
        if ($value$plusargs("rate_log=%s", log_name)) begin
            if (!$value$plusargs("rate_first_sample=%d", first_sample)
                    || !$value$plusargs("rate_first_slot=%d", first_slot)
                    || !$value$plusargs("rate_last_slot=%d", last_slot)
                    || !$value$plusargs("rate_window=%d", window_slot)
                    || !$value$plusargs("rate_sf_base=%d", sf_base))
                $fatal(1, "rate_monitor: +rate_log needs the first sample, slots, window and superframe base");
            if (last_slot < first_slot || last_slot - first_slot >= MAX_SLOTS)
                $fatal(1, "rate_monitor: slots %0d to %0d do not fit in %0d", first_slot, last_slot, MAX_SLOTS);
            log_file = $fopen(log_name, "w");
            if (log_file == 0)
                $fatal(1, "rate_monitor: cannot write %0s", log_name);
            late_tables = $value$plusargs("rate_late_tables=%s", late_name);
            enabled     = 1'b1;
        end
    end

    // port-0 word count that completes a sample
    function integer sample_word(input integer sample);
        sample_word = 4 * (sample - first_sample) + 4;
    endfunction

    function integer mark_sample(input integer slot, input integer mark);
        mark_sample = mark == 0 ? slot * SLOT : slot * SLOT + 1096 * (9 + mark) + 88 + 1023;
    endfunction

    // pin stamps, one process per port
    task automatic stamp_port(input integer port);
        integer slot;
        integer mark;
        integer target;
        begin
            for (slot = first_slot; slot <= last_slot; slot = slot + 1)
                for (mark = 0; mark < MARKS; mark = mark + 1) begin
                    target = sample_word(mark_sample(slot, mark)) - (mark == 0 ? 3 : 0);
                    case (port)
                        0: wait (port_words0 >= target);
                        1: wait (port_words1 >= target);
                        2: wait (port_words2 >= target);
                        default: wait (port_words3 >= target);
                    endcase
                    stamp[(port * MAX_SLOTS + slot - first_slot) * MARKS + mark] = $realtime;
                end
        end
    endtask

    initial begin wait (enabled); stamp_port(0); end
    initial begin wait (enabled); stamp_port(1); end
    initial begin wait (enabled); stamp_port(2); end
    initial begin wait (enabled); stamp_port(3); end

    // latest of the four ports, or NEVER if one has not reached the mark
    function real pin_time(input integer slot, input integer mark);
        integer port;
        real    value;
        begin
            pin_time = 0.0;
            for (port = 0; port < 4; port = port + 1) begin
                value = stamp[(port * MAX_SLOTS + slot - first_slot) * MARKS + mark];
                if (value < 0.0)
                    pin_time = NEVER;
                else if (pin_time >= 0.0 && value > pin_time)
                    pin_time = value;
            end
        end
    endfunction

    // one-superframe window on the port-0 pins
    reg  window_open = 1'b0;
    real window_start = NEVER;
    real window_end   = NEVER;
    initial begin
        wait (enabled);
        wait (port_words0 >= sample_word(window_slot * SLOT) - 3);
        window_open  = 1'b1;
        window_start = $realtime;
        wait (port_words0 >= sample_word((window_slot + WINDOW_SLOTS) * SLOT) - 3);
        window_open  = 1'b0;
        window_end   = $realtime;
    end

    // late table writes
    // The host can write about 1,100 registers in the frame before the
    // superframe phase is taken, which covers only half of a superframe's
    // cells. The rest are written here once the phase is in, in the order the
    // slots come up, each well ahead of the slot that reads it.
    integer late_count = 0;
    initial begin : late_writes
        integer         handle;
        integer         code;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [8*200-1:0] header;
        /* verilator lint_on UNUSEDSIGNAL */
        reg [31:0]      address;
        reg [31:0]      data;
        real            taken;
        wait (enabled);
        if (late_tables) begin
            handle = $fopen(late_name, "r");
            if (handle == 0)
                $fatal(1, "rate_monitor: cannot open %0s", late_name);
            code = $fgets(header, handle);
            if (code == 0)
                $fatal(1, "rate_monitor: %0s is empty", late_name);

            // the host's last STATUS poll begins after the phase is taken
            wait (tl_sf_valid === 1'b1);
            taken = $realtime;
            @(negedge spi_cs_n);
            while ($realtime < taken + 1000.0)
                @(negedge spi_cs_n);
            @(posedge spi_cs_n);
            #1000.0;

            code = $fscanf(handle, "%h %h\n", address, data);
            while (code == 2 && address != 32'hffff_ffff) begin
                tb_receiver_top.write_register(address[14:0], data);
                late_count = late_count + 1;
                code = $fscanf(handle, "%h %h\n", address, data);
            end
            if (code != 2)
                $fatal(1, "rate_monitor: unparsed line or no end line in %0s", late_name);
            $fclose(handle);
            $display("TB late tables written at %0.1f us, %0d writes", $realtime / 1000.0, late_count);
        end
    end

    // port samples
    integer samples [0:3];
    integer port;
    initial for (port = 0; port < 4; port = port + 1) samples[port] = 0;
    always @(posedge dsp_clk)
        if (window_open)
            for (port = 0; port < 4; port = port + 1)
                if (sample_valid[port])
                    samples[port] = samples[port] + 1;

    // descriptors, and the scheduler's last record of each slot
    integer occasions = 0;
    integer record_word = 0;
    integer record_slot = 0;
    integer desc_slot;
    always @(posedge track_clk) begin
        if (window_open && desc_valid && desc_ready)
            occasions = occasions + 1;
        if (enabled && desc_valid && desc_ready) begin
            desc_slot = ({16'd0, desc[18:3]} + sf_base) * 60 + {26'd0, desc[56:51]} - first_slot;
            if (desc_slot >= 0 && desc_slot < MAX_SLOTS && first_descriptor[desc_slot] < 0.0)
                first_descriptor[desc_slot] = $realtime;
        end
        if (enabled && report_valid && report_ready) begin
            if (record_word == 1)
                record_slot = ({16'd0, report_word[31:16]} + sf_base) * 60 + {24'd0, report_word[15:8]} - first_slot;
            if (report_last) begin
                if (record_slot >= 0 && record_slot < MAX_SLOTS)
                    scheduler_end[record_slot] = $realtime;
                record_word = 0;
            end else begin
                record_word = record_word + 1;
            end
        end
    end

    // SDRAM commands at the pins; a burst counts as read or write by its
    // first column command after the ACTIVE
    integer write_words  = 0;
    integer read_words   = 0;
    integer write_bursts = 0;
    integer read_bursts  = 0;
    integer refreshes    = 0;
    reg     burst_open   = 1'b0;
    always @(posedge sdram_clk) begin
        if (window_open && sdram_cke && !sdram_cs_n) begin
            case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
                3'b011: burst_open = 1'b1;
                3'b101: begin
                    read_words = read_words + 1;
                    if (burst_open)
                        read_bursts = read_bursts + 1;
                    burst_open = 1'b0;
                end
                3'b100: begin
                    write_words = write_words + 1;
                    if (burst_open)
                        write_bursts = write_bursts + 1;
                    burst_open = 1'b0;
                end
                3'b001: refreshes = refreshes + 1;
                default: ;
            endcase
        end
    end

    // RGMII frames
    reg [7:0] frame_bytes [0:2047];
    integer   frame_length = 0;
    reg       in_frame     = 1'b0;
    reg       rise_enable  = 1'b0;
    reg [3:0] rise_nibble  = 4'd0;
    real      last_byte    = 0.0;

    integer records         = 0;
    integer window_records  = 0;
    integer window_frames   = 0;
    integer outside_records = 0;
    integer late_records    = 0;
    integer dropped_records = 0;
    integer rebuilt_records = 0;
    real    worst_latency   = 0.0;
    real    latency_sum     = 0.0;
    integer worst_ue        = -1;
    integer worst_slot      = -1;
    integer worst_symbol    = -1;

    task frame_end;
        integer    count;
        integer    k;
        integer    at;
        integer    slot;
        integer    symbol;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [31:0] word0;
        /* verilator lint_on UNUSEDSIGNAL */
        reg [31:0] word1;
        real       sent;
        real       latency;
        begin
            count = {24'd0, frame_bytes[51]};
            if (frame_length == 62 + 32 * count) begin
                if (window_open)
                    window_frames = window_frames + 1;
                for (k = 0; k < count; k = k + 1) begin
                    at     = 58 + 32 * k;
                    word0  = {frame_bytes[at], frame_bytes[at+1], frame_bytes[at+2], frame_bytes[at+3]};
                    word1  = {frame_bytes[at+4], frame_bytes[at+5], frame_bytes[at+6], frame_bytes[at+7]};
                    slot   = ({16'd0, word1[31:16]} + sf_base) * 60 + {24'd0, word1[15:8]};
                    symbol = {24'd0, word1[7:0]};
                    records = records + 1;
                    if (window_open)
                        window_records = window_records + 1;
                    sent = NEVER;
                    if (slot >= first_slot && slot <= last_slot && symbol >= 10 && symbol <= 13)
                        sent = pin_time(slot, symbol - 9);
                    if (sent < 0.0) begin
                        outside_records = outside_records + 1;
                    end else begin
                        latency     = last_byte - sent;
                        latency_sum = latency_sum + latency;
                        if (word0[19])
                            dropped_records = dropped_records + 1;
                        if (word0[17]) begin
                            rebuilt_records = rebuilt_records + 1;
                            slot_rebuilt[slot - first_slot] = slot_rebuilt[slot - first_slot] + 1;
                        end
                        slot_records[slot - first_slot] = slot_records[slot - first_slot] + 1;
                        if (last_byte > loop_end[slot - first_slot])
                            loop_end[slot - first_slot] = last_byte;
                        if (latency > slot_worst[slot - first_slot])
                            slot_worst[slot - first_slot] = latency;
                        if (latency > worst_latency) begin
                            worst_latency = latency;
                            worst_ue      = {24'd0, word0[31:24]};
                            worst_slot    = slot;
                            worst_symbol  = symbol;
                        end
                        if (latency > LATENCY_LIMIT_NS) begin
                            if (late_records < 5)
                                $display("TB ERROR at %0.1f us: report of UE %0d slot %0d symbol %0d late by %0.1f us",
                                         $realtime / 1000.0, word0[31:24], slot, symbol,
                                         (latency - LATENCY_LIMIT_NS) / 1000.0);
                            late_records = late_records + 1;
                        end
                    end
                end
            end
        end
    endtask

    always @(posedge txc) begin
        rise_enable = tx_ctl;
        rise_nibble = txd;
    end

    always @(negedge txc) begin
        if (enabled && rise_enable) begin
            if (!in_frame)
                frame_length = 0;
            in_frame = 1'b1;
            if (frame_length < 2048)
                frame_bytes[frame_length] = {txd, rise_nibble};
            frame_length = frame_length + 1;
            last_byte    = $realtime;
        end else if (in_frame) begin
            in_frame = 1'b0;
            frame_end;
        end
    end

    // figures
    function real per_second(input integer count);
        per_second = window_end > window_start && window_start >= 0.0
                     ? count / ((window_end - window_start) * 1.0e-9) : -1.0;
    endfunction

    integer slot_index;
    real    start;
    real    worst_loop_end;
    real    worst_scheduler_end;
    integer worst_loop_slot;
    integer full_slots;
    final begin
        if (enabled) begin
            worst_loop_end      = NEVER;
            worst_scheduler_end = NEVER;
            worst_loop_slot     = -1;
            full_slots          = 0;
            $fwrite(log_file, "# slot, start (us), first descriptor, scheduler end, loop end, records, rebuilt, %0s\n",
                    "worst latency");
            for (slot_index = 0; slot_index <= last_slot - first_slot; slot_index = slot_index + 1) begin
                start = pin_time(slot_index + first_slot, 0);
                if (start >= 0.0 && slot_records[slot_index] > 0) begin
                    $fwrite(log_file, "slot %0d %0.3f %0.3f %0.3f %0.3f %0d %0d %0.3f\n", slot_index + first_slot,
                            start / 1000.0, (first_descriptor[slot_index] - start) / 1000.0,
                            (scheduler_end[slot_index] - start) / 1000.0,
                            (loop_end[slot_index] - start) / 1000.0, slot_records[slot_index],
                            slot_rebuilt[slot_index], slot_worst[slot_index] / 1000.0);
                    if (slot_records[slot_index] == 32) begin
                        full_slots = full_slots + 1;
                        if (loop_end[slot_index] - start > worst_loop_end) begin
                            worst_loop_end  = loop_end[slot_index] - start;
                            worst_loop_slot = slot_index + first_slot;
                        end
                        if (scheduler_end[slot_index] - start > worst_scheduler_end)
                            worst_scheduler_end = scheduler_end[slot_index] - start;
                    end
                end
            end
            $fwrite(log_file, "window %0d %0d %0.3f %0.3f\n", window_slot, window_slot + WINDOW_SLOTS,
                    window_start / 1000.0, window_end / 1000.0);
            $fwrite(log_file, "port_samples %0d %0d %0d %0d\n", samples[0], samples[1], samples[2], samples[3]);
            $fwrite(log_file, "sdram %0d %0d %0d %0d %0d\n", write_bursts, write_words, read_bursts, read_words,
                    refreshes);
            $fclose(log_file);

            $display("RATE window slots %0d to %0d, %0.1f to %0.1f us", window_slot, window_slot + WINDOW_SLOTS,
                     window_start / 1000.0, window_end / 1000.0);
            for (port = 0; port < 4; port = port + 1)
                $display("RATE port%0d_msps %0.4f", port, per_second(samples[port]) / 1.0e6);
            $display("RATE occasions_per_s %0.0f", per_second(occasions));
            $display("RATE sdram_write_mbs %0.2f", per_second(write_words) * 4.0 / 1.0e6);
            $display("RATE sdram_read_mbs %0.2f", per_second(read_words) * 4.0 / 1.0e6);
            $display("RATE sdram_bursts %0d written %0d read, %0d and %0d words, %0d refreshes", write_bursts,
                     read_bursts, write_words, read_words, refreshes);
            $display("RATE records_per_s %0.0f", per_second(window_records));
            $display("RATE frames_per_s %0.0f", per_second(window_frames));
            $display("RATE records %0d, %0d with a latency, %0d outside the stimulus, %0d rebuilt, %0d dropped",
                     records, records - outside_records, outside_records, rebuilt_records, dropped_records);
            $display("RATE latency_worst_us %0.3f (UE %0d slot %0d symbol %0d)", worst_latency / 1000.0, worst_ue,
                     worst_slot, worst_symbol);
            $display("RATE latency_mean_us %0.3f", records > outside_records
                     ? latency_sum / (records - outside_records) / 1000.0 : -1.0);
            $display("RATE late_records %0d", late_records);
            $display("RATE loop_end_worst_us %0.3f (slot %0d of %0d full slots)", worst_loop_end / 1000.0,
                     worst_loop_slot, full_slots);
            $display("RATE scheduler_end_worst_us %0.3f", worst_scheduler_end / 1000.0);
            $display("RATE dropped alloc=%0d unreported=%0d scheduler=%0d report=%0d stale_reads=%0d cut_writes=%0d stale_commands=%0d",
                     alloc_dropped, alloc_unreported, scheduler_status[15:8], report_dropped,
                     track_hist_status[7:0], track_hist_status[15:8], history_status[11:4]);
            if (alloc_dropped != 0 || scheduler_status[15:8] != 0 || report_dropped != 0 || dropped_records != 0)
                $display("TB ERROR at %0.1f us: occasions or records were dropped", $realtime / 1000.0);
            $display("RATE late_tables %0d", late_count);
        end
    end
endmodule
