// Host registers, tables and configuration shadows.
// The SPI slave reads and writes a register file in ctrl that only the board
// reset clears. Each of dsp, track and mem gets its own shadow copy of its
// fields, reloaded whole after that domain's reset and taken at its apply
// point on the host's apply command. The tables sit in dual-clock RAM read by
// dsp and read back by ctrl, and a table write into a bank that dsp may be
// reading is refused and counted. Status words, MDIO commands and interrupt
// causes reach the other domains through the crossing primitives only.
module ctrl_unit #(
    parameter HOLDOFF_CYCLES = 30720,
    parameter STATUS_TIMEOUT = 48,
    parameter UES            = 96
) (
    input          ctrl_clk,
    input          ctrl_rst,
    input          dsp_clk,
    input          dsp_rst,
    input          track_clk,
    input          track_rst,
    input          mem_clk,
    input          mem_rst,
    input          pll_a_locked,
    input          pll_b_locked,

    // host pins
    input          spi_sck,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    output         spi_miso_oe,
    output reg     host_irq_n,
    output         cal_tone_en,

    // resets and generation (ctrl)
    output [3:0]   soft_reset_port,
    output         soft_reset_dsp,
    output         soft_reset_track,
    output         soft_reset_mem,
    output [3:0]   history_gen,

    // dsp configuration
    input          dsp_slot_start,
    input          dsp_timeline_idle,
    output         dsp_cfg_loaded,
    output [31:0]  port_offset,
    output [127:0] chain_gain,
    output [95:0]  chain_offset_i,
    output [95:0]  chain_offset_q,
    output [31:0]  chain_int_delay,
    output [127:0] chain_mu,
    output         tone_enable,
    output [31:0]  tone_step,
    output [4:0]   tone_length_log2,
    output         active_bank,
    output [1:0]   sf_phase,
    output         sf_phase_load,

    // dsp tables
    input  [11:0]  sched_rd_addr,
    output [7:0]   sched_rd_data,
    input  [7:0]   ue_rd_addr,
    output [7:0]   ue_rd_data,
    input  [3:0]   root_rd_addr,
    output [7:0]   root_rd_data,

    // dsp status and events
    output [7:0]   dsp_status_addr,
    input  [31:0]  dsp_status_data,
    input          tl_bank,
    input          tl_sf_valid,
    input          sf_phase_needed,
    input  [3:0]   port_lost,
    input  [7:0]   issued_count_bank0,
    input  [7:0]   issued_count_bank1,

    // track
    input          track_apply_ok,
    output         track_cfg_loaded,
    output [15:0]  track_delay_gain,
    output [15:0]  track_doppler_gain,
    output [15:0]  track_move_delay,
    output [15:0]  track_move_doppler,
    output [7:0]   track_max_age,
    output [3:0]   track_history_gen,
    output [7:0]   track_status_addr,
    input  [31:0]  track_status_data,
    input  [7:0]   retired_count_bank0,
    input  [7:0]   retired_count_bank1,
    input          history_late,

    // mem
    input          mem_apply_ok,
    output         mem_cfg_loaded,
    output [47:0]  mac_source,
    output [47:0]  mac_destination,
    output [31:0]  ip_source,
    output [31:0]  ip_destination,
    output [15:0]  udp_source_port,
    output [15:0]  udp_destination_port,
    output [15:0]  flush_timeout,
    output [3:0]   mem_history_gen,
    output [7:0]   mem_status_addr,
    input  [31:0]  mem_status_data,
    input          report_overflow,
    output         mdio_cmd_valid,
    output         mdio_cmd_write,
    output [4:0]   mdio_phy_addr,
    output [4:0]   mdio_reg_addr,
    output [15:0]  mdio_wdata,
    input          mdio_busy,
    input  [15:0]  mdio_rdata,
    input          mdio_done,

    // capture trim
    output [3:0]   trim_mode,
    input  [3:0]   trim_held,
    input  [3:0]   pattern_hold,
    output [3:0]   count_start,
    output [27:0]  count_command,
    input  [3:0]   count_valid,
    input  [455:0] count_result,
    output         delay_loadn,
    output [27:0]  delay_move,
    output [27:0]  delay_direction,
    input  [27:0]  delay_flag
);
    // Handshake outputs that we do not need are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    localparam [31:0] IDENTITY = 32'h5552_5838;
    localparam [31:0] VERSION  = 32'h0002_0001;

    // register addresses
    localparam [14:0] ADDR_IDENTITY      = 15'h0000;
    localparam [14:0] ADDR_VERSION       = 15'h0001;
    localparam [14:0] ADDR_SOFT_RESET    = 15'h0002;
    localparam [14:0] ADDR_APPLY         = 15'h0003;
    localparam [14:0] ADDR_STATUS        = 15'h0004;
    localparam [14:0] ADDR_IRQ_STATUS    = 15'h0005;
    localparam [14:0] ADDR_IRQ_ENABLE    = 15'h0006;
    localparam [14:0] ADDR_MDIO_COMMAND  = 15'h0007;
    localparam [14:0] ADDR_MDIO_RESULT   = 15'h0008;
    localparam [14:0] ADDR_STATUS_RESULT = 15'h0009;
    localparam [14:0] ADDR_SF_PHASE      = 15'h000A;
    localparam [14:0] ADDR_ACTIVE_BANK   = 15'h000B;
    localparam [14:0] ADDR_TABLE_ERRORS  = 15'h000C;
    localparam [14:0] ADDR_UE_COUNT      = 15'h000D;
    localparam [14:0] ADDR_PORT_OFFSET   = 15'h0010;
    localparam [14:0] ADDR_TONE_CONTROL  = 15'h0011;
    localparam [14:0] ADDR_TONE_STEP     = 15'h0012;
    localparam [11:0] PAGE_CHAIN_GAIN    = 12'h004;
    localparam [11:0] PAGE_CHAIN_OFFSET  = 12'h005;
    localparam [11:0] PAGE_CHAIN_DELAY   = 12'h006;
    localparam [14:0] ADDR_DELAY_GAIN    = 15'h0040;
    localparam [14:0] ADDR_DOPPLER_GAIN  = 15'h0041;
    localparam [14:0] ADDR_MOVE_DELAY    = 15'h0042;
    localparam [14:0] ADDR_MOVE_DOPPLER  = 15'h0043;
    localparam [14:0] ADDR_MAX_AGE       = 15'h0044;
    localparam [14:0] ADDR_MAC_SRC_HIGH  = 15'h0050;
    localparam [14:0] ADDR_MAC_SRC_LOW   = 15'h0051;
    localparam [14:0] ADDR_MAC_DST_HIGH  = 15'h0052;
    localparam [14:0] ADDR_MAC_DST_LOW   = 15'h0053;
    localparam [14:0] ADDR_IP_SOURCE     = 15'h0054;
    localparam [14:0] ADDR_IP_DEST       = 15'h0055;
    localparam [14:0] ADDR_UDP_PORTS     = 15'h0056;
    localparam [14:0] ADDR_FLUSH_TIMEOUT = 15'h0057;

    // SPI slave
    wire        header_valid;
    wire        header_write;
    wire [14:0] header_address;
    reg         read_valid;
    reg  [31:0] read_data;
    wire        write_valid;
    wire [31:0] write_data;

    ctrl_spi spi (
        .clk           (ctrl_clk),
        .rst           (ctrl_rst),
        .pll_locked    (pll_a_locked),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .spi_miso_oe   (spi_miso_oe),
        .header_valid  (header_valid),
        .header_write  (header_write),
        .header_address(header_address),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .write_valid   (write_valid),
        .write_data    (write_data)
    );

    wire write_strobe = write_valid && header_write;

    // domain state seen from ctrl
    wire dsp_reset_seen, track_reset_seen, mem_reset_seen, pll_b_lost_seen;
    cdc_sync #(.WIDTH(4), .INIT(4'b1111)) reset_synchronizer (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .d({!pll_b_locked, mem_rst, track_rst, dsp_rst}),
        .q({pll_b_lost_seen, mem_reset_seen, track_reset_seen, dsp_reset_seen})
    );
    wire dsp_active   = !dsp_reset_seen;
    wire track_active = !track_reset_seen;
    wire mem_active   = !mem_reset_seen && !pll_b_lost_seen;

    // register file
    reg [6:0]   soft_reset_r;
    reg [1:0]   sf_phase_r;
    reg         active_bank_r;
    reg [31:0]  port_offset_r;
    reg [1:0]   tone_control_r;
    reg [4:0]   tone_length_log2_r;
    reg [31:0]  tone_step_r;
    reg [127:0] chain_gain_r;
    reg [95:0]  chain_offset_i_r;
    reg [95:0]  chain_offset_q_r;
    reg [31:0]  chain_int_delay_r;
    reg [127:0] chain_mu_r;
    reg [15:0]  delay_gain_r;
    reg [15:0]  doppler_gain_r;
    reg [15:0]  move_delay_r;
    reg [15:0]  move_doppler_r;
    reg [7:0]   max_age_r;
    reg [47:0]  mac_source_r;
    reg [47:0]  mac_destination_r;
    reg [31:0]  ip_source_r;
    reg [31:0]  ip_destination_r;
    reg [15:0]  udp_source_r;
    reg [15:0]  udp_destination_r;
    reg [15:0]  flush_timeout_r;
    reg [10:0]  irq_enable_r;
    reg [26:0]  mdio_command_r;

    wire [2:0] chain = header_address[2:0];
    wire chain_gain_write   = write_strobe && header_address[14:3] == PAGE_CHAIN_GAIN;
    wire chain_offset_write = write_strobe && header_address[14:3] == PAGE_CHAIN_OFFSET;
    wire chain_delay_write  = write_strobe && header_address[14:3] == PAGE_CHAIN_DELAY;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            soft_reset_r       <= 7'd0;
            sf_phase_r         <= 2'd0;
            active_bank_r      <= 1'b0;
            port_offset_r      <= 32'd0;
            tone_control_r     <= 2'd0;
            tone_length_log2_r <= 5'd16;
            tone_step_r        <= 32'd0;
            delay_gain_r       <= 16'd0;
            doppler_gain_r     <= 16'd0;
            move_delay_r       <= 16'd0;
            move_doppler_r     <= 16'd0;
            max_age_r          <= 8'd0;
            mac_source_r       <= 48'd0;
            mac_destination_r  <= 48'd0;
            ip_source_r        <= 32'd0;
            ip_destination_r   <= 32'd0;
            udp_source_r       <= 16'd0;
            udp_destination_r  <= 16'd0;
            flush_timeout_r    <= 16'd100;
            irq_enable_r       <= 11'd0;
            mdio_command_r     <= 27'd0;
        end else begin
            if (write_strobe) begin
                case (header_address)
                    ADDR_SOFT_RESET:    soft_reset_r <= write_data[6:0];
                    ADDR_SF_PHASE:      sf_phase_r <= write_data[1:0];
                    ADDR_ACTIVE_BANK:   active_bank_r <= write_data[0];
                    ADDR_PORT_OFFSET:   port_offset_r <= write_data;
                    ADDR_TONE_CONTROL:  begin
                        tone_control_r     <= write_data[1:0];
                        tone_length_log2_r <= write_data[12:8];
                    end
                    ADDR_TONE_STEP:     tone_step_r <= write_data;
                    ADDR_DELAY_GAIN:    delay_gain_r <= write_data[15:0];
                    ADDR_DOPPLER_GAIN:  doppler_gain_r <= write_data[15:0];
                    ADDR_MOVE_DELAY:    move_delay_r <= write_data[15:0];
                    ADDR_MOVE_DOPPLER:  move_doppler_r <= write_data[15:0];
                    ADDR_MAX_AGE:       max_age_r <= write_data[7:0];
                    ADDR_MAC_SRC_HIGH:  mac_source_r[47:32] <= write_data[15:0];
                    ADDR_MAC_SRC_LOW:   mac_source_r[31:0] <= write_data;
                    ADDR_MAC_DST_HIGH:  mac_destination_r[47:32] <= write_data[15:0];
                    ADDR_MAC_DST_LOW:   mac_destination_r[31:0] <= write_data;
                    ADDR_IP_SOURCE:     ip_source_r <= write_data;
                    ADDR_IP_DEST:       ip_destination_r <= write_data;
                    ADDR_UDP_PORTS:     begin
                        udp_source_r      <= write_data[31:16];
                        udp_destination_r <= write_data[15:0];
                    end
                    ADDR_FLUSH_TIMEOUT: flush_timeout_r <= write_data[15:0];
                    ADDR_IRQ_ENABLE:    irq_enable_r <= write_data[10:0];
                    ADDR_MDIO_COMMAND:  mdio_command_r <= write_data[26:0];
                    default: ;
                endcase
            end
        end
    end

    // per-chain calibration
    wire [15:0] chain_gain_word   [0:7];
    wire [31:0] chain_offset_word [0:7];
    wire [31:0] chain_delay_word  [0:7];
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : calibration
            always @(posedge ctrl_clk) begin
                if (ctrl_rst) begin
                    chain_gain_r[16*c +: 16]     <= 16'h4000;
                    chain_offset_i_r[12*c +: 12] <= 12'd0;
                    chain_offset_q_r[12*c +: 12] <= 12'd0;
                    chain_mu_r[16*c +: 16]       <= 16'd0;
                    chain_int_delay_r[4*c +: 4]  <= 4'd0;
                end else if (chain == c) begin
                    if (chain_gain_write)
                        chain_gain_r[16*c +: 16] <= write_data[15:0];
                    if (chain_offset_write) begin
                        chain_offset_i_r[12*c +: 12] <= write_data[11:0];
                        chain_offset_q_r[12*c +: 12] <= write_data[27:16];
                    end
                    if (chain_delay_write) begin
                        chain_mu_r[16*c +: 16]      <= write_data[15:0];
                        chain_int_delay_r[4*c +: 4] <= write_data[19:16];
                    end
                end
            end
            assign chain_gain_word[c]   = chain_gain_r[16*c +: 16];
            assign chain_offset_word[c] = {4'd0, chain_offset_q_r[12*c +: 12], 4'd0, chain_offset_i_r[12*c +: 12]};
            assign chain_delay_word[c]  = {12'd0, chain_int_delay_r[4*c +: 4], chain_mu_r[16*c +: 16]};
        end
    endgenerate

    assign soft_reset_port  = soft_reset_r[3:0];
    assign soft_reset_dsp   = soft_reset_r[4];
    assign soft_reset_track = soft_reset_r[5];
    assign soft_reset_mem   = soft_reset_r[6];
    assign cal_tone_en      = tone_control_r[1];

    // apply commands
    wire apply_write   = write_strobe && header_address == ADDR_APPLY;
    wire apply_dsp     = apply_write && write_data[0];
    wire apply_track   = apply_write && write_data[1];
    wire apply_mem     = apply_write && write_data[2];
    wire phase_command = apply_write && write_data[3];

    // dsp shadow
    localparam DSP_WIDTH = 551;
    wire [DSP_WIDTH-1:0] dsp_config = {
        port_offset_r, chain_gain_r, chain_offset_i_r, chain_offset_q_r,
        chain_int_delay_r, chain_mu_r, tone_control_r[0], tone_step_r,
        tone_length_log2_r, active_bank_r
    };
    wire [DSP_WIDTH-1:0] dsp_copy;
    wire                 dsp_apply_pending;
    wire                 dsp_loaded_seen;
    wire                 dsp_transfer_start;

    // While the timeline is idle the copy is taken as soon as it arrives, so
    // the offsets written before a start are in force from that start. The
    // idle flag is low from the cycle after a port holds its frame pulse,
    // which leaves the timeline two cycles to register its start positions
    // from the new offsets.
    wire dsp_apply_point = dsp_slot_start || dsp_timeline_idle;

    ctrl_shadow #(.WIDTH(DSP_WIDTH)) dsp_shadow (
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .domain_active (dsp_active),
        .config_value  (dsp_config),
        .apply_request (apply_dsp),
        .apply_pending (dsp_apply_pending),
        .loaded_seen   (dsp_loaded_seen),
        .transfer_start(dsp_transfer_start),
        .domain_clk    (dsp_clk),
        .domain_rst    (dsp_rst),
        .apply_point   (dsp_apply_point),
        .shadow        (dsp_copy),
        .loaded        (dsp_cfg_loaded)
    );

    assign {port_offset, chain_gain, chain_offset_i, chain_offset_q,
            chain_int_delay, chain_mu, tone_enable, tone_step,
            tone_length_log2, active_bank} = dsp_copy;

    // track shadow
    localparam TRACK_WIDTH = 72;
    wire [TRACK_WIDTH-1:0] track_copy;
    wire                   track_apply_pending;
    wire                   track_loaded_seen;

    ctrl_shadow #(.WIDTH(TRACK_WIDTH)) track_shadow (
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .domain_active (track_active),
        .config_value  ({delay_gain_r, doppler_gain_r, move_delay_r, move_doppler_r, max_age_r}),
        .apply_request (apply_track),
        .apply_pending (track_apply_pending),
        .loaded_seen   (track_loaded_seen),
        .transfer_start(),
        .domain_clk    (track_clk),
        .domain_rst    (track_rst),
        .apply_point   (track_apply_ok),
        .shadow        (track_copy),
        .loaded        (track_cfg_loaded)
    );

    assign {track_delay_gain, track_doppler_gain, track_move_delay,
            track_move_doppler, track_max_age} = track_copy;

    // mem shadow
    localparam MEM_WIDTH = 208;
    wire [MEM_WIDTH-1:0] mem_copy;
    wire                 mem_apply_pending;
    wire                 mem_loaded_seen;

    ctrl_shadow #(.WIDTH(MEM_WIDTH)) mem_shadow (
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .domain_active (mem_active),
        .config_value  ({mac_source_r, mac_destination_r, ip_source_r, ip_destination_r,
                         udp_source_r, udp_destination_r, flush_timeout_r}),
        .apply_request (apply_mem),
        .apply_pending (mem_apply_pending),
        .loaded_seen   (mem_loaded_seen),
        .transfer_start(),
        .domain_clk    (mem_clk),
        .domain_rst    (mem_rst),
        .apply_point   (mem_apply_ok),
        .shadow        (mem_copy),
        .loaded        (mem_cfg_loaded)
    );

    assign {mac_source, mac_destination, ip_source, ip_destination,
            udp_source_port, udp_destination_port, flush_timeout} = mem_copy;

    // superframe phase load
    reg  phase_request;
    reg  phase_rejected;
    wire phase_busy;
    wire phase_start = phase_request && dsp_active && !phase_busy;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            phase_request  <= 1'b0;
            phase_rejected <= 1'b0;
        end else if (phase_command) begin
            phase_request  <= dsp_active;
            phase_rejected <= !dsp_active;
        end else if (phase_start || !dsp_active) begin
            phase_request <= 1'b0;
        end
    end

    cdc_handshake #(.WIDTH(2)) phase_transfer (
        .src_clk  (ctrl_clk),
        .src_rst  (ctrl_rst || !dsp_active),
        .src_start(phase_start),
        .src_data (sf_phase_r),
        .src_busy (phase_busy),
        .src_done (),
        .dst_clk  (dsp_clk),
        .dst_rst  (dsp_rst),
        .dst_valid(sf_phase_load),
        .dst_data (sf_phase)
    );

    // dsp levels and bank-free status
    wire tl_bank_seen, dsp_bank_seen, phase_needed_seen;
    wire [3:0] port_lost_seen;
    wire sf_valid_seen;
    cdc_sync #(.WIDTH(8)) dsp_level_synchronizer (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .d({tl_sf_valid, active_bank, tl_bank, sf_phase_needed, port_lost}),
        .q({sf_valid_seen, dsp_bank_seen, tl_bank_seen, phase_needed_seen, port_lost_seen})
    );

    reg sent_active_bank;
    always @(posedge ctrl_clk) begin
        if (ctrl_rst)
            sent_active_bank <= 1'b0;
        else if (dsp_transfer_start)
            sent_active_bank <= active_bank_r;
    end

    wire [1:0] bank_claimed;
    wire [1:0] bank_free;
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : claim
            assign bank_claimed[b] = active_bank_r == b || tl_bank_seen == b || dsp_bank_seen == b
                                  || (dsp_apply_pending && sent_active_bank == b);
        end
    endgenerate

    ctrl_bank_monitor #(.HOLDOFF(HOLDOFF_CYCLES)) bank_monitor (
        .clk                (ctrl_clk),
        .rst                (ctrl_rst),
        .dsp_active         (dsp_active),
        .track_active       (track_active),
        .claimed            (bank_claimed),
        .issued_count_bank0 (issued_count_bank0),
        .issued_count_bank1 (issued_count_bank1),
        .retired_count_bank0(retired_count_bank0),
        .retired_count_bank1(retired_count_bank1),
        .free               (bank_free)
    );

    // tables
    localparam [7:0] UE_LIMIT = UES[7:0];

    wire sched_address = header_address[14:12] == 3'b001;
    wire ue_address    = header_address[14:8] == 7'h08;
    wire root_address  = header_address[14:4] == 11'h090;
    wire table_address = sched_address || ue_address || root_address;

    // A write into a bank that dsp may read is refused while the timeline
    // holds a phase, and so is a schedule cell for a UE this image lacks.
    wire phase_loaded    = sf_valid_seen && dsp_active;
    wire table_bank      = sched_address ? header_address[11] : header_address[7];
    wire in_use_refusal  = write_strobe && (sched_address || ue_address)
                        && phase_loaded && !bank_free[table_bank];
    wire range_refusal   = write_strobe && sched_address && write_data[7]
                        && {1'b0, write_data[6:0]} >= UE_LIMIT;
    wire table_refusal   = in_use_refusal || range_refusal;
    wire sched_write     = write_strobe && sched_address && !table_refusal;
    wire ue_write        = write_strobe && ue_address && !table_refusal;
    wire root_write      = write_strobe && root_address;

    wire [7:0] sched_value, ue_value, root_value;

    ctrl_table_ram #(.WIDTH(8), .ADDR_WIDTH(12)) schedule_table (
        .ctrl_clk       (ctrl_clk),
        .ctrl_write     (sched_write),
        .ctrl_address   (header_address[11:0]),
        .ctrl_write_data(write_data[7:0]),
        .ctrl_read_data (sched_value),
        .dsp_clk        (dsp_clk),
        .dsp_address    (sched_rd_addr),
        .dsp_read_data  (sched_rd_data)
    );

    ctrl_table_ram #(.WIDTH(8), .ADDR_WIDTH(8)) ue_table (
        .ctrl_clk       (ctrl_clk),
        .ctrl_write     (ue_write),
        .ctrl_address   (header_address[7:0]),
        .ctrl_write_data(write_data[7:0]),
        .ctrl_read_data (ue_value),
        .dsp_clk        (dsp_clk),
        .dsp_address    (ue_rd_addr),
        .dsp_read_data  (ue_rd_data)
    );

    ctrl_table_ram #(.WIDTH(8), .ADDR_WIDTH(4)) root_table (
        .ctrl_clk       (ctrl_clk),
        .ctrl_write     (root_write),
        .ctrl_address   (header_address[3:0]),
        .ctrl_write_data(write_data[7:0]),
        .ctrl_read_data (root_value),
        .dsp_clk        (dsp_clk),
        .dsp_address    (root_rd_addr),
        .dsp_read_data  (root_rd_data)
    );

    wire [7:0] table_value = sched_address ? sched_value : ue_address ? ue_value : root_value;

    // refusal count and causes
    reg  [15:0] refused_writes;
    reg         in_use_refused;
    reg         range_refused;
    wire        table_errors_clear = write_strobe && header_address == ADDR_TABLE_ERRORS;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            refused_writes <= 16'd0;
            in_use_refused <= 1'b0;
            range_refused  <= 1'b0;
        end else begin
            if (table_errors_clear)
                refused_writes <= {15'd0, table_refusal};
            else if (table_refusal && refused_writes != 16'hFFFF)
                refused_writes <= refused_writes + 16'd1;
            in_use_refused <= (in_use_refused && !table_errors_clear) || in_use_refusal;
            range_refused  <= (range_refused && !table_errors_clear) || range_refusal;
        end
    end

    // history generation
    // The count steps once at the start of every track or mem reset and is
    // carried in Gray code, so a receiver sees the old or the new value only.
    reg [3:0] history_gen_r;
    reg [3:0] history_gen_gray;
    reg       history_reset_last;
    wire      history_reset = track_reset_seen || mem_reset_seen || pll_b_lost_seen;
    wire [3:0] history_gen_next = history_gen_r + 4'd1;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            history_gen_r      <= 4'd0;
            history_gen_gray   <= 4'd0;
            history_reset_last <= 1'b1;
        end else begin
            history_reset_last <= history_reset;
            if (history_reset && !history_reset_last) begin
                history_gen_r    <= history_gen_next;
                history_gen_gray <= history_gen_next ^ (history_gen_next >> 1);
            end
        end
    end

    assign history_gen = history_gen_r;

    // These synchronizers are never reset, so the count stays valid across
    // the receiving domain's own reset.
    wire [3:0] track_gen_gray, mem_gen_gray;
    cdc_sync #(.WIDTH(4)) track_gen_synchronizer (
        .clk(track_clk), .rst(1'b0), .d(history_gen_gray), .q(track_gen_gray)
    );
    cdc_sync #(.WIDTH(4)) mem_gen_synchronizer (
        .clk(mem_clk), .rst(1'b0), .d(history_gen_gray), .q(mem_gen_gray)
    );
    assign track_history_gen = {track_gen_gray[3], track_gen_gray[3] ^ track_gen_gray[2],
                                ^track_gen_gray[3:1], ^track_gen_gray};
    assign mem_history_gen   = {mem_gen_gray[3], mem_gen_gray[3] ^ mem_gen_gray[2],
                                ^mem_gen_gray[3:1], ^mem_gen_gray};

    // status reads
    wire [1:0] window_domain = header_address[9:8];
    wire       status_window = header_address[14:10] == 5'd0 && window_domain != 2'd0;
    wire [2:0] link_start;
    wire [2:0] link_done;
    wire [31:0] link_data [0:2];
    wire [1:0]  link_result [0:2];
    assign link_start[0] = header_valid && status_window && window_domain == 2'd1;
    assign link_start[1] = header_valid && status_window && window_domain == 2'd2;
    assign link_start[2] = header_valid && status_window && window_domain == 2'd3;

    ctrl_status_link #(.TIMEOUT(STATUS_TIMEOUT), .SAMPLE_DELAY(2)) dsp_status_link (
        .ctrl_clk     (ctrl_clk),
        .ctrl_rst     (ctrl_rst),
        .domain_active(dsp_active),
        .start        (link_start[0]),
        .address      (header_address[7:0]),
        .done         (link_done[0]),
        .data         (link_data[0]),
        .result       (link_result[0]),
        .domain_clk   (dsp_clk),
        .domain_rst   (dsp_rst),
        .status_addr  (dsp_status_addr),
        .status_data  (dsp_status_data)
    );

    ctrl_status_link #(.TIMEOUT(STATUS_TIMEOUT)) track_status_link (
        .ctrl_clk     (ctrl_clk),
        .ctrl_rst     (ctrl_rst),
        .domain_active(track_active),
        .start        (link_start[1]),
        .address      (header_address[7:0]),
        .done         (link_done[1]),
        .data         (link_data[1]),
        .result       (link_result[1]),
        .domain_clk   (track_clk),
        .domain_rst   (track_rst),
        .status_addr  (track_status_addr),
        .status_data  (track_status_data)
    );

    ctrl_status_link #(.TIMEOUT(STATUS_TIMEOUT)) mem_status_link (
        .ctrl_clk     (ctrl_clk),
        .ctrl_rst     (ctrl_rst),
        .domain_active(mem_active),
        .start        (link_start[2]),
        .address      (header_address[7:0]),
        .done         (link_done[2]),
        .data         (link_data[2]),
        .result       (link_result[2]),
        .domain_clk   (mem_clk),
        .domain_rst   (mem_rst),
        .status_addr  (mem_status_addr),
        .status_data  (mem_status_data)
    );

    // MDIO
    wire        mdio_link_busy, mdio_complete, mdio_rejected, mdio_aborted, mdio_finished;
    wire [15:0] mdio_result;

    ctrl_mdio_link mdio_link (
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .domain_active (mem_active),
        .command_valid (write_strobe && header_address == ADDR_MDIO_COMMAND),
        .command       (write_data[26:0]),
        .busy          (mdio_link_busy),
        .complete      (mdio_complete),
        .rejected      (mdio_rejected),
        .aborted       (mdio_aborted),
        .done_pulse    (mdio_finished),
        .rdata         (mdio_result),
        .mem_clk       (mem_clk),
        .mem_rst       (mem_rst),
        .mdio_cmd_valid(mdio_cmd_valid),
        .mdio_cmd_write(mdio_cmd_write),
        .mdio_phy_addr (mdio_phy_addr),
        .mdio_reg_addr (mdio_reg_addr),
        .mdio_wdata    (mdio_wdata),
        .mdio_busy     (mdio_busy),
        .mdio_rdata    (mdio_rdata),
        .mdio_done     (mdio_done)
    );

    // event pulses from track and mem
    wire late_pulse, overflow_pulse;
    cdc_pulse late_crossing (
        .src_clk(track_clk), .src_rst(track_rst), .src_pulse(history_late),
        .dst_clk(ctrl_clk), .dst_rst(ctrl_rst || !track_active), .dst_pulse(late_pulse)
    );
    cdc_pulse overflow_crossing (
        .src_clk(mem_clk), .src_rst(mem_rst), .src_pulse(report_overflow),
        .dst_clk(ctrl_clk), .dst_rst(ctrl_rst || !mem_active), .dst_pulse(overflow_pulse)
    );

    // interrupt causes
    // Event pulses are delayed two cycles and then qualified, because the
    // toggle cleared by a source reset can arrive a cycle before that reset
    // is seen here.
    reg  [1:0]  late_delay;
    reg  [1:0]  overflow_delay;
    reg  [4:0]  dsp_levels_last;
    reg  [1:0]  bank_free_last;
    reg  [10:0] irq_status;
    reg  [10:0] irq_returned;
    reg  [1:0]  status_result;
    wire        status_done = |link_done;
    wire [1:0]  status_code = link_done[0] ? link_result[0] :
                              link_done[1] ? link_result[1] : link_result[2];
    wire [4:0]  dsp_levels  = {port_lost_seen, phase_needed_seen};
    wire [4:0]  dsp_rises   = dsp_levels & ~dsp_levels_last & {5{dsp_active}};
    wire [10:0] irq_set = {
        table_refusal,
        status_done && status_code != 2'd0,
        mdio_finished,
        |(bank_free & ~bank_free_last),
        late_delay[1] && track_active,
        overflow_delay[1] && mem_active,
        dsp_rises
    };

    // A write frame clears only causes that its own read returned, because a
    // cause set between the header and the commit was never seen by the host.
    wire [10:0] irq_clear = write_strobe && header_address == ADDR_IRQ_STATUS ?
                            write_data[10:0] & irq_returned : 11'd0;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            late_delay      <= 2'd0;
            overflow_delay  <= 2'd0;
            dsp_levels_last <= 5'd0;
            bank_free_last  <= 2'd0;
            irq_status      <= 11'd0;
            irq_returned    <= 11'd0;
            status_result   <= 2'd0;
            host_irq_n      <= 1'b1;
        end else begin
            late_delay      <= {late_delay[0], late_pulse};
            overflow_delay  <= {overflow_delay[0], overflow_pulse};
            dsp_levels_last <= dsp_levels;
            bank_free_last  <= bank_free;
            irq_status      <= (irq_status & ~irq_clear) | irq_set;
            if (header_valid && header_address == ADDR_IRQ_STATUS)
                irq_returned <= irq_status;
            if (status_done)
                status_result <= status_code;
            host_irq_n      <= !(|(irq_status & irq_enable_r));
        end
    end

    // capture trim registers, 0x0060 to 0x00DF
    wire        trim_selected;
    wire [31:0] trim_value;
    ctrl_trim trim (
        .clk            (ctrl_clk),
        .rst            (ctrl_rst),
        .address        (header_address),
        .write          (write_strobe),
        .write_data     (write_data),
        .selected       (trim_selected),
        .read_value     (trim_value),
        .trim_mode      (trim_mode),
        .trim_held      (trim_held),
        .pattern_hold   (pattern_hold),
        .count_start    (count_start),
        .count_command  (count_command),
        .count_valid    (count_valid),
        .count_result   (count_result),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .delay_flag     (delay_flag)
    );

    // read data
    wire [31:0] status_word = {
        7'd0, phase_loaded, history_gen_r, port_lost_seen,
        phase_rejected, tl_bank_seen, bank_free,
        phase_request || phase_busy, mem_apply_pending, track_apply_pending, dsp_apply_pending,
        phase_needed_seen, mem_loaded_seen, track_loaded_seen, dsp_loaded_seen,
        !pll_b_lost_seen, !mem_active, track_reset_seen, dsp_reset_seen
    };
    wire [31:0] apply_word = {
        28'd0, phase_request || phase_busy, mem_apply_pending, track_apply_pending, dsp_apply_pending
    };

    reg [31:0] register_value;
    always @(*) begin
        register_value = 32'd0;
        case (header_address)
            ADDR_IDENTITY:      register_value = IDENTITY;
            ADDR_VERSION:       register_value = VERSION;
            ADDR_SOFT_RESET:    register_value = {25'd0, soft_reset_r};
            ADDR_APPLY:         register_value = apply_word;
            ADDR_STATUS:        register_value = status_word;
            ADDR_IRQ_STATUS:    register_value = {21'd0, irq_status};
            ADDR_IRQ_ENABLE:    register_value = {21'd0, irq_enable_r};
            ADDR_MDIO_COMMAND:  register_value = {5'd0, mdio_command_r};
            ADDR_MDIO_RESULT:   register_value = {12'd0, mdio_aborted, mdio_rejected, mdio_complete,
                                                  mdio_link_busy, mdio_result};
            ADDR_STATUS_RESULT: register_value = {30'd0, status_result};
            ADDR_SF_PHASE:      register_value = {30'd0, sf_phase_r};
            ADDR_ACTIVE_BANK:   register_value = {31'd0, active_bank_r};
            ADDR_TABLE_ERRORS:  register_value = {14'd0, range_refused, in_use_refused, refused_writes};
            ADDR_UE_COUNT:      register_value = UES;
            ADDR_PORT_OFFSET:   register_value = port_offset_r;
            ADDR_TONE_CONTROL:  register_value = {19'd0, tone_length_log2_r, 6'd0, tone_control_r};
            ADDR_TONE_STEP:     register_value = tone_step_r;
            ADDR_DELAY_GAIN:    register_value = {16'd0, delay_gain_r};
            ADDR_DOPPLER_GAIN:  register_value = {16'd0, doppler_gain_r};
            ADDR_MOVE_DELAY:    register_value = {16'd0, move_delay_r};
            ADDR_MOVE_DOPPLER:  register_value = {16'd0, move_doppler_r};
            ADDR_MAX_AGE:       register_value = {24'd0, max_age_r};
            ADDR_MAC_SRC_HIGH:  register_value = {16'd0, mac_source_r[47:32]};
            ADDR_MAC_SRC_LOW:   register_value = mac_source_r[31:0];
            ADDR_MAC_DST_HIGH:  register_value = {16'd0, mac_destination_r[47:32]};
            ADDR_MAC_DST_LOW:   register_value = mac_destination_r[31:0];
            ADDR_IP_SOURCE:     register_value = ip_source_r;
            ADDR_IP_DEST:       register_value = ip_destination_r;
            ADDR_UDP_PORTS:     register_value = {udp_source_r, udp_destination_r};
            ADDR_FLUSH_TIMEOUT: register_value = {16'd0, flush_timeout_r};
            default: begin
                if (header_address[14:3] == PAGE_CHAIN_GAIN)
                    register_value = {16'd0, chain_gain_word[chain]};
                else if (header_address[14:3] == PAGE_CHAIN_OFFSET)
                    register_value = chain_offset_word[chain];
                else if (header_address[14:3] == PAGE_CHAIN_DELAY)
                    register_value = chain_delay_word[chain];
                else if (trim_selected)
                    register_value = trim_value;
            end
        endcase
    end

    // A table entry leaves its RAM one cycle after the header.
    reg table_read;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            table_read <= 1'b0;
            read_valid <= 1'b0;
            read_data  <= 32'd0;
        end else begin
            table_read <= header_valid && table_address;
            read_valid <= 1'b0;
            if (header_valid && !status_window && !table_address) begin
                read_valid <= 1'b1;
                read_data  <= register_value;
            end else if (table_read) begin
                read_valid <= 1'b1;
                read_data  <= {24'd0, table_value};
            end else if (status_done) begin
                read_valid <= 1'b1;
                read_data  <= link_done[0] ? link_data[0] :
                              link_done[1] ? link_data[1] : link_data[2];
            end
        end
    end
endmodule
