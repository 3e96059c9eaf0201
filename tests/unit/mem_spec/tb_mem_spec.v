`timescale 1ns / 1ps
// history_store on the SDRAM model, checked against the memory chapter
module tb_mem_spec;

    // pin delays of the corner, FPGA output plus trace
    real out_delay;
    real trace_delay;

    reg mem_clk = 1'b0;
    reg mem_clk_capture = 1'b0;
    reg track_clk = 1'b0;
    always #4 mem_clk = ~mem_clk;
    always @(mem_clk) mem_clk_capture <= #0.4 mem_clk;
    always #5.425 track_clk = ~track_clk;

    reg       mem_rst = 1'b1;
    reg       track_rst = 1'b1;
    reg [3:0] mem_gen = 4'd0;
    reg [3:0] track_gen = 4'd0;

    reg         hist_cmd_valid = 1'b0;
    reg  [23:0] hist_cmd = 24'd0;
    wire        hist_cmd_ready;
    reg         hist_wdata_valid = 1'b0;
    reg  [31:0] hist_wdata = 32'd0;
    wire        hist_wdata_ready;
    wire        hist_rdata_valid;
    reg         hist_rdata_ready = 1'b0;
    wire [31:0] hist_rdata;
    wire        hist_rdata_header;
    wire        sdram_ready_track;
    wire [15:0] track_hist_status;
    wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_addr;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    reg  [31:0] sdram_dq_in;
    wire        sdram_ready;
    wire [31:0] mem_status;
    wire        hist_link_reset;

    history_store dut (
        .track_clk(track_clk), .track_rst(track_rst), .track_gen(track_gen),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready), .hist_rdata(hist_rdata),
        .hist_rdata_header(hist_rdata_header), .hist_link_reset(hist_link_reset),
        .sdram_ready_track(sdram_ready_track),
        .track_hist_status(track_hist_status),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_gen(mem_gen), .mem_clk_capture(mem_clk_capture),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq_in),
        .sdram_ready(sdram_ready), .mem_status(mem_status)
    );

    // board: the SDRAM clock leaves an ODDR with D0 = 0, D1 = 1, so it rises
    // at the falling edge of mem_clk, with the same output delay as the rest
    reg        pin_clk = 1'b0;
    reg        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
    reg [1:0]  pin_ba = 2'd0;
    reg [11:0] pin_addr = 12'd0;
    reg [3:0]  pin_dqm = 4'hf;
    reg [31:0] pin_dq_out = 32'd0;
    reg        pin_dq_oe = 1'b0;
    wire [31:0] dq;
    always @(mem_clk) pin_clk <= #(out_delay) ~mem_clk;
    always @(sdram_cke) pin_cke <= #(out_delay) sdram_cke;
    always @(sdram_cs_n) pin_cs_n <= #(out_delay) sdram_cs_n;
    always @(sdram_ras_n) pin_ras_n <= #(out_delay) sdram_ras_n;
    always @(sdram_cas_n) pin_cas_n <= #(out_delay) sdram_cas_n;
    always @(sdram_we_n) pin_we_n <= #(out_delay) sdram_we_n;
    always @(sdram_ba) pin_ba <= #(out_delay) sdram_ba;
    always @(sdram_addr) pin_addr <= #(out_delay) sdram_addr;
    always @(sdram_dqm) pin_dqm <= #(out_delay) sdram_dqm;
    always @(sdram_dq_out) pin_dq_out <= #(out_delay) sdram_dq_out;
    always @(sdram_dq_oe) pin_dq_oe <= #(out_delay) sdram_dq_oe;
    assign dq = pin_dq_oe ? pin_dq_out : 32'bz;
    always @(dq) sdram_dq_in <= #(trace_delay) dq;

    sdram_model sdram (
        .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
        .we_n(pin_we_n), .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq(dq)
    );

    integer errors = 0;
    task error;
        input [8*96-1:0] message;
        begin
            if (errors < 20)
                $display("- %0s at %0.1f ns", message, $realtime);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // reference: version of every entry, -1 when unknown
    // ------------------------------------------------------------------

    integer version [0:1023];
    integer next_version = 1;

    function [31:0] pattern;
        input integer ver;
        input integer entry_index;
        input integer word;
        pattern = {ver[11:0], entry_index[9:0], 2'b01, word[7:0]};
    endfunction

    // reads that must come back, in order: header and version
    reg [18:0] expect_header [0:1023];
    integer    expect_version [0:1023];
    integer    expect_head = 0, expect_tail = 0;

    // SDRAM bursts that must run, in order: {write, bank, row, half}
    reg [10:0] expect_burst [0:1023];
    integer    burst_head = 0, burst_tail = 0;

    // link reset seen by the testbench, from either reset
    reg  resetting = 1'b0;
    wire any_reset = mem_rst || track_rst;

    // a command taken before a reset may be flushed by it
    integer reset_epoch = 0;
    integer accepted_epoch = 0;

    integer i;
    task forget_all;
        begin
            reset_epoch = reset_epoch + 1;
            for (i = 0; i < 1024; i = i + 1)
                version[i] = -1;
            expect_head = expect_tail;
            burst_head = burst_tail;
        end
    endtask

    // ------------------------------------------------------------------
    // track side: drive at the falling edge, transfers happen at the rising
    // ------------------------------------------------------------------

    integer stall = 0;
    integer words_sent = 0;
    reg     abandon = 1'b0;

    task push_word;
        input [31:0] word;
        begin
            while (($urandom % 100) < stall && !abandon)
                @(negedge track_clk);
            if (!abandon) begin
                hist_wdata_valid = 1'b1;
                hist_wdata = word;
                #1;
                // words presented during the link reset are let go, as by the scheduler
                while (!hist_wdata_ready && !hist_link_reset && !abandon) begin
                    @(negedge track_clk);
                    #1;
                end
                if (!abandon) begin
                    @(posedge track_clk);
                    words_sent = words_sent + 1;
                    @(negedge track_clk);
                end
                hist_wdata_valid = 1'b0;
            end
        end
    endtask

    task push_command;
        input [23:0] command;
        begin
            while (($urandom % 100) < stall)
                @(negedge track_clk);
            hist_cmd_valid = 1'b1;
            hist_cmd = command;
            #1;
            while (!hist_cmd_ready && !(hist_link_reset && !command[23])) begin
                @(negedge track_clk);
                #1;
            end
            // a WRITE let go during the link reset is never run
            accepted_epoch = hist_cmd_ready ? reset_epoch : -1;
            @(posedge track_clk);
            @(negedge track_clk);
            hist_cmd_valid = 1'b0;
        end
    endtask

    function [23:0] command_word;
        input       read;
        input [3:0] gen;
        input       aligner;
        input [6:0] ue;
        input [2:0] entry;
        input [3:0] seq;
        command_word = {read, gen, aligner, ue, entry, seq, 4'b0};
    endfunction

    // WRITE: data first, then the command; the reference takes the version
    // when the command is issued, because commands run in issue order
    integer ver, word;
    task write_data;
        input [6:0] ue;
        input [2:0] entry;
        input integer data_version;
        begin
            // the scheduler takes no occasion while the link is in reset
            while (hist_link_reset)
                @(negedge track_clk);
            for (word = 0; word < 256; word = word + 1)
                push_word(pattern(data_version, {ue, entry}, word));
        end
    endtask

    task write_command;
        input [3:0] gen;
        input [6:0] ue;
        input [2:0] entry;
        input integer data_version;
        begin
            push_command(command_word(1'b0, gen, ue[0], ue, entry, 4'd0));
            if (gen == track_gen && gen == mem_gen && accepted_epoch == reset_epoch) begin
                version[{ue, entry}] = data_version;
                expect_burst[burst_tail % 1024] = {1'b1, entry[2:1], ue, entry[0]};
                burst_tail = burst_tail + 1;
            end
        end
    endtask

    task write_entry;
        input [3:0] gen;
        input [6:0] ue;
        input [2:0] entry;
        begin
            ver = next_version;
            next_version = next_version + 1;
            write_data(ue, entry, ver);
            write_command(gen, ue, entry, ver);
        end
    endtask

    task read_entry;
        input [3:0] gen;
        input       aligner;
        input [6:0] ue;
        input [2:0] entry;
        input [3:0] seq;
        begin
            push_command(command_word(1'b1, gen, aligner, ue, entry, seq));
            if (gen == track_gen && gen == mem_gen && accepted_epoch == reset_epoch) begin
                expect_header[expect_tail % 1024] = {gen, aligner, seq, ue, entry};
                expect_version[expect_tail % 1024] = version[{ue, entry}];
                expect_tail = expect_tail + 1;
                expect_burst[burst_tail % 1024] = {1'b0, entry[2:1], ue, entry[0]};
                burst_tail = burst_tail + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // reader
    // ------------------------------------------------------------------

    integer reset_age = 0;
    integer reader_stall = 30;
    reg     reader_stop = 1'b0;
    always @(negedge track_clk)
        hist_rdata_ready <= !reader_stop && ($urandom % 100) >= reader_stall;

    integer words_left = 0;
    integer read_version, read_entry_index;
    integer bursts_read = 0;
    integer words_checked = 0;
    // A reset of one mem cycle can fall between two track edges, so the
    // reader learns of every reset from its rising edge.
    reg reset_pulse = 1'b0;
    always @(posedge mem_rst or posedge track_rst)
        reset_pulse = 1'b1;

    always @(posedge track_clk) begin
        if (any_reset || reset_pulse) begin
            words_left = 0;
            reset_pulse = 1'b0;
        end
        if (hist_rdata_valid && hist_rdata_ready) begin
            if (reset_age > 0)
                error("read word presented during a reset");
            if (hist_rdata_header) begin
                if (words_left != 0)
                    error("header before the end of a burst");
                if (expect_head == expect_tail)
                    error("read burst that was not expected");
                else begin
                    if (hist_rdata[31:19] != 13'd0 || hist_rdata[18:0] != expect_header[expect_head % 1024]) begin
                        $display("- header %05x, expected %05x", hist_rdata, expect_header[expect_head % 1024]);
                        error("wrong read header");
                    end
                    read_version = expect_version[expect_head % 1024];
                    read_entry_index = expect_header[expect_head % 1024][9:0];
                    expect_head = expect_head + 1;
                end
                words_left = 256;
            end else if (words_left == 0) begin
                error("read data word without a header");
            end else begin
                if (read_version >= 0 && hist_rdata !== pattern(read_version, read_entry_index, 256 - words_left)) begin
                    if (errors < 20)
                        $display("- word %0d of entry %03x is %08x, expected %08x", 256 - words_left,
                                 read_entry_index, hist_rdata, pattern(read_version, read_entry_index, 256 - words_left));
                    error("wrong read data");
                end
                words_checked = words_checked + 1;
                words_left = words_left - 1;
                if (words_left == 0)
                    bursts_read = bursts_read + 1;
            end
        end
    end

    // No port takes a transfer while either side is in reset. The edge at
    // which the reset is first seen is allowed, because the link reset is
    // used synchronously behind its reset_sync.
    integer first_edge_ready = 0;
    always @(posedge track_clk) begin
        if (reset_age > 0 && (hist_cmd_ready || hist_wdata_ready || hist_rdata_valid))
            error("track port ready or valid during a reset");
        if (reset_age == 0 && any_reset && (hist_cmd_ready || hist_wdata_ready || hist_rdata_valid))
            first_edge_ready = first_edge_ready + 1;
        if (!any_reset && ^{hist_cmd_ready, hist_wdata_ready, hist_rdata_valid} === 1'bx)
            error("unknown ready or valid on the track side");
        if (hist_rdata_valid === 1'b1 && hist_rdata_header === 1'bx)
            error("unknown hist_rdata_header with valid data");
        reset_age <= any_reset ? reset_age + 1 : 0;
    end

    // ------------------------------------------------------------------
    // SDRAM command monitor, on the controller outputs
    // ------------------------------------------------------------------

    wire [3:0] command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    integer mem_cycle = 0;
    integer burst_columns = 0, last_column_cycle = 0, active_cycle = 0;
    reg [1:0] burst_bank;
    reg [11:0] burst_row;
    reg [8:0] burst_start;
    reg       burst_write;
    reg       burst_open = 1'b0;
    reg       burst_spoiled = 1'b0;
    reg       mode_seen = 1'b0;
    integer   reset_start = -1;
    reg       mem_rst_seen = 1'b0;
    reg       reset_after_setup = 1'b0;
    integer   reset_release = -1;
    integer   precharge_in_reset = -1, refresh_in_reset = -1;
    integer   ready_delay_worst = 0;
    integer   refreshes = 0;
    integer   full_bursts = 0;
    integer   first_active = -1, last_precharge = 0;
    reg       measuring = 1'b0;
    integer   measured_words = 0;
    integer   write_spacing = 1000, read_spacing = 1000;

    always @(posedge mem_clk) begin
        mem_cycle = mem_cycle + 1;
        if (mem_rst || track_rst)
            burst_spoiled = 1'b1;

        // reset bookkeeping
        if (mem_rst && reset_start < 0) begin
            reset_start = mem_cycle;
            reset_after_setup = mode_seen;
            precharge_in_reset = -1;
            refresh_in_reset = -1;
        end
        if (!mem_rst && reset_start >= 0) begin
            if (mode_seen && mem_cycle - reset_start > 20) begin
                if (precharge_in_reset < 7 || precharge_in_reset > 10)
                    error("no PRECHARGE ALL 8 cycles into a long mem reset");
                if (refresh_in_reset - precharge_in_reset < 3 || refresh_in_reset - precharge_in_reset > 5)
                    error("no AUTO REFRESH 4 cycles after the PRECHARGE ALL of a reset");
                $display("- mem reset of %0d cycles: PRECHARGE ALL at cycle %0d, AUTO REFRESH at cycle %0d",
                         mem_cycle - reset_start, precharge_in_reset, refresh_in_reset);
            end
            reset_start = -1;
            reset_release = reset_after_setup ? mem_cycle : -1;
        end
        if (reset_release >= 0 && sdram_ready) begin
            if (mem_cycle - reset_release > ready_delay_worst)
                ready_delay_worst = mem_cycle - reset_release;
            reset_release = -1;
        end
        if (mem_rst && mem_rst_seen && sdram_ready)
            error("sdram_ready high during a mem reset");
        mem_rst_seen = mem_rst;

        if (!mode_seen && sdram_dqm != 4'hf && sdram_cke && !(!sdram_cs_n && command[2:0] == 3'b000))
            error("DQM low before the mode register was set");

        if (!sdram_cs_n) case (command[2:0])
            3'b011: begin
                if (burst_open)
                    error("ACTIVE with a burst open");
                if (measuring && !burst_spoiled && active_cycle > 0) begin
                    if (burst_write && mem_cycle - active_cycle < write_spacing)
                        write_spacing = mem_cycle - active_cycle;
                    if (!burst_write && mem_cycle - active_cycle < read_spacing)
                        read_spacing = mem_cycle - active_cycle;
                end
                burst_open = 1'b1;
                burst_spoiled = mem_rst || track_rst;
                burst_bank = sdram_ba;
                burst_row = sdram_addr;
                burst_columns = 0;
                active_cycle = mem_cycle;
                if (measuring && first_active < 0)
                    first_active = mem_cycle;
            end
            3'b101, 3'b100: begin
                if (burst_columns == 0) begin
                    burst_start = sdram_addr[8:0];
                    burst_write = command[0] == 1'b0;
                    if (sdram_addr[7:0] != 8'd0)
                        error("burst does not start at column 0 or 256");
                end else begin
                    if (mem_cycle != last_column_cycle + 1)
                        error("gap between the column commands of a burst");
                    if (sdram_addr[8:0] != burst_start + burst_columns)
                        error("column out of order");
                    if (burst_write != (command[0] == 1'b0))
                        error("read and write columns mixed in one burst");
                end
                if (sdram_ba != burst_bank)
                    error("column command to another bank");
                burst_columns = burst_columns + 1;
                last_column_cycle = mem_cycle;
            end
            3'b010: begin
                if (mem_rst && sdram_addr[10] && precharge_in_reset < 0 && reset_start >= 0)
                    precharge_in_reset = mem_cycle - reset_start;
                if (burst_open) begin
                    if (!burst_spoiled && !mem_rst && !track_rst) begin
                        if (burst_columns != 256)
                            error("burst of other than 256 columns");
                        if (burst_head == burst_tail)
                            error("SDRAM burst that no command asked for");
                        else begin
                            if (expect_burst[burst_head % 1024] != {burst_write, burst_bank, burst_row[6:0], burst_start[8]})
                                error("SDRAM burst out of order or at the wrong address");
                            burst_head = burst_head + 1;
                        end
                        full_bursts = full_bursts + 1;
                        if (measuring) begin
                            measured_words = measured_words + 256;
                            last_precharge = mem_cycle;
                        end
                    end
                    if (burst_row >= 104 && !burst_spoiled)
                        error("row above UE 103");
                end
                burst_open = 1'b0;
            end
            3'b001: begin
                refreshes = refreshes + 1;
                if (mem_rst && refresh_in_reset < 0 && reset_start >= 0)
                    refresh_in_reset = mem_cycle - reset_start;
                if (burst_open)
                    error("refresh inside a burst");
            end
            3'b000: begin
                if (sdram_addr != 12'h030 || sdram_ba != 2'd0)
                    error("mode word other than 0x030");
                mode_seen = 1'b1;
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    task mem_reset;
        input integer cycles;
        input         new_gen;
        begin
            @(posedge mem_clk);
            mem_rst <= 1'b1;
            #1;
            forget_all;
            repeat (cycles) @(posedge mem_clk);
            if (new_gen) begin
                mem_gen <= mem_gen + 4'd1;
                track_gen <= track_gen + 4'd1;
            end
            mem_rst <= 1'b0;
        end
    endtask

    // mem reset as the controller reaches a column of the next burst
    task mem_reset_in_burst;
        input integer kind;
        input integer column;
        input integer cycles;
        begin
            @(posedge mem_clk);
            while (!(burst_open && burst_columns >= column && (kind == 2 || burst_write == kind)))
                @(posedge mem_clk);
            mem_reset(cycles, 1'b1);
        end
    endtask

    task wait_link_free;
        begin
            @(negedge track_clk);
            while (any_reset || mem_status[1] || !sdram_ready_track)
                @(negedge track_clk);
        end
    endtask

    task drain;
        begin
            while (expect_head != expect_tail || burst_head != burst_tail)
                @(negedge track_clk);
        end
    endtask

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------

    integer ue, entry, n, k, seq, stale_before, cut_before, transfers_before;
    reg [3:0] old_gen;

    initial begin
        if ($test$plusargs("fast")) begin
            out_delay = 2.5 + 0.6;
            trace_delay = 0.6;
        end else begin
            out_delay = 4.0 + 0.8;
            trace_delay = 0.8;
        end
        forget_all;

        // reset during the power-up wait, then commands before the part is
        // ready, offered in the first cycle after the reset ends
        #200;
        track_rst <= 1'b0;
        mem_rst <= 1'b0;
        #50000;
        mem_reset(10, 1'b0);
        @(negedge track_clk);
        write_entry(track_gen, 7'd5, 3'd1);
        read_entry(track_gen, 1'b1, 7'd5, 3'd1, 4'd0);
        if (sdram_ready_track)
            error("SDRAM ready before its power-up wait");
        drain;
        $display("- power-up and first transfer done at %0.1f us", $realtime / 1000.0);

        // random writes, reads of one to three entries and collisions
        for (n = 0; n < 60; n = n + 1) begin
            ue = $urandom % 104;
            entry = $urandom % 8;
            write_entry(track_gen, ue, entry);
            k = $urandom % 3;
            for (seq = 0; seq <= k; seq = seq + 1)
                if (version[{ue[6:0], entry[2:0] - seq[2:0]}] >= 0)
                    read_entry(track_gen, ue[0], ue, entry - seq, seq);
        end
        stall = 40;
        reader_stall = 60;
        for (n = 0; n < 8; n = n + 1) begin
            ue = $urandom % 104;
            entry = $urandom % 8;
            write_entry(track_gen, ue, entry);

            // read just behind the write of the same entry
            read_entry(track_gen, n[0], ue, entry, 4'd0);

            // read issued before a write whose data are already queued
            ver = next_version;
            next_version = next_version + 1;
            write_data(ue, entry, ver);
            read_entry(track_gen, n[0], ue, entry, 4'd1);
            write_command(track_gen, ue, entry, ver);

            // two writes, then a read
            write_entry(track_gen, ue, entry);
            write_entry(track_gen, ue, entry);
            read_entry(track_gen, !n[0], ue, entry, 4'd2);
        end

        // two bursts ahead of their commands
        write_data(7'd9, 3'd2, next_version);
        write_data(7'd9, 3'd3, next_version + 1);
        write_command(track_gen, 7'd9, 3'd2, next_version);
        write_command(track_gen, 7'd9, 3'd3, next_version + 1);
        next_version = next_version + 2;
        read_entry(track_gen, 1'b1, 7'd9, 3'd2, 4'd0);
        read_entry(track_gen, 1'b1, 7'd9, 3'd3, 4'd1);
        stall = 0;
        reader_stall = 30;
        drain;

        // reader held until every FIFO is full; refresh must go on
        reader_stop = 1'b1;
        fork
            for (n = 0; n < 24; n = n + 1)
                read_entry(track_gen, 1'b0, 7'd9, 3'd2 + n[0], n[3:0]);
            begin
                write_data(7'd20, 3'd0, next_version);
                write_data(7'd20, 3'd1, next_version + 1);
            end
            begin
                #40000;
                if (hist_cmd_ready || hist_wdata_ready)
                    error("command or write-data FIFO not full with the reader held");
                reader_stop = 1'b0;
            end
        join
        write_command(track_gen, 7'd20, 3'd0, next_version);
        write_command(track_gen, 7'd20, 3'd1, next_version + 1);
        next_version = next_version + 2;
        drain;
        $display("- held reader done at %0.1f us, %0d refreshes so far", $realtime / 1000.0, refreshes);

        // throughput, one write to three reads, reader always ready
        reader_stall = 0;
        transfers_before = mem_status[31:16];
        measuring = 1'b1;
        for (n = 0; n < 16; n = n + 1) begin
            write_entry(track_gen, 7'd30 + n, 3'd0);
            read_entry(track_gen, 1'b0, 7'd9, 3'd2, 4'd0);
            read_entry(track_gen, 1'b0, 7'd9, 3'd3, 4'd1);
            read_entry(track_gen, 1'b0, 7'd30 + n, 3'd0, 4'd2);
        end
        drain;
        measuring = 1'b0;
        repeat (10) @(posedge mem_clk);
        $display("- throughput %0.1f MB/s over %0d words", measured_words * 4.0 / ((last_precharge - first_active) * 8.0) * 1000.0,
                 measured_words);
        $display("- shortest ACTIVE to ACTIVE: %0d cycles after a write, %0d after a read", write_spacing, read_spacing);
        if (write_spacing != 266 || read_spacing != 265)
            error("ACTIVE to ACTIVE other than 266 cycles for a write and 265 for a read");
        if (((mem_status[31:16] - transfers_before) & 16'hffff) != 64)
            error("transfer counter did not count 64 transfers");
        reader_stall = 30;

        // mem resets on the SDRAM bus, each followed by a write and read
        // offered in the first cycle after the link reset ends
        for (n = 0; n < 6; n = n + 1) begin
            fork
                begin
                    write_entry(track_gen, 7'd40 + n, 3'd4);
                    read_entry(track_gen, 1'b0, 7'd40 + n, 3'd4, 4'd0);
                    read_entry(track_gen, 1'b0, 7'd40 + n, 3'd4, 4'd1);
                end
                case (n)
                    0: mem_reset_in_burst(1, 100, 1);
                    1: mem_reset_in_burst(0, 10, 2);
                    2: mem_reset_in_burst(2, 0, 3);
                    3: mem_reset_in_burst(1, 250, 9);
                    4: mem_reset_in_burst(0, 40, 40);
                    5: mem_reset_in_burst(0, 128, 2000);
                endcase
            join
            wait_link_free;
            write_entry(track_gen, 7'd50 + n, 3'd5);
            read_entry(track_gen, 1'b1, 7'd50 + n, 3'd5, 4'd3);
            drain;
        end
        $display("- mem resets on the bus done at %0.1f us", $realtime / 1000.0);

        // mem reset while track is half-way through a write burst: the rest
        // of the burst and its command are taken and dropped
        cut_before = track_hist_status[15:8];
        old_gen = track_gen;
        fork
            begin
                ver = next_version;
                next_version = next_version + 1;
                write_data(7'd60, 3'd6, ver);
                write_command(old_gen, 7'd60, 3'd6, ver);
            end
            begin
                @(posedge track_clk);
                while (words_sent % 256 != 100)
                    @(posedge track_clk);
                mem_reset(3000, 1'b1);
            end
        join
        if (track_hist_status[15:8] == cut_before)
            error("write burst cut by the link reset not counted");
        write_entry(track_gen, 7'd60, 3'd7);
        read_entry(track_gen, 1'b0, 7'd60, 3'd7, 4'd0);
        drain;

        // stale generation: a READ is dropped by track, a WRITE by mem
        stale_before = mem_status[11:4];
        write_entry(track_gen, 7'd61, 3'd0);
        read_entry(old_gen, 1'b1, 7'd61, 3'd0, 4'd5);
        ver = next_version;
        next_version = next_version + 1;
        write_data(7'd61, 3'd0, ver);
        write_command(old_gen, 7'd61, 3'd0, ver);
        read_entry(track_gen, 1'b1, 7'd61, 3'd0, 4'd6);
        drain;
        repeat (20) @(posedge mem_clk);
        if (mem_status[11:4] != stale_before + 1)
            error("stale WRITE not counted by mem");
        if (mem_status[15:12] != mem_gen)
            error("mem_status does not show mem_gen");

        // track and mem generations apart: mem drops a READ and a WRITE
        @(posedge mem_clk);
        mem_rst <= 1'b1;
        #1;
        forget_all;
        repeat (5) @(posedge mem_clk);
        track_gen <= track_gen + 4'd1;
        mem_rst <= 1'b0;
        wait_link_free;
        stale_before = mem_status[11:4];
        read_entry(track_gen, 1'b0, 7'd62, 3'd0, 4'd0);
        write_entry(track_gen, 7'd62, 3'd1);
        repeat (2000) @(posedge mem_clk);
        if (mem_status[11:4] != stale_before + 2)
            error("mem did not drop both commands of another generation");
        @(posedge mem_clk);
        mem_rst <= 1'b1;
        #1;
        forget_all;
        repeat (4) @(posedge mem_clk);
        mem_gen <= track_gen;
        mem_rst <= 1'b0;
        wait_link_free;
        write_entry(track_gen, 7'd62, 3'd2);
        read_entry(track_gen, 1'b0, 7'd62, 3'd2, 4'd0);
        drain;

        // track resets in a read burst and in a write burst on the track side
        fork
            begin
                write_entry(track_gen, 7'd63, 3'd0);
                for (n = 0; n < 4; n = n + 1)
                    read_entry(track_gen, 1'b1, 7'd63, 3'd0, n);
            end
            begin
                @(posedge track_clk);
                while (bursts_read == 0 || words_left != 200)
                    @(posedge track_clk);
                @(posedge mem_clk);
                track_rst <= 1'b1;
                #1;
                forget_all;
                repeat (5) @(posedge track_clk);
                track_gen <= track_gen + 4'd1;
                mem_gen <= mem_gen + 4'd1;
                track_rst <= 1'b0;
            end
        join
        wait_link_free;
        write_entry(track_gen, 7'd63, 3'd1);
        read_entry(track_gen, 1'b0, 7'd63, 3'd1, 4'd0);
        drain;
        fork
            begin
                ver = next_version;
                next_version = next_version + 1;
                write_data(7'd64, 3'd0, ver);
            end
            begin
                @(posedge track_clk);
                while (words_sent % 256 != 50)
                    @(posedge track_clk);
                @(negedge track_clk);
                track_rst <= 1'b1;
                abandon = 1'b1;
                #1;
                forget_all;
                repeat (5) @(posedge track_clk);
                track_gen <= track_gen + 4'd1;
                mem_gen <= mem_gen + 4'd1;
                track_rst <= 1'b0;
            end
        join
        abandon = 1'b0;
        words_sent = 0;

        // the first word after the track reset starts a new burst
        write_entry(track_gen, 7'd64, 3'd1);
        read_entry(track_gen, 1'b0, 7'd64, 3'd1, 4'd0);
        drain;

        // a one-cycle mem reset with reads queued
        reader_stop = 1'b1;
        for (n = 0; n < 6; n = n + 1)
            read_entry(track_gen, 1'b0, 7'd64, 3'd1, n);
        mem_reset(1, 1'b1);
        reader_stop = 1'b0;
        wait_link_free;
        write_entry(track_gen, 7'd65, 3'd2);
        read_entry(track_gen, 1'b1, 7'd65, 3'd2, 4'd0);
        drain;
        repeat (100) @(posedge mem_clk);

        if (mem_status[2])
            error("refresh waited longer than one interval");
        $display("- %0d bursts read, %0d words checked, %0d full SDRAM bursts, %0d refreshes",
                 bursts_read, words_checked, full_bursts, refreshes);
        $display("- longest refresh gap %0.2f us, sdram_ready %0d cycles after a mem reset",
                 sdram.longest_refresh_gap / 1000.0, ready_delay_worst);
        $display("- %0d track edges with a port ready as a reset was first seen", first_edge_ready);
        if (ready_delay_worst > 50)
            error("sdram_ready late after a mem reset");
        if (errors == 0)
            $display("PASS mem_spec_%0s", $test$plusargs("fast") ? "fast" : "slow");
        else
            $display("FAIL mem_spec_%0s: %0d errors", $test$plusargs("fast") ? "fast" : "slow", errors);
        $finish;
    end

    initial begin
        if ($test$plusargs("trace"))
            forever begin
                #20000;
                $display("trace %0.1f us: errors %0d, reads %0d/%0d, bursts %0d/%0d, words %0d, bursts read %0d, cmd_valid %b ready %b wdata_valid %b ready %b, mem_status %08x ready %b%b resets %0d",
                         $realtime / 1000.0, errors, expect_head, expect_tail, burst_head, burst_tail, words_sent, bursts_read,
                         hist_cmd_valid, hist_cmd_ready, hist_wdata_valid, hist_wdata_ready, mem_status, sdram_ready, sdram_ready_track, reset_epoch);
            end
    end

    // cycle bound, twice the 126910 mem_clk cycles of the longest run
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 254000;
        repeat (cycle_bound) @(posedge mem_clk);
        $display("FAIL mem_spec_%0s: more than %0d mem_clk cycles simulated (cycle bound)",
                 $test$plusargs("fast") ? "fast" : "slow", cycle_bound);
        $finish;
    end
endmodule
