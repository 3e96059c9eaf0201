// Window-buffer allocator shared by both halves.
// On each sounding symbol it reads the schedule, root and window-start tables
// for the eight (comb, shift) cells and decides accept or drop for every
// scheduled occasion against one synchronized copy of the track free pointer.
// Both comb units get the same registered plan, and a descriptor is queued to
// track once both halves report their windows written, in allocation order.
module window_alloc (
    input             dsp_clk,
    input             dsp_rst,

    // FFT output strobes and tags of both halves
    input             left_first,
    input      [35:0] left_tag,
    input             right_first,
    // only the lost bits of the right tag are used, the rest equal the left tag
    // verilator lint_off UNUSEDSIGNAL
    input      [35:0] right_tag,
    // verilator lint_on UNUSEDSIGNAL

    // ctrl_unit table read ports, one cycle latency
    output reg [11:0] sched_rd_addr,
    input      [7:0]  sched_rd_data,
    output reg [7:0]  ue_rd_addr,
    input      [7:0]  ue_rd_data,
    output reg [3:0]  root_rd_addr,
    input      [7:0]  root_rd_data,

    // plan to both comb units
    output reg        plan_valid,
    output reg [7:0]  plan_root,
    output reg [1:0]  plan_accept,
    output reg [4:0]  plan_index0,
    output reg [4:0]  plan_index1,
    output reg [7:0]  plan_start0,
    output reg [7:0]  plan_start1,
    output reg [1:0]  plan_epoch,

    input             left_written_valid,
    input      [1:0]  left_written_count,
    input      [1:0]  left_written_epoch,
    input             right_written_valid,
    input      [1:0]  right_written_count,
    input      [1:0]  right_written_epoch,

    // status, dsp
    output reg [7:0]  issued_count_bank0,
    output reg [7:0]  issued_count_bank1,
    output reg [15:0] dropped_count,
    output reg [15:0] unreported_count,

    input             track_clk,
    input             track_rst,
    output            desc_valid,
    input             desc_ready,
    output     [63:0] desc,
    input             wb_retire,
    output            wb_clearing
);
    // crossing clear
    // A reset of either side clears both ends of the descriptor FIFO and the
    // free pointer. The track end enters its clear before the dsp end drops
    // its write pointer and leaves it only after the dsp end has finished, so
    // it never reads across a pointer that moves under it.
    wire       track_rst_at_dsp;
    wire       dsp_clear_at_track;
    reg  [3:0] dsp_clear_count;
    reg  [3:0] track_clear_count;
    wire       dsp_clear   = dsp_clear_count != 4'd0;
    wire       track_clear = track_clear_count != 4'd0;

    cdc_sync #(.WIDTH(1), .INIT(1'b1)) track_reset_sync (
        .clk(dsp_clk), .rst(dsp_rst), .d(track_rst), .q(track_rst_at_dsp));
    // the crossing takes the clear from a register, never from the count compare
    reg dsp_clear_level;
    always @(posedge dsp_clk)
        dsp_clear_level <= dsp_rst || dsp_clear;

    cdc_sync #(.WIDTH(1), .INIT(1'b1)) dsp_clear_sync (
        .clk(track_clk), .rst(track_rst), .d(dsp_clear_level), .q(dsp_clear_at_track));

    always @(posedge dsp_clk) begin
        if (dsp_rst || track_rst_at_dsp)
            dsp_clear_count <= 4'd15;
        else if (dsp_clear)
            dsp_clear_count <= dsp_clear_count - 1'b1;
    end

    always @(posedge track_clk) begin
        if (track_rst || dsp_clear_at_track)
            track_clear_count <= 4'd15;
        else if (track_clear)
            track_clear_count <= track_clear_count - 1'b1;
    end

    // symbol start, once both halves have shown their tag
    reg        seen_left, seen_right;
    reg [35:0] tag;
    reg [3:0]  right_lost;

    wire start_symbol = seen_left && seen_right;

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            seen_left  <= 1'b0;
            seen_right <= 1'b0;
            tag        <= 36'd0;
            right_lost <= 4'd0;
        end else begin
            if (left_first) begin
                seen_left <= 1'b1;
                tag       <= left_tag;
            end else if (start_symbol) begin
                seen_left <= 1'b0;
            end
            if (right_first) begin
                seen_right <= 1'b1;
                right_lost <= right_tag[34:31];
            end else if (start_symbol) begin
                seen_right <= 1'b0;
            end
        end
    end

    wire [5:0]  tag_slot     = tag[5:0];
    // sounding symbols 10 to 13 differ only in the two low bits
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]  tag_symbol   = tag[9:6];
    // verilator lint_on UNUSEDSIGNAL
    wire        tag_bank     = tag[10];
    wire [3:0]  tag_gen      = tag[14:11];
    wire [15:0] tag_sf_count = tag[30:15];
    wire [3:0]  tag_lost     = tag[34:31];
    wire        tag_sf_valid = tag[35];
    wire [1:0]  sounding     = tag_symbol[1:0] - 2'd2;

    // table lookup, one cell per cycle in cut order
    reg        look_busy;
    reg [2:0]  look_cell;
    wire [1:0] look_comb = {look_cell[1], look_cell[2]};

    // symbol fields latched for the whole lookup
    reg [5:0]  sym_slot;
    reg [1:0]  sym_sounding;
    reg        sym_bank;
    reg [3:0]  sym_gen;
    reg [15:0] sym_sf_count;
    reg [7:0]  sym_lost;
    reg        sym_valid;

    wire [10:0] cell_index = {sym_slot, sym_sounding, look_comb, look_cell[0]};

    reg        step1_busy, step2_busy, step3_busy, step4_busy;
    reg [2:0]  step1_cell, step2_cell, step3_cell, step4_cell;
    reg        step3_scheduled, step4_scheduled;
    reg [6:0]  step3_ue, step4_ue;
    reg [7:0]  step3_root, step4_root;

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            look_busy  <= 1'b0;
            look_cell  <= 3'd0;
            step1_busy <= 1'b0;
            step2_busy <= 1'b0;
            step3_busy <= 1'b0;
            step4_busy <= 1'b0;
        end else begin
            if (start_symbol) begin
                look_busy    <= 1'b1;
                look_cell    <= 3'd0;
                sym_slot     <= tag_slot;
                sym_sounding <= sounding;
                sym_bank     <= tag_bank;
                sym_gen      <= tag_gen;
                sym_sf_count <= tag_sf_count;
                sym_lost     <= {right_lost, tag_lost};
                sym_valid    <= tag_sf_valid;
            end else if (look_busy) begin
                look_cell <= look_cell + 1'b1;
                if (look_cell == 3'd7)
                    look_busy <= 1'b0;
            end

            // schedule and root addresses
            sched_rd_addr <= {sym_bank, cell_index};
            root_rd_addr  <= {sym_sounding, look_comb};
            step1_busy    <= look_busy;
            step1_cell    <= look_cell;

            step2_busy <= step1_busy;
            step2_cell <= step1_cell;

            // table words, and the window-start address
            ue_rd_addr      <= {sym_bank, sched_rd_data[6:0]};
            step3_busy      <= step2_busy;
            step3_cell      <= step2_cell;
            step3_scheduled <= sched_rd_data[7] && sym_valid;
            step3_ue        <= sched_rd_data[6:0];
            step3_root      <= root_rd_data;

            step4_busy      <= step3_busy;
            step4_cell      <= step3_cell;
            step4_scheduled <= step3_scheduled;
            step4_ue        <= step3_ue;
            step4_root      <= step3_root;
        end
    end


    reg         out_valid;
    reg  [60:0] out_fields;

    // free pointer from track, Gray coded
    // A retire with no delivered entry outstanding, such as one for an entry
    // taken before a clear, is ignored so that it cannot free a later entry.
    reg  [5:0] free_count;
    reg  [5:0] free_gray;
    wire [5:0] free_gray_at_dsp;
    reg  [5:0] free_pointer;
    reg  [5:0] delivered;

    always @(posedge track_clk) begin
        if (track_rst || track_clear)
            delivered <= 6'd0;
        else if (desc_valid && desc_ready && !out_fields[20])
            delivered <= delivered + 1'b1;
    end

    always @(posedge track_clk) begin
        if (track_rst || track_clear) begin
            free_count <= 6'd0;
            free_gray  <= 6'd0;
        end else if (wb_retire && free_count != delivered) begin
            free_count <= free_count + 1'b1;
            free_gray  <= (free_count + 1'b1) ^ ((free_count + 1'b1) >> 1);
        end
    end

    cdc_sync #(.WIDTH(6)) free_sync (
        .clk(dsp_clk), .rst(dsp_rst), .d(free_gray), .q(free_gray_at_dsp));

    function [5:0] gray_to_binary(input [5:0] gray);
        integer i;
        begin
            gray_to_binary[5] = gray[5];
            for (i = 4; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // decision
    reg  [5:0]  alloc_pointer;
    reg  [5:0]  pending_count;
    wire [6:0]  fifo_count;
    // occupancy never exceeds 32, so bit 5 alone means full
    // verilator lint_off UNUSEDSIGNAL
    wire [5:0]  occupied   = alloc_pointer - free_pointer;
    // verilator lint_on UNUSEDSIGNAL
    reg         room_desc;
    wire        decide     = step4_busy && step4_scheduled;
    wire        unreported = decide && !room_desc;
    wire        dropped    = decide && room_desc && occupied[5];
    wire        accepted   = decide && room_desc && !occupied[5];
    wire        described  = dropped || accepted;
    wire [1:0]  cell_comb  = {step4_cell[1], step4_cell[2]};
    wire        cell_shift = step4_cell[0];

    wire [60:0] fields = {step4_ue, sym_slot, sym_sounding, cell_comb, cell_shift, sym_bank,
                          ue_rd_data, alloc_pointer[4:0] & {5{accepted}}, sym_lost, dropped,
                          sym_gen, sym_sf_count};

    reg  [1:0]  epoch;
    reg         dsp_clear_last;
    reg  [7:0]  issued_bank0, issued_bank1;
    reg         shift0_accept;
    reg  [4:0]  shift0_index;
    reg  [7:0]  shift0_start;

    // Room for a new descriptor is judged on a FIFO count two cycles old, so
    // the limits keep three entries of margin. The push uses a registered
    // room flag in place of the FIFO's full flag, with one entry of margin.
    reg [6:0] fifo_count_held;
    reg       fifo_room;
    always @(posedge dsp_clk) begin
        fifo_count_held <= fifo_count;
        fifo_room       <= fifo_count < 7'd63;
        room_desc       <= !dsp_rst && !dsp_clear && pending_count < 6'd30 &&
                           {1'b0, pending_count} + fifo_count_held < 7'd61;
    end

    always @(posedge dsp_clk) begin
        if (dsp_rst || dsp_clear)
            free_pointer <= 6'd0;
        else
            free_pointer <= gray_to_binary(free_gray_at_dsp);
    end

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            alloc_pointer      <= 6'd0;
            epoch              <= 2'd0;
            dsp_clear_last     <= 1'b1;
            issued_bank0       <= 8'd0;
            issued_bank1       <= 8'd0;
            issued_count_bank0 <= 8'd0;
            issued_count_bank1 <= 8'd0;
            dropped_count      <= 16'd0;
            unreported_count   <= 16'd0;
            plan_valid         <= 1'b0;
        end else begin
            dsp_clear_last <= dsp_clear;
            if (dsp_clear && !dsp_clear_last)
                epoch <= epoch + 1'b1;
            if (dsp_clear)
                alloc_pointer <= 6'd0;
            else if (accepted)
                alloc_pointer <= alloc_pointer + 1'b1;

            // track counts its retired descriptors from zero after a clear
            if (dsp_clear) begin
                issued_bank0 <= 8'd0;
                issued_bank1 <= 8'd0;
            end else if (described && !sym_bank) begin
                issued_bank0 <= issued_bank0 + 1'b1;
            end else if (described && sym_bank) begin
                issued_bank1 <= issued_bank1 + 1'b1;
            end
            issued_count_bank0 <= issued_bank0 ^ (issued_bank0 >> 1);
            issued_count_bank1 <= issued_bank1 ^ (issued_bank1 >> 1);
            if (dropped)
                dropped_count <= dropped_count + 1'b1;
            if (unreported)
                unreported_count <= unreported_count + 1'b1;

            // one plan record per comb, sent after its shift 1 cell
            if (step4_busy && !cell_shift) begin
                shift0_accept <= accepted;
                shift0_index  <= alloc_pointer[4:0];
                shift0_start  <= ue_rd_data;
            end
            plan_valid <= step4_busy && cell_shift;
            if (step4_busy && cell_shift) begin
                plan_root   <= step4_root;
                plan_accept <= {accepted, shift0_accept};
                plan_index0 <= shift0_index;
                plan_index1 <= alloc_pointer[4:0];
                plan_start0 <= shift0_start;
                plan_start1 <= ue_rd_data;
                plan_epoch  <= epoch;
            end
        end
    end

    // written reports, registered where they enter the centre
    // Each comb unit sits in its own half of the die. These registers take
    // the reports with no logic in front of them, so the credit adders below
    // see only local registers and no path crosses the die with logic at both ends.
    reg        left_report_valid, right_report_valid;
    reg  [1:0] left_report_count, right_report_count;
    reg  [1:0] left_report_epoch, right_report_epoch;

    always @(posedge dsp_clk) begin
        left_report_valid  <= left_written_valid;
        left_report_count  <= left_written_count;
        left_report_epoch  <= left_written_epoch;
        right_report_valid <= right_written_valid;
        right_report_count <= right_written_count;
        right_report_epoch <= right_written_epoch;
    end

    reg  [5:0] left_credit, right_credit;
    wire       left_report  = left_report_valid && left_report_epoch == epoch;
    wire       right_report = right_report_valid && right_report_epoch == epoch;

    // pending descriptors in allocation order
    // The head entry, its drop bit and its readiness are registered a cycle
    // ahead of the push. A push therefore blocks the next cycle, in which the
    // new head is looked up, and the queue moves at most every other cycle.
    reg  [60:0] pending [0:31];
    reg  [4:0]  pending_head, pending_tail;
    reg  [60:0] head;
    reg         head_drop;
    reg         head_ready;
    reg         pushed;
    wire [60:0] head_entry  = pending[pending_head];
    wire        push        = head_ready && !pushed && fifo_room && !dsp_clear;
    wire        use_credit  = push && !head_drop;

    always @(posedge dsp_clk) begin
        if (described)
            pending[pending_tail] <= fields;
    end

    always @(posedge dsp_clk) begin
        head      <= head_entry;
        head_drop <= head_entry[20];
        if (dsp_rst || dsp_clear) begin
            head_ready <= 1'b0;
            pushed     <= 1'b0;
        end else begin
            head_ready <= pending_count != 6'd0 &&
                          (head_entry[20] || (left_credit != 6'd0 && right_credit != 6'd0));
            pushed     <= push;
        end
    end

    always @(posedge dsp_clk) begin
        if (dsp_rst || dsp_clear) begin
            pending_head  <= 5'd0;
            pending_tail  <= 5'd0;
            pending_count <= 6'd0;
            left_credit   <= 6'd0;
            right_credit  <= 6'd0;
        end else begin
            if (described)
                pending_tail <= pending_tail + 1'b1;
            if (push)
                pending_head <= pending_head + 1'b1;
            pending_count <= pending_count + {5'd0, described} - {5'd0, push};
            left_credit   <= left_credit + (left_report ? {4'd0, left_report_count} : 6'd0)
                                         - {5'd0, use_credit};
            right_credit  <= right_credit + (right_report ? {4'd0, right_report_count} : 6'd0)
                                          - {5'd0, use_credit};
        end
    end

    // descriptor FIFO
    // The write pointer is cleared late in the dsp clear, after track has
    // seen the clear, because the two pointers are synchronized separately.
    wire        fifo_write_clear = dsp_clear && dsp_clear_count <= 4'd3;
    wire [60:0] fifo_data;
    wire        fifo_valid;
    wire        fifo_empty;
    reg         fifo_pending;
    wire        fifo_read = !fifo_empty && !fifo_pending && !track_clear && !dsp_clear_at_track &&
                            (!out_valid || desc_ready);

    async_fifo #(.WIDTH(61), .ADDR_WIDTH(6)) descriptors (
        .wr_clk  (dsp_clk),
        .wr_rst  (fifo_write_clear),
        .wr_en   (push),
        .wr_data (head),
        // the registered room flag above takes the place of the full flag
        // verilator lint_off PINCONNECTEMPTY
        .wr_full (),
        // verilator lint_on PINCONNECTEMPTY
        .wr_count(fifo_count),
        .rd_clk  (track_clk),
        .rd_rst  (track_rst || track_clear),
        .rd_en   (fifo_read),
        .rd_data (fifo_data),
        .rd_valid(fifo_valid),
        .rd_empty(fifo_empty),
        // track takes descriptors one at a time and needs no fill count
        // verilator lint_off PINCONNECTEMPTY
        .rd_count()
        // verilator lint_on PINCONNECTEMPTY
    );

    always @(posedge track_clk) begin
        if (track_rst || track_clear) begin
            fifo_pending <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            fifo_pending <= fifo_read;
            if (fifo_valid) begin
                out_valid  <= 1'b1;
                out_fields <= fifo_data;
            end else if (desc_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    assign desc_valid  = out_valid;
    assign wb_clearing = track_clear;
    assign desc       = {out_fields, 3'b000};
endmodule
