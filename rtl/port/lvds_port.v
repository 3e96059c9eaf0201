// One LVDS port, deframed in its own clock and carried into dsp by an
// asynchronous FIFO. The reader drops words until a frame-pulse word reaches
// the FIFO head and holds it until the timeline reaches the port's stored
// offset, then reads one word per cycle in step with the timeline. Any fault
// declares the port lost and clears the FIFO by request and acknowledge, and
// the port rejoins at its next frame pulse.
module lvds_port #(
    parameter RELEASE_LATENCY = 16,
    parameter FRAME_SAMPLES   = 307200,
    parameter ADDR_WIDTH      = 7
) (
    input             port_clk,
    input             port_rst,
    input      [6:0]  rise,
    input      [6:0]  fall,

    input             dsp_clk,
    input             dsp_rst,
    input      [7:0]  port_offset,
    input             tl_run,
    input      [1:0]  tl_phase,
    input      [18:0] tl_frame_sample,
    output reg        start_request,

    output reg        sample_valid,
    output reg [11:0] ant0_i,
    output reg [11:0] ant0_q,
    output reg [11:0] ant1_i,
    output reg [11:0] ant1_q,
    output reg        lost,

    output            clock_stopped,
    output reg        fault,
    output reg [2:0]  fault_cause
);
    localparam [2:0] CAUSE_FILL     = 3'd1;
    localparam [2:0] CAUSE_EMPTY    = 3'd2;
    localparam [2:0] CAUSE_MARKER   = 3'd3;
    localparam [2:0] CAUSE_PULSE    = 3'd4;
    localparam [2:0] CAUSE_PORT     = 3'd5;
    localparam [2:0] CAUSE_CLOCK    = 3'd6;
    localparam [2:0] CAUSE_RELEASE  = 3'd7;

    localparam HOLD_LIMIT = 4 * (RELEASE_LATENCY + 2);

    // ------------------------------------------------------------------
    // port side
    // ------------------------------------------------------------------

    reg  [13:0] port_word;
    wire        word_marker = port_word[12];
    wire        word_pulse  = port_word[13];

    always @(posedge port_clk)
        port_word <= {fall[6], rise[6], rise[5:0], fall[5:0]};

    // Free-running activity divider without reset, so that a port held in
    // reset still shows a running clock and the clock-stop detector cannot
    // keep its own reset asserted.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] activity_count = 3'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge port_clk)
        activity_count <= activity_count + 3'd1;

    wire       clear_port;
    reg        clear_req;
    reg        fifo_clear_port;
    reg        clear_ack;
    reg        locked;
    reg [1:0]  group_word;
    reg        port_error;
    wire       wr_full;

    cdc_sync #(.WIDTH(1)) clear_to_port (.clk(port_clk), .rst(port_rst), .d(clear_req), .q(clear_port));

    wire write_word = !fifo_clear_port && !clear_port && !port_error
                      && (locked || word_marker);

    // deframe and marker check
    always @(posedge port_clk) begin
        if (port_rst) begin
            fifo_clear_port <= 1'b1;
            clear_ack       <= 1'b0;
            locked          <= 1'b0;
            group_word      <= 2'd0;
            port_error      <= 1'b1;
        end else begin
            fifo_clear_port <= clear_port;
            clear_ack       <= clear_port && fifo_clear_port;

            if (clear_port || fifo_clear_port) begin
                locked     <= 1'b0;
                group_word <= 2'd0;
                if (clear_port)
                    port_error <= 1'b0;
            end else if (!locked) begin
                if (word_marker) begin
                    locked     <= 1'b1;
                    group_word <= 2'd1;
                end
            end else begin
                group_word <= group_word + 2'd1;
                if (word_marker != (group_word == 2'd0) || (word_pulse && !word_marker)
                    || (write_word && wr_full))
                    port_error <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // crossing
    // ------------------------------------------------------------------

    reg                 fifo_clear_dsp;
    reg                 rd_en;
    wire [13:0]         rd_data;
    wire [ADDR_WIDTH:0] rd_count;

    /* verilator lint_off PINCONNECTEMPTY */
    wire        rd_valid;

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(ADDR_WIDTH)) fifo (
        .wr_clk  (port_clk),
        .wr_rst  (fifo_clear_port),
        .wr_en   (write_word),
        .wr_data (port_word),
        .wr_full (wr_full),
        .wr_count(),
        .rd_clk  (dsp_clk),
        .rd_rst  (fifo_clear_dsp),
        .rd_en   (rd_en),
        .rd_data (rd_data),
        .rd_valid(rd_valid),
        .rd_empty(),
        .rd_count(rd_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire ack_dsp;
    wire error_dsp;
    wire activity_dsp;
    cdc_sync #(.WIDTH(1)) ack_to_dsp      (.clk(dsp_clk), .rst(dsp_rst), .d(clear_ack),         .q(ack_dsp));
    cdc_sync #(.WIDTH(1)) error_to_dsp    (.clk(dsp_clk), .rst(dsp_rst), .d(port_error),        .q(error_dsp));
    cdc_sync #(.WIDTH(1)) activity_to_dsp (.clk(dsp_clk), .rst(dsp_rst), .d(activity_count[2]), .q(activity_dsp));

    // ------------------------------------------------------------------
    // dsp side
    // ------------------------------------------------------------------

    // clock-stop detector
    reg       activity_last;
    reg [3:0] idle_cycles;
    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            activity_last <= 1'b0;
            idle_cycles   <= 4'd0;
        end else begin
            activity_last <= activity_dsp;
            if (activity_dsp != activity_last)
                idle_cycles <= 4'd0;
            else if (idle_cycles != 4'd15)
                idle_cycles <= idle_cycles + 4'd1;
        end
    end
    assign clock_stopped = idle_cycles == 4'd15;

    // Release points one and two samples ahead of the frame-pulse sample.
    // The compares are registered: release_hit is used in phase 1 and
    // pulse_due in phase 0, when the timeline has moved on by one sample.
    reg  [18:0] release_before;
    reg  [18:0] release_before2;
    reg         release_hit;
    reg         pulse_due;
    wire signed [19:0] offset_before  = $signed({{12{port_offset[7]}}, port_offset}) - 20'sd1;
    wire signed [19:0] offset_before2 = $signed({{12{port_offset[7]}}, port_offset}) - 20'sd2;
    always @(posedge dsp_clk) begin
        release_before  <= offset_before < 0 ? FRAME_SAMPLES[18:0] + offset_before[18:0]
                                             : offset_before[18:0];
        release_before2 <= offset_before2 < 0 ? FRAME_SAMPLES[18:0] + offset_before2[18:0]
                                              : offset_before2[18:0];
        release_hit     <= tl_frame_sample == release_before;
        pulse_due       <= tl_frame_sample == release_before2;
    end

    localparam [2:0] CLEAR_REQUEST = 3'd0;
    localparam [2:0] CLEAR_DROP    = 3'd1;
    localparam [2:0] SEEK          = 3'd2;
    localparam [2:0] HOLD          = 3'd3;
    localparam [2:0] RUN           = 3'd4;

    reg [2:0]            state;
    reg [1:0]            seek_word;
    reg [6:0]            hold_cycles;
    reg [2:0]            run_cycles;
    reg [ADDR_WIDTH:0]   fill;
    reg [ADDR_WIDTH:0]   fill_high;
    reg [ADDR_WIDTH:0]   fill_low;
    reg                  fill_bad;
    reg                  fill_short;
    reg [11:0]           word0;
    reg [11:0]           word1;
    reg [11:0]           word2;

    // The EBR output is registered once more before any decision, so the
    // reader is a two-word pipeline: rd_data (pending) and word (full).
    reg  [13:0] word;
    reg         word_full;
    reg         pending_held;
    wire        pending = rd_valid || pending_held;
    wire        word_marker_dsp = word[12];
    wire        word_pulse_dsp  = word[13];

    wire seek_consume = state == SEEK && word_full;
    // Once the frame-pulse word is held the pipeline stops, so the ready
    // flag can be registered; a port must be ready a cycle before release.
    reg  hold_ready;
    wire release_now  = hold_ready && tl_run && tl_phase == 2'd1 && release_hit;
    wire streaming    = state == RUN || release_now;
    wire move         = pending && (!word_full || seek_consume || streaming);

    // The FIFO gates rd_en with its own empty flag, and rd_valid tells
    // whether the read went through, so rd_empty stays out of this logic.
    always @(*) begin
        case (state)
            SEEK, HOLD: rd_en = !pending || move;
            RUN:        rd_en = 1'b1;
            default:    rd_en = 1'b0;
        endcase
        if (release_now)
            rd_en = 1'b1;
    end

    always @(posedge dsp_clk) begin
        if (dsp_rst || state == CLEAR_REQUEST || state == CLEAR_DROP) begin
            word         <= 14'd0;
            word_full    <= 1'b0;
            pending_held <= 1'b0;
        end else begin
            pending_held <= pending && !move;
            if (move) begin
                word      <= rd_data;
                word_full <= 1'b1;
            end else if (seek_consume) begin
                word_full <= 1'b0;
            end
        end
    end

    // fault detection
    reg       fault_now;
    reg [2:0] cause_now;
    always @(*) begin
        fault_now = 1'b0;
        cause_now = 3'd0;
        if (state == SEEK || state == HOLD || state == RUN) begin
            if (clock_stopped) begin
                fault_now = 1'b1;
                cause_now = CAUSE_CLOCK;
            end else if (error_dsp) begin
                fault_now = 1'b1;
                cause_now = CAUSE_PORT;
            end
        end
        if (seek_consume
            && (word_marker_dsp != (seek_word == 2'd0) || (word_pulse_dsp && !word_marker_dsp))) begin
            fault_now = 1'b1;
            cause_now = CAUSE_MARKER;
        end
        if (state == HOLD && tl_run
            && (hold_cycles == HOLD_LIMIT[6:0] || (tl_phase == 2'd1 && release_hit && !hold_ready))) begin
            fault_now = 1'b1;
            cause_now = CAUSE_RELEASE;
        end
        if (streaming) begin
            if (word_marker_dsp != (tl_phase == 2'd0)) begin
                fault_now = 1'b1;
                cause_now = CAUSE_MARKER;
            end else if (word_pulse_dsp != (tl_phase == 2'd0 && pulse_due)) begin
                fault_now = 1'b1;
                cause_now = CAUSE_PULSE;
            end
        end
        // a read that found the FIFO empty leaves the pipeline without a
        // pending word one cycle later
        if (state == RUN) begin
            if (!pending) begin
                fault_now = 1'b1;
                cause_now = CAUSE_EMPTY;
            end else if (run_cycles == 3'd4 && fill_bad) begin
                fault_now = 1'b1;
                cause_now = CAUSE_FILL;
            end else if (run_cycles == 3'd3 && fill_short) begin
                fault_now = 1'b1;
                cause_now = CAUSE_RELEASE;
            end
        end
    end

    // The output stage zeroes a sample in the phase-3 cycle of RUN, where the
    // release and seek terms of fault_now cannot be true. It takes this
    // shorter form, which keeps the release compare off the output path.
    wire fault_in_run = clock_stopped || error_dsp || word_marker_dsp || word_pulse_dsp || !pending
                        || (run_cycles == 3'd4 && fill_bad) || (run_cycles == 3'd3 && fill_short);

`ifndef SYNTHESIS
    always @(posedge dsp_clk) begin
        if (!dsp_rst && state == RUN && tl_phase == 2'd3 && fault_in_run !== fault_now) begin
            $display("ERROR lvds_port: output fault term %b differs from fault_now %b at %0t",
                     fault_in_run, fault_now, $time);
            $finish(1);
        end
    end
`endif

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            state          <= CLEAR_REQUEST;
            clear_req      <= 1'b1;
            fifo_clear_dsp <= 1'b1;
            seek_word      <= 2'd0;
            hold_cycles    <= 7'd0;
            run_cycles     <= 3'd0;
            fill           <= {(ADDR_WIDTH+1){1'b0}};
            fill_high      <= {(ADDR_WIDTH+1){1'b0}};
            fill_low       <= {(ADDR_WIDTH+1){1'b0}};
            fill_bad       <= 1'b0;
            fill_short     <= 1'b0;
            start_request  <= 1'b0;
            hold_ready     <= 1'b0;
            fault          <= 1'b0;
            fault_cause    <= 3'd0;
        end else begin
            // fill is checked two cycles behind the pointers
            fill       <= rd_count;
            fill_bad   <= fill > fill_high || fill < fill_low;
            fill_short <= fill < 2;
            // The state machine acts on a fault one cycle after it is seen,
            // while the output stage takes it at once. A lasting condition
            // (port error, stopped clock) is still seen in that cycle, so
            // fault is a single pulse to count each fault once.
            hold_ready <= state == HOLD && word_full && pending;
            fault      <= fault_now && !fault;
            if (fault_now)
                fault_cause <= cause_now;

            if (fault) begin
                state          <= CLEAR_REQUEST;
                clear_req      <= 1'b1;
                fifo_clear_dsp <= 1'b1;
                start_request  <= 1'b0;
            end else begin
                case (state)
                    CLEAR_REQUEST: begin
                        if (ack_dsp) begin
                            state     <= CLEAR_DROP;
                            clear_req <= 1'b0;
                        end
                    end

                    CLEAR_DROP: begin
                        if (!ack_dsp) begin
                            state          <= SEEK;
                            fifo_clear_dsp <= 1'b0;
                            seek_word      <= 2'd0;
                        end
                    end

                    SEEK: begin
                        if (seek_consume) begin
                            seek_word <= seek_word + 2'd1;
                            if (word_pulse_dsp) begin
                                state       <= HOLD;
                                hold_cycles <= 7'd0;
                            end
                        end
                    end

                    HOLD: begin
                        start_request <= !tl_run;
                        if (tl_run)
                            hold_cycles <= hold_cycles + 7'd1;
                        if (release_now) begin
                            state         <= RUN;
                            run_cycles    <= 3'd0;
                            start_request <= 1'b0;
                        end
                    end

                    RUN: begin
                        if (run_cycles != 3'd4)
                            run_cycles <= run_cycles + 3'd1;
                        if (run_cycles == 3'd2) begin
                            fill_high <= fill + 1'b1;
                            fill_low  <= fill - 1'b1;
                        end
                    end

                    default: state <= CLEAR_REQUEST;
                endcase
            end
        end
    end

    // word assembly
    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            word0 <= 12'd0;
            word1 <= 12'd0;
            word2 <= 12'd0;
        end else begin
            if (seek_consume && word_pulse_dsp)
                word0 <= word[11:0];
            if (streaming) begin
                case (tl_phase)
                    2'd0:    word0 <= word[11:0];
                    2'd1:    word1 <= word[11:0];
                    2'd2:    word2 <= word[11:0];
                    default: ;
                endcase
            end
        end
    end

    // output, valid in the phase-0 cycle of its sample
    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            sample_valid <= 1'b0;
            ant0_i       <= 12'd0;
            ant0_q       <= 12'd0;
            ant1_i       <= 12'd0;
            ant1_q       <= 12'd0;
            lost         <= 1'b1;
        end else begin
            sample_valid <= tl_run && tl_phase == 2'd3;
            if (tl_phase == 2'd3) begin
                if (state == RUN && !fault_in_run && !fault) begin
                    ant0_i <= word0;
                    ant0_q <= word1;
                    ant1_i <= word2;
                    ant1_q <= word[11:0];
                    lost   <= 1'b0;
                end else begin
                    ant0_i <= 12'd0;
                    ant0_q <= 12'd0;
                    ant1_i <= 12'd0;
                    ant1_q <= 12'd0;
                    lost   <= 1'b1;
                end
            end
        end
    end
endmodule
