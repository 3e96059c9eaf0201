`timescale 1ns / 1ps
// report_mac against the frames of model/report.py, seen through the RGMII monitor
module tb_report_mac;
    // ------------------------------------------------------------------
    // clocks, resets and configuration
    // ------------------------------------------------------------------

    reg  mem_clk   = 1'b0;
    reg  track_clk = 1'b0;
    wire txc;

    always #4.0 mem_clk = ~mem_clk;
    always #5.4253 track_clk = ~track_clk;
    assign #2.0 txc = mem_clk;

    reg  track_rst_in = 1'b1;
    reg  mem_rst_in   = 1'b1;
    wire track_rst;
    wire mem_rst;

    reset_sync track_reset (.clk(track_clk), .rst_in(track_rst_in), .rst(track_rst));
    reset_sync mem_reset   (.clk(mem_clk),   .rst_in(mem_rst_in),   .rst(mem_rst));

    reg [47:0] config_words [0:6];
    reg [31:0] record_words [0:260*8-1];
    reg [15:0] frame_lengths [0:9];
    reg [7:0]  frame_bytes [0:16383];
    integer    frame_offset [0:10];
    integer    n;

    initial begin
        $readmemh("tests/cases/mem/mac_config.hex", config_words);
        $readmemh("tests/cases/mem/mac_records.hex", record_words);
        $readmemh("tests/cases/mem/mac_frame_lengths.hex", frame_lengths);
        $readmemh("tests/cases/mem/mac_frames.hex", frame_bytes);
        frame_offset[0] = 0;
        for (n = 0; n < 10; n = n + 1)
            frame_offset[n+1] = frame_offset[n] + frame_lengths[n];
        if (^frame_offset[10] === 1'bx || record_words[260*8-1] === 32'bx || config_words[6] === 48'bx)
            fail("case files missing or short");
    end

    reg mem_cfg_loaded = 1'b0;

    // ------------------------------------------------------------------
    // DUT, DDR outputs and monitor
    // ------------------------------------------------------------------

    reg         report_valid = 1'b0;
    reg  [31:0] report_word  = 32'd0;
    reg         report_last  = 1'b0;
    wire        report_ready;
    wire        report_link_reset;
    wire [15:0] report_dropped;
    wire        report_overflow;
    wire        mem_apply_ok;
    wire [15:0] frames_sent;
    wire [3:0]  txd_rise, txd_fall;
    wire        ctl_rise, ctl_fall;

    report_mac dut (
        .track_clk(track_clk), .track_rst(track_rst),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_word(report_word), .report_last(report_last),
        .report_dropped(report_dropped), .report_overflow(report_overflow),
        .report_link_reset(report_link_reset),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_cfg_loaded(mem_cfg_loaded),
        .mac_source(config_words[1]), .mac_destination(config_words[0]),
        .ip_source(config_words[2][31:0]), .ip_destination(config_words[3][31:0]),
        .udp_source_port(config_words[4][15:0]), .udp_destination_port(config_words[5][15:0]),
        .flush_timeout(config_words[6][15:0]),
        .mem_apply_ok(mem_apply_ok), .frames_sent(frames_sent),
        .rgmii_txd_rise(txd_rise), .rgmii_txd_fall(txd_fall),
        .rgmii_ctl_rise(ctl_rise), .rgmii_ctl_fall(ctl_fall)
    );

    // output DDR cells: rising data in the high phase of mem_clk
    reg  [3:0] ddr_txd_rise = 4'd0, ddr_txd_fall = 4'd0;
    reg        ddr_ctl_rise = 1'b0, ddr_ctl_fall = 1'b0;
    always @(posedge mem_clk) begin
        ddr_txd_rise <= txd_rise;
        ddr_txd_fall <= txd_fall;
        ddr_ctl_rise <= ctl_rise;
        ddr_ctl_fall <= ctl_fall;
    end
    wire [3:0] rgmii_txd    = mem_clk ? ddr_txd_rise : ddr_txd_fall;
    wire       rgmii_tx_ctl = mem_clk ? ddr_ctl_rise : ddr_ctl_fall;

    rgmii_monitor monitor (
        .txc(txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
        .expect_mac_destination(config_words[0]), .expect_mac_source(config_words[1]),
        .expect_ip_source(config_words[2][31:0]), .expect_ip_destination(config_words[3][31:0]),
        .expect_udp_source(config_words[4][15:0]), .expect_udp_destination(config_words[5][15:0])
    );

    // ------------------------------------------------------------------
    // checking
    // ------------------------------------------------------------------

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL report_mac: %0s (at %0.1f ns)", message, $realtime);
            errors = errors + 1;
            $finish;
        end
    endtask

    // every good frame against the next model frame, byte for byte
    integer compared = 0;
    integer b;
    always @(posedge mem_clk) begin
        if (monitor.good_frames > compared) begin
            if (compared >= 10)
                fail("more frames than the model sent");
            if (monitor.frame_length != frame_lengths[compared])
                fail("frame length differs from the model");
            for (b = 0; b < monitor.frame_length; b = b + 1)
                if (monitor.frame_bytes[b] !== frame_bytes[frame_offset[compared] + b]) begin
                    $display("frame %0d byte %0d: %02x, model %02x", compared, b,
                             monitor.frame_bytes[b], frame_bytes[frame_offset[compared] + b]);
                    fail("frame differs from the model");
                end
            compared = compared + 1;
        end
        if (ctl_rise && mem_apply_ok)
            fail("apply point open during a frame");
    end

    // idle bytes ahead of each frame, as the monitor counted them
    integer gap_before [0:15];
    integer frames_started = 0;
    always @(posedge rgmii_tx_ctl)
        if (rgmii_tx_ctl === 1'b1) begin
            if (frames_started < 16)
                gap_before[frames_started] = monitor.gap;
            frames_started = frames_started + 1;
        end

    // ------------------------------------------------------------------
    // track side
    // ------------------------------------------------------------------

    task push_words;
        input integer record;
        input integer first;
        input integer count;
        integer w;
        begin
            for (w = first; w < first + count; w = w + 1) begin
                report_valid <= 1'b1;
                report_word  <= record_words[record*8 + w];
                report_last  <= w == 7;
                @(posedge track_clk);
                // the scheduler lets a word go during the link reset
                while (!report_ready && !report_link_reset)
                    @(posedge track_clk);
            end
            report_valid <= 1'b0;
            report_last  <= 1'b0;
        end
    endtask

    task push_records;
        input integer first;
        input integer stop;
        integer r;
        for (r = first; r < stop; r = r + 1)
            push_words(r, 0, 8);
    endtask

    task wait_frames;
        input integer count;
        integer guard;
        begin
            guard = 0;
            while (compared < count && guard < 100000) begin
                @(posedge mem_clk);
                guard = guard + 1;
            end
            if (compared < count)
                fail("frame missing");
        end
    endtask

    task wait_in_payload;
        begin
            wait (rgmii_tx_ctl);
            repeat (300) @(posedge mem_clk);
            if (!rgmii_tx_ctl)
                fail("frame ended too early for the reset test");
        end
    endtask

    task pulse_mem_reset;
        begin
            mem_rst_in     = 1'b1;
            mem_cfg_loaded = 1'b0;
            repeat (10) @(posedge mem_clk);
            mem_rst_in = 1'b0;
            repeat (50) @(posedge mem_clk);
            mem_cfg_loaded = 1'b1;
        end
    endtask

    reg last_let_go = 1'b0;
    always @(posedge track_clk)
        if (report_valid && report_last && report_link_reset)
            last_let_go <= 1'b1;

    real t_first;
    real t_frame;
    reg [15:0] frames_before;

    initial begin
        #100;
        track_rst_in = 1'b0;
        mem_rst_in   = 1'b0;
        repeat (20) @(posedge mem_clk);
        mem_cfg_loaded = 1'b1;
        @(posedge track_clk);

        // A: back to back, then the flush timer
        push_records(0, 70);
        wait_frames(3);
        if (gap_before[1] != 8 * 32 + 6)
            fail("gap ahead of a back-to-back frame of 32 records is not 262 bytes");
        $display("gap ahead of the back-to-back frame: %0d bytes", gap_before[1]);

        // B: transmit held, the queue overflows and the newest records go
        mem_cfg_loaded = 1'b0;
        repeat (20) @(posedge mem_clk);
        push_records(70, 140);
        if (report_dropped != 16'd6)
            fail("overflow count is not 6");
        repeat (100) @(posedge mem_clk);
        mem_cfg_loaded = 1'b1;
        wait_frames(5);

        // C: mem reset in mid-frame, then the flush timer after a restart
        push_records(140, 172);
        wait_in_payload;
        pulse_mem_reset;
        @(posedge track_clk);
        t_first = $realtime;
        push_records(172, 177);
        @(posedge rgmii_tx_ctl);
        t_frame = $realtime;
        // the timeout, then the move of five records (320 ns) and the headers
        if (t_frame - t_first < 20000.0 || t_frame - t_first > 20820.0)
            fail("flush timeout not met");
        $display("flush after %0.3f us for a 20 us timeout", (t_frame - t_first) / 1000.0);
        wait_frames(6);
        if (monitor.bad_frames != 1)
            fail("the cut frame was not seen as bad");

        // D: track reset in mid-record, then a record from the first cycle
        push_records(177, 180);
        push_words(180, 0, 4);
        track_rst_in = 1'b1;
        repeat (10) @(posedge track_clk);
        track_rst_in = 1'b0;
        @(negedge track_rst);
        push_records(181, 186);
        wait_frames(7);

        // E: mem reset in mid-record, track lets the rest of that record go
        // in the link reset, and the next record must arrive whole
        push_words(186, 0, 4);
        fork
            pulse_mem_reset;
            push_words(186, 4, 4);
        join
        if (!last_let_go)
            fail("the last word of the cut record did not fall in the link reset");
        push_records(187, 191);
        wait_frames(8);

        // F: track reset in mid-frame aborts it with TX_ER
        push_records(191, 223);
        wait_in_payload;
        track_rst_in = 1'b1;
        repeat (10) @(posedge track_clk);
        track_rst_in = 1'b0;
        @(negedge track_rst);
        push_records(223, 226);
        wait_frames(9);
        if (monitor.error_frames != 1)
            fail("the aborted frame was not marked with TX_ER");

        // G: track reset during the move drops the frame before its headers,
        // and the next frame takes the sequence number it would have used
        frames_before = frames_sent;
        push_records(226, 258);
        wait (!mem_apply_ok);
        repeat (100) @(posedge mem_clk);
        if (rgmii_tx_ctl)
            fail("frame on the wire before its move ended");
        track_rst_in = 1'b1;
        repeat (10) @(posedge track_clk);
        track_rst_in = 1'b0;
        @(negedge track_rst);
        push_records(258, 260);
        wait_frames(10);
        if (frames_sent != frames_before + 16'd1)
            fail("the frame cut in its move took a sequence number");

        repeat (2000) @(posedge mem_clk);
        if (monitor.bad_frames != 1 || monitor.error_frames != 1 || compared != 10 ||
            monitor.records_seen != 153)
            fail("frame or record count");
        $display("frames %0d good, %0d cut, %0d aborted, records %0d, dropped %0d",
                 monitor.good_frames, monitor.bad_frames, monitor.error_frames,
                 monitor.records_seen, report_dropped);
        if (errors == 0)
            $display("PASS report_mac");
        $finish;
    end

    // cycle bound, twice the 25170 mem_clk cycles of a passing run
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 50340;
        repeat (cycle_bound) @(posedge mem_clk);
        $display("FAIL report_mac: more than %0d mem_clk cycles simulated (cycle bound)", cycle_bound);
        errors = errors + 1;
        $finish;
    end
endmodule
