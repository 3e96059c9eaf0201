// Report MAC: queues 8-word report records from track and sends them as
// UDP/IPv4 frames of up to 32 records on the RGMII transmit port at 1 Gb/s.
// A due frame first moves its records from the queue into a frame buffer at
// one word a cycle and sums them for the UDP checksum, which the headers
// carry ahead of the records. The headers leave from one shift register, the
// records follow from the frame buffer, and the FCS closes the frame.
module report_mac #(
    parameter CYCLES_PER_US = 125,
    parameter IFG_BYTES     = 12
) (
    // track side
    input             track_clk,
    // track_rst and mem_rst also assert the other domain's link reset
    // asynchronously, through a reset_sync
    /* verilator lint_off SYNCASYNCNET */
    input             track_rst,
    /* verilator lint_on SYNCASYNCNET */

    input             report_valid,
    output            report_ready,
    input      [31:0] report_word,
    input             report_last,

    output reg [15:0] report_dropped,
    output reg        report_overflow,
    output            report_link_reset,

    // mem side
    input             mem_clk,
    /* verilator lint_off SYNCASYNCNET */
    input             mem_rst,
    /* verilator lint_on SYNCASYNCNET */
    input             mem_cfg_loaded,

    input      [47:0] mac_source,
    input      [47:0] mac_destination,
    input      [31:0] ip_source,
    input      [31:0] ip_destination,
    input      [15:0] udp_source_port,
    input      [15:0] udp_destination_port,
    input      [15:0] flush_timeout,

    output            mem_apply_ok,
    output reg [15:0] frames_sent,

    output reg [3:0]  rgmii_txd_rise,
    output reg [3:0]  rgmii_txd_fall,
    output reg        rgmii_ctl_rise,
    output reg        rgmii_ctl_fall
);
    // ------------------------------------------------------------------
    // Link reset and record FIFO
    // ------------------------------------------------------------------

    // Either domain's reset holds both ends of every FIFO in reset, so the
    // pointers are cleared together and no half-reset FIFO is ever read.
    // Each reset reaches the other domain through a reset_sync of its own,
    // with no gate in front, and the OR is taken inside each domain.
    wire mem_rst_at_track;
    wire track_rst_at_mem;

    reset_sync mem_reset_to_track (.clk(track_clk), .rst_in(mem_rst),   .rst(mem_rst_at_track));
    reset_sync track_reset_to_mem (.clk(mem_clk),   .rst_in(track_rst), .rst(track_rst_at_mem));

    wire link_rst_track = track_rst | mem_rst_at_track;
    wire link_rst_mem   = mem_rst | track_rst_at_mem;

    assign report_link_reset = link_rst_track;

    wire        fifo_wr_en;
    // only the top bits of the track-side fill are compared
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  fifo_wr_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fifo_rd_en;
    wire [31:0] fifo_rd_data;
    wire        fifo_rd_valid;
    wire [9:0]  fifo_rd_count;

    // unused FIFO flags
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) record_fifo (
        .wr_clk(track_clk), .wr_rst(link_rst_track), .wr_en(fifo_wr_en),
        .wr_data(report_word), .wr_full(), .wr_count(fifo_wr_count),
        .rd_clk(mem_clk), .rd_rst(link_rst_mem), .rd_en(fifo_rd_en),
        .rd_data(fifo_rd_data), .rd_valid(fifo_rd_valid), .rd_empty(), .rd_count(fifo_rd_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // Track side: whole records or nothing
    // ------------------------------------------------------------------

    // The word position survives a link reset, because track keeps sending
    // the record it had started. Its remaining words are skipped up to
    // report_last. During the link reset track lets its words go without a
    // handshake, and we follow them to the end of their record.
    reg [2:0] word_position;
    reg       record_keep;
    reg       skipping;

    wire accept = report_valid && report_ready;
    wire passed = report_valid && link_rst_track;

    // The fill is registered for timing and so misses at most the word
    // written in the cycle before. A record is taken when that fill is under
    // 504, which decodes from the top bits alone.
    reg record_room;
    always @(posedge track_clk)
        record_room <= !fifo_wr_count[9] && fifo_wr_count[8:3] != 6'h3f;

    assign report_ready = !link_rst_track;
    assign fifo_wr_en   = accept && !skipping &&
                          (word_position == 3'd0 ? record_room : record_keep);

    always @(posedge track_clk) begin
        if (track_rst) begin
            word_position   <= 3'd0;
            record_keep     <= 1'b0;
            skipping        <= 1'b0;
            report_dropped  <= 16'd0;
            report_overflow <= 1'b0;
        end else if (link_rst_track) begin
            skipping        <= passed ? !report_last : skipping || word_position != 3'd0;
            word_position   <= 3'd0;
            report_overflow <= 1'b0;
        end else begin
            report_overflow <= 1'b0;
            if (accept) begin
                if (skipping) begin
                    if (report_last)
                        skipping <= 1'b0;
                end else begin
                    word_position <= word_position + 3'd1;
                    if (word_position == 3'd0) begin
                        record_keep <= record_room;
                        if (!record_room) begin
                            report_overflow <= 1'b1;
                            if (report_dropped != 16'hffff)
                                report_dropped <= report_dropped + 16'd1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Mem side: flush timer
    // ------------------------------------------------------------------

    localparam [2:0] M_IDLE    = 3'd0;
    localparam [2:0] M_MOVE    = 3'd1;
    localparam [2:0] M_PREPARE = 3'd2;
    localparam [2:0] M_HEADER  = 3'd3;
    localparam [2:0] M_PAYLOAD = 3'd4;
    localparam [2:0] M_FCS     = 3'd5;
    localparam [2:0] M_GAP     = 3'd6;

    localparam HEADER_BYTES = 58;

    reg [2:0]  state;
    reg [9:0]  words_to_pop;
    reg [6:0]  prescale;
    reg [15:0] waited_us;

    // The fill is registered twice for timing. Only this side pops, so an
    // old value never shows more records than there are.
    reg  [9:0] fill;
    reg        record_waiting;
    reg  [6:0] records_ready;

    always @(posedge mem_clk) begin
        fill           <= fifo_rd_count;
        record_waiting <= fill - words_to_pop >= 10'd8;
        records_ready  <= fill[9:3];
    end

    reg        timed_out;
    reg        frame_due;
    wire       start_frame;

    always @(posedge mem_clk) begin
        timed_out <= waited_us >= flush_timeout;
        frame_due <= records_ready != 7'd0 && (records_ready >= 7'd32 || timed_out);
    end

    // Counts while a record waits that no frame has taken yet. A move takes
    // its records out of the count, so the timer restarts behind it.
    always @(posedge mem_clk) begin
        if (mem_rst || !record_waiting) begin
            prescale  <= 7'd0;
            waited_us <= 16'd0;
        end else if (prescale == CYCLES_PER_US - 1) begin
            prescale <= 7'd0;
            if (waited_us != 16'hffff)
                waited_us <= waited_us + 16'd1;
        end else begin
            prescale <= prescale + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Mem side: move into the frame buffer and UDP sum
    // ------------------------------------------------------------------

    reg        moving;
    reg        move_valid;
    reg [31:0] move_word;
    reg [7:0]  write_address;
    reg [16:0] word_sum;
    reg [24:0] payload_sum;

    assign fifo_rd_en = moving;

    always @(posedge mem_clk) begin
        move_valid <= fifo_rd_valid && !link_rst_mem;
        move_word  <= fifo_rd_data;
        if (start_frame)
            write_address <= 8'd0;
        else if (move_valid)
            write_address <= write_address + 8'd1;
    end

    // Both sums run freely and add zero outside the move. The folded
    // checksum settles eight cycles after the last pop, inside the headers.
    reg [19:0] udp_fixed;
    reg [25:0] udp_total;
    reg [16:0] udp_fold;
    reg [15:0] udp_folded;
    reg [15:0] udp_checksum;

    always @(posedge mem_clk) begin
        word_sum     <= move_valid ? {1'b0, move_word[31:16]} + {1'b0, move_word[15:0]} : 17'd0;
        payload_sum  <= start_frame ? 25'd0 : payload_sum + {8'd0, word_sum};
        udp_total    <= {1'b0, payload_sum} + {6'd0, udp_fixed};
        udp_fold     <= {1'b0, udp_total[15:0]} + {7'd0, udp_total[25:16]};
        udp_folded   <= udp_fold[15:0] + {15'd0, udp_fold[16]};
        udp_checksum <= udp_folded == 16'hffff ? 16'hffff : ~udp_folded;
    end

    reg         buffer_read;
    reg         buffer_valid;
    reg  [7:0]  read_address;
    wire [31:0] buffer_data;

    ram_simple #(.WIDTH(32), .ADDR_WIDTH(8)) frame_buffer (
        .clk(mem_clk),
        .wr_en(move_valid), .wr_addr(write_address), .wr_data(move_word),
        .rd_en(buffer_read), .rd_addr(read_address), .rd_data(buffer_data)
    );

    // ------------------------------------------------------------------
    // Mem side: frame sequencer
    // ------------------------------------------------------------------

    localparam UDP_CHECKSUM_BYTE = 48;

    reg [2:0]   prepare_step;
    reg [2:0]   finish_count;
    reg [5:0]   record_count;
    reg [31:0]  sequence_number;
    reg [10:0]  ip_length;
    reg [10:0]  udp_length;
    reg [10:0]  last_payload_byte;
    reg [47:0]  frame_mac_source;
    reg [47:0]  frame_mac_destination;
    reg [31:0]  frame_ip_source;
    reg [31:0]  frame_ip_destination;
    reg [15:0]  frame_udp_source;
    reg [15:0]  frame_udp_destination;
    reg [17:0]  sum_fixed;
    reg [17:0]  sum_addresses;
    reg [18:0]  sum_total;
    reg [15:0]  header_checksum;
    reg [18:0]  sum_udp_header;
    reg [16:0]  sum_sequence;

    reg [HEADER_BYTES*8-1:0] header_shift;
    reg [10:0]  byte_index;
    reg [1:0]   byte_in_word;
    reg [8:0]   words_to_read;
    reg [31:0]  word_shift;
    reg [31:0]  next_word;
    reg [3:0]   gap_count;

    // byte stage ahead of the pins
    reg         stage_valid;
    reg         stage_error;
    reg         stage_crc;
    reg         stage_fcs;
    reg [1:0]   stage_fcs_index;
    reg [7:0]   stage_byte;
    reg [31:0]  crc;

    wire abort = link_rst_mem && (state == M_HEADER || state == M_PAYLOAD);

    // A frame starts, and the configuration may change, only once the last
    // FCS byte has left the pins.
    wire line_idle = state == M_IDLE && !stage_valid && !rgmii_ctl_rise;

    assign start_frame  = line_idle && mem_cfg_loaded && !link_rst_mem && frame_due;
    assign mem_apply_ok = line_idle;

    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = value;
            for (i = 0; i < 8; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hedb88320 : 32'd0);
            crc_byte = c;
        end
    endfunction

    // header fields and sums, while the records move
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            prepare_step <= 3'd7;
        end else if (start_frame) begin
            prepare_step <= 3'd0;
        end else if (prepare_step != 3'd7) begin
            prepare_step <= prepare_step + 3'd1;
            case (prepare_step)
                3'd0: begin
                    udp_length        <= {record_count, 5'd0} + 11'd16;
                    ip_length         <= {record_count, 5'd0} + 11'd36;
                    last_payload_byte <= {record_count, 5'd0} - 11'd1;
                end
                3'd1: begin
                    sum_fixed      <= 18'h4500 + 18'h4000 + 18'h4011 +
                                      {7'd0, ip_length} + {2'd0, sequence_number[15:0]};
                    sum_addresses  <= {2'd0, frame_ip_source[31:16]} + {2'd0, frame_ip_source[15:0]} +
                                      {2'd0, frame_ip_destination[31:16]} + {2'd0, frame_ip_destination[15:0]};
                    // UDP length counts in the pseudo-header and the UDP header,
                    // and 0x0111 is protocol 17 plus format version 1
                    sum_udp_header <= {3'd0, frame_udp_source} + {3'd0, frame_udp_destination} +
                                      {7'd0, udp_length, 1'b0} + {11'd0, 2'd0, record_count} + 19'h0111;
                    sum_sequence   <= {1'b0, sequence_number[31:16]} + {1'b0, sequence_number[15:0]};
                end
                3'd2: begin
                    sum_total <= {1'b0, sum_fixed} + {1'b0, sum_addresses};
                    udp_fixed <= {2'd0, sum_addresses} + {1'd0, sum_udp_header} + {3'd0, sum_sequence};
                end
                3'd3:
                    sum_total <= {3'd0, sum_total[15:0]} + {16'd0, sum_total[18:16]};
                3'd4:
                    header_checksum <= ~(sum_total[15:0] + {13'd0, sum_total[18:16]});
                default: ;
            endcase
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            state                 <= M_IDLE;
            moving                <= 1'b0;
            finish_count          <= 3'd0;
            record_count          <= 6'd0;
            sequence_number       <= 32'd0;
            frames_sent           <= 16'd0;
            words_to_pop          <= 10'd0;
            words_to_read         <= 9'd0;
            read_address          <= 8'd0;
            buffer_read           <= 1'b0;
            buffer_valid          <= 1'b0;
            frame_mac_source      <= 48'd0;
            frame_mac_destination <= 48'd0;
            frame_ip_source       <= 32'd0;
            frame_ip_destination  <= 32'd0;
            frame_udp_source      <= 16'd0;
            frame_udp_destination <= 16'd0;
            header_shift          <= {HEADER_BYTES*8{1'b0}};
            byte_index            <= 11'd0;
            byte_in_word          <= 2'd0;
            word_shift            <= 32'd0;
            gap_count             <= 4'd0;
            stage_valid           <= 1'b0;
            stage_error           <= 1'b0;
            stage_crc             <= 1'b0;
            stage_fcs             <= 1'b0;
            stage_fcs_index       <= 2'd0;
            stage_byte            <= 8'd0;
        end else begin
            stage_valid  <= 1'b0;
            stage_error  <= 1'b0;
            stage_crc    <= 1'b0;
            stage_fcs    <= 1'b0;
            buffer_read  <= 1'b0;
            buffer_valid <= buffer_read;

            if (moving) begin
                words_to_pop <= words_to_pop - 10'd1;
                moving       <= words_to_pop != 10'd1;
            end

            // Each word is read four cycles ahead and held in next_word, so
            // the EBR output never feeds the byte mux directly.
            if (buffer_read) begin
                read_address  <= read_address + 8'd1;
                words_to_read <= words_to_read - 9'd1;
            end

            case (state)
                M_IDLE:
                    if (start_frame) begin
                        record_count          <= records_ready >= 7'd32 ? 6'd32 : records_ready[5:0];
                        words_to_pop          <= records_ready >= 7'd32 ? 10'd256 : {records_ready[6:0], 3'd0};
                        words_to_read         <= records_ready >= 7'd32 ? 9'd256 : {records_ready[5:0], 3'd0};
                        read_address          <= 8'd0;
                        moving                <= 1'b1;
                        frame_mac_source      <= mac_source;
                        frame_mac_destination <= mac_destination;
                        frame_ip_source       <= ip_source;
                        frame_ip_destination  <= ip_destination;
                        frame_udp_source      <= udp_source_port;
                        frame_udp_destination <= udp_destination_port;
                        state                 <= M_MOVE;
                    end

                // A link reset empties the queue, so a frame cut here is
                // dropped whole and keeps no sequence number.
                M_MOVE:
                    if (link_rst_mem) begin
                        moving       <= 1'b0;
                        words_to_pop <= 10'd0;
                        state        <= M_IDLE;
                    end else if (words_to_pop == 10'd1) begin
                        finish_count <= 3'd0;
                        state        <= M_PREPARE;
                    end

                M_PREPARE:
                    if (link_rst_mem) begin
                        state <= M_IDLE;
                    end else begin
                        finish_count <= finish_count + 3'd1;
                        if (finish_count == 3'd2) begin
                            header_shift <= {
                                {7{8'h55}}, 8'hd5,
                                frame_mac_destination, frame_mac_source, 16'h0800,
                                16'h4500, 5'd0, ip_length, sequence_number[15:0], 16'h4000,
                                16'h4011, header_checksum, frame_ip_source, frame_ip_destination,
                                frame_udp_source, frame_udp_destination, 5'd0, udp_length, 16'h0000,
                                8'h01, 2'd0, record_count, 16'h0000, sequence_number
                            };
                            byte_index      <= 11'd0;
                            sequence_number <= sequence_number + 32'd1;
                            frames_sent     <= frames_sent + 16'd1;
                            state           <= M_HEADER;
                        end
                    end

                M_HEADER:
                    if (abort) begin
                        stage_valid <= 1'b1;
                        stage_error <= 1'b1;
                        gap_count   <= 4'd0;
                        state       <= M_GAP;
                    end else begin
                        stage_valid  <= 1'b1;
                        stage_crc    <= byte_index >= 11'd8;
                        stage_byte   <= header_shift[HEADER_BYTES*8-1 -: 8];
                        header_shift <= {header_shift[HEADER_BYTES*8-9:0], 8'd0};
                        // the checksum has settled by now and goes in just
                        // behind the byte in front
                        if (byte_index == UDP_CHECKSUM_BYTE - 2)
                            header_shift[HEADER_BYTES*8-9 -: 16] <= udp_checksum;
                        byte_index   <= byte_index + 11'd1;
                        buffer_read  <= byte_index == HEADER_BYTES - 3;
                        if (byte_index == HEADER_BYTES - 1) begin
                            byte_index   <= 11'd0;
                            byte_in_word <= 2'd0;
                            state        <= M_PAYLOAD;
                        end
                    end

                M_PAYLOAD:
                    if (abort) begin
                        stage_valid <= 1'b1;
                        stage_error <= 1'b1;
                        gap_count   <= 4'd0;
                        state       <= M_GAP;
                    end else begin
                        stage_valid  <= 1'b1;
                        stage_crc    <= 1'b1;
                        byte_in_word <= byte_in_word + 2'd1;
                        byte_index   <= byte_index + 11'd1;
                        buffer_read  <= byte_in_word == 2'd0 && words_to_read != 9'd0;
                        if (byte_in_word == 2'd0) begin
                            stage_byte <= next_word[31:24];
                            word_shift <= {next_word[23:0], 8'd0};
                        end else begin
                            stage_byte <= word_shift[31:24];
                            word_shift <= {word_shift[23:0], 8'd0};
                        end
                        if (byte_index == last_payload_byte) begin
                            byte_index <= 11'd0;
                            state      <= M_FCS;
                        end
                    end

                // The next frame's move fills the inter-frame gap, so the
                // sequencer is free as soon as the FCS is out.
                M_FCS: begin
                    stage_valid     <= 1'b1;
                    stage_fcs       <= 1'b1;
                    stage_fcs_index <= byte_index[1:0];
                    byte_index      <= byte_index + 11'd1;
                    if (byte_index == 11'd3)
                        state <= M_IDLE;
                end

                M_GAP: begin
                    gap_count <= gap_count + 4'd1;
                    if (gap_count == IFG_BYTES - 2)
                        state <= M_IDLE;
                end

                default:
                    state <= M_IDLE;
            endcase
        end
    end

    always @(posedge mem_clk)
        if (buffer_valid)
            next_word <= buffer_data;

    // ------------------------------------------------------------------
    // FCS and pins
    // ------------------------------------------------------------------

    wire [31:0] fcs      = ~crc;
    wire [7:0]  fcs_byte = fcs[{stage_fcs_index, 3'd0} +: 8];
    wire [7:0]  pin_byte = stage_fcs ? fcs_byte : stage_byte;

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            crc            <= 32'hffff_ffff;
            rgmii_txd_rise <= 4'd0;
            rgmii_txd_fall <= 4'd0;
            rgmii_ctl_rise <= 1'b0;
            rgmii_ctl_fall <= 1'b0;
        end else begin
            if (stage_crc)
                crc <= crc_byte(crc, stage_byte);
            else if (!stage_valid)
                crc <= 32'hffff_ffff;

            // TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER
            // on the falling edge.
            rgmii_txd_rise <= stage_valid ? pin_byte[3:0] : 4'd0;
            rgmii_txd_fall <= stage_valid ? pin_byte[7:4] : 4'd0;
            rgmii_ctl_rise <= stage_valid;
            rgmii_ctl_fall <= stage_valid && !stage_error;
        end
    end
endmodule
