// scheduler: per-occasion history bookkeeping, aligner passes and reports
// Descriptors are taken one at a time. For each we read the UE's state and
// history entries, decide between a slide and a rebuild, and run the passes
// on aligner ue mod 2 while the raw window goes to the UE's ring, with the new
// occasion last. The estimator then finishes the occasion while the next one
// starts, and its results go into the UE state and the report record.
module scheduler #(
    parameter UES = 104
) (
    input                 clk,
    input                 rst,
    input         [3:0]   gen,

    // descriptors from the window allocator
    input                 desc_valid,
    output                desc_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // comb and shift are not needed here, bits 2 to 0 are unused
    input         [63:0]  desc,
    /* verilator lint_on UNUSEDSIGNAL */

    // window buffer
    output                wb_rd_en,
    output        [11:0]  wb_rd_addr,
    input         [31:0]  wb_rd_data_left,
    input         [31:0]  wb_rd_data_right,
    output reg            wb_retire,

    // history store
    output                hist_cmd_valid,
    input                 hist_cmd_ready,
    output        [23:0]  hist_cmd,
    output                hist_wdata_valid,
    input                 hist_wdata_ready,
    output        [31:0]  hist_wdata,
    input                 hist_rdata_valid,
    output                hist_rdata_ready,
    input         [31:0]  hist_rdata,
    input                 hist_rdata_header,
    input                 hist_link_reset,

    // report records
    output                report_valid,
    input                 report_ready,
    output reg    [31:0]  report_word,
    output                report_last,
    input                 report_link_reset,

    // aligner passes
    output                al0_cmd_valid,
    input                 al0_cmd_ready,
    output        [44:0]  al0_cmd,
    output                al0_in_valid,
    input                 al0_in_ready,
    output        [31:0]  al0_in_data,
    input                 al0_sum_done,
    output                al1_cmd_valid,
    input                 al1_cmd_ready,
    output        [44:0]  al1_cmd,
    output                al1_in_valid,
    input                 al1_in_ready,
    output        [31:0]  al1_in_data,
    input                 al1_sum_done,

    // estimator
    output reg            est_start,
    output reg            est_aligner,
    output reg            est_capture_half,
    output reg            est_read_half,
    output reg    [15:0]  est_applied_delay,
    output reg    [15:0]  est_applied_doppler,
    output reg    [23:0]  est_delay,
    output reg    [23:0]  est_doppler,
    output reg            est_delay_acquired,
    output reg            est_doppler_acquired,
    output reg            est_doppler_check,
    output reg    [1:0]   est_others,
    output reg    [33:0]  est_spread,
    input                 est_done,
    input         [23:0]  est_delay_out,
    input         [23:0]  est_doppler_out,
    input                 est_delay_acquired_out,
    input                 est_doppler_acquired_out,
    input                 est_moved,
    input         [15:0]  est_peak_power,
    input         [127:0] est_phase,

    // configuration and status
    input         [7:0]   track_max_age,
    output reg    [7:0]   retired_count_bank0,
    output reg    [7:0]   retired_count_bank1,
    output        [31:0]  track_status,
    output                apply_ok,
    output reg            history_late
);
    localparam [4:0] CLEAR       = 5'd0,
                     IDLE        = 5'd1,
                     START       = 5'd2,
                     READ        = 5'd3,
                     DECIDE      = 5'd4,
                     SPREAD      = 5'd5,
                     HIST_READ   = 5'd6,
     PASS_SETUP  = 5'd7,
                     PASS_PHASE  = 5'd8,
                     PASS_CMD    = 5'd9,
                     PASS_DATA   = 5'd10,
                     WAIT_SUM    = 5'd11,
                     BOOKKEEP    = 5'd12,
                     DROP        = 5'd13,
                     REPORT      = 5'd14,
                     RETIRE      = 5'd15,
                     CHECK       = 5'd16,
                     GAP         = 5'd17;

    localparam [3:0] STATE_WORD = 4'd8;
    localparam integer LAST_UE_INDEX = UES - 1;
    localparam [7:0] UE_LIMIT   = UES[7:0];
    localparam [6:0] LAST_UE    = LAST_UE_INDEX[6:0];

    // Longest pair gap that may acquire the Doppler, three slots and three
    // symbols in samples, so the pair resolves at least +-311 Hz.
    localparam signed [33:0] ACQUISITION_GAP = 34'sd49368;

    reg [4:0] state;

    // descriptor fields
    reg  [6:0]  d_ue;
    reg  [5:0]  d_slot;
    reg  [1:0]  d_symbol;
    reg         d_bank;
    reg  [7:0]  d_window_start;
    reg  [4:0]  d_buffer;
    reg  [7:0]  d_lost;
    reg         d_dropped;
    reg  [15:0] d_sf_count;
    wire [19:0] d_time = {d_sf_count[11:0], d_slot, d_symbol};

    // UE state and history entries, {ue, word}: words 0 to 7 entries, 8 to 12 state
    reg         ram_write;
    reg  [10:0] ram_write_addr;
    reg  [35:0] ram_write_data;
    reg         ram_read;
    reg  [10:0] ram_read_addr;
    wire [35:0] ram_read_data;

    ram_simple #(.WIDTH(36), .ADDR_WIDTH(11)) state_ram (
        .clk(clk), .wr_en(ram_write), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
        .rd_en(ram_read), .rd_addr(ram_read_addr), .rd_data(ram_read_data)
    );

    // The block RAM output is slow, so it gets a register before the state
    // fields are picked out of it.
    reg  [35:0] ram_word;
    always @(posedge clk)
        ram_word <= ram_read_data;

    // per-UE state
    reg  [7:0]  count;
    reg  [7:0]  valid;
    reg  [7:0]  members;
    reg  [7:0]  epoch_count;
    reg         moved;
    reg         delay_acquired;
    reg         doppler_acquired;
    reg         doppler_check;
    reg  [23:0] delay;
    reg  [23:0] doppler;
    reg  [15:0] applied_delay;
    reg  [15:0] applied_doppler;
    reg  [19:0] epoch;
    reg  [7:0]  last_window_start;
    reg  [7:0]  entry_lost [0:7];
    reg  [7:0]  entry_start [1:4];
    reg  [19:0] entry_time [1:4];

    wire [2:0]  entry_new = count[2:0];
    wire [7:0]  bit_new = 8'd1 << entry_new;
    wire [7:0]  bit_back1 = 8'd1 << (entry_new - 3'd1);
    wire [7:0]  bit_back2 = 8'd1 << (entry_new - 3'd2);
    wire [7:0]  bit_back3 = 8'd1 << (entry_new - 3'd3);
    wire [7:0]  bit_back4 = 8'd1 << (entry_new - 3'd4);
    wire [7:0]  valid_with_new = valid | bit_new;

    // Before Doppler acquisition only occasion k - 1 may join the sum, and
    // only when it is close enough in time (near).
    reg         near;
    wire [7:0]  window_mask = doppler_acquired ? bit_back1 | bit_back2 | bit_back3
                            : near ? bit_back1 : 8'd0;
    wire [7:0]  outgoing = doppler_acquired ? bit_back4 : 8'd0;
    wire [7:0]  usable = valid & window_mask;
    wire        slide = !moved && members != 8'd0 && d_window_start == last_window_start
                     && (members & ~(window_mask | outgoing)) == 8'd0
                     && (members & window_mask) == (valid_with_new & window_mask);

    // CHECK registers what DECIDE needs, so the pass table is written from
    // flip-flops and not from the count and window logic.
    reg         slide_registered;
    reg         slide_outgoing;
    reg  [3:1]  rebuild_usable;

    // passes, back 0 is the new occasion
    reg  [2:0]  pass_total;
    reg  [2:0]  pass_index;
    reg  [2:0]  pass_back [0:3];
    reg  [1:0]  pass_op [0:3];

    // pass flags per slot and offsets per entry, decoded during SPREAD
    reg  [2:0]  pass_entry [0:3];
    reg  [3:0]  pass_new;
    reg  [7:0]  back_shift [0:4];
    reg  [7:0]  shift_base;

    // the current pass, loaded in PASS_SETUP
    reg  [1:0]  current_op;
    reg         current_new;
    reg         current_last;
    reg  [2:0]  current_entry;
    reg  [7:0]  current_shift;

    // samples between two compact occasion times, three register stages
    reg  [19:0]        delta_later, delta_earlier;
    reg  signed [11:0] delta_frames;
    reg  signed [6:0]  delta_slots;
    reg  signed [2:0]  delta_symbols;
    reg  signed [33:0] delta_frame_part, delta;
    reg  signed [21:0] delta_slot_part;
    wire signed [33:0] frames_wide  = {{22{delta_frames[11]}}, delta_frames};
    wire signed [21:0] slots_wide   = {{15{delta_slots[6]}}, delta_slots};
    wire signed [21:0] symbols_wide = {{19{delta_symbols[2]}}, delta_symbols};

    always @(posedge clk) begin
        delta_frames     <= delta_later[19:8] - delta_earlier[19:8];
        delta_slots      <= {1'b0, delta_later[7:2]} - {1'b0, delta_earlier[7:2]};
        delta_symbols    <= {1'b0, delta_later[1:0]} - {1'b0, delta_earlier[1:0]};
        delta_frame_part <= (frames_wide <<< 20) - (frames_wide <<< 17) + (frames_wide <<< 12);
        delta_slot_part  <= (slots_wide <<< 14) - (slots_wide <<< 10)
                          + (symbols_wide <<< 10) + (symbols_wide <<< 6) + (symbols_wide <<< 3);
        delta            <= delta_frame_part + {{12{delta_slot_part[21]}}, delta_slot_part};
    end

    // Pass words. The table and applied_delay are written in DECIDE and hold
    // still through the 15 cycles of SPREAD, so both stages here settle before
    // the first pass. The offset applied_delay - 256 * (start + 8) differs from
    // applied_delay in its top byte only, which we keep per entry.
    integer slot;
    always @(posedge clk) begin
        if (state == SPREAD) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                pass_entry[slot] <= entry_new - pass_back[slot];
                pass_new[slot]   <= pass_back[slot] == 3'd0;
            end
            shift_base    <= applied_delay[15:8] - 8'd8;
            back_shift[0] <= shift_base - d_window_start;
            for (slot = 1; slot <= 4; slot = slot + 1)
                back_shift[slot] <= shift_base - entry_start[slot];
        end
    end

    wire [2:0]  setup_back = pass_back[pass_index[1:0]];
    wire [19:0] setup_time = setup_back == 3'd0 ? d_time : entry_time[setup_back];

    // derotation phase, (doppler * delta mod 2**48) * 572662 rounded at bit 32
    reg                phase_start;
    reg                phase_second;
    reg  signed [47:0] phase_a;
    reg         [19:0] phase_b;
    wire               phase_done;
    /* verilator lint_off UNUSEDSIGNAL */
    // Both products are needed modulo 2**48 only, and the phase is bits 47 to 32.
    wire signed [49:0] phase_product;
    wire signed [49:0] phase_rounded = phase_product + 50'sd2147483648;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         [15:0] pass_phase;

    track_multiplier #(.A_WIDTH(48), .B_WIDTH(20), .PRODUCT_WIDTH(50)) phase_multiplier (
        .clk(clk), .rst(rst), .start(phase_start), .a(phase_a), .b(phase_b), .b_signed(!phase_second),
        .done(phase_done), .product(phase_product)
    );

    // window-buffer reader with one cycle of latency and a two-word skid buffer
    reg         stream_active;
    reg         write_streaming;
    reg  [8:0]  stream_count;
    reg         stream_inflight;
    reg         stream_half;
    reg  [1:0]  skid_count;
    reg  [31:0] skid_head, skid_tail;
    wire        stream_sink_ready;
    wire        skid_pop = skid_count != 2'd0 && stream_sink_ready;
    wire [1:0]  skid_pending = skid_count + {1'b0, stream_inflight} - {1'b0, skid_pop};
    wire        stream_issue = stream_active && !stream_count[8] && skid_pending < 2'd2;
    wire        stream_finished = stream_count[8] && skid_count == 2'd0 && !stream_inflight;
    wire [31:0] stream_word = stream_half ? wb_rd_data_right : wb_rd_data_left;

    assign wb_rd_en   = stream_issue;
    assign wb_rd_addr = {d_buffer, stream_count[6:0]};

    // history read forwarding
    reg  [8:0]  forward_count;
    reg         forward_header_seen;
    reg         forward_dropping;
    reg         data_new;
    wire        forward_mode = state == PASS_DATA && !data_new;
    reg  [3:0]  occasion_gen;
    wire        generation_changed = gen != occasion_gen;
    reg         late;

    // pass destinations
    reg         cmd_pending;
    reg  [44:0] pass_command;
    wire        aligner = d_ue[0];
    wire        new_feed = state == PASS_DATA && data_new;
    wire        history_feed = forward_mode && forward_header_seen && !forward_dropping && !generation_changed;
    wire        zero_feed = forward_mode && generation_changed;
    wire        forward_done = forward_count == 9'd256;
    wire        in_valid = new_feed ? skid_count != 2'd0
                         : history_feed ? hist_rdata_valid
                         : zero_feed && !forward_done;
    wire [31:0] in_data = new_feed ? skid_head : history_feed ? hist_rdata : 32'd0;
    wire        in_ready = aligner ? al1_in_ready : al0_in_ready;

    assign al0_cmd_valid = cmd_pending && !aligner;
    assign al1_cmd_valid = cmd_pending && aligner;
    assign al0_cmd       = pass_command;
    assign al1_cmd       = pass_command;
    assign al0_in_valid  = in_valid && !aligner;
    assign al1_in_valid  = in_valid && aligner;
    assign al0_in_data   = in_data;
    assign al1_in_data   = in_data;
    wire   cmd_ready     = aligner ? al1_cmd_ready : al0_cmd_ready;
    wire   sum_done      = aligner ? al1_sum_done : al0_sum_done;
    reg    sum_seen;

    assign hist_wdata_valid = write_streaming && skid_count != 2'd0;
    assign hist_wdata       = skid_head;
    // While a link is in reset its ready is low, and we let every word go
    // ourselves, so that the window buffer keeps draining however long the
    // reset lasts. The store and the MAC count these words to stay in step.
    assign stream_sink_ready = write_streaming ? hist_wdata_ready || hist_link_reset : new_feed && in_ready;
    wire   report_taken      = report_ready || report_link_reset;

    assign hist_rdata_ready = forward_mode && !generation_changed && !forward_done
                           && (!forward_header_seen || forward_dropping || in_ready);

    // history commands
    reg         hist_cmd_pending;
    reg  [23:0] hist_cmd_word;
    assign hist_cmd_valid = hist_cmd_pending;
    assign hist_cmd       = hist_cmd_word;

    // rounded estimates, bits 23 to 8 only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] delay_rounded_wide = delay + 24'd128;
    wire [24:0] doppler_rounded_wide = {doppler[23], doppler} + 25'd128;
    wire [23:0] est_delay_rounded_wide = est_delay_out + 24'd128;
    wire [24:0] est_doppler_rounded_wide = {est_doppler_out[23], est_doppler_out} + 25'd128;
    /* verilator lint_on UNUSEDSIGNAL */

    // report fields, latched when an occasion hands over to the estimator
    reg  [2:0]   report_index;
    reg  [6:0]   report_ue;
    reg  [15:0]  report_sf_count;
    reg  [5:0]   report_slot;
    reg  [1:0]   report_symbol;
    reg  [7:0]   report_flags;
    reg  [7:0]   report_occasions;
    reg  [7:0]   report_lost;
    reg  [15:0]  report_delay;
    reg  [15:0]  report_doppler;
    reg          report_estimated;
    reg  [15:0]  report_sequence;
    wire [15:0]  report_peak  = report_estimated ? est_peak_power : 16'd0;
    wire [127:0] report_phase = report_estimated ? est_phase : 128'd0;

    // completion of the occasion in the estimator
    reg          pending;
    reg  [6:0]   pending_ue;
    reg  [31:0]  pending_s0;
    reg  [7:0]   pending_age;
    reg  [1:0]   completion_step;
    reg          completion_report;
    reg          pending_moved;
    reg          pending_check;

    // The first tracked error clears the check bit, and an acquisition sets
    // it. Doppler acquired going from one to zero is the estimator's withdrawal.
    wire         doppler_check_next = est_doppler_acquired ? pending_check : est_doppler_acquired_out;
    wire         doppler_withdrawn = est_doppler_acquired && !est_doppler_acquired_out;

    localparam [1:0] COMPLETE_WAIT = 2'd0, COMPLETE_WRITE = 2'd1, COMPLETE_REPORT = 2'd2;

    assign report_valid = state == REPORT || completion_report;
    assign report_last  = report_index == 3'd7;

    always @(*) begin
        case (report_index)
            3'd0:    report_word = {1'b0, report_ue, report_flags, report_occasions, report_lost};
            3'd1:    report_word = {report_sf_count, 2'b00, report_slot, 8'd10 + {6'd0, report_symbol}};
            3'd2:    report_word = report_estimated ? {est_delay_rounded_wide[23:8], est_doppler_rounded_wide[23:8]}
                                                    : {report_delay, report_doppler};
            3'd3:    report_word = {report_peak, report_sequence};
            3'd4:    report_word = report_phase[127:96];
            3'd5:    report_word = report_phase[95:64];
            3'd6:    report_word = report_phase[63:32];
            default: report_word = report_phase[31:0];
        endcase
    end

    // bookkeeping
    reg  [6:0]  clear_ue;
    reg  [2:0]  clear_word;
    reg         clear_then_start;
    reg         generation_seen;
    reg  [3:0]  timeline_gen;
    reg  [3:0]  gen_last;
    reg  [3:0]  read_step;
    reg  [3:0]  read_tag [0:2];
    reg  [2:0]  read_tag_valid;
    reg  [2:0]  write_step;
    reg  [1:0]  write_step_completion;
    reg         occasion_rebuilt;
    reg  [1:0]  spread_step;
    reg  [2:0]  delta_wait;
    reg  [33:0] spread;
    reg  [1:0]  others;
    reg  [7:0]  dropped_total;
    reg  [7:0]  header_errors;
    reg  [7:0]  restarts;
    reg  [7:0]  retired_bank0;
    reg  [7:0]  retired_bank1;

    assign desc_ready   = !rst && state == IDLE && gen == gen_last;
    assign apply_ok     = state == IDLE && !pending;
    assign track_status = {restarts, header_errors, dropped_total, 6'd0, state == CLEAR, state != IDLE};

    // occasion age from the epoch
    wire [7:0]  age = count - epoch_count;


    function [3:0] popcount(input [7:0] bits);
        integer i;
        begin
            popcount = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                popcount = popcount + {3'd0, bits[i]};
        end
    endfunction

    function [7:0] lost_of(input [7:0] mask, input [63:0] losts);
        integer i;
        begin
            lost_of = 8'd0;
            for (i = 0; i < 8; i = i + 1)
                if (mask[i])
                    lost_of = lost_of | losts[8*i +: 8];
        end
    endfunction

    wire [63:0] lost_flat = {entry_lost[7], entry_lost[6], entry_lost[5], entry_lost[4],
                             entry_lost[3], entry_lost[2], entry_lost[1], entry_lost[0]};
    wire [3:0]  member_count = popcount(members);
    wire [7:0]  member_lost = lost_of(members, lost_flat);

    integer i;

    always @(posedge clk) begin
        if (rst) begin
            state               <= CLEAR;
            data_new            <= 1'b0;
            clear_ue            <= 7'd0;
            clear_word          <= 3'd0;
            clear_then_start    <= 1'b0;
            delta_wait          <= 3'd0;
            generation_seen     <= 1'b0;
            timeline_gen        <= 4'd0;
            gen_last            <= gen;
            occasion_gen        <= gen;
            ram_write           <= 1'b0;
            ram_read            <= 1'b0;
            wb_retire           <= 1'b0;
            est_start           <= 1'b0;
            est_aligner         <= 1'b0;
            est_capture_half    <= 1'b0;
            est_read_half       <= 1'b0;
            pending             <= 1'b0;
            completion_report   <= 1'b0;
            completion_step     <= COMPLETE_WAIT;
            cmd_pending         <= 1'b0;
            hist_cmd_pending    <= 1'b0;
            stream_active       <= 1'b0;
            write_streaming     <= 1'b0;
            stream_count        <= 9'd0;
            stream_inflight     <= 1'b0;
            skid_count          <= 2'd0;
            phase_start         <= 1'b0;
            phase_second        <= 1'b0;
            read_tag_valid      <= 3'd0;
            report_sequence            <= 16'd0;
            dropped_total       <= 8'd0;
            header_errors       <= 8'd0;
            restarts            <= 8'd0;
            retired_bank0       <= 8'd0;
            retired_bank1       <= 8'd0;
            retired_count_bank0 <= 8'd0;
            retired_count_bank1 <= 8'd0;
            report_index        <= 3'd0;
            late                <= 1'b0;
            history_late        <= 1'b0;
            near                <= 1'b0;
        end else begin
            ram_write         <= 1'b0;
            ram_read          <= 1'b0;
            wb_retire         <= 1'b0;
            est_start         <= 1'b0;
            phase_start       <= 1'b0;

            // host interrupt, once per record flagged history late
            history_late <= report_valid && report_ready && report_last && report_flags[5];

            // window stream
            stream_inflight <= stream_issue;
            stream_half     <= stream_count[7];
            if (stream_issue)
                stream_count <= stream_count + 1'b1;
            case ({stream_inflight, skid_pop})
                2'b10: begin
                    if (skid_count == 2'd0) skid_head <= stream_word;
                    else                    skid_tail <= stream_word;
                    skid_count <= skid_count + 1'b1;
                end
                2'b01: begin
                    skid_head  <= skid_tail;
                    skid_count <= skid_count - 1'b1;
                end
                2'b11: begin
                    if (skid_count == 2'd1) begin
                        skid_head <= stream_word;
                    end else begin
                        skid_head <= skid_tail;
                        skid_tail <= stream_word;
                    end
                end
                default: ;
            endcase

            if (sum_done)
                sum_seen <= 1'b1;

            // command handshakes
            if (cmd_pending && cmd_ready)
                cmd_pending <= 1'b0;
            // A READ of the old generation is dropped, but a WRITE must go out
            // even then, because the store matches WRITEs to finished bursts in
            // order and accepts and drops the one of a cut burst.
            if (hist_cmd_pending && (hist_cmd_ready || (generation_changed && hist_cmd_word[23])
                                     || (hist_link_reset && !hist_cmd_word[23])))
                hist_cmd_pending <= 1'b0;

            // history read bursts: header, then 256 words or a dropped burst
            // A data word where a header is due is skipped and counted, so a
            // word left over from a cut burst cannot stand in for the header.
            if (hist_rdata_valid && hist_rdata_ready) begin
                if (!forward_header_seen) begin
                    if (!hist_rdata_header) begin
                        header_errors <= header_errors + 1'b1;
                    end else begin
                        if (hist_rdata[18:15] != gen)
                            forward_dropping <= 1'b1;
                        else if (hist_rdata[14:0] != {aligner, {1'b0, pass_index}, d_ue, current_entry})
                            header_errors <= header_errors + 1'b1;
                        forward_header_seen <= 1'b1;
                        forward_count       <= 9'd0;
                    end
                end else begin
                    forward_count <= forward_count + 1'b1;
                    if (forward_count == 9'd255) begin
                        forward_header_seen <= 1'b0;
                        forward_dropping    <= 1'b0;
                        if (forward_dropping)
                            forward_count <= 9'd0;
                    end
                end
            end
            if (zero_feed && !forward_done && in_ready)
                forward_count <= forward_count + 1'b1;

            // The raw window goes to the history ring while the stored
            // occasions are aligned, and its write command follows its data.
            // A started burst always runs to its end with the generation it
            // started in. The store keeps its word position through a link
            // reset, so a cut burst would shift every later one.
            if (write_streaming && stream_finished) begin
                stream_active    <= 1'b0;
                write_streaming  <= 1'b0;
                hist_cmd_word    <= {1'b0, occasion_gen, aligner, d_ue, entry_new, 4'd0, 4'd0};
                hist_cmd_pending <= 1'b1;
            end

            // completion: estimate into the UE state, then the report
            if (pending) begin
                case (completion_step)
                    COMPLETE_WAIT: if (est_done) begin
                        pending_moved   <= est_moved || pending_age >= track_max_age;
                        report_flags    <= report_flags | (doppler_withdrawn ? 8'h41 : 8'h00)
                                         | (est_moved || pending_age >= track_max_age ? 8'h10 : 8'h00);
                        write_step_completion <= 2'd0;
                        completion_step <= COMPLETE_WRITE;
                    end
                    COMPLETE_WRITE: if (state != BOOKKEEP) begin
                        ram_write <= 1'b1;
                        write_step_completion <= write_step_completion + 1'b1;
                        case (write_step_completion)
                            2'd0: begin
                                ram_write_addr <= {pending_ue, STATE_WORD};
                                ram_write_data <= {pending_s0, pending_moved, est_delay_acquired_out,
                                                   est_doppler_acquired_out, doppler_check_next};
                            end
                            2'd1: begin
                                ram_write_addr <= {pending_ue, STATE_WORD + 4'd1};
                                ram_write_data <= {12'd0, est_delay_out};
                            end
                            default: begin
                                ram_write_addr    <= {pending_ue, STATE_WORD + 4'd2};
                                ram_write_data    <= {12'd0, est_doppler_out};
                                report_index      <= 3'd0;
                                completion_report <= 1'b1;
                                completion_step   <= COMPLETE_REPORT;
                            end
                        endcase
                    end
                    default: if (report_taken) begin
                        report_index <= report_index + 1'b1;
                        if (report_index == 3'd7) begin
                            report_sequence   <= report_sequence + 1'b1;
                            completion_report <= 1'b0;
                            pending           <= 1'b0;
                        end
                    end
                endcase
            end

            case (state)
                // every UE back to warm-up
                CLEAR: if (!pending) begin
                    ram_write      <= 1'b1;
                    ram_write_addr <= {clear_ue, STATE_WORD + {1'b0, clear_word}};
                    ram_write_data <= 36'd0;
                    clear_word     <= clear_word == 3'd4 ? 3'd0 : clear_word + 1'b1;
                    if (clear_word == 3'd4) begin
                        clear_ue <= clear_ue + 1'b1;
                        if (clear_ue == LAST_UE) begin
                            clear_ue        <= 7'd0;
                            gen_last        <= gen;
                            state           <= clear_then_start ? START : IDLE;
                            clear_then_start <= 1'b0;
                        end
                    end
                end

                IDLE: begin
                    if (gen != gen_last) begin
                        restarts <= restarts + 1'b1;
                        state    <= CLEAR;
                    end else if (desc_valid && hist_link_reset) begin
                        // history link in reset, the occasion is retired unread
                        d_bank        <= desc[45];
                        d_dropped     <= desc[23];
                        dropped_total <= dropped_total + 1'b1;
                        state         <= RETIRE;
                    end else if (desc_valid) begin
                        d_ue           <= desc[63:57];
                        d_slot         <= desc[56:51];
                        d_symbol       <= desc[50:49];
                        d_bank         <= desc[45];
                        d_window_start <= desc[44:37];
                        d_buffer       <= desc[36:32];
                        d_lost         <= desc[31:24];
                        d_dropped      <= desc[23];
                        d_sf_count     <= desc[18:3];
                        occasion_gen   <= gen;
                        late           <= 1'b0;
                        timeline_gen    <= desc[22:19];
                        generation_seen <= 1'b1;
                        if (generation_seen && desc[22:19] != timeline_gen) begin
                            // timeline restart, clear before this occasion
                            restarts         <= restarts + 1'b1;
                            clear_then_start <= 1'b1;
                            state            <= CLEAR;
                        end else begin
                            state <= START;
                        end
                    end
                end

                // a UE still in the estimator is read only after its results are in
                START: if (!(pending && d_ue == pending_ue)) begin
                    if ({1'b0, d_ue} >= UE_LIMIT) begin
                        state <= RETIRE;
                    end else begin
                        read_step      <= 4'd0;
                        read_tag_valid <= 3'd0;
                        state          <= READ;
                    end
                end

                // state words first, then the eight entries
                READ: begin
                    if (read_step != 4'd13) begin
                        ram_read      <= 1'b1;
                        ram_read_addr <= {d_ue, read_step < 4'd5 ? STATE_WORD + read_step : read_step - 4'd5};
                        read_step     <= read_step + 1'b1;
                    end
                    read_tag[0]    <= read_step < 4'd5 ? STATE_WORD + read_step : read_step - 4'd5;
                    read_tag[1]    <= read_tag[0];
                    read_tag[2]    <= read_tag[1];
                    read_tag_valid <= {read_tag_valid[1:0], read_step != 4'd13};
                    if (read_tag_valid[2]) begin
                        case (read_tag[2])
                            4'd8: begin
                                count            <= ram_word[35:28];
                                valid            <= ram_word[27:20];
                                members          <= ram_word[19:12];
                                epoch_count      <= ram_word[11:4];
                                moved            <= ram_word[3];
                                delay_acquired   <= ram_word[2];
                                doppler_acquired <= ram_word[1];
                                doppler_check    <= ram_word[0];
                            end
                            4'd9:  delay           <= ram_word[23:0];
                            4'd10: doppler         <= ram_word[23:0];
                            4'd11: begin
                                applied_delay   <= ram_word[31:16];
                                applied_doppler <= ram_word[15:0];
                            end
                            4'd12: begin
                                last_window_start <= ram_word[35:28];
                                epoch             <= ram_word[19:0];
                            end
                            default: begin
                                entry_lost[read_tag[2][2:0]] <= ram_word[7:0];
                                for (i = 1; i <= 4; i = i + 1) begin
                                    if (read_tag[2][2:0] == count[2:0] - i[2:0]) begin
                                        entry_start[i] <= ram_word[35:28];
                                        entry_time[i]  <= ram_word[27:8];
                                    end
                                end
                            end
                        endcase
                    end
                    if (read_step == 4'd13 && read_tag_valid == 3'd0) begin
                        delta_wait <= 3'd0;
                        state      <= GAP;
                    end
                end

                // time from occasion k - 1 to the new one
                GAP: begin
                    delta_later   <= d_time;
                    delta_earlier <= entry_time[1];
                    delta_wait    <= delta_wait + 1'b1;
                    if (delta_wait == 3'd4) begin
                        delta_wait <= 3'd0;
                        near       <= (valid & bit_back1) != 8'd0 && delta > 34'sd0 && delta <= ACQUISITION_GAP;
                        state      <= CHECK;
                    end
                end

                CHECK: begin
                    slide_registered <= slide;
                    slide_outgoing   <= (members & outgoing) != 8'd0;
                    rebuild_usable   <= {usable[entry_new - 3'd3], usable[entry_new - 3'd2], usable[entry_new - 3'd1]};
                    state            <= DECIDE;
                end

                DECIDE: begin
                    write_step <= 3'd0;
                    if (d_dropped) begin
                        valid         <= valid & ~bit_new;
                        dropped_total <= dropped_total + 1'b1;
                        state         <= DROP;
                    end else begin
                        valid                 <= valid_with_new;
                        last_window_start     <= d_window_start;
                        entry_lost[entry_new] <= d_lost;
                        pass_index            <= 3'd0;
                        if (slide_registered) begin
                            occasion_rebuilt <= 1'b0;
                            if (slide_outgoing) begin
                                pass_back[0] <= 3'd4;
                                pass_op[0]   <= 2'd2;
                                pass_back[1] <= 3'd0;
                                pass_op[1]   <= 2'd1;
                                pass_total   <= 3'd2;
                            end else begin
                                pass_back[0] <= 3'd0;
                                pass_op[0]   <= 2'd1;
                                pass_total   <= 3'd1;
                            end
                            members <= (members & ~outgoing) | bit_new;
                        end else begin
                            occasion_rebuilt <= 1'b1;
                            if (!delay_acquired) begin
                                delay         <= {d_window_start + 8'd8, 16'd0};
                                applied_delay <= {d_window_start + 8'd8, 8'd0};
                            end else begin
                                applied_delay <= delay_rounded_wide[23:8];
                            end
                            applied_doppler <= doppler_rounded_wide[23:8];
                            epoch           <= d_time;
                            epoch_count     <= count;
                            members         <= usable | bit_new;
                            // oldest first, the first pass loads
                            pass_total <= 3'd1 + {2'd0, rebuild_usable[3]} + {2'd0, rebuild_usable[2]}
                                        + {2'd0, rebuild_usable[1]};
                            begin : order
                                reg [2:0] slot_index;
                                slot_index = 3'd0;
                                for (i = 3; i >= 1; i = i - 1) begin
                                    if (rebuild_usable[i]) begin
                                        pass_back[slot_index[1:0]] <= i[2:0];
                                        pass_op[slot_index[1:0]]   <= slot_index == 3'd0 ? 2'd0 : 2'd1;
                                        slot_index = slot_index + 1'b1;
                                    end
                                end
                                pass_back[slot_index[1:0]] <= 3'd0;
                                pass_op[slot_index[1:0]]   <= slot_index == 3'd0 ? 2'd0 : 2'd1;
                            end
                        end
                        spread_step <= 2'd1;
                        delta_wait  <= 3'd0;
                        spread      <= 34'd0;
                        others      <= 2'd0;
                        state       <= SPREAD;
                    end
                end

                // time from each other occasion in the sum to the new one
                SPREAD: begin
                    delta_later   <= d_time;
                    delta_earlier <= entry_time[spread_step];
                    delta_wait    <= delta_wait + 1'b1;
                    if (delta_wait == 3'd4) begin
                        delta_wait <= 3'd0;
                        if ((members & (8'd1 << (entry_new - {1'b0, spread_step}))) != 8'd0) begin
                            spread <= spread + delta;
                            others <= others + 1'b1;
                        end
                        spread_step <= spread_step + 1'b1;
                        if (spread_step == 2'd3) begin
                            pass_index <= 3'd0;
                            state      <= HIST_READ;
                        end
                    end
                end

                // read requests in pass order
                HIST_READ: begin
                    if (!hist_cmd_pending) begin
                        if (pass_index == pass_total - 3'd1) begin
                            stream_active   <= !generation_changed;
                            write_streaming <= !generation_changed;
                            stream_count    <= 9'd0;
                            pass_index      <= 3'd0;
                            state           <= PASS_SETUP;
                        end else begin
                            hist_cmd_word    <= {1'b1, gen, aligner, d_ue, pass_entry[pass_index[1:0]],
                                                 {1'b0, pass_index}, 4'd0};
                            hist_cmd_pending <= !generation_changed;
                            pass_index       <= pass_index + 1'b1;
                        end
                    end
                end

                PASS_SETUP: begin
                    current_op    <= pass_op[pass_index[1:0]];
                    current_new   <= pass_new[pass_index[1:0]];
                    current_last  <= pass_index == pass_total - 3'd1;
                    current_entry <= pass_entry[pass_index[1:0]];
                    current_shift <= back_shift[setup_back];
                    delta_later   <= setup_time;
                    delta_earlier <= epoch;
                    delta_wait    <= delta_wait + 1'b1;
                    if (delta_wait == 3'd4) begin
                        delta_wait   <= 3'd0;
                        phase_a      <= {{14{delta[33]}}, delta};
                        phase_b      <= {{4{applied_doppler[15]}}, applied_doppler};
                        phase_second <= 1'b0;
                        phase_start  <= 1'b1;
                        state        <= PASS_PHASE;
                    end
                end

                PASS_PHASE: begin
                    if (phase_done && !phase_second) begin
                        phase_a      <= phase_product[47:0];
                        phase_b      <= 20'd572662;
                        phase_second <= 1'b1;
                        phase_start  <= 1'b1;
                    end else if (phase_done) begin
                        pass_phase <= phase_rounded[47:32];
                        state      <= PASS_CMD;
                    end
                end

                PASS_CMD: if (!current_new || (!write_streaming && !hist_cmd_pending)) begin
                    pass_command <= {d_ue[6:1], current_op, current_new, current_last,
                                     {{2{current_shift[7]}}, current_shift}, applied_delay[7:0],
                                     pass_phase, !current_new};
                    cmd_pending  <= 1'b1;
                    est_aligner  <= aligner;
                    sum_seen     <= 1'b0;
                    forward_count       <= 9'd0;
                    forward_header_seen <= 1'b0;
                    forward_dropping    <= 1'b0;
                    if (current_new) begin
                        stream_active <= 1'b1;
                        stream_count  <= 9'd0;
                    end
                    data_new <= current_new;
                    state    <= PASS_DATA;
                end

                PASS_DATA: begin
                    if (!cmd_pending && (data_new ? stream_finished : forward_done)) begin
                        // A history pass cut short by a new generation can end
                        // before the raw window burst, which owns the stream then.
                        if (data_new)
                            stream_active <= 1'b0;
                        if (current_last) begin
                            state <= WAIT_SUM;
                        end else begin
                            pass_index <= pass_index + 1'b1;
                            state      <= PASS_SETUP;
                        end
                    end
                    if (generation_changed)
                        late <= 1'b1;
                end

                // the aligner may finish its sums before we get here
                WAIT_SUM: begin
                    if ((sum_done || sum_seen) && !pending) begin
                        est_applied_delay    <= applied_delay;
                        est_applied_doppler  <= applied_doppler;
                        est_delay            <= delay;
                        est_doppler          <= doppler;
                        est_delay_acquired   <= delay_acquired;
                        est_doppler_acquired <= doppler_acquired;
                        est_doppler_check    <= doppler_check;
                        pending_check        <= doppler_check
                                             && !(others != 2'd0 && !spread[33] && spread != 34'd0);
                        est_others           <= others;
                        est_spread           <= spread;
                        est_read_half        <= est_capture_half;
                        est_capture_half     <= !est_capture_half;
                        est_start            <= 1'b1;
                        pending              <= 1'b1;
                        pending_ue           <= d_ue;
                        pending_s0           <= {count + 8'd1, valid, members, epoch_count};
                        pending_age          <= age;
                        completion_step      <= COMPLETE_WAIT;
                        report_ue            <= d_ue;
                        report_sf_count      <= d_sf_count;
                        report_slot          <= d_slot;
                        report_symbol        <= d_symbol;
                        report_occasions     <= {4'd0, member_count};
                        report_lost          <= member_lost;
                        report_flags         <= (occasion_rebuilt ? 8'h02 : 8'h00)
                                              | (member_count < 4'd4 ? 8'h01 : 8'h00)
                                              | (member_lost != 8'd0 ? 8'h04 : 8'h00)
                                              | (late ? 8'h20 : 8'h00);
                        report_estimated     <= 1'b1;
                        write_step           <= 3'd0;
                        state                <= BOOKKEEP;
                    end
                end

                // alignment state and the new entry, the estimate follows on completion
                BOOKKEEP: begin
                    ram_write  <= 1'b1;
                    write_step <= write_step + 1'b1;
                    case (write_step)
                        3'd0: begin
                            ram_write_addr <= {d_ue, STATE_WORD + 4'd3};
                            ram_write_data <= {4'd0, applied_delay, applied_doppler};
                        end
                        3'd1: begin
                            ram_write_addr <= {d_ue, STATE_WORD + 4'd4};
                            ram_write_data <= {last_window_start, 8'd0, epoch};
                        end
                        default: begin
                            ram_write_addr <= {d_ue, 1'b0, entry_new};
                            ram_write_data <= {d_window_start, d_time, d_lost};
                            state          <= RETIRE;
                        end
                    endcase
                end

                // a dropped occasion reports the last estimate once the one before is out
                DROP: if (!pending) begin
                    ram_write        <= 1'b1;
                    ram_write_addr   <= {d_ue, STATE_WORD};
                    ram_write_data   <= {count + 8'd1, valid, members, epoch_count,
                                         moved, delay_acquired, doppler_acquired, doppler_check};
                    report_ue        <= d_ue;
                    report_sf_count  <= d_sf_count;
                    report_slot      <= d_slot;
                    report_symbol    <= d_symbol;
                    report_occasions <= {4'd0, member_count};
                    report_lost      <= member_lost;
                    report_flags     <= 8'h08
                                      | (member_count < 4'd4 || !doppler_acquired ? 8'h01 : 8'h00)
                                      | (member_lost != 8'd0 ? 8'h04 : 8'h00);
                    report_delay     <= delay_rounded_wide[23:8];
                    report_doppler   <= doppler_rounded_wide[23:8];
                    report_estimated <= 1'b0;
                    report_index     <= 3'd0;
                    state            <= REPORT;
                end

                REPORT: begin
                    if (report_taken) begin
                        report_index <= report_index + 1'b1;
                        if (report_index == 3'd7) begin
                            report_sequence <= report_sequence + 1'b1;
                            state           <= RETIRE;
                        end
                    end
                end

                RETIRE: begin
                    wb_retire <= !d_dropped;
                    if (d_bank) begin
                        retired_bank1       <= retired_bank1 + 1'b1;
                        retired_count_bank1 <= (retired_bank1 + 1'b1) ^ ((retired_bank1 + 1'b1) >> 1);
                    end else begin
                        retired_bank0       <= retired_bank0 + 1'b1;
                        retired_count_bank0 <= (retired_bank0 + 1'b1) ^ ((retired_bank0 + 1'b1) >> 1);
                    end
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end
`ifndef SYNTHESIS
    // The registered pass words must equal a direct decode of the table, and
    // the table must hold still from HIST_READ to the end of the last pass.
    wire [2:0]  check_back   = pass_back[pass_index[1:0]];
    wire        check_new    = check_back == 3'd0;
    wire [7:0]  check_start  = check_new ? d_window_start : entry_start[check_back];
    wire [15:0] check_offset = applied_delay - {check_start + 8'd8, 8'd0};
    wire [2:0]  check_entry  = entry_new - check_back;
    wire        check_last   = pass_index == pass_total - 3'd1;
    wire        in_passes    = state == HIST_READ || state == PASS_SETUP || state == PASS_PHASE
                            || state == PASS_CMD || state == PASS_DATA;

    always @(posedge clk) begin
        if (!rst && in_passes && pass_index < pass_total
                && (pass_entry[pass_index[1:0]] != check_entry || pass_new[pass_index[1:0]] != check_new
                    || {back_shift[check_back], applied_delay[7:0]} != check_offset)) begin
            $display("ERROR scheduler: pass word %0d differs from the table at %0t", pass_index, $time);
            $finish(1);
        end
        if (!rst && (state == PASS_CMD || state == PASS_DATA)
                && ({current_op, current_new, current_last, current_entry} !=
                    {pass_op[pass_index[1:0]], check_new, check_last, check_entry}
                    || {current_shift, applied_delay[7:0]} != check_offset)) begin
            $display("ERROR scheduler: current pass differs from the table at %0t", $time);
            $finish(1);
        end
        if (!rst && state == PASS_DATA && data_new != check_new) begin
            $display("ERROR scheduler: pass changed in PASS_DATA at %0t", $time);
            $finish(1);
        end
    end
`endif
endmodule
