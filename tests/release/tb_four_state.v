`timescale 1ns / 1ps
// Four-state check of the receiver_top pins after board reset, for Icarus Verilog
module tb_four_state;
    localparam real REF_PERIOD  = 1000.0 / 30.72;
    localparam real OSC_PERIOD  = 40.0;
    localparam real PORT_PERIOD = REF_PERIOD / 4.0;
    localparam real RUN_TIME    = 20000.0;

    reg         refclk_30m72 = 1'b0;
    reg         osc_25m      = 1'b0;
    reg         board_reset_n;
    reg  [3:0]  lvds_clk     = 4'd0;
    wire [3:0]  lvds_frame   = 4'd0;
    wire [23:0] lvds_data    = 24'd0;

    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_addr;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc;
    tri1        mdio;
    wire        phy_reset_n;

    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        host_irq_n;
    wire        cal_tone_en;

    // clocks
    always #(REF_PERIOD / 2.0) refclk_30m72 = ~refclk_30m72;

    initial begin
        #7.3;
        forever #(OSC_PERIOD / 2.0) osc_25m = ~osc_25m;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            initial begin
                #(1.0 + 1.6 * p);
                forever #(PORT_PERIOD / 2.0) lvds_clk[p] = ~lvds_clk[p];
            end
        end
    endgenerate

    // No SDRAM is fitted, so the data bus sees only a weak pull-down, as
    // the captured read data must not matter before the controller reads.
    assign (weak0, weak1) sdram_dq = 32'd0;

    receiver_top dut (
        .refclk_30m72 (refclk_30m72),
        .osc_25m      (osc_25m),
        .board_reset_n(board_reset_n),
        .lvds_clk     (lvds_clk),
        .lvds_frame   (lvds_frame),
        .lvds_data    (lvds_data),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_addr   (sdram_addr),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .host_irq_n   (host_irq_n),
        .cal_tone_en  (cal_tone_en)
    );

    spi_host #(.SCK_PERIOD_NS(144.0), .CS_GAP_NS(100.0)) host (
        .sck    (spi_sck),
        .cs_n   (spi_cs_n),
        .mosi   (spi_mosi),
        .miso   (spi_miso),
        .miso_oe(1'b1)
    );

    // domain reset release
    wire [3:0] domain_rst = {dut.mem_rst, dut.track_rst, dut.dsp_rst, dut.ctrl_rst};
    wire       released   = domain_rst === 4'b0000;
    real       release_time [0:3];
    real       all_released_time = -1.0;
    integer    d;

    initial
        for (d = 0; d < 4; d = d + 1)
            release_time[d] = -1.0;

    always @(domain_rst)
        for (d = 0; d < 4; d = d + 1)
            if (domain_rst[d] === 1'b0 && release_time[d] < 0.0 && board_reset_n === 1'b1)
                release_time[d] = $realtime;

    always @(released)
        if (released && all_released_time < 0.0 && board_reset_n === 1'b1)
            all_released_time = $realtime;

    // pin watches
    four_state_watch #(.WIDTH(1),  .NAME("sdram_clk"))    w_sdram_clk   (sdram_clk,    1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("sdram_cke"))    w_sdram_cke   (sdram_cke,    1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("sdram_cs_n"))   w_sdram_cs_n  (sdram_cs_n,   1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("sdram_ras_n"))  w_sdram_ras_n (sdram_ras_n,  1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("sdram_cas_n"))  w_sdram_cas_n (sdram_cas_n,  1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("sdram_we_n"))   w_sdram_we_n  (sdram_we_n,   1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(2),  .NAME("sdram_ba"))     w_sdram_ba    (sdram_ba,     1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(12), .NAME("sdram_addr"))   w_sdram_addr  (sdram_addr,   1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(4),  .NAME("sdram_dqm"))    w_sdram_dqm   (sdram_dqm,    1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(32), .NAME("sdram_dq"))     w_sdram_dq    (sdram_dq,     dut.sdram_dq_oe !== 1'b0, 1'b0,
                                                                         released);
    four_state_watch #(.WIDTH(1),  .NAME("rgmii_txc"))    w_rgmii_txc   (rgmii_txc,    1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("rgmii_tx_ctl")) w_rgmii_tx_ctl(rgmii_tx_ctl, 1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(4),  .NAME("rgmii_txd"))    w_rgmii_txd   (rgmii_txd,    1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("mdc"))          w_mdc         (mdc,          1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("mdio"))         w_mdio        (mdio,         1'b1, 1'b1, released);
    four_state_watch #(.WIDTH(1),  .NAME("phy_reset_n"))  w_phy_reset_n (phy_reset_n,  1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("spi_miso"))     w_spi_miso    (spi_miso,     1'b1, spi_cs_n !== 1'b0,
                                                                         released);
    four_state_watch #(.WIDTH(1),  .NAME("host_irq_n"))   w_host_irq_n  (host_irq_n,   1'b1, 1'b0, released);
    four_state_watch #(.WIDTH(1),  .NAME("cal_tone_en"))  w_cal_tone_en (cal_tone_en,  1'b1, 1'b0, released);

    // planted fault for the check itself
    initial
        if ($test$plusargs("plant_unknown")) begin
            #12000.0;
            force cal_tone_en = 1'bx;
            #1000.0;
            release cal_tone_en;
        end

    // run
    reg [31:0] identity;
    integer    failures;
    initial begin
        board_reset_n = 1'b0;
        #500.0;
        board_reset_n = 1'b1;

        // a register read drives MISO through its data bits
        #6000.0;
        host.spi_read(15'h0000, identity);

        #(RUN_TIME - $realtime);
        failures = 0;
        $display("FOUR_STATE domain release (us): ctrl %0.3f dsp %0.3f track %0.3f mem %0.3f",
                 release_time[0] / 1000.0, release_time[1] / 1000.0, release_time[2] / 1000.0,
                 release_time[3] / 1000.0);
        if (all_released_time < 0.0) begin
            $display("FOUR_STATE ERROR some domain never left reset");
            failures = failures + 1;
        end
        if (identity !== 32'h5552_5838) begin
            $display("FOUR_STATE ERROR IDENTITY read %08x", identity);
            failures = failures + 1;
        end
        if (host.miso_errors != 0) begin
            $display("FOUR_STATE ERROR %0d unknown MISO bits during the read", host.miso_errors);
            failures = failures + 1;
        end
        w_sdram_clk.summary(failures);
        w_sdram_cke.summary(failures);
        w_sdram_cs_n.summary(failures);
        w_sdram_ras_n.summary(failures);
        w_sdram_cas_n.summary(failures);
        w_sdram_we_n.summary(failures);
        w_sdram_ba.summary(failures);
        w_sdram_addr.summary(failures);
        w_sdram_dqm.summary(failures);
        w_sdram_dq.summary(failures);
        w_rgmii_txc.summary(failures);
        w_rgmii_tx_ctl.summary(failures);
        w_rgmii_txd.summary(failures);
        w_mdc.summary(failures);
        w_mdio.summary(failures);
        w_phy_reset_n.summary(failures);
        w_spi_miso.summary(failures);
        w_host_irq_n.summary(failures);
        w_cal_tone_en.summary(failures);
        $display("FOUR_STATE DONE at %0.1f us, all domains out of reset at %0.3f us, failures=%0d",
                 $realtime / 1000.0, all_released_time / 1000.0, failures);
        $finish;
    end
endmodule

// Tracks the unknown stretches of one pin. A pin is unknown when a bit is X,
// or Z while it must be driven, and it is not judged while check is low.
module four_state_watch #(
    parameter integer WIDTH = 1,
    parameter         NAME  = "pin"
) (
    input [WIDTH-1:0] value,
    input             check,
    input             z_allowed,
    input             released
);
    reg     unknown       = 1'b0;
    real    stretch_start = 0.0;
    real    released_at   = 0.0;
    real    last_unknown  = -1.0;
    real    unknown_after = 0.0;
    integer stretches     = 0;

    function has_unknown(input [WIDTH-1:0] bits, input check_now, input z_ok);
        integer k;
        begin
            has_unknown = 1'b0;
            if (check_now !== 1'b0)
                for (k = 0; k < WIDTH; k = k + 1)
                    if (bits[k] === 1'bx || (bits[k] === 1'bz && z_ok !== 1'b1))
                        has_unknown = 1'b1;
        end
    endfunction

    function real after_release(input real from);
        after_release = $realtime - (from > released_at ? from : released_at);
    endfunction

    always @(posedge released)
        released_at = $realtime;

    // A stretch of zero length is an ordering race between delta cycles
    // (spi_miso_oe follows spi_cs_n combinationally), so it is not counted.
    always @(value, check, z_allowed, released) begin
        if (has_unknown(value, check, z_allowed) && !unknown) begin
            unknown       = 1'b1;
            stretch_start = $realtime;
        end else if (!has_unknown(value, check, z_allowed) && unknown) begin
            unknown = 1'b0;
            if ($realtime > stretch_start) begin
                last_unknown = $realtime;
                if (released) begin
                    stretches     = stretches + 1;
                    unknown_after = unknown_after + after_release(stretch_start);
                end
            end
        end
    end

    task summary(inout integer failures);
        begin
            if (unknown) begin
                $display("FOUR_STATE FAIL %0s unknown from %0.3f us to the end of the run", NAME,
                         stretch_start / 1000.0);
                failures = failures + 1;
            end else if (stretches > 0) begin
                $display("FOUR_STATE FAIL %0s unknown %0.3f us in %0d stretches after reset, last until %0.3f us",
                         NAME, unknown_after / 1000.0, stretches, last_unknown / 1000.0);
                failures = failures + 1;
            end else if (last_unknown >= 0.0) begin
                $display("FOUR_STATE ok   %0s known from %0.3f us", NAME, last_unknown / 1000.0);
            end else begin
                $display("FOUR_STATE ok   %0s never unknown", NAME);
            end
        end
    endtask
endmodule
