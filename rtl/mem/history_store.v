// UE history store: 1 KB window entries in a 32-bit SDR SDRAM.
// Track queues WRITE and READ commands through one asynchronous FIFO, and the
// controller runs them strictly in order, each as a closed-page burst of 256
// single-word column commands in one row. Write and read data cross in FIFOs
// of their own, a WRITE is queued only behind its 256 words, and a read starts
// only when its whole burst fits in the return FIFO. Generation numbers drop
// stale work, and a reset of either domain clears all three FIFOs from both
// sides.
module history_store #(
    parameter POWERUP_CYCLES   = 12500,
    parameter SETTLE_CYCLES    = 8,
    parameter TRCD_CYCLES      = 3,
    parameter TRP_CYCLES       = 3,
    parameter TRAS_CYCLES      = 6,
    parameter TRFC_CYCLES      = 8,
    parameter TWR_CYCLES       = 2,
    parameter TMRD_CYCLES      = 2,
    parameter REFRESH_INTERVAL = 1500,
    parameter READ_LATENCY     = 5
) (
    // track side
    input             track_clk,
    // track_rst and mem_rst also assert the other domain's link reset
    // asynchronously, through a reset_sync
    /* verilator lint_off SYNCASYNCNET */
    input             track_rst,
    /* verilator lint_on SYNCASYNCNET */
    input      [3:0]  track_gen,

    input             hist_cmd_valid,
    output            hist_cmd_ready,
    // bits 3:0 of a command are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input      [23:0] hist_cmd,
    /* verilator lint_on UNUSEDSIGNAL */

    input             hist_wdata_valid,
    output            hist_wdata_ready,
    input      [31:0] hist_wdata,

    output            hist_rdata_valid,
    input             hist_rdata_ready,
    output     [31:0] hist_rdata,
    output            hist_rdata_header,
    output            hist_link_reset,

    output            sdram_ready_track,
    output     [15:0] track_hist_status,

    // mem side
    input             mem_clk,
    /* verilator lint_off SYNCASYNCNET */
    input             mem_rst,
    /* verilator lint_on SYNCASYNCNET */
    input      [3:0]  mem_gen,
    input             mem_clk_capture,

    output reg        sdram_cke,
    output reg        sdram_cs_n,
    output reg        sdram_ras_n,
    output reg        sdram_cas_n,
    output reg        sdram_we_n,
    output reg [1:0]  sdram_ba,
    output reg [11:0] sdram_addr,
    output reg [3:0]  sdram_dqm,
    output reg [31:0] sdram_dq_out,
    output reg        sdram_dq_oe,
    input      [31:0] sdram_dq_in,

    output reg        sdram_ready,
    output     [31:0] mem_status
);
    // ------------------------------------------------------------------
    // Link reset
    // ------------------------------------------------------------------

    // Either domain's reset holds both ends of every FIFO in reset, so the
    // pointers are cleared together and no half-reset FIFO is ever read.
    // Each reset reaches the other domain through a reset_sync of its own,
    // with no gate in front, and the OR is taken inside each domain.
    // The local reset is held by a reset_sync too, so that a reset of one
    // cycle still keeps both sides in link reset together for three cycles
    // of each clock. The mem hold has four stages because track_clk is the
    // slower clock.
    wire mem_rst_at_track;
    wire track_rst_at_mem;
    wire mem_rst_held;
    wire track_rst_held;

    reset_sync mem_reset_to_track (.clk(track_clk), .rst_in(mem_rst),   .rst(mem_rst_at_track));
    reset_sync track_reset_to_mem (.clk(mem_clk),   .rst_in(track_rst), .rst(track_rst_at_mem));
    reset_sync #(.STAGES(4)) mem_reset_hold (.clk(mem_clk),   .rst_in(mem_rst),   .rst(mem_rst_held));
    reset_sync track_reset_hold   (.clk(track_clk), .rst_in(track_rst), .rst(track_rst_held));

    wire link_rst_track = track_rst_held | mem_rst_at_track;
    wire link_rst_mem   = mem_rst_held | track_rst_at_mem;

    assign hist_link_reset = link_rst_track;

    // ------------------------------------------------------------------
    // FIFOs
    // ------------------------------------------------------------------

    wire        cmd_fifo_wr_en;
    wire [19:0] cmd_fifo_wr_data;
    wire        cmd_fifo_full;
    wire        cmd_fifo_rd_en;
    wire [19:0] cmd_fifo_rd_data;
    wire        cmd_fifo_rd_valid;
    wire        cmd_fifo_empty;

    // unused fill counts and flags of the three FIFOs
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(20), .ADDR_WIDTH(4)) command_fifo (
        .wr_clk(track_clk), .wr_rst(link_rst_track), .wr_en(cmd_fifo_wr_en),
        .wr_data(cmd_fifo_wr_data), .wr_full(cmd_fifo_full), .wr_count(),
        .rd_clk(mem_clk), .rd_rst(link_rst_mem), .rd_en(cmd_fifo_rd_en),
        .rd_data(cmd_fifo_rd_data), .rd_valid(cmd_fifo_rd_valid),
        .rd_empty(cmd_fifo_empty), .rd_count()
    );

    wire        wdata_fifo_wr_en;
    wire        wdata_fifo_full;
    wire        wdata_fifo_rd_en;
    wire [31:0] wdata_fifo_rd_data;
    // only the top bits of this fill are compared
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  wdata_fifo_rd_count;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) write_data_fifo (
        .wr_clk(track_clk), .wr_rst(link_rst_track), .wr_en(wdata_fifo_wr_en),
        .wr_data(hist_wdata), .wr_full(wdata_fifo_full), .wr_count(),
        .rd_clk(mem_clk), .rd_rst(link_rst_mem), .rd_en(wdata_fifo_rd_en),
        .rd_data(wdata_fifo_rd_data), .rd_valid(),
        .rd_empty(), .rd_count(wdata_fifo_rd_count)
    );

    reg         rdata_fifo_wr_en;
    reg  [32:0] rdata_fifo_wr_data;
    // only the top bits of this fill are compared
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  rdata_fifo_wr_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        rdata_fifo_rd_en;
    wire [32:0] rdata_fifo_rd_data;
    wire        rdata_fifo_rd_valid;
    wire        rdata_fifo_empty;

    async_fifo #(.WIDTH(33), .ADDR_WIDTH(9)) read_data_fifo (
        .wr_clk(mem_clk), .wr_rst(link_rst_mem), .wr_en(rdata_fifo_wr_en),
        .wr_data(rdata_fifo_wr_data), .wr_full(), .wr_count(rdata_fifo_wr_count),
        .rd_clk(track_clk), .rd_rst(link_rst_track), .rd_en(rdata_fifo_rd_en),
        .rd_data(rdata_fifo_rd_data), .rd_valid(rdata_fifo_rd_valid),
        .rd_empty(rdata_fifo_empty), .rd_count()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // Track side: write bursts and commands
    // ------------------------------------------------------------------

    wire       cmd_read  = hist_cmd[23];
    wire [3:0] cmd_gen   = hist_cmd[22:19];
    wire       cmd_stale = cmd_gen != track_gen;

    // The word position survives a link reset because the scheduler keeps
    // sending the burst it had started. Words up to the next burst boundary
    // are then discarded, and WRITE commands are matched to finished bursts
    // in order, the discarded ones first. During the link reset the
    // scheduler lets its words and WRITEs go without a handshake, and we
    // count them as discarded so that the next burst starts on a boundary.
    reg [7:0] word_position;
    reg       discarding;
    reg [1:0] pushed_bursts;
    reg [2:0] discarded_bursts;
    reg [7:0] stale_bursts_dropped;
    reg [7:0] write_bursts_discarded;

    wire wdata_accept = hist_wdata_valid && hist_wdata_ready;
    wire wdata_passed = hist_wdata_valid && link_rst_track;
    wire write_passed = hist_cmd_valid && !cmd_read && link_rst_track;
    wire passed_end   = wdata_passed && word_position == 8'd255;
    wire burst_end    = wdata_accept && word_position == 8'd255;
    wire write_owned  = pushed_bursts != 2'd0 || discarded_bursts != 3'd0;
    wire write_drop   = discarded_bursts != 3'd0;

    assign hist_wdata_ready = !link_rst_track && (discarding || !wdata_fifo_full);
    assign wdata_fifo_wr_en = wdata_accept && !discarding;

    assign hist_cmd_ready = !link_rst_track &&
        (cmd_read ? (cmd_stale || !cmd_fifo_full)
                  : (write_owned && (write_drop || !cmd_fifo_full)));

    wire cmd_accept = hist_cmd_valid && hist_cmd_ready;
    assign cmd_fifo_wr_en   = cmd_accept && (cmd_read ? !cmd_stale : !write_drop);
    assign cmd_fifo_wr_data = hist_cmd[23:4];

    wire write_taken   = cmd_accept && !cmd_read && !write_drop;
    wire write_dropped = cmd_accept && !cmd_read && write_drop;

    always @(posedge track_clk) begin
        if (track_rst) begin
            word_position          <= 8'd0;
            discarding             <= 1'b0;
            pushed_bursts          <= 2'd0;
            discarded_bursts       <= 3'd0;
            write_bursts_discarded <= 8'd0;
        end else if (link_rst_track) begin
            if (wdata_passed) begin
                word_position <= word_position + 8'd1;
                discarding    <= !passed_end;
            end else begin
                discarding <= discarding || word_position != 8'd0;
            end
            discarded_bursts <= discarded_bursts + {1'b0, pushed_bursts} + {2'b0, passed_end}
                                                 - {2'b0, write_passed};
            pushed_bursts    <= 2'd0;

            if (write_passed && write_bursts_discarded != 8'hff)
                write_bursts_discarded <= write_bursts_discarded + 8'd1;
        end else begin
            if (wdata_accept)
                word_position <= word_position + 8'd1;
            if (burst_end)
                discarding <= 1'b0;

            pushed_bursts    <= pushed_bursts + {1'b0, burst_end && !discarding}
                                              - {1'b0, write_taken};
            discarded_bursts <= discarded_bursts + {2'b0, burst_end && discarding}
                                                 - {2'b0, write_dropped};

            if (write_dropped && write_bursts_discarded != 8'hff)
                write_bursts_discarded <= write_bursts_discarded + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Track side: read bursts
    // ------------------------------------------------------------------

    // The FIFO output is registered once before the stale check, and a
    // four-word queue in front of the port covers the two-cycle pop latency
    // at full rate.
    reg         stage_valid;
    reg  [32:0] stage_word;
    reg         stage_stale;
    reg  [8:0]  burst_words_left;
    reg         burst_drop;
    reg  [32:0] queue [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;

    wire        stage_header = stage_word[32];
    wire        stage_keep   = stage_header ? !stage_stale
                                            : (!burst_drop && burst_words_left != 9'd0);
    wire        enqueue      = stage_valid && stage_keep;
    wire        dequeue      = hist_rdata_valid && hist_rdata_ready;

    wire [3:0]  queue_after  = {1'b0, queue_count} + {3'd0, rdata_fifo_rd_valid}
                             + {3'd0, stage_valid} - {3'd0, dequeue};
    assign rdata_fifo_rd_en  = !link_rst_track && !rdata_fifo_empty && queue_after <= 4'd2;

    assign hist_rdata_valid  = !link_rst_track && queue_count != 3'd0;
    assign hist_rdata        = queue[queue_head][31:0];
    assign hist_rdata_header = queue[queue_head][32];

    always @(posedge track_clk) begin
        if (link_rst_track) begin
            stage_valid      <= 1'b0;
            stage_word       <= 33'd0;
            stage_stale      <= 1'b0;
            burst_words_left <= 9'd0;
            burst_drop       <= 1'b0;
            queue_head       <= 2'd0;
            queue_tail       <= 2'd0;
            queue_count      <= 3'd0;
        end else begin
            stage_valid <= rdata_fifo_rd_valid;
            if (rdata_fifo_rd_valid) begin
                stage_word  <= rdata_fifo_rd_data;
                stage_stale <= rdata_fifo_rd_data[18:15] != track_gen;
            end

            if (stage_valid) begin
                if (stage_header) begin
                    burst_words_left <= 9'd256;
                    burst_drop       <= stage_stale;
                end else if (burst_words_left != 9'd0) begin
                    burst_words_left <= burst_words_left - 9'd1;
                end
            end

            if (enqueue) begin
                queue[queue_tail] <= stage_word;
                queue_tail        <= queue_tail + 2'd1;
            end
            if (dequeue)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, enqueue} - {2'd0, dequeue};
        end
    end

    always @(posedge track_clk) begin
        if (track_rst)
            stale_bursts_dropped <= 8'd0;
        else if (stage_valid && stage_header && stage_stale && stale_bursts_dropped != 8'hff)
            stale_bursts_dropped <= stale_bursts_dropped + 8'd1;
    end

    assign track_hist_status = {write_bursts_discarded, stale_bursts_dropped};

    cdc_sync #(.WIDTH(1)) ready_to_track (
        .clk(track_clk), .rst(track_rst), .d(sdram_ready), .q(sdram_ready_track)
    );

    // ------------------------------------------------------------------
    // Mem side: read capture
    // ------------------------------------------------------------------

    // DQ is sampled on the capture phase and taken into mem_clk by
    // dq_capture on the next mem_clk edge, 5.6 ns later. This register pair is
    // the listed capture-to-mem crossing, with nothing between them. Where the
    // top level adds I/O registers after the SDRAM outputs, READ_LATENCY
    // must count that cycle too (6 instead of 5).
    reg [31:0] dq_sample;
    reg [31:0] dq_capture;

    always @(posedge mem_clk_capture)
        dq_sample <= sdram_dq_in;

    always @(posedge mem_clk)
        dq_capture <= dq_sample;

    // ------------------------------------------------------------------
    // Mem side: controller
    // ------------------------------------------------------------------

    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // burst length 1, sequential, CAS latency 3, programmed write bursts
    localparam [11:0] MODE_WORD = 12'h030;

    localparam [4:0] S_POWERUP    = 5'd0;
    localparam [4:0] S_INIT_PALL  = 5'd1;
    localparam [4:0] S_INIT_REF1  = 5'd2;
    localparam [4:0] S_INIT_REF2  = 5'd3;
    localparam [4:0] S_INIT_MODE  = 5'd4;
    localparam [4:0] S_WAIT       = 5'd5;
    localparam [4:0] S_IDLE       = 5'd6;
    localparam [4:0] S_DECODE     = 5'd7;
    localparam [4:0] S_CHECK      = 5'd8;
    localparam [4:0] S_DRAIN      = 5'd9;
    localparam [4:0] S_ACTIVATE   = 5'd10;
    localparam [4:0] S_ACT_WAIT   = 5'd11;
    localparam [4:0] S_WRITE      = 5'd12;
    localparam [4:0] S_READ       = 5'd13;
    localparam [4:0] S_PRECHARGE  = 5'd14;
    localparam [4:0] S_REFRESH    = 5'd15;

    // CKE and the power-up count keep their configuration-time values
    // through a mem reset, because the 100 us power-up wait and the first CKE
    // rise are needed only once. After a mem reset the sequencer re-runs
    // precharge, refresh and mode set at once.
    reg        powered_up;
    reg [13:0] powerup_count;
    reg        sdram_set_up;

    initial begin
        powered_up    = 1'b0;
        powerup_count = 14'd0;
        sdram_cke     = 1'b0;
        sdram_set_up  = 1'b0;
    end

    // refresh during a mem reset
    // A soft reset lasts at least one SPI frame, longer than the refresh
    // slack, so once the SDRAM is set up we close every bank 8 cycles into
    // the reset (past tRAS and tWR of a cut burst), refresh 4 cycles later
    // and then at the normal interval until the reset ends. The sequencer's
    // first command after the reset comes 9 cycles after the last of these,
    // past tRFC.
    localparam KEEP_PRECHARGE = 8;
    localparam KEEP_REFRESH   = KEEP_PRECHARGE + TRP_CYCLES + 1;

    reg        reset_seen;
    reg [10:0] keep_count;
    always @(posedge mem_clk) begin
        reset_seen <= mem_rst;
        if (!mem_rst || !reset_seen)
            keep_count <= 11'd0;
        else if (keep_count == KEEP_REFRESH + REFRESH_INTERVAL - 1)
            keep_count <= KEEP_REFRESH[10:0];
        else
            keep_count <= keep_count + 11'd1;
    end
    wire keep_active    = mem_rst && reset_seen && sdram_set_up;
    wire keep_precharge = keep_active && keep_count == KEEP_PRECHARGE[10:0];
    wire keep_refresh   = keep_active && keep_count == KEEP_REFRESH[10:0];

    reg [4:0]  state;
    reg [4:0]  after_wait;
    reg [4:0]  after_refresh;
    reg [15:0] wait_count;
    reg [10:0] refresh_count;
    reg        refresh_pending;
    reg        refresh_late;

    reg        job_read;
    reg        job_aligner;
    reg [3:0]  job_seq;
    reg [6:0]  job_ue;
    reg [2:0]  job_entry;
    reg [3:0]  job_gen;
    reg [7:0]  column;
    reg [READ_LATENCY:0] read_pipe;
    reg [READ_LATENCY:0] header_pipe;
    reg [3:0]  ras_count;

    reg [7:0]  stale_commands;
    reg [15:0] transfers_done;

    wire [31:0] header_word = {13'd0, job_gen, job_aligner, job_seq, job_ue, job_entry};

    assign cmd_fifo_rd_en   = state == S_IDLE && !refresh_pending && !link_rst_mem && !cmd_fifo_empty;

    // Fill checks are registered, because the FIFO counts come through a
    // Gray decode and a subtractor. A read needs room for the header and 256
    // words plus the previous burst's words still in the read pipeline, so we
    // ask for a fill under 224 (512 - 288), which decodes from the top bits.
    reg write_burst_visible;
    reg read_room;

    always @(posedge mem_clk) begin
        write_burst_visible <= wdata_fifo_rd_count[9:8] != 2'd0;
        read_room           <= rdata_fifo_wr_count[9:8] == 2'd0 && rdata_fifo_wr_count[7:5] != 3'b111;
    end

    // Write data are popped from the cycle before the first WRITE to the
    // cycle before the last, or for all 256 cycles of a drain. The pop enable
    // is a register of its own, because it meets the FIFO's empty decode.
    reg  write_popping;
    wire entering_act_wait = (state == S_ACTIVATE && TRCD_CYCLES <= 2) ||
                             (state == S_WAIT && wait_count == 16'd1 && after_wait == S_ACT_WAIT);
    wire entering_drain    = state == S_CHECK && !link_rst_mem && !refresh_pending &&
                             job_gen != mem_gen && !job_read && write_burst_visible;

    always @(posedge mem_clk) begin
        if (mem_rst || link_rst_mem)
            write_popping <= 1'b0;
        else if ((entering_act_wait && !job_read) || entering_drain)
            write_popping <= 1'b1;
        else if ((state == S_WRITE && column == 8'd254) || (state == S_DRAIN && column == 8'd255))
            write_popping <= 1'b0;
    end

    assign wdata_fifo_rd_en = write_popping && !link_rst_mem;

    task issue;
        input [3:0]  command;
        input [1:0]  bank;
        input [11:0] address;
        begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
            sdram_ba   <= bank;
            sdram_addr <= address;
        end
    endtask

    task wait_then;
        input [15:0] cycles;
        input [4:0]  next;
        begin
            if (cycles <= 16'd1) begin
                state <= next;
            end else begin
                wait_count <= cycles - 16'd1;
                after_wait <= next;
                state      <= S_WAIT;
            end
        end
    endtask

    // power-up wait, once after configuration
    always @(posedge mem_clk) begin
        if (!powered_up) begin
            powerup_count <= powerup_count + 14'd1;
            if (powerup_count == POWERUP_CYCLES / 2)
                sdram_cke <= 1'b1;
            if (powerup_count == POWERUP_CYCLES - 1)
                powered_up <= 1'b1;
        end
    end

    // refresh timer
    always @(posedge mem_clk) begin
        if (mem_rst || !sdram_ready) begin
            refresh_count   <= REFRESH_INTERVAL[10:0] - 11'd1;
            refresh_pending <= 1'b0;
            refresh_late    <= 1'b0;
        end else begin
            if (refresh_count == 11'd0) begin
                refresh_count   <= REFRESH_INTERVAL[10:0] - 11'd1;
                refresh_pending <= 1'b1;
                if (refresh_pending)
                    refresh_late <= 1'b1;
            end else begin
                refresh_count <= refresh_count - 11'd1;
            end
            if (state == S_REFRESH)
                refresh_pending <= 1'b0;
        end
    end

    // read return path
    // The header runs down a pipe of the same length as the data, so it
    // reaches the return FIFO after the last word of the previous burst
    // however short the gap between the bursts and whatever READ_LATENCY is.
    always @(posedge mem_clk) begin
        if (mem_rst || link_rst_mem) begin
            read_pipe   <= {(READ_LATENCY+1){1'b0}};
            header_pipe <= {(READ_LATENCY+1){1'b0}};
        end else begin
            read_pipe   <= {read_pipe[READ_LATENCY-1:0], state == S_READ};
            header_pipe <= {header_pipe[READ_LATENCY-1:0], state == S_ACTIVATE && job_read};
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rst)
            ras_count <= 4'd0;
        else if (state == S_ACTIVATE)
            ras_count <= TRAS_CYCLES[3:0] - 4'd1;
        else if (ras_count != 4'd0)
            ras_count <= ras_count - 4'd1;
    end

    always @(posedge mem_clk) begin
        if (mem_rst || link_rst_mem) begin
            rdata_fifo_wr_en   <= 1'b0;
            rdata_fifo_wr_data <= 33'd0;
        end else if (header_pipe[READ_LATENCY]) begin
            rdata_fifo_wr_en   <= 1'b1;
            rdata_fifo_wr_data <= {1'b1, header_word};
        end else begin
            rdata_fifo_wr_en   <= read_pipe[READ_LATENCY];
            rdata_fifo_wr_data <= {1'b0, dq_capture};
        end
    end

    // command sequencer
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            state          <= S_POWERUP;
            after_wait     <= S_IDLE;
            after_refresh  <= S_IDLE;
            wait_count     <= 16'd0;
            sdram_ready    <= 1'b0;
            job_read       <= 1'b0;
            job_aligner    <= 1'b0;
            job_seq        <= 4'd0;
            job_ue         <= 7'd0;
            job_entry      <= 3'd0;
            job_gen        <= 4'd0;
            column         <= 8'd0;
            stale_commands <= 8'd0;
            transfers_done <= 16'd0;
            sdram_dqm      <= 4'hf;
            sdram_dq_out   <= 32'd0;
            sdram_dq_oe    <= 1'b0;
            if (keep_precharge)
                issue(CMD_PRECHARGE, 2'd0, 12'h400);
            else if (keep_refresh)
                issue(CMD_REFRESH, 2'd0, 12'd0);
            else
                issue(CMD_NOP, 2'd0, 12'd0);
        end else begin
            issue(CMD_NOP, sdram_ba, sdram_addr);
            sdram_dq_oe <= 1'b0;

            case (state)
                S_POWERUP:
                    if (powered_up)
                        wait_then(SETTLE_CYCLES, S_INIT_PALL);

                S_INIT_PALL: begin
                    issue(CMD_PRECHARGE, 2'd0, 12'h400);
                    wait_then(TRP_CYCLES, S_INIT_REF1);
                end

                S_INIT_REF1: begin
                    issue(CMD_REFRESH, 2'd0, 12'd0);
                    wait_then(TRFC_CYCLES, S_INIT_REF2);
                end

                S_INIT_REF2: begin
                    issue(CMD_REFRESH, 2'd0, 12'd0);
                    wait_then(TRFC_CYCLES, S_INIT_MODE);
                end

                S_INIT_MODE: begin
                    issue(CMD_MODE, 2'd0, MODE_WORD);
                    sdram_set_up <= 1'b1;
                    sdram_dqm   <= 4'h0;
                    sdram_ready <= 1'b1;
                    wait_then(TMRD_CYCLES, S_IDLE);
                end

                S_WAIT: begin
                    wait_count <= wait_count - 16'd1;
                    if (wait_count == 16'd1)
                        state <= after_wait;
                end

                S_IDLE:
                    if (refresh_pending) begin
                        after_refresh <= S_IDLE;
                        state         <= S_REFRESH;
                    end else if (cmd_fifo_rd_en) begin
                        state <= S_DECODE;
                    end

                S_DECODE:
                    if (link_rst_mem) begin
                        state <= S_IDLE;
                    end else if (cmd_fifo_rd_valid) begin
                        {job_read, job_gen, job_aligner, job_ue, job_entry, job_seq} <= cmd_fifo_rd_data;
                        state <= S_CHECK;
                    end

                // Waits here for the write data to be visible or the return
                // FIFO to have room, refreshing as needed.
                S_CHECK:
                    if (link_rst_mem) begin
                        state <= S_IDLE;
                    end else if (refresh_pending) begin
                        after_refresh <= S_CHECK;
                        state         <= S_REFRESH;
                    end else if (job_gen != mem_gen) begin
                        if (job_read || write_burst_visible) begin
                            if (stale_commands != 8'hff)
                                stale_commands <= stale_commands + 8'd1;
                            column <= 8'd0;
                            state  <= job_read ? S_IDLE : S_DRAIN;
                        end
                    end else if (job_read ? read_room : write_burst_visible) begin
                        state <= S_ACTIVATE;
                    end

                // a stale write still owns its 256 words
                S_DRAIN:
                    if (link_rst_mem) begin
                        state <= S_IDLE;
                    end else begin
                        column <= column + 8'd1;
                        if (column == 8'd255)
                            state <= S_IDLE;
                    end

                S_ACTIVATE: begin
                    issue(CMD_ACTIVE, job_entry[2:1], {5'd0, job_ue});
                    column <= 8'd0;
                    wait_then(TRCD_CYCLES - 1, S_ACT_WAIT);
                end

                // one cycle before the first column command
                S_ACT_WAIT:
                    if (link_rst_mem) begin
                        state <= S_PRECHARGE;
                    end else begin
                        state <= job_read ? S_READ : S_WRITE;
                    end

                S_WRITE:
                    if (link_rst_mem) begin
                        wait_then(TWR_CYCLES, S_PRECHARGE);
                    end else begin
                        issue(CMD_WRITE, job_entry[2:1], {3'd0, job_entry[0], column});
                        sdram_dq_out <= wdata_fifo_rd_data;
                        sdram_dq_oe  <= 1'b1;
                        column       <= column + 8'd1;
                        if (column == 8'd255)
                            wait_then(TWR_CYCLES, S_PRECHARGE);
                    end

                S_READ:
                    if (link_rst_mem) begin
                        state <= S_PRECHARGE;
                    end else begin
                        issue(CMD_READ, job_entry[2:1], {3'd0, job_entry[0], column});
                        column <= column + 8'd1;
                        if (column == 8'd255)
                            state <= S_PRECHARGE;
                    end

                // An aborted burst can get here before tRAS has run out.
                S_PRECHARGE:
                    if (ras_count == 4'd0) begin
                        issue(CMD_PRECHARGE, job_entry[2:1], 12'd0);
                        transfers_done <= transfers_done + 16'd1;
                        wait_then(TRP_CYCLES, S_IDLE);
                    end

                S_REFRESH: begin
                    issue(CMD_REFRESH, 2'd0, 12'd0);
                    wait_then(TRFC_CYCLES, after_refresh);
                end

                default:
                    state <= S_POWERUP;
            endcase
        end
    end

    assign mem_status = {transfers_done, mem_gen, stale_commands, 1'b0,
                         refresh_late, link_rst_mem, sdram_ready};
endmodule
