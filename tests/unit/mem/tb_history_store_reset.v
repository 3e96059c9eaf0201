`timescale 1ns / 1ps
// history_store across mem resets of many lengths and placements, with traffic
module tb_history_store_reset;
    // ------------------------------------------------------------------
    // clocks and board delays
    // ------------------------------------------------------------------

    reg mem_clk         = 1'b0;
    reg track_clk       = 1'b0;
    reg mem_clk_capture = 1'b0;

    always #4.0 mem_clk = ~mem_clk;
    always #5.4253 track_clk = ~track_clk;
    always @(mem_clk) mem_clk_capture <= #2.4 mem_clk;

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

    // mem_rst is driven straight into the unit, so a case length is the
    // number of mem_clk edges the unit sees in reset. It is asserted in the
    // middle of a cycle, as a reset_sync output would be.
    reg       track_rst_in = 1'b1;
    wire      track_rst;
    reg       mem_rst      = 1'b1;
    reg [3:0] track_gen    = 4'd0;
    reg [3:0] mem_gen      = 4'd0;

    reset_sync track_reset (.clk(track_clk), .rst_in(track_rst_in), .rst(track_rst));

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

    history_store dut (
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

    // SDRAM clock from the ODDR, rising at the falling edge of mem_clk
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
    // failure
    // ------------------------------------------------------------------

    reg [8*40-1:0] case_name = "power-up";

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL history_store_reset: %0s: %0s (at %0.3f us)", case_name, message, $realtime / 1000.0);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // command schedule at the controller outputs
    // ------------------------------------------------------------------

    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam REFRESH_CYCLES = 1500;

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    reg     schedule_check = 1'b1;
    reg     part_set_up    = 1'b0;
    reg     set_up_at_reset = 1'b0;
    reg     edge_in_reset  = 1'b0;
    integer mem_cycle      = 0;
    integer reset_edge     = 0;
    integer reset_length   = 0;
    integer precharge_edge = -1;
    integer refresh_edge   = -1;
    integer reset_refreshes = 0;
    integer reinit_step    = 4;
    integer release_cycle  = 0;
    integer ready_cycle    = 0;

    // The command seen at a rising edge was issued at the edge before,
    // whose reset state is held in edge_in_reset and reset_edge.
    always @(posedge mem_clk) begin
        mem_cycle = mem_cycle + 1;

        if (cke === 1'b1 && command != CMD_NOP) begin
            if (edge_in_reset) begin
                if (!set_up_at_reset)
                    fail("command during a reset before the part was set up");
                else if (command == CMD_PRECHARGE && addr[10] && precharge_edge < 0) begin
                    precharge_edge = reset_edge;
                    if (schedule_check && (reset_edge < 8 || reset_edge > 9))
                        fail("PRECHARGE ALL is not 8 cycles into the reset");
                end else if (command == CMD_REFRESH && precharge_edge >= 0) begin
                    if (schedule_check && refresh_edge < 0 && reset_edge != precharge_edge + 4)
                        fail("first refresh in reset is not 4 cycles after PRECHARGE ALL");
                    if (schedule_check && refresh_edge >= 0 && reset_edge - refresh_edge != REFRESH_CYCLES)
                        fail("refreshes in reset are not 1,500 cycles apart");
                    refresh_edge    = reset_edge;
                    reset_refreshes = reset_refreshes + 1;
                end else begin
                    fail("command other than PRECHARGE ALL and AUTO REFRESH during a reset");
                end
            end else if (reinit_step < 4) begin
                case (reinit_step)
                    0:       if (command != CMD_PRECHARGE || !addr[10])
                                 fail("first command after a reset is not PRECHARGE ALL");
                    1, 2:    if (command != CMD_REFRESH)
                                 fail("PRECHARGE ALL after a reset is not followed by two refreshes");
                    default: if (command != CMD_MODE || addr != 12'h030)
                                 fail("mode register set with 0x030 missing after a reset");
                endcase
                reinit_step = reinit_step + 1;
            end
            if (command == CMD_MODE)
                part_set_up = 1'b1;
        end

        // this edge
        if (mem_rst) begin
            if (!edge_in_reset) begin
                reset_edge      = 0;
                precharge_edge  = -1;
                refresh_edge    = -1;
                reset_refreshes = 0;
                set_up_at_reset = part_set_up;
            end else begin
                reset_edge = reset_edge + 1;
            end
        end else if (edge_in_reset) begin
            // the reset ended before this edge
            reset_length  = reset_edge + 1;
            release_cycle = mem_cycle;
            reinit_step   = 0;
            if (set_up_at_reset && schedule_check) begin
                if (reset_length > 9 && precharge_edge < 0)
                    fail("no PRECHARGE ALL during the reset");
                if (reset_length > 13 && refresh_edge < 0)
                    fail("no refresh during the reset");
                if (refresh_edge >= 0 && reset_length - refresh_edge > REFRESH_CYCLES)
                    fail("refresh stopped before the reset ended");
            end
        end
        edge_in_reset = mem_rst;
    end

    always @(posedge sdram_ready)
        ready_cycle = mem_cycle;

    // both link resets together, counted in cycles of each side
    integer link_run_mem    = 0;
    integer link_run_track  = 0;
    integer link_best_mem   = 0;
    integer link_best_track = 0;
    always @(posedge mem_clk) begin
        if (dut.link_rst_mem && dut.link_rst_track)
            link_run_mem = link_run_mem + 1;
        else
            link_run_mem = 0;
        if (link_run_mem > link_best_mem)
            link_best_mem = link_run_mem;
    end
    always @(posedge track_clk) begin
        if (dut.link_rst_mem && dut.link_rst_track)
            link_run_track = link_run_track + 1;
        else
            link_run_track = 0;
        if (link_run_track > link_best_track)
            link_best_track = link_run_track;
    end

    real cke_rise = 0.0;
    always @(posedge cke)
        cke_rise = $realtime;

    // ------------------------------------------------------------------
    // refresh gaps as the SDRAM sees them
    // ------------------------------------------------------------------

    real    last_refresh = -1.0;
    real    case_gap     = 0.0;
    real    longest_gap  = 0.0;
    real    gap;
    reg [8*40-1:0] longest_case = "none";

    always @(sdram.refresh_count) begin
        if (sdram.init_step == 4 && last_refresh >= 0.0) begin
            gap = $realtime - last_refresh;
            if (gap > case_gap)
                case_gap = gap;
            if (gap > longest_gap) begin
                longest_gap  = gap;
                longest_case = case_name;
            end
            if (gap > 15625.0)
                fail("refresh gap over 15.625 us");
        end
        if (sdram.init_step == 4)
            last_refresh = $realtime;
    end

    // ------------------------------------------------------------------
    // data checking
    // ------------------------------------------------------------------

    function [31:0] pattern;
        input [6:0]  ue;
        input [2:0]  entry;
        input [15:0] version;
        input [7:0]  word;
        pattern = {1'b0, ue, entry, version[4:0], word, 8'h5a} ^ (version * 32'h9e37_79b1);
    endfunction

    // contents as last written, 0 = unknown
    reg [15:0] version [0:1023];
    reg [15:0] version_count = 16'd0;
    integer    written_entries = 0;
    integer    i;

    task forget_history;
        begin
            for (i = 0; i < 1024; i = i + 1)
                version[i] = 16'd0;
            written_entries = 0;
        end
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

    integer    words_left  = 0;
    integer    bursts_read = 0;
    reg [6:0]  burst_ue;
    reg [2:0]  burst_entry;
    reg [15:0] burst_version;
    reg [31:0] seed = 32'd7;
    integer    rand_seed = 11;
    integer    word_index;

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
                if (words_left == 0)
                    bursts_read = bursts_read + 1;
            end
        end
        seed = seed * 32'd1103515245 + 32'd12345;
        hist_rdata_ready <= seed[20:18] != 3'd0;
    end

    always @(posedge mem_clk)
        if (dut.rdata_fifo_wr_en && dut.read_data_fifo.wr_full)
            fail("read-data FIFO written while full");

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
        integer w;
        begin
            for (w = 0; w < 256; w = w + 1) begin
                hist_wdata_valid <= 1'b1;
                hist_wdata       <= pattern(ue, entry, ver, w[7:0]);
                @(posedge track_clk);
                while (!hist_wdata_ready && !hist_link_reset)
                    @(posedge track_clk);
            end
            hist_wdata_valid <= 1'b0;
        end
    endtask

    // The version is recorded only once the command is accepted, and only
    // if no reset came in between.
    reg [15:0] write_version;
    reg [3:0]  write_gen;
    task write_entry;
        input [6:0] ue;
        input [2:0] entry;
        begin
            version_count = version_count + 16'd1;
            write_version = version_count;
            write_gen     = track_gen;
            push_words(ue, entry, write_version);
            send_command(1'b0, write_gen, 1'b0, ue, entry, 4'd0);
            if (write_gen == track_gen) begin
                version[{ue, entry}] = write_version;
                written_entries      = written_entries + 1;
            end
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

    reg [9:0] pick;
    task pick_written;
        integer tries;
        begin
            tries = 0;
            pick  = ($random(rand_seed) & 32'h7fff_ffff) % 832;
            while (version[pick] == 16'd0 && tries < 1024) begin
                pick  = (pick + 10'd1) % 832;
                tries = tries + 1;
            end
            if (version[pick] == 16'd0)
                fail("no written entry to read");
        end
    endtask

    // background traffic, half writes and half reads of written entries
    reg       traffic_on   = 1'b0;
    reg       traffic_busy = 1'b0;
    integer   operations   = 0;
    reg [9:0] target;

    initial begin
        forever begin
            wait (traffic_on);
            traffic_busy = 1'b1;
            if (written_entries == 0 || ($random(rand_seed) & 32'h7fff_ffff) % 100 < 50) begin
                target = ($random(rand_seed) & 32'h7fff_ffff) % 832;
                write_entry(target[9:3], target[2:0]);
            end else begin
                pick_written;
                read_entry(operations % 2, pick[9:3], pick[2:0]);
            end
            operations   = operations + 1;
            traffic_busy = 1'b0;
            @(posedge track_clk);
        end
    end

    task stop_traffic;
        integer guard;
        begin
            traffic_on = 1'b0;
            guard      = 0;
            while (traffic_busy && guard < 20000) begin
                @(posedge track_clk);
                guard = guard + 1;
            end
            if (traffic_busy)
                fail("scheduler stand-in stuck");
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
        end
    endtask

    // run traffic until a number of operations is done, then check every read
    task run_traffic;
        input integer count;
        integer first;
        integer bursts_before;
        begin
            first         = operations;
            bursts_before = bursts_read;
            traffic_on    = 1'b1;
            wait (operations >= first + count);
            stop_traffic;
            wait_idle;
            if (bursts_read == bursts_before)
                fail("no read burst came back");
        end
    endtask

    // ------------------------------------------------------------------
    // mem reset
    // ------------------------------------------------------------------

    // Everything queued is lost and the generation steps while the link
    // reset is asserted, as the scheduler would.
    task drop_expectations;
        begin
            expect_head = expect_tail;
            words_left  = 0;
            forget_history;
        end
    endtask

    // The reset is asserted between 0.5 and 4.0 ns ahead of a mem_clk edge,
    // rotated over the cases, or at a fixed +reset_lead=<ns>. We vary it
    // because a 1-cycle reset asserted late can release mem before track has
    // cleared its FIFO pointers.
    real reset_lead = 4.0;
    reg  fixed_lead = 1'b0;
    initial
        if ($value$plusargs("reset_lead=%f", reset_lead))
            fixed_lead = 1'b1;

    task mem_reset;
        input integer cycles;
        begin
            #(4.0 - reset_lead);
            mem_rst    = 1'b1;
            traffic_on = 1'b0;
            track_gen  = track_gen + 4'd1;
            mem_gen    = mem_gen + 4'd1;
            case_gap   = 0.0;
            drop_expectations;
            repeat (cycles) @(posedge mem_clk);
            #1;
            mem_rst = 1'b0;
            @(posedge mem_clk);
            #1;
        end
    endtask

    // wait at a falling edge of mem_clk for a command or timer state
    localparam AFTER_ACTIVE   = 0;
    localparam IN_WRITE       = 1;
    localparam IN_READ        = 2;
    localparam AFTER_REFRESH  = 3;
    localparam BEFORE_REFRESH = 4;
    localparam INIT_REFRESH   = 5;
    localparam INIT_PRECHARGE = 6;

    reg hit;
    task wait_for;
        input integer placement;
        integer guard;
        begin
            guard = 0;
            hit   = 1'b0;
            while (!hit && guard < 50000) begin
                @(negedge mem_clk);
                guard = guard + 1;
                case (placement)
                    AFTER_ACTIVE:   hit = command == CMD_ACTIVE;
                    IN_WRITE:       hit = command == CMD_WRITE && addr[7:0] == 8'd128;
                    IN_READ:        hit = command == CMD_READ && addr[7:0] == 8'd128;
                    AFTER_REFRESH:  hit = command == CMD_REFRESH && sdram_ready;
                    BEFORE_REFRESH: hit = sdram_ready && dut.refresh_count == 11'd3;
                    INIT_REFRESH:   hit = command == CMD_REFRESH && !sdram_ready;
                    default:        hit = command == CMD_PRECHARGE && !sdram_ready;
                endcase
            end
            if (!hit)
                fail("placement not reached");
        end
    endtask

    // one case: reset at the placement, set-up again, new traffic checked
    integer reset_total = 0;
    task reset_case;
        input integer       placement;
        input integer       cycles;
        input [8*24-1:0]    name;
        begin
            $sformat(case_name, "%0s_%0d", name, cycles);
            if (!fixed_lead)
                reset_lead = 0.5 + 0.875 * ((reset_total + reset_total / 5) % 5);
            $display("case %0s, asserted %0.2f ns ahead of the edge", case_name, reset_lead);
            traffic_on = 1'b1;
            wait_for(placement);
            link_best_mem   = 0;
            link_best_track = 0;
            mem_reset(cycles);
            reset_total = reset_total + 1;

            wait (ready_cycle > release_cycle || mem_cycle > release_cycle + 40);
            if (!sdram_ready)
                fail("sdram_ready not high again within 40 cycles");
            if (ready_cycle - release_cycle > 32)
                fail("set-up after the reset took longer than 32 cycles");

            if (link_best_mem < 3 || link_best_track < 3) begin
                $display("link reset together: %0d mem cycles, %0d track cycles", link_best_mem, link_best_track);
                fail("link resets together for fewer than three cycles of each side");
            end

            stop_traffic;
            drop_expectations;
            wait (sdram_ready_track);
            run_traffic(12);

            $display("PASS reset_%0s: %0d refreshes in reset, ready %0d cycles after it, link reset %0d/%0d cycles, longest gap %0.2f us",
                     case_name, reset_refreshes, ready_cycle - release_cycle, link_best_mem, link_best_track,
                     case_gap / 1000.0);
        end
    endtask

    // ------------------------------------------------------------------
    // test sequence
    // ------------------------------------------------------------------

    integer lengths [0:4];
    integer length_index;

    initial begin
        if ($test$plusargs("no_schedule_check"))
            schedule_check = 1'b0;
        lengths[0] = 1;
        lengths[1] = 20;
        lengths[2] = 1000;
        lengths[3] = 6250;
        lengths[4] = 25000;
        forget_history;
        next_seq[0] = 4'd0;
        next_seq[1] = 4'd0;

        #100;
        track_rst_in = 1'b0;
        @(posedge mem_clk);
        #1 mem_rst = 1'b0;

        // a write and a read queued during the power-up wait, lost to a
        // 50 us reset across the CKE rise
        @(negedge track_rst);
        write_entry(7'd1, 3'd2);
        read_entry(1'b0, 7'd1, 3'd2);
        #(30000.0 - $realtime);
        case_name = "powerup_wait_6250";
        $display("case %0s", case_name);
        mem_reset(6250);
        if (cke !== 1'b1 || cke_rise < 49900.0 || cke_rise > 50200.0)
            fail("CKE did not rise 50 us after configuration");
        if (sdram_ready)
            fail("sdram_ready during the power-up wait");
        $display("PASS reset_%0s: no command in reset, CKE rose at %0.2f us", case_name, cke_rise / 1000.0);

        // resets in the initialization sequence, before the mode register set
        case_name = "init_refresh_20";
        $display("case %0s", case_name);
        wait_for(INIT_REFRESH);
        mem_reset(20);
        case_name = "init_precharge_1000";
        $display("case %0s", case_name);
        wait_for(INIT_PRECHARGE);
        mem_reset(1000);
        wait (sdram_ready);
        repeat (4) @(posedge mem_clk);
        if (sdram.init_step != 4)
            fail("SDRAM model did not complete initialization");
        $display("PASS reset_init: sdram ready at %0.2f us after resets at the first refresh and at PRECHARGE ALL",
                 $realtime / 1000.0);
        case_name = "after_init";
        $display("case %0s", case_name);
        wait (sdram_ready_track);
        drop_expectations;
        run_traffic(16);

        // every placement with every length
        for (length_index = 0; length_index < 25; length_index = length_index + 1) begin
            case (length_index / 5)
                0: reset_case(AFTER_ACTIVE,   lengths[length_index % 5], "after_active");
                1: reset_case(IN_WRITE,       lengths[length_index % 5], "write_burst");
                2: reset_case(IN_READ,        lengths[length_index % 5], "read_burst");
                3: reset_case(AFTER_REFRESH,  lengths[length_index % 5], "after_refresh");
                default: reset_case(BEFORE_REFRESH, lengths[length_index % 5], "before_refresh");
            endcase
        end

        $display("%0d stale commands dropped in mem since the last reset, %0d write bursts cut in track",
                 mem_status[11:4], track_hist_status[15:8]);
        if (mem_status[2])
            fail("refresh_late status set");
        if (sdram.longest_refresh_gap > 15625.0 || longest_gap > 15625.0)
            fail("refresh gap over 15.625 us");
        $display("PASS refresh_gap: longest %0.2f us in %0s, model %0.2f us, limit 15.625 us, %0d refreshes",
                 longest_gap / 1000.0, longest_case, sdram.longest_refresh_gap / 1000.0, sdram.refresh_count);
        $display("PASS history_store_reset: %0s corner, %0d mem resets, %0d bursts read and checked, %0.3f ms simulated",
                 corner, reset_total + 3, bursts_read, $realtime / 1.0e6);
        $finish;
    end

    // cycle bound, twice the 295960 mem_clk cycles of a passing run
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 592000;
        repeat (cycle_bound) @(posedge mem_clk);
        $display("FAIL history_store_reset: %0s: more than %0d mem_clk cycles simulated (cycle bound)",
                 case_name, cycle_bound);
        $finish;
    end
endmodule
