// SDRAM, RGMII, MDIO, SPI and slow-pin cells of receiver_top under its port names, for the I/O budget
module io_top (
    input         refclk_30m72,
    input         osc_25m,
    input         board_reset_n,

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
    // PLL B is receiver_top's, so mem_clk90 and mem_clk_capture keep their
    // phases. ctrl runs straight from the reference pin, because nothing here
    // depends on its frequency.
    wire ctrl_clk = refclk_30m72;
    wire mem_clk;
    wire mem_clk90;
    wire mem_clk_capture;
    wire pll_b_locked;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] pll_b_spare;
    /* verilator lint_on UNUSEDSIGNAL */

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
    wire board_reset = !board_reset_n;
    wire ctrl_rst;
    wire mem_rst;
    reset_sync #(.STAGES(4)) ctrl_reset (.clk(ctrl_clk), .rst_in(board_reset), .rst(ctrl_rst));
    reset_sync #(.STAGES(4)) mem_reset (.clk(mem_clk), .rst_in(board_reset | !pll_b_locked), .rst(mem_rst));

    // SDRAM controller stand-in
    reg  [31:0] dq_sample;
    reg  [31:0] dq_capture;
    reg  [31:0] pattern;
    reg  [3:0]  command;
    reg  [3:0]  mask;
    reg         enable;
    reg  [31:0] write_data;
    reg         dq_oe_reg;
    wire [31:0] sdram_dq_in;

    always @(posedge mem_clk_capture)
        dq_sample <= sdram_dq_in;

    always @(posedge mem_clk) begin
        dq_capture <= dq_sample;
        if (mem_rst) begin
            pattern   <= 32'h0000_0001;
            command   <= 4'b0111;
            mask      <= 4'hF;
            enable    <= 1'b0;
            dq_oe_reg <= 1'b0;
        end else begin
            pattern   <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
            command   <= pattern[3:0];
            mask      <= pattern[7:4];
            enable    <= 1'b1;
            dq_oe_reg <= pattern[8];
        end
        write_data <= dq_capture ^ pattern;
    end

    // SDRAM output registers
    wire [7:0]  sdram_high_reg = {command, mask};
    wire [7:0]  sdram_high_pin;
    wire [13:0] sdram_low_reg = pattern[22:9];
    wire [13:0] sdram_low_pin;
    wire [31:0] sdram_dq_out;
    wire [31:0] sdram_dq_tristate;

    OFS1P3DX cke_register (.D(enable), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0), .Q(sdram_cke));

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
        for (sdram_bit = 0; sdram_bit < 32; sdram_bit = sdram_bit + 1) begin : sdram_data
            OFS1P3DX output_register (.D(write_data[sdram_bit]), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0),
                                      .Q(sdram_dq_out[sdram_bit]));
            OFS1P3BX tristate_register (.D(!dq_oe_reg), .SP(1'b1), .SCLK(mem_clk), .PD(1'b0),
                                        .Q(sdram_dq_tristate[sdram_bit]));
            BB pad (.I(sdram_dq_out[sdram_bit]), .T(sdram_dq_tristate[sdram_bit]), .O(sdram_dq_in[sdram_bit]),
                    .B(sdram_dq[sdram_bit]));
        end
    endgenerate

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = sdram_high_pin;
    assign {sdram_ba, sdram_addr} = sdram_low_pin;

    ODDRX1F sdram_clock_cell (.D0(1'b0), .D1(1'b1), .SCLK(mem_clk), .RST(1'b0), .Q(sdram_clk));

    // RGMII transmit
    reg [3:0] txd_rise;
    reg [3:0] txd_fall;
    reg       ctl_rise;
    reg       ctl_fall;

    always @(posedge mem_clk) begin
        txd_rise <= dq_capture[3:0] ^ pattern[12:9];
        txd_fall <= dq_capture[7:4] ^ pattern[16:13];
        ctl_rise <= ^dq_capture[15:8];
        ctl_fall <= ^dq_capture[23:16];
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rgmii_data
            ODDRX1F output_register (.D0(txd_rise[bit_index]), .D1(txd_fall[bit_index]),
                                     .SCLK(mem_clk), .RST(1'b0), .Q(rgmii_txd[bit_index]));
        end
    endgenerate

    ODDRX1F rgmii_ctl_cell (.D0(ctl_rise), .D1(ctl_fall), .SCLK(mem_clk), .RST(1'b0), .Q(rgmii_tx_ctl));
    ODDRX1F rgmii_clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(mem_clk90), .RST(1'b0), .Q(rgmii_txc));

    // MDIO and PHY reset
    reg  [5:0]  mdc_divider;
    reg         mdc_reg;
    reg         mdio_out;
    reg         mdio_oe;
    reg  [15:0] mdio_shift;
    wire        mdio_seen;

    cdc_sync #(.WIDTH(1)) mdio_synchronizer (.clk(mem_clk), .rst(mem_rst), .d(mdio), .q(mdio_seen));

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            mdc_divider <= 6'd0;
            mdc_reg     <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_oe     <= 1'b0;
            mdio_shift  <= 16'd0;
        end else begin
            mdc_divider <= mdc_divider + 6'd1;
            mdc_reg     <= mdc_divider[5];
            if (mdc_divider == 6'd63) begin
                mdio_shift <= {mdio_shift[14:0], mdio_seen};
                mdio_oe    <= mdio_shift[15];
            end
            if (mdc_divider == 6'd31)
                mdio_out <= mdio_shift[0] ^ pattern[0];
        end
    end

    assign mdc         = mdc_reg;
    assign mdio        = mdio_oe ? mdio_out : 1'bz;
    assign phy_reset_n = !mem_rst;

    // SPI
    wire spi_sck_registered;
    wire spi_mosi_registered;
    IFS1P3DX spi_sck_register (.D(spi_sck), .SP(1'b1), .SCLK(ctrl_clk), .CD(1'b0), .Q(spi_sck_registered));
    IFS1P3DX spi_mosi_register (.D(spi_mosi), .SP(1'b1), .SCLK(ctrl_clk), .CD(1'b0), .Q(spi_mosi_registered));

    wire cs_n;
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) cs_synchronizer (.clk(ctrl_clk), .rst(ctrl_rst), .d(spi_cs_n), .q(cs_n));

    (* async_reg = "true" *) reg sck, mosi;
    reg        sck_last;
    reg [31:0] shift;
    reg        miso_bit;
    reg        tone_reg;
    reg        irq_reg;

    always @(posedge ctrl_clk) begin
        {sck, mosi} <= ctrl_rst ? 2'b00 : {spi_sck_registered, spi_mosi_registered};
        if (ctrl_rst) begin
            sck_last <= 1'b0;
            shift    <= 32'd0;
            miso_bit <= 1'b0;
            tone_reg <= 1'b0;
            irq_reg  <= 1'b1;
        end else begin
            sck_last <= sck;
            if (!cs_n && sck && !sck_last)
                shift <= {shift[30:0], mosi};
            if (!cs_n && !sck && sck_last)
                miso_bit <= shift[31];
            if (cs_n) begin
                tone_reg <= shift[0];
                irq_reg  <= !shift[1];
            end
        end
    end

    assign spi_miso    = !spi_cs_n ? miso_bit : 1'bz;
    assign cal_tone_en = tone_reg;

    // host interrupt, the AND of the ctrl request and the lock as mem sees them
    wire irq_n_seen;
    wire locked_seen;
    cdc_sync #(.WIDTH(1)) irq_synchronizer (.clk(mem_clk), .rst(1'b0), .d(irq_reg), .q(irq_n_seen));
    cdc_sync #(.WIDTH(1)) lock_synchronizer (.clk(mem_clk), .rst(1'b0), .d(pll_b_locked), .q(locked_seen));
    assign host_irq_n = irq_n_seen && locked_seen;
endmodule
