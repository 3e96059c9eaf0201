// Eight-antenna sounding receiver, LFE5U-85F CABGA756.
// PLL A makes the dsp, track and ctrl clocks from the 30.72 MHz reference and
// PLL B the mem clock and its phases from the 25 MHz oscillator. The left half
// (ports 0 and 1, antennas 0 to 3) and the right half (ports 2 and 3) are
// corrected and transformed apart; only the cut windows meet in the aligners.
module receiver_top #(
    parameter UES = 96
) (
    input         refclk_30m72,
    input         osc_25m,
    input         board_reset_n,

    input  [3:0]  lvds_clk,
    input  [3:0]  lvds_frame,
    input  [23:0] lvds_data,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [11:0] sdram_addr,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    output        rgmii_txc,
    output        rgmii_tx_ctl,
    output [3:0]  rgmii_txd,
    output        mdc,
    inout         mdio,
    output        phy_reset_n,

    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        host_irq_n,
    output        cal_tone_en
);
    // clocks
    wire dsp_clk;
    wire track_clk;
    wire ctrl_clk;
    wire pll_a_locked;
    wire mem_clk;
    wire mem_clk90;
    wire mem_clk_capture;
    wire pll_b_locked;

    // unused PLL outputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] pll_a_spare;
    wire [3:0] pll_b_spare;
    /* verilator lint_on UNUSEDSIGNAL */

    (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "122.88", FREQUENCY_PIN_CLKOS = "92.16", FREQUENCY_PIN_CLKOS2 = "61.44", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (4),
        .CLKOP_DIV       (6),
        .CLKOS_DIV       (8),
        .CLKOS2_DIV      (12),
        .CLKOS3_DIV      (1),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS3_ENABLE   ("DISABLED"),
        .CLKOP_CPHASE    (5),
        .CLKOS_CPHASE    (7),
        .CLKOS2_CPHASE   (11),
        .CLKOS3_CPHASE   (0),
        .CLKOP_FPHASE    (0),
        .CLKOS_FPHASE    (0),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_FPHASE   (0),
        .FEEDBK_PATH     ("CLKOP"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED")
    ) pll_a (
        .CLKI          (refclk_30m72),
        .CLKFB         (dsp_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (dsp_clk),
        .CLKOS         (track_clk),
        .CLKOS2        (ctrl_clk),
        .LOCK          (pll_a_locked),
        .CLKOS3        (pll_a_spare[0]),
        .INTLOCK       (pll_a_spare[1]),
        .REFCLK        (pll_a_spare[2]),
        .CLKINTFB      (pll_a_spare[3])
    );

    // PLL B: CLKOS 90 degrees (2.0 ns, one VCO cycle plus two eighths) for
    // the RGMII clock, CLKOS2 2.4 ns late for the SDRAM read capture, which
    // centres the fabric capture register on the read data window
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .CLKOP_DIV       (5),
        .CLKOS_DIV       (5),
        .CLKOS2_DIV      (5),
        .CLKOS3_DIV      (1),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS3_ENABLE   ("DISABLED"),
        .CLKOP_CPHASE    (4),
        .CLKOS_CPHASE    (5),
        .CLKOS2_CPHASE   (5),
        .CLKOS3_CPHASE   (0),
        .CLKOP_FPHASE    (0),
        .CLKOS_FPHASE    (2),
        .CLKOS2_FPHASE   (4),
        .CLKOS3_FPHASE   (0),
        .FEEDBK_PATH     ("CLKOP"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED")
    ) pll_b (
        .CLKI          (osc_25m),
        .CLKFB         (mem_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (mem_clk),
        .CLKOS         (mem_clk90),
        .CLKOS2        (mem_clk_capture),
        .LOCK          (pll_b_locked),
        .CLKOS3        (pll_b_spare[0]),
        .INTLOCK       (pll_b_spare[1]),
        .REFCLK        (pll_b_spare[2]),
        .CLKINTFB      (pll_b_spare[3])
    );

    // resets
    wire       board_reset = !board_reset_n;
    wire [3:0] soft_reset_port;
    wire       soft_reset_dsp;
    wire       soft_reset_track;
    wire       soft_reset_mem;
    wire       ctrl_rst;
    // these also set the unit copies below
    /* verilator lint_off SYNCASYNCNET */
    wire       dsp_rst;
    wire       dsp_board_rst;
    wire       track_rst;
    wire       mem_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire [3:0] port_rst;

    // ctrl keeps its registers through every reset but the board's
    reset_sync #(.STAGES(4)) ctrl_reset (.clk(ctrl_clk), .rst_in(board_reset), .rst(ctrl_rst));

    // dsp and track stay in reset 260 ns past a relock so ctrl sees the reset
    reset_sync #(.STAGES(32)) dsp_reset (
        .clk(dsp_clk), .rst_in(board_reset | !pll_a_locked | soft_reset_dsp), .rst(dsp_rst));
    reset_sync #(.STAGES(4)) dsp_board_reset (.clk(dsp_clk), .rst_in(board_reset), .rst(dsp_board_rst));
    reset_sync #(.STAGES(24)) track_reset (
        .clk(track_clk), .rst_in(board_reset | !pll_a_locked | soft_reset_track), .rst(track_rst));
    reset_sync #(.STAGES(32)) mem_reset (
        .clk(mem_clk), .rst_in(board_reset | !pll_b_locked | soft_reset_mem), .rst(mem_rst));

    // One registered copy of the dsp and mem resets per unit, so that each
    // can be placed beside its unit; the keep on each always block stops
    // synthesis from merging them. The first full runs failed on the fanout
    // of single reset nets. Each copy is set by its reset and released on its
    // clock, because dsp_clk and mem_clk stop on a PLL loss and a copy that
    // waited for an edge would leave its unit, and every crossing behind it,
    // out of reset until the clock came back.
    (* keep *) reg [3:0] port_reader_rst;
    (* keep *) reg       timeline_rst;
    (* keep *) reg [1:0] correction_rst;
    (* keep *) reg [1:0] fft_rst;
    (* keep *) reg [1:0] comb_rst;
    (* keep *) reg       alloc_rst;
    (* keep *) reg       history_mem_rst;
    (* keep *) reg       mac_mem_rst;
    (* keep *) reg       mdio_mem_rst;
    initial begin
        port_reader_rst = 4'hF;
        timeline_rst    = 1'b1;
        correction_rst  = 2'b11;
        fft_rst         = 2'b11;
        comb_rst        = 2'b11;
        alloc_rst       = 1'b1;
        history_mem_rst = 1'b1;
        mac_mem_rst     = 1'b1;
        mdio_mem_rst    = 1'b1;
    end

    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) port_reader_rst[0] <= 1'b1; else port_reader_rst[0] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) port_reader_rst[1] <= 1'b1; else port_reader_rst[1] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) port_reader_rst[2] <= 1'b1; else port_reader_rst[2] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) port_reader_rst[3] <= 1'b1; else port_reader_rst[3] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) timeline_rst <= 1'b1; else timeline_rst <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) correction_rst[0] <= 1'b1; else correction_rst[0] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) correction_rst[1] <= 1'b1; else correction_rst[1] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) fft_rst[0] <= 1'b1; else fft_rst[0] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) fft_rst[1] <= 1'b1; else fft_rst[1] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) comb_rst[0] <= 1'b1; else comb_rst[0] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) comb_rst[1] <= 1'b1; else comb_rst[1] <= 1'b0;
    (* keep *) always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) alloc_rst <= 1'b1; else alloc_rst <= 1'b0;

    (* keep *) always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst) history_mem_rst <= 1'b1; else history_mem_rst <= 1'b0;
    (* keep *) always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst) mac_mem_rst <= 1'b1; else mac_mem_rst <= 1'b0;
    (* keep *) always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst) mdio_mem_rst <= 1'b1; else mdio_mem_rst <= 1'b0;

    // LVDS capture
    wire [6:0] rise [0:3];
    wire [6:0] fall [0:3];

    // capture trim, between ctrl and the ports and delay lines
    wire [3:0]   trim_mode;
    wire [3:0]   trim_held;
    wire [3:0]   pattern_hold;
    wire [3:0]   count_start;
    wire [27:0]  count_command;
    wire [3:0]   count_valid;
    wire [455:0] count_result;
    wire         delay_loadn;
    wire [27:0]  delay_move;
    wire [27:0]  delay_direction;
    wire [27:0]  delay_flag;

    genvar port;
    genvar bit_index;
    generate
        for (port = 0; port < 4; port = port + 1) begin : capture
            reset_sync #(.STAGES(4)) port_reset (
                .clk(lvds_clk[port]), .rst_in(board_reset | soft_reset_port[port]), .rst(port_rst[port]));

            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : pair
                wire pad = (bit_index == 6) ? lvds_frame[port] : lvds_data[6*port + bit_index];
                wire delayed;

                // The port clock reaches the IDDRX1F through the primary clock network and
                // the data do not, so the data are held back to bring the sample back to the
                // middle of the bit. The board reset loads 54 taps; only the host's trim
                // moves a tap afterwards, so every other reset and relock keeps the alignment.
                DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(54)) capture_delay (
                    .A        (pad),
                    .LOADN    (delay_loadn),
                    .MOVE     (delay_move[7*port + bit_index]),
                    .DIRECTION(delay_direction[7*port + bit_index]),
                    .Z        (delayed),
                    .CFLAG    (delay_flag[7*port + bit_index])
                );

                IDDRX1F capture_register (
                    .D   (delayed),
                    .SCLK(lvds_clk[port]),
                    .RST (1'b0),
                    .Q0  (rise[port][bit_index]),
                    .Q1  (fall[port][bit_index])
                );
            end
        end
    endgenerate

    // timeline
    wire        tl_run;
    wire [13:0] tl_sample;
    wire [5:0]  tl_slot;
    wire [15:0] tl_sf_count;
    wire [3:0]  tl_gen;
    wire        tl_sf_valid;
    wire        tl_bank;
    wire        slot_start;

    wire [31:0]  port_offset;
    wire [127:0] chain_gain;
    wire [95:0]  chain_offset_i;
    wire [95:0]  chain_offset_q;
    wire [31:0]  chain_int_delay;
    wire [127:0] chain_mu;
    wire         tone_enable;
    wire [31:0]  tone_step;
    wire [4:0]   tone_length_log2;
    wire         active_bank;
    wire [1:0]   sf_phase;
    wire         sf_phase_load;
    wire         dsp_cfg_loaded;

    wire [3:0] start_request;
    wire [3:0] start_due;
    // both ports of a half release on the same timeline phase, so the
    // correction takes its strobe from the even port alone
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] sample_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] ant0_i [0:3];
    wire [11:0] ant0_q [0:3];
    wire [11:0] ant1_i [0:3];
    wire [11:0] ant1_q [0:3];
    wire [3:0] port_lost;
    wire [3:0] clock_stopped;
    wire [3:0] port_fault;
    wire [2:0] fault_cause [0:3];

    wire [3:0]  port_tl_run;
    wire [7:0]  port_tl_phase;
    wire [75:0] port_tl_frame_sample;

    // ctrl applies a dsp copy at once while this is set. A port raises
    // start_request only in the cycle after it enters its hold, and the
    // timeline registers the request and its start positions once more, so a
    // copy taken while this flag is set reaches the start positions before a
    // start can use them. The register also keeps the start requests off the
    // long path to the shadow enables.
    reg timeline_idle;
    initial timeline_idle = 1'b0;
    always @(posedge dsp_clk)
        timeline_idle <= !tl_run && start_request == 4'd0 && start_due == 4'd0;

    // the port readers take their own copies of the phase and frame sample
    /* verilator lint_off PINCONNECTEMPTY */
    timeline timeline (
        .clk            (dsp_clk),
        .rst            (timeline_rst | !dsp_cfg_loaded),
        .board_rst      (dsp_board_rst),
        .start_request  (start_request),
        .port_offset    (port_offset),
        .active_bank    (active_bank),
        .sf_phase       (sf_phase),
        .sf_phase_load  (sf_phase_load),
        .tl_run         (tl_run),
        .tl_phase       (),
        .tl_sample      (tl_sample),
        .tl_slot        (tl_slot),
        .tl_frame_sample(),
        .tl_sf_count    (tl_sf_count),
        .tl_gen         (tl_gen),
        .tl_sf_valid    (tl_sf_valid),
        .tl_bank        (tl_bank),
        .slot_start     (slot_start),
        .port_run         (port_tl_run),
        .port_phase       (port_tl_phase),
        .port_frame_sample(port_tl_frame_sample)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // LVDS ports
    generate
        for (port = 0; port < 4; port = port + 1) begin : ports
            lvds_port lvds_port (
                .port_clk       (lvds_clk[port]),
                .port_rst       (port_rst[port]),
                .rise           (rise[port]),
                .fall           (fall[port]),
                .dsp_clk        (dsp_clk),
                .dsp_rst        (port_reader_rst[port]),
                .port_offset    (port_offset[8*port +: 8]),
                .tl_run         (port_tl_run[port]),
                .tl_phase       (port_tl_phase[2*port +: 2]),
                .tl_frame_sample(port_tl_frame_sample[19*port +: 19]),
                .start_request  (start_request[port]),
                .start_due      (start_due[port]),
                .sample_valid   (sample_valid[port]),
                .ant0_i         (ant0_i[port]),
                .ant0_q         (ant0_q[port]),
                .ant1_i         (ant1_i[port]),
                .ant1_q         (ant1_q[port]),
                .lost           (port_lost[port]),
                .clock_stopped  (clock_stopped[port]),
                .fault          (port_fault[port]),
                .fault_cause    (fault_cause[port]),
                .ctrl_clk       (ctrl_clk),
                .ctrl_rst       (ctrl_rst),
                .trim_mode      (trim_mode[port]),
                .trim_held      (trim_held[port]),
                .count_start    (count_start[port]),
                .count_command  (count_command[7*port +: 7]),
                .count_valid    (count_valid[port]),
                .count_result   (count_result[114*port +: 114]),
                .pattern_hold   (pattern_hold[port])
            );
        end
    endgenerate

    // both halves: correction, FFT, comb transform
    wire        corr_valid [0:1];
    wire        corr_first [0:1];
    wire [15:0] corr_re [0:1];
    wire [15:0] corr_im [0:1];
    wire [35:0] corr_tag [0:1];
    wire [3:0]  corr_lost [0:1];
    wire [31:0] tone_rd_data [0:1];
    wire [1:0]  tone_done;
    wire [4:0]  tone_rd_addr;
    reg  [4:0]  tone_address [0:1];

    wire        fft_valid [0:1];
    wire        fft_first [0:1];
    wire [15:0] fft_re [0:1];
    wire [15:0] fft_im [0:1];
    wire [35:0] fft_tag [0:1];

    wire        plan_valid;
    wire [7:0]  plan_root;
    wire [1:0]  plan_accept;
    wire [4:0]  plan_index0;
    wire [4:0]  plan_index1;
    wire [7:0]  plan_start0;
    wire [7:0]  plan_start1;
    wire [1:0]  plan_epoch;
    wire        written_valid [0:1];
    wire [1:0]  written_count [0:1];
    wire [1:0]  written_epoch [0:1];
    wire [1:0]  coef_late;

    // the window-buffer halves read on every track cycle
    /* verilator lint_off UNUSEDSIGNAL */
    wire        wb_rd_en;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] wb_rd_addr;
    wire [31:0] wb_rd_data [0:1];

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            chain_correction correction (
                .clk             (dsp_clk),
                .rst             (correction_rst[half]),
                .tl_sample       (tl_sample),
                .tl_slot         (tl_slot),
                .tl_sf_count     (tl_sf_count),
                .tl_gen          (tl_gen),
                .tl_sf_valid     (tl_sf_valid),
                .tl_bank         (tl_bank),
                .port0_valid     (sample_valid[2*half]),
                .port0_ant0_i    (ant0_i[2*half]),
                .port0_ant0_q    (ant0_q[2*half]),
                .port0_ant1_i    (ant1_i[2*half]),
                .port0_ant1_q    (ant1_q[2*half]),
                .port0_lost      (port_lost[2*half]),
                .port1_ant0_i    (ant0_i[2*half+1]),
                .port1_ant0_q    (ant0_q[2*half+1]),
                .port1_ant1_i    (ant1_i[2*half+1]),
                .port1_ant1_q    (ant1_q[2*half+1]),
                .port1_lost      (port_lost[2*half+1]),
                .chain_gain      (chain_gain[64*half +: 64]),
                .chain_offset_i  (chain_offset_i[48*half +: 48]),
                .chain_offset_q  (chain_offset_q[48*half +: 48]),
                .chain_int_delay (chain_int_delay[16*half +: 16]),
                .chain_mu        (chain_mu[64*half +: 64]),
                .tone_enable     (tone_enable),
                .tone_step       (tone_step),
                .tone_length_log2(tone_length_log2),
                .tone_rd_addr    (tone_address[half]),
                .tone_rd_data    (tone_rd_data[half]),
                .tone_done       (tone_done[half]),
                .valid           (corr_valid[half]),
                .first           (corr_first[half]),
                .re              (corr_re[half]),
                .im              (corr_im[half]),
                .tag             (corr_tag[half]),
                .sample_lost     (corr_lost[half])
            );

            fft1024 fft (
                .clk      (dsp_clk),
                .rst      (fft_rst[half]),
                .in_valid (corr_valid[half]),
                .in_first (corr_first[half]),
                .in_re    (corr_re[half]),
                .in_im    (corr_im[half]),
                .in_tag   (corr_tag[half]),
                .in_lost  (corr_lost[half]),
                .out_valid(fft_valid[half]),
                .out_first(fft_first[half]),
                .out_re   (fft_re[half]),
                .out_im   (fft_im[half]),
                .out_tag  (fft_tag[half])
            );

            comb_unit comb (
                .dsp_clk      (dsp_clk),
                .dsp_rst      (comb_rst[half]),
                .in_valid     (fft_valid[half]),
                .in_first     (fft_first[half]),
                .in_re        (fft_re[half]),
                .in_im        (fft_im[half]),
                .plan_valid   (plan_valid),
                .plan_root    (plan_root),
                .plan_accept  (plan_accept),
                .plan_index0  (plan_index0),
                .plan_index1  (plan_index1),
                .plan_start0  (plan_start0),
                .plan_start1  (plan_start1),
                .plan_epoch   (plan_epoch),
                .written_valid(written_valid[half]),
                .written_count(written_count[half]),
                .written_epoch(written_epoch[half]),
                .coef_late    (coef_late[half]),
                .track_clk    (track_clk),
                .track_rst    (track_rst),
                .wb_rd_addr   (wb_rd_addr),
                .wb_rd_data   (wb_rd_data[half])
            );
        end
    endgenerate

    // window allocation, one decision for both halves
    wire [11:0] sched_rd_addr;
    wire [7:0]  sched_rd_data;
    wire [7:0]  ue_rd_addr;
    wire [7:0]  ue_rd_data;
    wire [3:0]  root_rd_addr;
    wire [7:0]  root_rd_data;
    wire [7:0]  issued_count_bank0;
    wire [7:0]  issued_count_bank1;
    wire [15:0] dropped_count;
    wire [15:0] unreported_count;
    wire        desc_valid;
    wire        desc_ready;
    wire [63:0] desc;
    wire        wb_retire;
    wire        wb_clearing;

    window_alloc window_alloc (
        .dsp_clk            (dsp_clk),
        .dsp_rst            (alloc_rst),
        .left_first         (fft_first[0]),
        .left_tag           (fft_tag[0]),
        .right_first        (fft_first[1]),
        .right_tag          (fft_tag[1]),
        .sched_rd_addr      (sched_rd_addr),
        .sched_rd_data      (sched_rd_data),
        .ue_rd_addr         (ue_rd_addr),
        .ue_rd_data         (ue_rd_data),
        .root_rd_addr       (root_rd_addr),
        .root_rd_data       (root_rd_data),
        .plan_valid         (plan_valid),
        .plan_root          (plan_root),
        .plan_accept        (plan_accept),
        .plan_index0        (plan_index0),
        .plan_index1        (plan_index1),
        .plan_start0        (plan_start0),
        .plan_start1        (plan_start1),
        .plan_epoch         (plan_epoch),
        .left_written_valid (written_valid[0]),
        .left_written_count (written_count[0]),
        .left_written_epoch (written_epoch[0]),
        .right_written_valid(written_valid[1]),
        .right_written_count(written_count[1]),
        .right_written_epoch(written_epoch[1]),
        .issued_count_bank0 (issued_count_bank0),
        .issued_count_bank1 (issued_count_bank1),
        .dropped_count      (dropped_count),
        .unreported_count   (unreported_count),
        .track_clk          (track_clk),
        .track_rst          (track_rst),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc               (desc),
        .wb_retire          (wb_retire),
        .wb_clearing        (wb_clearing)
    );

    // dsp status
    wire [7:0]  dsp_status_addr;
    reg  [31:0] dsp_status_word;
    reg  [31:0] dsp_status_data;
    reg  [15:0] port_fault_count [0:3];
    integer     count_index;

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            for (count_index = 0; count_index < 4; count_index = count_index + 1)
                port_fault_count[count_index] <= 16'd0;
        end else begin
            for (count_index = 0; count_index < 4; count_index = count_index + 1)
                if (port_fault[count_index] && port_fault_count[count_index] != 16'hffff)
                    port_fault_count[count_index] <= port_fault_count[count_index] + 16'd1;
        end
    end

    assign tone_rd_addr = dsp_status_addr[4:0];

    always @(*) begin
        case (dsp_status_addr[4:0])
            5'd0: dsp_status_word = {10'd0, tl_gen, tl_bank, tl_sf_valid, tl_run, 1'b0,
                                     clock_stopped, port_lost, tone_done, coef_late, 2'd0};
            5'd1: dsp_status_word = {1'b0, fault_cause[3], 1'b0, fault_cause[2],
                                     1'b0, fault_cause[1], 1'b0, fault_cause[0], 16'd0};
            5'd2: dsp_status_word = {dropped_count, unreported_count};
            5'd3: dsp_status_word = {tl_sf_count, 10'd0, tl_slot};
            5'd4: dsp_status_word = {port_fault_count[1], port_fault_count[0]};
            5'd5: dsp_status_word = {port_fault_count[3], port_fault_count[2]};
            5'd6: dsp_status_word = {16'd0, issued_count_bank1, issued_count_bank0};
            default: dsp_status_word = 32'd0;
        endcase
    end

    // The dsp status link samples two cycles after the address changes. The
    // status words are registered here, because their inputs come from every
    // region of the die, and each half takes the tone address through a
    // register of its own, because the correlators sit on both sides.
    reg [31:0] dsp_status_held;

    always @(posedge dsp_clk)
        dsp_status_held <= dsp_status_word;

    (* keep *) always @(posedge dsp_clk) tone_address[0] <= tone_rd_addr;
    (* keep *) always @(posedge dsp_clk) tone_address[1] <= tone_rd_addr;

    always @(*) begin
        case (dsp_status_addr[7:5])
            3'd0:    dsp_status_data = dsp_status_held;
            3'd1:    dsp_status_data = tone_rd_data[0];
            3'd2:    dsp_status_data = tone_rd_data[1];
            default: dsp_status_data = 32'd0;
        endcase
    end

    // track: scheduler, two aligners, estimator
    wire [3:0]  track_history_gen;
    wire [15:0] track_delay_gain;
    wire [15:0] track_doppler_gain;
    wire [15:0] track_move_delay;
    wire [15:0] track_move_doppler;
    wire [7:0]  track_max_age;
    wire        track_cfg_loaded;
    wire [7:0]  retired_count_bank0;
    wire [7:0]  retired_count_bank1;
    wire [31:0] scheduler_status;
    wire        track_apply_ok;
    wire        history_late;

    wire        hist_cmd_valid;
    wire        hist_cmd_ready;
    wire [23:0] hist_cmd;
    wire        hist_wdata_valid;
    wire        hist_wdata_ready;
    wire [31:0] hist_wdata;
    wire        hist_rdata_valid;
    wire        hist_rdata_ready;
    wire [31:0] hist_rdata;
    wire        hist_rdata_header;
    wire        sdram_ready_track;
    wire [15:0] track_hist_status;

    wire        report_valid;
    wire        report_ready;
    wire [31:0] report_word;
    wire        report_last;
    wire [15:0] report_dropped;
    wire        report_overflow_track;
    wire        report_link_reset;
    wire        history_link_reset;

    // The aligner's ready comes through its own logic, so a register slice
    // keeps it out of the scheduler's paths.
    wire        feed_valid [0:1];
    wire        feed_ready [0:1];
    wire [31:0] feed_data [0:1];

    wire        al_cmd_valid [0:1];
    wire        al_cmd_ready [0:1];
    wire [44:0] al_cmd [0:1];
    wire        al_in_valid [0:1];
    wire        al_in_ready [0:1];
    wire [31:0] al_in_data [0:1];
    wire        al_new_valid [0:1];
    wire [7:0]  al_new_addr [0:1];
    wire [15:0] al_new_re [0:1];
    wire [15:0] al_new_im [0:1];
    // the estimator takes the UE from the scheduler
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  al_new_ue_local [0:1];
    wire        al_sum_valid [0:1];
    wire [7:0]  al_sum_addr [0:1];
    wire [17:0] al_sum_re [0:1];
    wire [17:0] al_sum_im [0:1];
    wire [5:0]  al_sum_ue_local [0:1];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        al_sum_done [0:1];

    wire        est_start;
    wire        est_aligner;
    wire        est_capture_half;
    wire        est_read_half;
    wire [15:0] est_applied_delay;
    wire [15:0] est_applied_doppler;
    wire [23:0] est_delay;
    wire [23:0] est_doppler;
    wire        est_delay_acquired;
    wire        est_doppler_acquired;
    wire        est_doppler_check;
    wire [1:0]  est_others;
    wire [33:0] est_spread;
    wire        est_done;
    wire [23:0] est_delay_out;
    wire [23:0] est_doppler_out;
    wire        est_delay_acquired_out;
    wire        est_doppler_acquired_out;
    wire        est_moved;
    wire [15:0] est_peak_power;
    wire [127:0] est_phase;

    // The track units hold until their configuration is loaded and while the
    // window-buffer crossing clears. The hold is registered, because it fans
    // out to every track register and the first routed runs failed on it.
    // One copy per unit, so each can be placed beside the unit it holds.
    // The keep on each always block stops synthesis from merging the copies.
    reg       scheduler_hold;
    reg       estimator_hold;
    reg [1:0] aligner_hold;
    initial begin
        scheduler_hold = 1'b1;
        estimator_hold = 1'b1;
        aligner_hold   = 2'b11;
    end
    // track_rst sets the copies directly, as for the dsp and mem copies
    wire track_hold_next = !track_cfg_loaded || wb_clearing;
    (* keep *) always @(posedge track_clk or posedge track_rst)
        if (track_rst) scheduler_hold <= 1'b1; else scheduler_hold <= track_hold_next;
    (* keep *) always @(posedge track_clk or posedge track_rst)
        if (track_rst) estimator_hold <= 1'b1; else estimator_hold <= track_hold_next;
    (* keep *) always @(posedge track_clk or posedge track_rst)
        if (track_rst) aligner_hold[0] <= 1'b1; else aligner_hold[0] <= track_hold_next;
    (* keep *) always @(posedge track_clk or posedge track_rst)
        if (track_rst) aligner_hold[1] <= 1'b1; else aligner_hold[1] <= track_hold_next;

    scheduler #(.UES(UES)) scheduler (
        .clk                     (track_clk),
        .rst                     (scheduler_hold),
        .gen                     (track_history_gen),
        .desc_valid              (desc_valid),
        .desc_ready              (desc_ready),
        .desc                    (desc),
        .wb_rd_en                (wb_rd_en),
        .wb_rd_addr              (wb_rd_addr),
        .wb_rd_data_left         (wb_rd_data[0]),
        .wb_rd_data_right        (wb_rd_data[1]),
        .wb_retire               (wb_retire),
        .hist_cmd_valid          (hist_cmd_valid),
        .hist_cmd_ready          (hist_cmd_ready),
        .hist_cmd                (hist_cmd),
        .hist_wdata_valid        (hist_wdata_valid),
        .hist_wdata_ready        (hist_wdata_ready),
        .hist_wdata              (hist_wdata),
        .hist_rdata_valid        (hist_rdata_valid),
        .hist_rdata_ready        (hist_rdata_ready),
        .hist_rdata              (hist_rdata),
        .hist_rdata_header       (hist_rdata_header),
        .hist_link_reset         (history_link_reset),
        .report_valid            (report_valid),
        .report_ready            (report_ready),
        .report_word             (report_word),
        .report_last             (report_last),
        .report_link_reset       (report_link_reset),
        .al0_cmd_valid           (al_cmd_valid[0]),
        .al0_cmd_ready           (al_cmd_ready[0]),
        .al0_cmd                 (al_cmd[0]),
        .al0_in_valid            (feed_valid[0]),
        .al0_in_ready            (feed_ready[0]),
        .al0_in_data             (feed_data[0]),
        .al0_sum_done            (al_sum_done[0]),
        .al1_cmd_valid           (al_cmd_valid[1]),
        .al1_cmd_ready           (al_cmd_ready[1]),
        .al1_cmd                 (al_cmd[1]),
        .al1_in_valid            (feed_valid[1]),
        .al1_in_ready            (feed_ready[1]),
        .al1_in_data             (feed_data[1]),
        .al1_sum_done            (al_sum_done[1]),
        .est_start               (est_start),
        .est_aligner             (est_aligner),
        .est_capture_half        (est_capture_half),
        .est_read_half           (est_read_half),
        .est_applied_delay       (est_applied_delay),
        .est_applied_doppler     (est_applied_doppler),
        .est_delay               (est_delay),
        .est_doppler             (est_doppler),
        .est_delay_acquired      (est_delay_acquired),
        .est_doppler_acquired    (est_doppler_acquired),
        .est_doppler_check       (est_doppler_check),
        .est_others              (est_others),
        .est_spread              (est_spread),
        .est_done                (est_done),
        .est_delay_out           (est_delay_out),
        .est_doppler_out         (est_doppler_out),
        .est_delay_acquired_out  (est_delay_acquired_out),
        .est_doppler_acquired_out(est_doppler_acquired_out),
        .est_moved               (est_moved),
        .est_peak_power          (est_peak_power),
        .est_phase               (est_phase),
        .track_max_age           (track_max_age),
        .retired_count_bank0     (retired_count_bank0),
        .retired_count_bank1     (retired_count_bank1),
        .track_status            (scheduler_status),
        .apply_ok                (track_apply_ok),
        .history_late            (history_late)
    );

    genvar aligner_index;
    generate
        for (aligner_index = 0; aligner_index < 2; aligner_index = aligner_index + 1) begin : aligners
            // two slices: the first sits by the scheduler and takes its
            // combinational valid, the second by the aligner, so the route
            // between them starts and ends at registers
            wire        launch_valid;
            wire        launch_ready;
            wire [31:0] launch_data;

            skid_buffer #(.WIDTH(32)) feed_launch (
                .clk      (track_clk),
                .rst      (aligner_hold[aligner_index]),
                .in_valid (feed_valid[aligner_index]),
                .in_ready (feed_ready[aligner_index]),
                .in_data  (feed_data[aligner_index]),
                .out_valid(launch_valid),
                .out_ready(launch_ready),
                .out_data (launch_data)
            );

            skid_buffer #(.WIDTH(32)) feed_slice (
                .clk      (track_clk),
                .rst      (aligner_hold[aligner_index]),
                .in_valid (launch_valid),
                .in_ready (launch_ready),
                .in_data  (launch_data),
                .out_valid(al_in_valid[aligner_index]),
                .out_ready(al_in_ready[aligner_index]),
                .out_data (al_in_data[aligner_index])
            );

            aligner #(.UES(UES / 2)) aligner (
                .clk         (track_clk),
                .rst         (aligner_hold[aligner_index]),
                .cmd_valid   (al_cmd_valid[aligner_index]),
                .cmd_ready   (al_cmd_ready[aligner_index]),
                .cmd         (al_cmd[aligner_index]),
                .in_valid    (al_in_valid[aligner_index]),
                .in_ready    (al_in_ready[aligner_index]),
                .in_data     (al_in_data[aligner_index]),
                .new_valid   (al_new_valid[aligner_index]),
                .new_addr    (al_new_addr[aligner_index]),
                .new_re      (al_new_re[aligner_index]),
                .new_im      (al_new_im[aligner_index]),
                .new_ue_local(al_new_ue_local[aligner_index]),
                .sum_valid   (al_sum_valid[aligner_index]),
                .sum_addr    (al_sum_addr[aligner_index]),
                .sum_re      (al_sum_re[aligner_index]),
                .sum_im      (al_sum_im[aligner_index]),
                .sum_ue_local(al_sum_ue_local[aligner_index]),
                .sum_done    (al_sum_done[aligner_index])
            );
        end
    endgenerate

    estimator estimator (
        .clk                 (track_clk),
        .rst                 (estimator_hold),
        .capture_aligner     (est_aligner),
        .capture_half        (est_capture_half),
        .read_half           (est_read_half),
        .al0_new_valid       (al_new_valid[0]),
        .al0_new_addr        (al_new_addr[0]),
        .al0_new_re          (al_new_re[0]),
        .al0_new_im          (al_new_im[0]),
        .al0_sum_valid       (al_sum_valid[0]),
        .al0_sum_addr        (al_sum_addr[0]),
        .al0_sum_re          (al_sum_re[0]),
        .al0_sum_im          (al_sum_im[0]),
        .al1_new_valid       (al_new_valid[1]),
        .al1_new_addr        (al_new_addr[1]),
        .al1_new_re          (al_new_re[1]),
        .al1_new_im          (al_new_im[1]),
        .al1_sum_valid       (al_sum_valid[1]),
        .al1_sum_addr        (al_sum_addr[1]),
        .al1_sum_re          (al_sum_re[1]),
        .al1_sum_im          (al_sum_im[1]),
        .start               (est_start),
        .applied_delay       (est_applied_delay),
        .applied_doppler     (est_applied_doppler),
        .delay_in            (est_delay),
        .doppler_in          (est_doppler),
        .delay_acquired_in   (est_delay_acquired),
        .doppler_acquired_in (est_doppler_acquired),
        .doppler_check       (est_doppler_check),
        .others              (est_others),
        .spread              (est_spread),
        .delay_gain          (track_delay_gain),
        .doppler_gain        (track_doppler_gain),
        .move_delay          (track_move_delay),
        .move_doppler        (track_move_doppler),
        .done                (est_done),
        .delay_out           (est_delay_out),
        .doppler_out         (est_doppler_out),
        .delay_acquired_out  (est_delay_acquired_out),
        .doppler_acquired_out(est_doppler_acquired_out),
        .moved               (est_moved),
        .peak_power          (est_peak_power),
        .phase               (est_phase)
    );

    // track status
    wire [7:0]  track_status_addr;
    reg  [31:0] track_status_data;

    always @(*) begin
        case (track_status_addr)
            8'd0: track_status_data = scheduler_status;
            8'd1: track_status_data = {track_hist_status, report_dropped};
            8'd2: track_status_data = {15'd0, sdram_ready_track, retired_count_bank1, retired_count_bank0};
            default: track_status_data = 32'd0;
        endcase
    end

    // mem: history store, report MAC, MDIO
    wire [3:0]  mem_history_gen;
    wire [47:0] mac_source;
    wire [47:0] mac_destination;
    wire [31:0] ip_source;
    wire [31:0] ip_destination;
    wire [15:0] udp_source_port;
    wire [15:0] udp_destination_port;
    wire [15:0] flush_timeout;
    wire        mem_cfg_loaded;
    wire        mem_apply_ok;
    wire [15:0] frames_sent;
    wire [31:0] history_status;
    wire        sdram_ready;

    wire        sdram_cke_reg;
    wire        sdram_cs_n_reg;
    wire        sdram_ras_n_reg;
    wire        sdram_cas_n_reg;
    wire        sdram_we_n_reg;
    wire [1:0]  sdram_ba_reg;
    wire [11:0] sdram_addr_reg;
    wire [3:0]  sdram_dqm_reg;
    wire [31:0] sdram_dq_out_reg;
    wire        sdram_dq_oe_reg;
    wire [31:0] sdram_dq_in;

    // the aligners' ready reaches the read-data FIFO enable only through this
    // register slice, which keeps it off the EBR clock-enable path
    wire        store_rdata_valid;
    wire        store_rdata_ready;
    wire [31:0] store_rdata;
    wire        store_rdata_header;

    // cleared with the history link, so no word of a cut burst is left here
    skid_buffer #(.WIDTH(33)) read_data_slice (
        .clk      (track_clk),
        .rst      (history_link_reset),
        .in_valid (store_rdata_valid),
        .in_ready (store_rdata_ready),
        .in_data  ({store_rdata_header, store_rdata}),
        .out_valid(hist_rdata_valid),
        .out_ready(hist_rdata_ready),
        .out_data ({hist_rdata_header, hist_rdata})
    );

    // The window-buffer clear of a dsp reset holds the scheduler, so it
    // also resets the history link. Otherwise the store would keep the
    // burst positions of the occasion that the scheduler abandoned.
    // track_rst sets this register directly, because the store passes it on
    // to the mem side, whose clock keeps running when PLL A stops.
    reg history_link_rst;
    initial history_link_rst = 1'b1;
    always @(posedge track_clk or posedge track_rst)
        if (track_rst) history_link_rst <= 1'b1; else history_link_rst <= wb_clearing;

    history_store #(.READ_LATENCY(6)) history_store (
        .track_clk        (track_clk),
        .track_rst        (history_link_rst),
        .track_gen        (track_history_gen),
        .hist_cmd_valid   (hist_cmd_valid),
        .hist_cmd_ready   (hist_cmd_ready),
        .hist_cmd         (hist_cmd),
        .hist_wdata_valid (hist_wdata_valid),
        .hist_wdata_ready (hist_wdata_ready),
        .hist_wdata       (hist_wdata),
        .hist_rdata_valid (store_rdata_valid),
        .hist_rdata_ready (store_rdata_ready),
        .hist_rdata       (store_rdata),
        .hist_rdata_header(store_rdata_header),
        .hist_link_reset  (history_link_reset),
        .sdram_ready_track(sdram_ready_track),
        .track_hist_status(track_hist_status),
        .mem_clk          (mem_clk),
        .mem_rst          (history_mem_rst),
        .mem_gen          (mem_history_gen),
        .mem_clk_capture  (mem_clk_capture),
        .sdram_cke        (sdram_cke_reg),
        .sdram_cs_n       (sdram_cs_n_reg),
        .sdram_ras_n      (sdram_ras_n_reg),
        .sdram_cas_n      (sdram_cas_n_reg),
        .sdram_we_n       (sdram_we_n_reg),
        .sdram_ba         (sdram_ba_reg),
        .sdram_addr       (sdram_addr_reg),
        .sdram_dqm        (sdram_dqm_reg),
        .sdram_dq_out     (sdram_dq_out_reg),
        .sdram_dq_oe      (sdram_dq_oe_reg),
        .sdram_dq_in      (sdram_dq_in),
        .sdram_ready      (sdram_ready),
        .mem_status       (history_status)
    );

    // SDRAM output registers
    // Every SDRAM output is registered once more in its I/O cell, one mem_clk
    // after the controller's register, so the route to the ball is the same
    // short one for every pin. The controller counts this cycle in its
    // READ_LATENCY. The controller's register stays in the fabric because
    // write data come straight from the FIFO's block RAM, which leaves no
    // time to reach an I/O cell in the same cycle.
    OFS1P3DX cke_register (.D(sdram_cke_reg), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0), .Q(sdram_cke));

    // command and DQM registers power up high, as a deselect with masked data
    wire [7:0] sdram_high_reg = {sdram_cs_n_reg, sdram_ras_n_reg, sdram_cas_n_reg, sdram_we_n_reg, sdram_dqm_reg};
    wire [7:0] sdram_high_pin;
    wire [13:0] sdram_low_reg = {sdram_ba_reg, sdram_addr_reg};
    wire [13:0] sdram_low_pin;
    wire [31:0] sdram_dq_tristate;
    // the enable as seen at the pins, which only the testbench's board model reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire        sdram_dq_oe = !sdram_dq_tristate[0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] sdram_dq_out;

    genvar sdram_bit;
    generate
        for (sdram_bit = 0; sdram_bit < 8; sdram_bit = sdram_bit + 1) begin : sdram_high
            OFS1P3BX output_register (.D(sdram_high_reg[sdram_bit]), .SP(1'b1), .SCLK(mem_clk), .PD(1'b0),
                                      .Q(sdram_high_pin[sdram_bit]));
        end
        for (sdram_bit = 0; sdram_bit < 14; sdram_bit = sdram_bit + 1) begin : sdram_low
            OFS1P3DX output_register (.D(sdram_low_reg[sdram_bit]), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0),
                                      .Q(sdram_low_pin[sdram_bit]));
        end

        // DQ data and enable, one enable register per pin
        for (sdram_bit = 0; sdram_bit < 32; sdram_bit = sdram_bit + 1) begin : sdram_data
            OFS1P3DX output_register (.D(sdram_dq_out_reg[sdram_bit]), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0),
                                      .Q(sdram_dq_out[sdram_bit]));
            OFS1P3BX tristate_register (.D(!sdram_dq_oe_reg), .SP(1'b1), .SCLK(mem_clk), .PD(1'b0),
                                        .Q(sdram_dq_tristate[sdram_bit]));
            BB pad (.I(sdram_dq_out[sdram_bit]), .T(sdram_dq_tristate[sdram_bit]), .O(sdram_dq_in[sdram_bit]),
                    .B(sdram_dq[sdram_bit]));
        end
    endgenerate

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = sdram_high_pin;
    assign {sdram_ba, sdram_addr} = sdram_low_pin;

    // SDRAM clock rises on the falling edge of mem_clk
    ODDRX1F sdram_clock_cell (.D0(1'b0), .D1(1'b1), .SCLK(mem_clk), .RST(1'b0), .Q(sdram_clk));

    wire [3:0] rgmii_txd_rise;
    wire [3:0] rgmii_txd_fall;
    wire       rgmii_ctl_rise;
    wire       rgmii_ctl_fall;

    report_mac report_mac (
        .track_clk           (track_clk),
        .track_rst           (track_rst),
        .report_valid        (report_valid),
        .report_ready        (report_ready),
        .report_word         (report_word),
        .report_last         (report_last),
        .report_dropped      (report_dropped),
        .report_overflow     (report_overflow_track),
        .report_link_reset   (report_link_reset),
        .mem_clk             (mem_clk),
        .mem_rst             (mac_mem_rst),
        .mem_cfg_loaded      (mem_cfg_loaded),
        .mac_source          (mac_source),
        .mac_destination     (mac_destination),
        .ip_source           (ip_source),
        .ip_destination      (ip_destination),
        .udp_source_port     (udp_source_port),
        .udp_destination_port(udp_destination_port),
        .flush_timeout       (flush_timeout),
        .mem_apply_ok        (mem_apply_ok),
        .frames_sent         (frames_sent),
        .rgmii_txd_rise      (rgmii_txd_rise),
        .rgmii_txd_fall      (rgmii_txd_fall),
        .rgmii_ctl_rise      (rgmii_ctl_rise),
        .rgmii_ctl_fall      (rgmii_ctl_fall)
    );

    wire report_overflow_mem;
    cdc_pulse report_overflow_crossing (
        .src_clk(track_clk), .src_rst(track_rst), .src_pulse(report_overflow_track),
        .dst_clk(mem_clk), .dst_rst(mem_rst), .dst_pulse(report_overflow_mem));

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rgmii_data
            ODDRX1F output_register (.D0(rgmii_txd_rise[bit_index]), .D1(rgmii_txd_fall[bit_index]),
                          .SCLK(mem_clk), .RST(1'b0), .Q(rgmii_txd[bit_index]));
        end
    endgenerate
    ODDRX1F rgmii_ctl_cell (.D0(rgmii_ctl_rise), .D1(rgmii_ctl_fall), .SCLK(mem_clk), .RST(1'b0), .Q(rgmii_tx_ctl));
    ODDRX1F rgmii_clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(mem_clk90), .RST(1'b0), .Q(rgmii_txc));

    // MDIO and PHY reset
    wire        mdio_cmd_valid;
    wire        mdio_cmd_write;
    wire [4:0]  mdio_phy_addr;
    wire [4:0]  mdio_reg_addr;
    wire [15:0] mdio_wdata;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire        mdio_done;
    wire        mdio_out;
    wire        mdio_oe;

    mdio_master mdio_master (
        .clk      (mem_clk),
        .rst      (mdio_mem_rst),
        .cmd_valid(mdio_cmd_valid),
        .cmd_write(mdio_cmd_write),
        .phy_addr (mdio_phy_addr),
        .reg_addr (mdio_reg_addr),
        .wdata    (mdio_wdata),
        .busy     (mdio_busy),
        .rdata    (mdio_rdata),
        .done     (mdio_done),
        .mdc      (mdc),
        .mdio_out (mdio_out),
        .mdio_oe  (mdio_oe),
        .mdio_in  (mdio)
    );

    assign mdio        = mdio_oe ? mdio_out : 1'bz;
    assign phy_reset_n = !mem_rst;

    // mem status
    wire [7:0]  mem_status_addr;
    reg  [31:0] mem_status_data;

    always @(*) begin
        case (mem_status_addr)
            8'd0: mem_status_data = history_status;
            8'd1: mem_status_data = {15'd0, sdram_ready, frames_sent};
            default: mem_status_data = 32'd0;
        endcase
    end

    // superframe phase request, registered so the synchronizer sees no glitch
    reg sf_phase_needed;
    always @(posedge dsp_clk) begin
        if (dsp_rst)
            sf_phase_needed <= 1'b0;
        else
            sf_phase_needed <= tl_run && !tl_sf_valid;
    end

    // host interrupt: ctrl runs on PLL A, so its loss of lock is shown from mem
    wire ctrl_irq_n;
    ctrl_irq_pin irq_pin (
        .mem_clk     (mem_clk),
        .ctrl_irq_n  (ctrl_irq_n),
        .pll_a_locked(pll_a_locked),
        .host_irq_n  (host_irq_n)
    );

    // ctrl
    wire spi_miso_out;
    wire spi_miso_oe;

    // SCK and MOSI take the first synchronizer stage in their I/O cells, so
    // both reach it over the same fixed path. spi_cs_n stays on the fabric
    // path, because its pin also drives the MISO enable directly and a pin
    // feeding an input register can have no other load.
    wire spi_sck_registered;
    wire spi_mosi_registered;
    IFS1P3DX spi_sck_register (.D(spi_sck), .SP(1'b1), .SCLK(ctrl_clk), .CD(1'b0), .Q(spi_sck_registered));
    IFS1P3DX spi_mosi_register (.D(spi_mosi), .SP(1'b1), .SCLK(ctrl_clk), .CD(1'b0), .Q(spi_mosi_registered));
    // the domains take their own synchronized copies of the generation
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] history_gen;
    /* verilator lint_on UNUSEDSIGNAL */

    ctrl_unit #(.UES(UES)) ctrl_unit (
        .ctrl_clk            (ctrl_clk),
        .ctrl_rst            (ctrl_rst),
        .dsp_clk             (dsp_clk),
        .dsp_rst             (dsp_rst),
        .track_clk           (track_clk),
        .track_rst           (track_rst),
        .mem_clk             (mem_clk),
        .mem_rst             (mem_rst),
        .pll_a_locked        (pll_a_locked),
        .pll_b_locked        (pll_b_locked),
        .spi_sck             (spi_sck_registered),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi_registered),
        .spi_miso            (spi_miso_out),
        .spi_miso_oe         (spi_miso_oe),
        .host_irq_n          (ctrl_irq_n),
        .cal_tone_en         (cal_tone_en),
        .soft_reset_port     (soft_reset_port),
        .soft_reset_dsp      (soft_reset_dsp),
        .soft_reset_track    (soft_reset_track),
        .soft_reset_mem      (soft_reset_mem),
        .history_gen         (history_gen),
        .dsp_slot_start      (slot_start),
        .dsp_timeline_idle   (timeline_idle),
        .dsp_cfg_loaded      (dsp_cfg_loaded),
        .port_offset         (port_offset),
        .chain_gain          (chain_gain),
        .chain_offset_i      (chain_offset_i),
        .chain_offset_q      (chain_offset_q),
        .chain_int_delay     (chain_int_delay),
        .chain_mu            (chain_mu),
        .tone_enable         (tone_enable),
        .tone_step           (tone_step),
        .tone_length_log2    (tone_length_log2),
        .active_bank         (active_bank),
        .sf_phase            (sf_phase),
        .sf_phase_load       (sf_phase_load),
        .sched_rd_addr       (sched_rd_addr),
        .sched_rd_data       (sched_rd_data),
        .ue_rd_addr          (ue_rd_addr),
        .ue_rd_data          (ue_rd_data),
        .root_rd_addr        (root_rd_addr),
        .root_rd_data        (root_rd_data),
        .dsp_status_addr     (dsp_status_addr),
        .dsp_status_data     (dsp_status_data),
        .tl_bank             (tl_bank),
        .tl_sf_valid         (tl_sf_valid),
        .sf_phase_needed     (sf_phase_needed),
        .port_lost           (port_lost),
        .issued_count_bank0  (issued_count_bank0),
        .issued_count_bank1  (issued_count_bank1),
        .track_apply_ok      (track_apply_ok),
        .track_cfg_loaded    (track_cfg_loaded),
        .track_delay_gain    (track_delay_gain),
        .track_doppler_gain  (track_doppler_gain),
        .track_move_delay    (track_move_delay),
        .track_move_doppler  (track_move_doppler),
        .track_max_age       (track_max_age),
        .track_history_gen   (track_history_gen),
        .track_status_addr   (track_status_addr),
        .track_status_data   (track_status_data),
        .retired_count_bank0 (retired_count_bank0),
        .retired_count_bank1 (retired_count_bank1),
        .history_late        (history_late),
        .mem_apply_ok        (mem_apply_ok),
        .mem_cfg_loaded      (mem_cfg_loaded),
        .mac_source          (mac_source),
        .mac_destination     (mac_destination),
        .ip_source           (ip_source),
        .ip_destination      (ip_destination),
        .udp_source_port     (udp_source_port),
        .udp_destination_port(udp_destination_port),
        .flush_timeout       (flush_timeout),
        .mem_history_gen     (mem_history_gen),
        .mem_status_addr     (mem_status_addr),
        .mem_status_data     (mem_status_data),
        .report_overflow     (report_overflow_mem),
        .mdio_cmd_valid      (mdio_cmd_valid),
        .mdio_cmd_write      (mdio_cmd_write),
        .mdio_phy_addr       (mdio_phy_addr),
        .mdio_reg_addr       (mdio_reg_addr),
        .mdio_wdata          (mdio_wdata),
        .mdio_busy           (mdio_busy),
        .mdio_rdata          (mdio_rdata),
        .mdio_done           (mdio_done),
        .trim_mode           (trim_mode),
        .trim_held           (trim_held),
        .pattern_hold        (pattern_hold),
        .count_start         (count_start),
        .count_command       (count_command),
        .count_valid         (count_valid),
        .count_result        (count_result),
        .delay_loadn         (delay_loadn),
        .delay_move          (delay_move),
        .delay_direction     (delay_direction),
        .delay_flag          (delay_flag)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
endmodule
