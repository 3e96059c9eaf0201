// One LVDS port, deframed in its own clock and carried into dsp by an
// asynchronous FIFO. The reader drops words until a frame-pulse word reaches
// the FIFO head and holds it until the timeline reaches the port's stored
// offset, then reads one word per cycle in step with the timeline. Any fault
// declares the port lost and clears the FIFO by request and acknowledge, and
// the port rejoins at its next frame pulse. A pattern checker beside the
// deframer counts errors against the transceivers' test pattern for the
// capture trim, and trim mode or a port still sending the pattern holds the
// reader in CLEAR_REQUEST.
module lvds_port #(
    parameter RELEASE_LATENCY = 16,
    parameter FRAME_SAMPLES   = 307200,
    parameter ADDR_WIDTH      = 8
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
    output            start_due,

    output reg        sample_valid,
    output reg [11:0] ant0_i,
    output reg [11:0] ant0_q,
    output reg [11:0] ant1_i,
    output reg [11:0] ant1_q,
    output reg        lost,

    output            clock_stopped,
    output reg        fault,
    output reg [2:0]  fault_cause,

    input             ctrl_clk,
    input             ctrl_rst,
    input             trim_mode,
    output reg        trim_held,
    input             count_start,
    input      [6:0]  count_command,
    output            count_valid,
    output     [113:0] count_result,
    output reg        pattern_hold
);
    localparam [2:0] CAUSE_FILL     = 3'd1;
    localparam [2:0] CAUSE_EMPTY    = 3'd2;
    localparam [2:0] CAUSE_MARKER   = 3'd3;
    localparam [2:0] CAUSE_PULSE    = 3'd4;
    localparam [2:0] CAUSE_PORT     = 3'd5;
    localparam [2:0] CAUSE_CLOCK    = 3'd6;
    localparam [2:0] CAUSE_RELEASE  = 3'd7;

    // A port may reach the FIFO head up to RELEASE_LATENCY samples before the
    // starting port (after the offsets) and then holds for twice the latency.
    localparam HOLD_LIMIT = 4 * (2 * RELEASE_LATENCY + 2);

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
    // pattern checker
    // ------------------------------------------------------------------

    // test pattern words 3 to 0, rising bits [11:6], falling bits [5:0]
    localparam [47:0] PATTERN = {12'h72E, 12'hC78, 12'h162, 12'h5CB};
    localparam [18:0] LAST_GROUP = FRAME_SAMPLES - 1;

    reg        check_locked;
    reg [1:0]  check_word;
    reg [18:0] check_groups;
    reg        check_pulse_seen;

    wire        lock_word    = !check_locked && word_marker;
    wire [1:0]  word_index   = check_locked ? check_word : 2'd0;
    wire        period_end   = check_pulse_seen && check_groups == LAST_GROUP;
    wire        word_bad     = check_locked
                               ? (word_marker != (check_word == 2'd0)
                                  || (word_pulse && check_word != 2'd0)
                                  || (check_word == 2'd0 && word_pulse != period_end && check_pulse_seen))
                               : !word_marker;

    // word stage
    always @(posedge port_clk) begin
        if (port_rst) begin
            check_locked     <= 1'b0;
            check_word       <= 2'd0;
            check_groups     <= 19'd0;
            check_pulse_seen <= 1'b0;
        end else if (word_bad) begin
            check_locked <= 1'b0;
        end else begin
            check_locked <= 1'b1;
            check_word   <= word_index + 2'd1;
            if (word_index == 2'd0) begin
                check_groups <= word_pulse ? 19'd0 : check_groups + 19'd1;
                if (word_pulse)
                    check_pulse_seen <= 1'b1;
                else if (lock_word)
                    check_pulse_seen <= 1'b0;
            end
        end
    end

    reg        stage_error;
    reg        stage_good;
    reg [1:0]  stage_word;
    reg [11:0] stage_mismatch;
    always @(posedge port_clk) begin
        stage_error    <= word_bad && !port_rst;
        stage_good     <= !word_bad && !port_rst;
        stage_word     <= word_index;
        stage_mismatch <= port_word[11:0] ^ PATTERN[12*word_index +: 12];
    end

    // pattern hold, one stage behind the error counts
    reg [3:0] word_mismatches;
    integer   bit_index_check;
    always @(*) begin
        word_mismatches = 4'd0;
        for (bit_index_check = 0; bit_index_check < 12; bit_index_check = bit_index_check + 1)
            word_mismatches = word_mismatches + {3'd0, stage_mismatch[bit_index_check]};
    end

    reg       hold_error;
    reg       hold_good;
    reg [1:0] hold_word;
    reg [2:0] word_count;
    always @(posedge port_clk) begin
        hold_error <= stage_error && !port_rst;
        hold_good  <= stage_good && !port_rst;
        hold_word  <= stage_word;
        word_count  <= word_mismatches > 4'd5 ? 3'd5 : word_mismatches[2:0];
    end

    reg [2:0] group_mismatches;
    wire [3:0] group_total = {1'b0, word_count} + (hold_word == 2'd0 ? 4'd0 : {1'b0, group_mismatches});
    wire [2:0] group_sum   = group_total > 4'd5 ? 3'd5 : group_total[2:0];

    // A loss of lock restarts the group runs but leaves the hold as it is,
    // so the reader reports the fault with its own cause.
    reg [3:0] pattern_groups;
    reg [3:0] other_groups;
    always @(posedge port_clk) begin
        if (port_rst) begin
            group_mismatches <= 3'd0;
            pattern_groups   <= 4'd0;
            other_groups     <= 4'd0;
            pattern_hold     <= 1'b1;
        end else if (hold_error) begin
            group_mismatches <= 3'd0;
            pattern_groups   <= 4'd0;
            other_groups     <= 4'd0;
        end else if (hold_good) begin
            group_mismatches <= group_sum;
            if (hold_word == 2'd3) begin
                if (group_sum <= 3'd4) begin
                    other_groups <= 4'd0;
                    if (pattern_groups != 4'd8)
                        pattern_groups <= pattern_groups + 4'd1;
                    if (pattern_groups >= 4'd7)
                        pattern_hold <= 1'b1;
                end else begin
                    pattern_groups <= 4'd0;
                    if (other_groups != 4'd8)
                        other_groups <= other_groups + 4'd1;
                    if (other_groups >= 4'd7)
                        pattern_hold <= 1'b0;
                end
            end
        end
    end

    // error counts
    wire       start_valid;
    wire [6:0] start_command;
    reg        counting;
    reg [1:0]  count_tag;
    reg [24:0] words_left;
    reg [15:0] pair_errors [0:6];
    reg        result_pending;
    wire       result_busy;
    wire [4:0] dwell = start_command[4:0] > 5'd24 ? 5'd24 : start_command[4:0];

    integer pair;
    always @(posedge port_clk) begin
        if (port_rst) begin
            counting       <= 1'b0;
            count_tag      <= 2'd0;
            words_left     <= 25'd0;
            result_pending <= 1'b0;
            for (pair = 0; pair < 7; pair = pair + 1)
                pair_errors[pair] <= 16'd0;
        end else if (start_valid) begin
            counting       <= 1'b1;
            count_tag      <= start_command[6:5];
            words_left     <= 25'd1 << dwell;
            result_pending <= 1'b0;
            for (pair = 0; pair < 7; pair = pair + 1)
                pair_errors[pair] <= 16'd0;
        end else begin
            if (result_pending && !result_busy)
                result_pending <= 1'b0;
            if (counting) begin
                words_left <= words_left - 25'd1;
                if (words_left == 25'd1) begin
                    counting       <= 1'b0;
                    result_pending <= 1'b1;
                end
                for (pair = 0; pair < 7; pair = pair + 1)
                    pair_errors[pair] <= saturated(pair_errors[pair], error_step(pair));
            end
        end
    end

    // errors of one word on pair j: an error word counts one on the frame
    // pair and two on every data pair
    function [1:0] error_step(input integer j);
        begin
            if (stage_error)
                error_step = j == 6 ? 2'd1 : 2'd2;
            else if (j == 6 || !stage_good)
                error_step = 2'd0;
            else
                error_step = {1'b0, stage_mismatch[6 + j]} + {1'b0, stage_mismatch[j]};
        end
    endfunction

    function [15:0] saturated(input [15:0] count, input [1:0] step);
        reg [16:0] sum;
        begin
            sum       = {1'b0, count} + {15'd0, step};
            saturated = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // A start word waits on the ctrl side while the handshake is busy, so a
    // count started again in quick succession is not lost.
    reg       command_pending;
    reg [6:0] command_word;
    wire      command_busy;
    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            command_pending <= 1'b0;
            command_word    <= 7'd0;
        end else if (count_start) begin
            command_pending <= 1'b1;
            command_word    <= count_command;
        end else if (command_pending && !command_busy) begin
            command_pending <= 1'b0;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH(7)) start_crossing (
        .src_clk  (ctrl_clk),
        .src_rst  (ctrl_rst),
        .src_start(command_pending),
        .src_data (command_word),
        .src_busy (command_busy),
        .src_done (),
        .dst_clk  (port_clk),
        .dst_rst  (port_rst),
        .dst_valid(start_valid),
        .dst_data (start_command)
    );

    cdc_handshake #(.WIDTH(114)) result_crossing (
        .src_clk  (port_clk),
        .src_rst  (port_rst),
        .src_start(result_pending),
        .src_data ({count_tag, pair_errors[6], pair_errors[5], pair_errors[4], pair_errors[3],
                    pair_errors[2], pair_errors[1], pair_errors[0]}),
        .src_busy (result_busy),
        .src_done (),
        .dst_clk  (ctrl_clk),
        .dst_rst  (ctrl_rst),
        .dst_valid(count_valid),
        .dst_data (count_result)
    );
    /* verilator lint_on PINCONNECTEMPTY */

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

    // trim mode and the pattern hold keep the reader in CLEAR_REQUEST
    wire trim_dsp;
    wire pattern_dsp;
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) trim_to_dsp    (.clk(dsp_clk), .rst(dsp_rst), .d(trim_mode),    .q(trim_dsp));
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) pattern_to_dsp (.clk(dsp_clk), .rst(dsp_rst), .d(pattern_hold), .q(pattern_dsp));
    wire reader_held = trim_dsp || pattern_dsp;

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
    reg [7:0]            hold_cycles;
    reg [2:0]            run_cycles;
    reg [ADDR_WIDTH:0]   fill;
    reg [ADDR_WIDTH:0]   fill_high;
    reg [ADDR_WIDTH:0]   fill_low;
    reg                  fill_bad;
    reg                  fill_short;
    reg [11:0]           word0;
    reg [11:0]           word1;
    reg [11:0]           word2;

    // start_request can only rise in the cycle after this
    assign start_due = state == HOLD;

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
            && (hold_cycles == HOLD_LIMIT[7:0] || (tl_phase == 2'd1 && release_hit && !hold_ready))) begin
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
            hold_cycles    <= 8'd0;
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

            if (fault || (reader_held && state != CLEAR_REQUEST)) begin
                state          <= CLEAR_REQUEST;
                clear_req      <= 1'b1;
                fifo_clear_dsp <= 1'b1;
                start_request  <= 1'b0;
            end else begin
                case (state)
                    CLEAR_REQUEST: begin
                        if (ack_dsp && !reader_held) begin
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
                                hold_cycles <= 8'd0;
                            end
                        end
                    end

                    HOLD: begin
                        start_request <= !tl_run;
                        if (tl_run)
                            hold_cycles <= hold_cycles + 8'd1;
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

    always @(posedge dsp_clk) begin
        if (dsp_rst)
            trim_held <= 1'b0;
        else
            trim_held <= trim_dsp && state == CLEAR_REQUEST;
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
