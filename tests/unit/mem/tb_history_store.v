`timescale 1ns / 1ps
// history_store against the SDRAM model, with board delays of one corner
module tb_history_store;
    // ------------------------------------------------------------------
    // clocks and board delays
    // ------------------------------------------------------------------

    reg  mem_clk         = 1'b0;
    reg  track_clk       = 1'b0;
    reg  mem_clk_capture = 1'b0;
    real capture_delay;

    always #4.0 mem_clk = ~mem_clk;
    always #5.4253 track_clk = ~track_clk;

    // capture phase of PLL B, 2.4 ns after mem_clk unless swept
    initial
        if (!$value$plusargs("capture_delay=%f", capture_delay))
            capture_delay = 2.4;
    always @(mem_clk) mem_clk_capture <= #(capture_delay) mem_clk;

    // Pin delays of one corner, from the routed design: the SDRAM clock from
    // its ODDR and every other output from its I/O register to the ball, plus
    // the trace. Read data come back over the trace and the route from the
    // ball to dq_sample.
    real clock_delay;
    real out_delay;
    real enable_delay;
    real back_delay;
    reg [8*8-1:0] corner;

    initial begin
        if (!$value$plusargs("corner=%s", corner))
            corner = "slow";
        if (corner == "fast") begin
            clock_delay  = 2.658 + 0.6;
            out_delay    = 2.937 + 0.6;
            enable_delay = 2.926 + 0.6;
            back_delay   = 0.6 + 1.647;
        end else begin
            clock_delay  = 3.036 + 0.8;
            out_delay    = 3.311 + 0.8;
            enable_delay = 3.355 + 0.8;
            back_delay   = 0.8 + 3.725;
        end
    end

    // ------------------------------------------------------------------
    // resets and generation
    // ------------------------------------------------------------------

    reg       track_rst_in = 1'b1;
    reg       mem_rst_in   = 1'b1;
    wire      track_rst;
    wire      mem_rst;
    reg [3:0] track_gen = 4'd0;
    reg [3:0] mem_gen   = 4'd0;

    reset_sync track_reset (.clk(track_clk), .rst_in(track_rst_in), .rst(track_rst));
    reset_sync mem_reset   (.clk(mem_clk),   .rst_in(mem_rst_in),   .rst(mem_rst));

    // ------------------------------------------------------------------
    // DUT and SDRAM
    // ------------------------------------------------------------------

    reg         hist_cmd_valid   = 1'b0;
    reg  [23:0] hist_cmd         = 24'd0;
    reg         hist_wdata_valid = 1'b0;
    reg  [31:0] hist_wdata       = 32'd0;
    reg         hist_rdata_ready = 1'b0;
    wire        hist_cmd_ready;
    wire        hist_wdata_ready;
    wire        hist_rdata_valid;
    wire [31:0] hist_rdata;
    wire        hist_rdata_header;
    wire        hist_link_reset;
    wire        sdram_ready_track;
    wire [15:0] track_hist_status;
    wire        sdram_ready;
    wire [31:0] mem_status;

    wire        cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba;
    wire [11:0] addr;
    wire [3:0]  dqm;
    wire [31:0] dq_out;
    wire        dq_oe;
    reg  [31:0] dq_in;

`ifdef PLANT_TRCD
    localparam TRCD = 2;
