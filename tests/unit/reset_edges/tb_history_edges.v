`timescale 1ns / 1ps
// history_store: commands, write words and read data around the end of a
// mem reset or a track reset, on the SDRAM model
module tb_history_edges;

    // ------------------------------------------------------------------
    // clocks and slow-corner board delays
    // ------------------------------------------------------------------

    reg mem_clk         = 1'b0;
    reg track_clk       = 1'b0;
    reg mem_clk_capture = 1'b0;

    always #4.0 mem_clk = ~mem_clk;
    always #5.425 track_clk = ~track_clk;
    always @(mem_clk) mem_clk_capture <= #2.4 mem_clk;

    localparam real CLOCK_DELAY  = 3.036 + 0.8;
    localparam real OUT_DELAY    = 3.311 + 0.8;
    localparam real ENABLE_DELAY = 3.355 + 0.8;
    localparam real BACK_DELAY   = 0.8 + 3.725;

    // ------------------------------------------------------------------
    // DUT and SDRAM
    // ------------------------------------------------------------------

    // Both resets are driven straight into the unit, as reset_sync outputs:
    // asserted at any time and released just after an edge of their own clock.
    reg       mem_rst   = 1'b1;
    reg       track_rst = 1'b1;
    reg [3:0] mem_gen   = 4'd0;
    reg [3:0] track_gen = 4'd0;

    reg         hist_cmd_valid   = 1'b0;
    reg  [23:0] hist_cmd         = 24'd0;
    reg         word_offer       = 1'b0;
    integer     words_left, word_index;
    reg  [31:0] hist_wdata       = 32'd0;
    reg         hist_rdata_ready = 1'b0;
    wire        hist_cmd_ready;
    wire        hist_wdata_ready;
    wire        hist_rdata_valid;
    wire [31:0] hist_rdata;
    wire        hist_rdata_header;
    wire        hist_link_reset;

    // As the scheduler, the driver starts no burst while the link is in
    // reset, and it holds back the first word until the reset ends.
    wire        hist_wdata_valid = word_offer && (word_index != 0 || !hist_link_reset);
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

    // The power-up wait is cut to 200 cycles here, in the unit and in the
    // SDRAM model alike, because these cases start long after it.
    history_store #(.POWERUP_CYCLES(200)) dut (
        .track_clk(track_clk), .track_rst(track_rst), .track_gen(track_gen),
        .hist_cmd_valid(hist_cmd_valid), .hist_cmd_ready(hist_cmd_ready), .hist_cmd(hist_cmd),
        .hist_wdata_valid(hist_wdata_valid), .hist_wdata_ready(hist_wdata_ready), .hist_wdata(hist_wdata),
        .hist_rdata_valid(hist_rdata_valid), .hist_rdata_ready(hist_rdata_ready),
        .hist_rdata(hist_rdata), .hist_rdata_header(hist_rdata_header), .hist_link_reset(hist_link_reset),
        .sdram_ready_track(sdram_ready_track), .track_hist_status(track_hist_status),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_gen(mem_gen), .mem_clk_capture(mem_clk_capture),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
        .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm),
        .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in),
        .sdram_ready(sdram_ready), .mem_status(mem_status)
    );

    reg         pin_clk = 1'b0;
    reg  [22:0] pin_command = 23'd0;
    reg  [31:0] pin_dq = 32'd0;
    reg         pin_dq_oe = 1'b0;
    wire [31:0] dq_bus = pin_dq_oe ? pin_dq : 32'bz;

    always @(mem_clk) pin_clk <= #(CLOCK_DELAY) ~mem_clk;
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm)
        pin_command <= #(OUT_DELAY) {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
    always @(dq_out) pin_dq <= #(OUT_DELAY) dq_out;
    always @(dq_oe) pin_dq_oe <= #(ENABLE_DELAY) dq_oe;
    always @(dq_bus) dq_in <= #(BACK_DELAY) dq_bus;

    sdram_model #(.T_POWERUP(1500.0)) sdram (
        .clk(pin_clk), .cke(pin_command[22]), .cs_n(pin_command[21]), .ras_n(pin_command[20]),
        .cas_n(pin_command[19]), .we_n(pin_command[18]), .ba(pin_command[17:16]),
        .addr(pin_command[15:4]), .dqm(pin_command[3:0]), .dq(dq_bus)
    );

    // ------------------------------------------------------------------
    // words and commands
    // ------------------------------------------------------------------

    localparam [6:0] UE = 7'd5;
    localparam [2:0] ENTRY_OLD = 3'd1, ENTRY_NEW = 3'd2, ENTRY_HELD = 3'd3;

    function [31:0] pattern;
        input [7:0] version;
        input [2:0] entry;
        input [7:0] index;
        pattern = {version, 1'b0, entry, 4'hc, index, ~index ^ version};
    endfunction

    // {read, gen, aligner, ue, entry, seq, 4'b0}
    function [23:0] command_word;
        input       read;
        input [3:0] gen;
        input [2:0] entry;
        input [3:0] seq;
        command_word = {read, gen, 1'b1, UE, entry, seq, 4'b0};
    endfunction

    // {13'b0, gen, aligner, seq, ue, entry}
    function [31:0] header_word;
        input [3:0] gen;
        input [2:0] entry;
        input [3:0] seq;
        header_word = {13'd0, gen, 1'b1, seq, UE, entry};
    endfunction

    // ------------------------------------------------------------------
    // track edges: edge k is the k-th after the last reset release
    // ------------------------------------------------------------------

    integer track_edge = -1000;
    reg     cmd_fire = 1'b0, word_fire = 1'b0, read_fire = 1'b0;
    reg     in_link_hold = 1'b0;
    reg     watching = 1'b0;
    reg     mem_case = 1'b0;
    integer point = 0;
    integer offer_edge;
    integer point_length;

    always @(negedge mem_rst or negedge track_rst)
        track_edge = 0;

    integer refused_errors [0:1];
    integer first_errors [0:1];
    integer data_errors [0:1];
    integer sdram_errors = 0;
    integer cmd_taken_edge, word_taken_edge;
    integer read_count;
    integer old_matches = 0, old_reads = 0;
    reg [7:0] old_version, new_version;
    reg [3:0] point_gen;

    task complain;
        inout integer counter;
        input [8*24-1:0] check;
        input [8*100-1:0] message;
        begin
            if (counter < 6)
                $display("- %0s_%0s, point %0d (reset of %0d, offer at edge %0d): %0s",
                         mem_case ? "mem" : "track", check, point, point_length, offer_edge, message);
            counter = counter + 1;
        end
    endtask

    always @(posedge track_clk) begin
        track_edge = track_edge + 1;
        cmd_fire   = hist_cmd_valid && hist_cmd_ready;
        word_fire  = hist_wdata_valid && hist_wdata_ready;
        read_fire  = hist_rdata_valid && hist_rdata_ready;
        in_link_hold = mem_rst || track_rst || (track_edge >= 1 && track_edge <= 3);
        if (watching) begin
            if (^{hist_cmd_valid && hist_cmd_ready, hist_wdata_ready, hist_rdata_valid} === 1'bx)
                complain(refused_errors[mem_case], "refused", "ready or valid output unknown");
            if (in_link_hold && (cmd_fire || word_fire))
                complain(refused_errors[mem_case], "refused", "command or write word taken in the link reset");
            if (in_link_hold && hist_rdata_valid)
                complain(refused_errors[mem_case], "refused", "read data offered in the link reset");
            if (cmd_fire && cmd_taken_edge == -1000)
                cmd_taken_edge = track_edge;
            if (word_fire && word_taken_edge == -1000)
                word_taken_edge = track_edge;

            // the old entry with the new generation, then the new entry
            if (read_fire) begin
                if (read_count == 0 || read_count == 257) begin
                    if (hist_rdata_header !== 1'b1 || hist_rdata !== header_word(point_gen,
                            read_count == 0 ? ENTRY_OLD : ENTRY_NEW, read_count == 0 ? 4'd2 : 4'd3))
                        complain(data_errors[mem_case], "transfers", "read burst does not start with its header");
                end else if (hist_rdata_header !== 1'b0) begin
                    complain(data_errors[mem_case], "transfers", "header inside a read burst");
                end else if (read_count < 257) begin
                    old_reads = old_reads + 1;
                    if (hist_rdata === pattern(old_version, ENTRY_OLD, read_count - 1))
                        old_matches = old_matches + 1;
                end else if (read_count < 514) begin
                    if (hist_rdata !== pattern(new_version, ENTRY_NEW, read_count - 258))
                        complain(data_errors[mem_case], "transfers", "entry written after the reset reads back wrong");
                end else begin
                    complain(data_errors[mem_case], "transfers", "read word beyond the two bursts");
                end
                read_count = read_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // SDRAM commands at the controller outputs
    // ------------------------------------------------------------------

    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // mem edge k is the k-th after the last mem reset release; the command
    // seen at an edge was issued at the edge before
    integer mem_edge = -1000;
    reg     issued_in_reset = 1'b0;
    integer init_step = 4;
    integer ready_edge;
    integer ready_worst = 0;
    reg     sdram_watch = 1'b0;
    reg     reset_passed = 1'b0;

    always @(negedge mem_rst)
        mem_edge = 0;

    task sdram_complain;
        input [8*100-1:0] message;
        begin
            if (sdram_errors < 6)
                $display("- mem_sdram, point %0d (reset of %0d): %0s at mem edge %0d",
                         point, point_length, message, mem_edge);
            sdram_errors = sdram_errors + 1;
        end
    endtask

    always @(posedge mem_clk) begin
        mem_edge = mem_edge + 1;
        if (sdram_watch) begin
            if (issued_in_reset) begin
                if ({cs_n, ras_n, cas_n, we_n} !== CMD_NOP && {cs_n, ras_n, cas_n, we_n} !== CMD_REFRESH
                        && !({cs_n, ras_n, cas_n, we_n} === CMD_PRECHARGE && addr[10] === 1'b1))
                    sdram_complain("command other than precharge all or refresh in the reset");
                if (sdram_ready !== 1'b0)
                    sdram_complain("sdram_ready not low in the reset");
                init_step = 0;
                reset_passed = 1'b1;
            end else if (!mem_rst && init_step < 4) begin
                if (mem_edge <= 9 && {cs_n, ras_n, cas_n, we_n} !== CMD_NOP)
                    sdram_complain("command within 8 cycles of the release");
                if ({cs_n, ras_n, cas_n, we_n} !== CMD_NOP) begin
                    if (init_step == 0 ? {cs_n, ras_n, cas_n, we_n} !== CMD_PRECHARGE || addr[10] !== 1'b1
                            : init_step < 3 ? {cs_n, ras_n, cas_n, we_n} !== CMD_REFRESH
                            : {cs_n, ras_n, cas_n, we_n} !== CMD_MODE || addr !== 12'h030)
                        sdram_complain("not precharge all, two refreshes and mode set after the release");
                    init_step = init_step + 1;
                end
                if (init_step < 4 && sdram_ready !== 1'b0)
                    sdram_complain("sdram_ready high before the mode set");
            end
            if (reset_passed && !mem_rst && sdram_ready && ready_edge < 0) begin
                ready_edge = mem_edge;
                if (ready_edge > ready_worst)
                    ready_worst = ready_edge;
            end
        end
        issued_in_reset = mem_rst;
    end

    // ------------------------------------------------------------------
    // track-side driver
    // ------------------------------------------------------------------

    task after_track_edge;
        begin
            @(posedge track_clk);
            #0.1;
        end
    endtask

    reg  [23:0] queue [0:2];
    integer     queue_length, queue_head;
    reg  [7:0]  word_version;
    reg  [2:0]  word_entry;
    integer     reads_wanted, cycles, next_edge;

    // one edge of the driver, after the monitor has seen the edge
    task drive_edge;
        begin
            after_track_edge;
            if (cmd_fire) begin
                queue_head = queue_head + 1;
                hist_cmd_valid = queue_head < queue_length;
                if (queue_head < queue_length)
                    hist_cmd = queue[queue_head];
            end
            if (word_fire) begin
                word_index = word_index + 1;
                word_offer = word_index < words_left;
                hist_wdata = pattern(word_version, word_entry, word_index[7:0]);
            end
            if (read_fire)
                reads_wanted = reads_wanted - 1;
            if (reads_wanted <= 0)
                hist_rdata_ready = 1'b0;
            cycles = cycles + 1;
        end
    endtask

    task start_transfers;
        input [7:0] version;
        input [2:0] entry;
        input integer words;
        begin
            queue_head = 0;
            word_index = 0;
            words_left = words;
            word_version = version;
            word_entry = entry;
            hist_cmd_valid = queue_length > 0;
            hist_cmd = queue[0];
            word_offer = words > 0;
            hist_wdata = pattern(version, entry, 8'd0);
            hist_rdata_ready = reads_wanted > 0;
        end
    endtask

    task finish_transfers;
        input [8*40-1:0] what;
        begin
            while ((queue_head < queue_length || word_index < words_left || reads_wanted > 0)
                    && cycles < 8000)
                drive_edge;
            if (cycles >= 8000)
                complain(data_errors[mem_case], "transfers", what);
            hist_cmd_valid = 1'b0;
            word_offer = 1'b0;
            hist_rdata_ready = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // one point
    // ------------------------------------------------------------------

    task run_point;
        input is_mem;
        input integer length;
        input integer offset;
        begin
            mem_case = is_mem;
            point_length = length;
            offer_edge = offset;
            old_version = 8'd100 + point[7:0];
            new_version = 8'd200 - point[7:0];

            // the old entry, then a read of the held entry that stops after
            // 40 words, so the reset finds read data queued for track
            queue[0] = command_word(1'b0, track_gen, ENTRY_OLD, 4'd0);
            queue[1] = command_word(1'b1, track_gen, ENTRY_HELD, 4'd1);
            queue_length = 2;
            reads_wanted = 0;
            cycles = 0;
            start_transfers(old_version, ENTRY_OLD, 256);
            finish_transfers("write before the reset did not finish");
            reads_wanted = 41;
            hist_rdata_ready = 1'b1;
            finish_transfers("read before the reset did not start");
            repeat (4) after_track_edge;

            // reset, both generations step inside it
            cmd_taken_edge = -1000;
            word_taken_edge = -1000;
            read_count = 0;
            point_gen = track_gen + 4'd1;
            queue[0] = command_word(1'b1, point_gen, ENTRY_OLD, 4'd2);
            queue[1] = command_word(1'b0, point_gen, ENTRY_NEW, 4'd0);
            queue[2] = command_word(1'b1, point_gen, ENTRY_NEW, 4'd3);
            queue_length = 3;
            ready_edge = -1;
            reset_passed = 1'b0;
            watching = 1'b1;
            sdram_watch = is_mem;
            if (is_mem) begin
                @(posedge mem_clk);
                #0.2;
                mem_rst = 1'b1;
                track_gen = point_gen;
                mem_gen = point_gen;
                repeat (length) @(posedge mem_clk);
                if (offset < 0) begin
                    after_track_edge;
                    reads_wanted = 514;
                    start_transfers(new_version, ENTRY_NEW, 256);
                    repeat (-offset) drive_edge;
                    @(posedge mem_clk);
                    #0.2;
                    mem_rst = 1'b0;
                end else begin
                    #0.2;
                    mem_rst = 1'b0;
                    repeat (offset) @(posedge track_clk);
                    #0.1;
                    reads_wanted = 514;
                    start_transfers(new_version, ENTRY_NEW, 256);
                end
            end else begin
                // edge 0 is the last with track_rst high
                after_track_edge;
                track_rst = 1'b1;
                track_gen = point_gen;
                mem_gen = point_gen;
                for (next_edge = -length + 1; next_edge <= 0 || next_edge <= offset; next_edge = next_edge + 1) begin
                    if (next_edge == offset + 1) begin
                        reads_wanted = 514;
                        start_transfers(new_version, ENTRY_NEW, 256);
                    end
                    drive_edge;
                    if (next_edge == 0)
                        track_rst = 1'b0;
                end
                if (offset >= 0) begin
                    reads_wanted = 514;
                    start_transfers(new_version, ENTRY_NEW, 256);
                end
            end

            // the monitor has seen every edge so far, the driver picks up here
            cycles = 0;
            finish_transfers("transfers after the reset did not finish");
            repeat (20) after_track_edge;
            watching = 1'b0;
            sdram_watch = 1'b0;

            if (cmd_taken_edge != (offset + 1 > 4 ? offset + 1 : 4))
                complain(first_errors[is_mem], "first_cycle", "READ not taken at the first edge after the link reset");
            if (word_taken_edge != (offset + 1 > 4 ? offset + 1 : 4))
                complain(first_errors[is_mem], "first_cycle", "first write word not taken at the first edge after the link reset");
            if (read_count != 514)
                complain(data_errors[is_mem], "transfers", "not two whole read bursts after the reset");
            if (is_mem && (ready_edge < 0 || ready_edge > 40))
                sdram_complain("sdram_ready not back within 40 cycles of the release");
            point = point + 1;
        end
    endtask

    // simulated-cycle bound for the whole run, +cycle_bound=<n> to change it
    integer total_cycles = 0;
    integer cycle_bound;
    initial
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 400000;
    always @(posedge mem_clk) begin
        total_cycles = total_cycles + 1;
        if (total_cycles > cycle_bound) begin
            $display("FAIL reset_edges_history_bound: more than %0d mem cycles simulated", cycle_bound);
            $fatal(1, "cycle bound");
        end
    end

    integer offset, mem_points, track_points;
    reg     stop_on_fail = 1'b0;

    function stopped;
        input dummy;
        stopped = stop_on_fail && refused_errors[0] + refused_errors[1] + first_errors[0] + first_errors[1]
                                  + data_errors[0] + data_errors[1] + sdram_errors > 0;
    endfunction

    initial begin
        refused_errors[0] = 0;
        refused_errors[1] = 0;
        first_errors[0] = 0;
        first_errors[1] = 0;
        data_errors[0] = 0;
        data_errors[1] = 0;

        repeat (4) @(posedge mem_clk);
        #0.2 mem_rst = 1'b0;
        @(posedge track_clk);
        #0.1 track_rst = 1'b0;
        cycles = 0;
        while (!sdram_ready_track && cycles < 1000) begin
            after_track_edge;
            cycles = cycles + 1;
        end

        // the held entry, read before every reset
        queue[0] = command_word(1'b0, track_gen, ENTRY_HELD, 4'd0);
        queue_length = 1;
        reads_wanted = 0;
        cycles = 0;
        start_transfers(8'd1, ENTRY_HELD, 256);
        finish_transfers("first write did not finish");

        // +stop_on_fail ends the run at the first point with an error, and
        // +mem_only leaves out the track resets
        stop_on_fail = $test$plusargs("stop_on_fail");

        // mem resets of 40 cycles across the release, then of 1 and 6 cycles
        for (offset = -3; offset <= 5 && !stopped(0); offset = offset + 1)
            run_point(1'b1, 40, offset);
        for (offset = 0; offset <= 3 && !stopped(0); offset = offset + 1)
            run_point(1'b1, 1, offset);
        if (!stopped(0))
            run_point(1'b1, 6, 0);
        mem_points = point;

        // track resets of 6 cycles across the release
        if (!$test$plusargs("mem_only"))
            for (offset = -2; offset <= 4 && !stopped(0); offset = offset + 1)
                run_point(1'b0, 6, offset);
        track_points = point - mem_points;

        if (refused_errors[1] == 0)
            $display("PASS reset_edges_history_mem_refused: no command or write word taken and no read data offered in a mem reset or the three track edges after it, %0d points",
                     mem_points);
        else
            $display("FAIL reset_edges_history_mem_refused: %0d transfers in the link reset", refused_errors[1]);
        if (first_errors[1] == 0)
            $display("PASS reset_edges_history_mem_first_cycle: READ and first write word taken at track edge max(4, offer) after the release, offers -3 to 5");
        else
            $display("FAIL reset_edges_history_mem_first_cycle: %0d errors", first_errors[1]);
        if (data_errors[1] == 0)
            $display("PASS reset_edges_history_mem_transfers: after every mem reset the first read word was the new READ's header and the entry written after it read back exactly");
        else
            $display("FAIL reset_edges_history_mem_transfers: %0d errors", data_errors[1]);
        if (sdram_errors == 0)
            $display("PASS reset_edges_history_mem_sdram: only precharge all and refresh in the reset, then 8 idle cycles, precharge all, two refreshes and the mode set; sdram_ready back %0d cycles after the release at worst",
                     ready_worst);
        else
            $display("FAIL reset_edges_history_mem_sdram: %0d errors", sdram_errors);

        if (track_points > 0) begin
            if (refused_errors[0] == 0)
                $display("PASS reset_edges_history_track_refused: no command or write word taken and no read data offered in a track reset or the three edges after it, %0d points",
                         track_points);
            else
                $display("FAIL reset_edges_history_track_refused: %0d transfers in the link reset", refused_errors[0]);
            if (first_errors[0] == 0)
                $display("PASS reset_edges_history_track_first_cycle: READ and first write word taken at edge max(4, offer) after the release, offers -2 to 4");
            else
                $display("FAIL reset_edges_history_track_first_cycle: %0d errors", first_errors[0]);
            if (data_errors[0] == 0)
                $display("PASS reset_edges_history_track_transfers: after every track reset the first read word was the new READ's header and the entry written after it read back exactly");
            else
                $display("FAIL reset_edges_history_track_transfers: %0d errors", data_errors[0]);
        end
        $display("- observed: %0d of %0d words of the entry written before each reset read back unchanged with the new generation",
                 old_matches, old_reads);
        $finish;
    end
endmodule