`else
    localparam TRCD = 3;
`endif

    history_store #(.TRCD_CYCLES(TRCD)) dut (
        .track_clk(track_clk), .track_rst(track_rst), .track_gen(track_gen),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready),
        .hist_rdata(hist_rdata), .hist_rdata_header(hist_rdata_header),
        .hist_link_reset(hist_link_reset),
        .sdram_ready_track(sdram_ready_track), .track_hist_status(track_hist_status),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_gen(mem_gen), .mem_clk_capture(mem_clk_capture),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
        .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm),
        .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in),
        .sdram_ready(sdram_ready), .mem_status(mem_status)
    );

    // The clock leaves through an ODDR with inverted data, so it rises at the
    // falling edge of mem_clk.
    reg         pin_clk = 1'b0;
    reg  [22:0] pin_command = 23'd0;
    reg  [31:0] pin_dq = 32'd0;
    reg         pin_dq_oe = 1'b0;
    wire [31:0] dq_bus = pin_dq_oe ? pin_dq : 32'bz;

    always @(mem_clk) pin_clk <= #(clock_delay) ~mem_clk;
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm)
        pin_command <= #(out_delay) {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
    always @(dq_out) pin_dq <= #(out_delay) dq_out;
    always @(dq_oe) pin_dq_oe <= #(enable_delay) dq_oe;
    always @(dq_bus) dq_in <= #(back_delay) dq_bus;

    sdram_model sdram (
        .clk(pin_clk), .cke(pin_command[22]), .cs_n(pin_command[21]), .ras_n(pin_command[20]),
        .cas_n(pin_command[19]), .we_n(pin_command[18]), .ba(pin_command[17:16]),
        .addr(pin_command[15:4]), .dqm(pin_command[3:0]), .dq(dq_bus)
    );

    // ------------------------------------------------------------------
    // checking
    // ------------------------------------------------------------------

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL history_store: %0s (at %0.1f ns)", message, $realtime);
            errors = errors + 1;
            $finish;
        end
    endtask

    function [31:0] pattern;
        input [6:0]  ue;
        input [2:0]  entry;
        input [15:0] version;
        input [7:0]  word;
        pattern = {1'b0, ue, entry, version[4:0], word, 8'h5a} ^ (version * 32'h9e37_79b1);
    endfunction

    // contents as the tb last wrote them, 0 = unknown
    reg [15:0] version [0:1023];
    reg [15:0] version_count = 16'd0;
    integer    i;

    task forget_history;
        for (i = 0; i < 1024; i = i + 1)
            version[i] = 16'd0;
    endtask

    // expected read bursts, in command order
    reg [3:0]  expect_gen     [0:255];
    reg        expect_aligner [0:255];
    reg [3:0]  expect_seq     [0:255];
    reg [6:0]  expect_ue      [0:255];
    reg [2:0]  expect_entry   [0:255];
    reg [15:0] expect_version [0:255];
    integer    expect_head = 0;
    integer    expect_tail = 0;
    reg [3:0]  next_seq [0:1];

    // reader
    integer    words_left = 0;
    integer    bursts_read = 0;
    integer    words_read = 0;
    reg        reader_stall = 1'b0;
    reg        reader_random = 1'b1;
    reg [6:0]  burst_ue;
    reg [2:0]  burst_entry;
    reg [15:0] burst_version;
    reg [31:0] seed = 32'd1;
    integer    rand_seed = 5;
    integer    word_index;
    integer    pushed_words = 0;

    always @(posedge track_clk) begin
        if (hist_rdata_valid && hist_rdata_ready) begin
            if (hist_rdata_header) begin
                if (words_left != 0)
                    fail("header inside a burst");
                if (expect_head == expect_tail)
                    fail("unexpected read burst");
                if (hist_rdata != {13'd0, expect_gen[expect_head % 256], expect_aligner[expect_head % 256],
                                   expect_seq[expect_head % 256], expect_ue[expect_head % 256],
                                   expect_entry[expect_head % 256]})
                    fail("read header differs from the command");
                burst_ue      = expect_ue[expect_head % 256];
                burst_entry   = expect_entry[expect_head % 256];
                burst_version = expect_version[expect_head % 256];
                expect_head   = expect_head + 1;
                words_left    = 256;
            end else begin
                if (words_left == 0)
                    fail("read word outside a burst");
                word_index = 256 - words_left;
                if (hist_rdata !== pattern(burst_ue, burst_entry, burst_version, word_index[7:0]))
                    fail("read data differs from what was written");
                words_left = words_left - 1;
                words_read = words_read + 1;
                if (words_left == 0)
                    bursts_read = bursts_read + 1;
            end
        end
        seed = seed * 32'd1103515245 + 32'd12345;
        hist_rdata_ready <= !reader_stall && (!reader_random || seed[20:18] != 3'd0);
    end

    // No FIFO may be written while full, or a word is silently lost.
    integer read_fill_peak = 0;
    always @(posedge mem_clk) begin
        if (dut.rdata_fifo_wr_en && dut.read_data_fifo.wr_full)
            fail("read-data FIFO written while full");
        if (dut.read_data_fifo.wr_count > read_fill_peak)
            read_fill_peak = dut.read_data_fifo.wr_count;
    end

    always @(posedge track_clk)
        if (dut.cmd_fifo_wr_en && dut.cmd_fifo_full)
            fail("command FIFO written while full");

    // ------------------------------------------------------------------
    // scheduler stand-in
    // ------------------------------------------------------------------

    task send_command;
        input       read;
        input [3:0] gen;
        input       aligner;
        input [6:0] ue;
        input [2:0] entry;
        input [3:0] seq;
        begin
            hist_cmd_valid <= 1'b1;
            hist_cmd       <= {read, gen, aligner, ue, entry, seq, 4'd0};
            @(posedge track_clk);
            // the scheduler lets a WRITE go during a link reset
            while (!hist_cmd_ready && !(hist_link_reset && !read))
                @(posedge track_clk);
            hist_cmd_valid <= 1'b0;
        end
    endtask

    task push_words;
        input [6:0]  ue;
        input [2:0]  entry;
        input [15:0] ver;
        input integer first;
        input integer count;
        integer w;
        begin
            for (w = first; w < first + count; w = w + 1) begin
                hist_wdata_valid <= 1'b1;
                hist_wdata       <= pattern(ue, entry, ver, w[7:0]);
                @(posedge track_clk);
                while (!hist_wdata_ready && !hist_link_reset)
                    @(posedge track_clk);
                pushed_words = pushed_words + 1;
            end
            hist_wdata_valid <= 1'b0;
        end
    endtask

    task write_entry;
        input [6:0] ue;
        input [2:0] entry;
        begin
            version_count = version_count + 16'd1;
            // as the scheduler, which takes no occasion while the link is in reset
            while (hist_link_reset)
                @(posedge track_clk);
            push_words(ue, entry, version_count, 0, 256);
            send_command(1'b0, track_gen, 1'b0, ue, entry, 4'd0);
            version[{ue, entry}] = version_count;
        end
    endtask

    task read_entry;
        input       aligner;
        input [6:0] ue;
        input [2:0] entry;
        begin
            expect_gen[expect_tail % 256]     = track_gen;
            expect_aligner[expect_tail % 256] = aligner;
            expect_seq[expect_tail % 256]     = next_seq[aligner];
            expect_ue[expect_tail % 256]      = ue;
            expect_entry[expect_tail % 256]   = entry;
            expect_version[expect_tail % 256] = version[{ue, entry}];
            expect_tail = expect_tail + 1;
            send_command(1'b1, track_gen, aligner, ue, entry, next_seq[aligner]);
            next_seq[aligner] = next_seq[aligner] + 4'd1;
        end
    endtask

    // random known entry for a read
    reg [9:0] pick;
    task pick_written;
        integer tries;
        begin
            tries = 0;
            pick  = ($random(rand_seed) & 32'h7fff_ffff) % 832;
            while (version[pick] == 16'd0 && tries < 2000) begin
                pick  = (pick + 10'd1) % 832;
                tries = tries + 1;
            end
            if (version[pick] == 16'd0)
                fail("no written entry to read");
        end
    endtask

    task random_traffic;
        input integer operations;
        input integer write_share;
        integer n;
        reg [9:0] target;
        begin
            for (n = 0; n < operations; n = n + 1) begin
                if (($random(rand_seed) & 32'h7fff_ffff) % 100 < write_share) begin
                    target = ($random(rand_seed) & 32'h7fff_ffff) % 832;
                    write_entry(target[9:3], target[2:0]);
                end else begin
                    pick_written;
                    read_entry(n[0], pick[9:3], pick[2:0]);
                end
            end
        end
    endtask

    task wait_idle;
        integer guard;
        begin
            guard = 0;
            while ((expect_head != expect_tail || words_left != 0) && guard < 200000) begin
                @(posedge track_clk);
                guard = guard + 1;
            end
            if (guard >= 200000)
                fail("read bursts did not all arrive");
            repeat (400) @(posedge mem_clk);
        end
    endtask

    task new_generation;
        begin
            track_gen = track_gen + 4'd1;
            mem_gen   = mem_gen + 4'd1;
        end
    endtask

    // ------------------------------------------------------------------
    // test sequence
    // ------------------------------------------------------------------

    reg [3:0] old_gen;
    integer   push_mark;
    integer   refresh_before;
    real      t_start;
    real      t_end;
    integer   reads_before;
    integer   writes_before;
    integer   words_moved;

    initial begin
        forget_history;
        next_seq[0] = 4'd0;
        next_seq[1] = 4'd0;

        #100;
        track_rst_in = 1'b0;
        mem_rst_in   = 1'b0;

        // commands before the SDRAM is ready wait in the FIFO
        @(negedge track_rst);
        write_entry(7'd3, 3'd1);
        read_entry(1'b0, 7'd3, 3'd1);
        wait (sdram_ready_track);
        wait_idle;
        $display("sdram ready at %0.1f us, corner %0s", $realtime / 1000.0, corner);

        // random writes and two interleaved readers
        random_traffic(120, 40);
        wait_idle;
        $display("random traffic: %0d bursts read", bursts_read);

        // full FIFOs: the reader stops, so the return FIFO fills, the
        // commands back up and the write data FIFO fills
        reader_stall = 1'b1;
        pick_written;
        fork
            begin
                for (i = 0; i < 24; i = i + 1)
                    read_entry(i[0], pick[9:3], pick[2:0]);
            end
            begin
                push_words(7'd60, 3'd0, version_count + 16'd1, 0, 256);
                push_words(7'd61, 3'd1, version_count + 16'd2, 0, 256);
            end
            begin
                repeat (4000) @(posedge track_clk);
                if (hist_cmd_ready || hist_wdata_ready)
                    fail("a port is still ready with all FIFOs full");
                refresh_before = sdram.refresh_count;
                repeat (6000) @(posedge track_clk);
                if (sdram.refresh_count == refresh_before)
                    fail("no refresh while the controller waits for room");
                reader_stall = 1'b0;
            end
        join
        send_command(1'b0, track_gen, 1'b0, 7'd60, 3'd0, 4'd0);
        send_command(1'b0, track_gen, 1'b0, 7'd61, 3'd1, 4'd0);
        version[{7'd60, 3'd0}] = version_count + 16'd1;
        version[{7'd61, 3'd1}] = version_count + 16'd2;
        version_count = version_count + 16'd2;
        read_entry(1'b0, 7'd60, 3'd0);
        read_entry(1'b1, 7'd61, 3'd1);
        wait_idle;
        $display("full FIFOs: %0d bursts read, read FIFO peak %0d words", bursts_read, read_fill_peak);

        // throughput with one write to three reads, reader always ready
        reader_random = 1'b0;
        reads_before  = sdram.read_count;
        writes_before = sdram.write_count;
        t_start       = $realtime;
        for (i = 0; i < 16; i = i + 1) begin
            write_entry(i[6:0], 3'd2);
            read_entry(1'b0, i[6:0], 3'd2);
            pick_written;
            read_entry(1'b1, pick[9:3], pick[2:0]);
            read_entry(1'b0, i[6:0], 3'd2);
        end
        while (expect_head != expect_tail || words_left != 0)
            @(posedge track_clk);
        t_end = $realtime;
        words_moved = (sdram.read_count - reads_before) + (sdram.write_count - writes_before);
        $display("throughput: %0d words in %0.2f us, %0.1f MB/s, %0.1f %% of 500 MB/s",
                 words_moved, (t_end - t_start) / 1000.0,
                 4.0 * words_moved * 1000.0 / (t_end - t_start),
                 100.0 * words_moved * 8.0 / (t_end - t_start));
        if (4.0 * words_moved * 1000.0 / (t_end - t_start) < 350.0)
            fail("throughput below the 350 MB/s budget");
        reader_random = 1'b1;
        wait_idle;

        // track reset in the middle of a read burst and of a write burst
        for (i = 0; i < 4; i = i + 1) begin
            pick_written;
            read_entry(i[0], pick[9:3], pick[2:0]);
        end
        fork : track_reset_case
            begin
                push_words(7'd9, 3'd4, 16'hbeef, 0, 256);
            end
            begin
                wait (words_left == 200);
                track_rst_in = 1'b1;
                disable track_reset_case;
            end
        join
        hist_wdata_valid <= 1'b0;
        hist_cmd_valid   <= 1'b0;
        expect_head = expect_tail;
        words_left  = 0;
        forget_history;
        repeat (3) @(posedge track_clk);
        new_generation;
        repeat (7) @(posedge track_clk);
        track_rst_in = 1'b0;
        // first cycle after the reset
        @(negedge track_rst);
        write_entry(7'd20, 3'd5);
        read_entry(1'b1, 7'd20, 3'd5);
        random_traffic(30, 50);
        wait_idle;
        $display("track reset: %0d bursts read after it, gen %0d", bursts_read, track_gen);

        // mem reset with a read burst on its way and a write burst half
        // pushed; the scheduler is not reset and finishes its write with the
        // old generation
        for (i = 0; i < 3; i = i + 1) begin
            pick_written;
            read_entry(i[0], pick[9:3], pick[2:0]);
        end
        old_gen   = track_gen;
        push_mark = pushed_words;
        fork
            begin
                push_words(7'd30, 3'd6, 16'h1234, 0, 256);
                send_command(1'b0, old_gen, 1'b0, 7'd30, 3'd6, 4'd0);
            end
            begin
                wait (pushed_words == push_mark + 100);
                mem_rst_in  = 1'b1;
                expect_head = expect_tail;
                words_left  = 0;
                forget_history;
                repeat (3) @(posedge mem_clk);
                new_generation;
                repeat (7) @(posedge mem_clk);
                mem_rst_in = 1'b0;
            end
        join
        // a whole write and a read still carrying the old generation
        push_words(7'd31, 3'd6, 16'h4321, 0, 256);
        send_command(1'b0, old_gen, 1'b0, 7'd31, 3'd6, 4'd0);
        send_command(1'b1, old_gen, 1'b1, 7'd31, 3'd6, 4'd0);
        wait (sdram_ready_track);
        write_entry(7'd40, 3'd7);
        read_entry(1'b0, 7'd40, 3'd7);
        random_traffic(30, 50);
        wait_idle;
        if (mem_status[11:4] != 8'd1)
            fail("stale write was not dropped in mem");
        if (track_hist_status[15:8] != 8'd1)
            fail("cut write burst was not discarded in track");
        $display("mem reset: stale commands %0d, discarded bursts %0d",
                 mem_status[11:4], track_hist_status[15:8]);

        // stale burst dropped on the track side
        pick_written;
        send_command(1'b1, track_gen, 1'b0, pick[9:3], pick[2:0], 4'd0);
        track_gen = track_gen + 4'd1;
        repeat (2000) @(posedge track_clk);
        if (track_hist_status[7:0] != 8'd1)
            fail("stale read burst was not dropped in track");
        mem_gen = track_gen;
        forget_history;
        write_entry(7'd50, 3'd0);
        read_entry(1'b1, 7'd50, 3'd0);
        random_traffic(20, 50);
        wait_idle;

        if (sdram.longest_refresh_gap > 15625.0)
            fail("refresh gap");
        $display("refreshes %0d, longest gap %0.2f us, activates %0d",
                 sdram.refresh_count, sdram.longest_refresh_gap / 1000.0, sdram.activate_count);
        if (errors == 0)
            $display("PASS history_store %0s", corner);
        $finish;
    end

    // cycle bound, twice the 120870 mem_clk cycles of a passing run
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 242000;
        repeat (cycle_bound) @(posedge mem_clk);
        $display("FAIL history_store: more than %0d mem_clk cycles simulated (cycle bound)", cycle_bound);
        errors = errors + 1;
        $finish;
    end
endmodule
