`timescale 1ns / 1ps
// Pin-level testbench of receiver_top, checked against the bit-exact model
module tb_receiver_top #(
    parameter integer UES        = 96,
    parameter integer PORT_WORDS = 4194304
);
    localparam real REF_PERIOD  = 1000.0 / 30.72;
    localparam real OSC_PERIOD  = 40.0;
    localparam real SCK_PERIOD  = 144.0;
    localparam real QUIET_TIME  = 400000.0;

    // register addresses
    localparam [14:0] IDENTITY     = 15'h0000;
    localparam [14:0] SOFT_RESET   = 15'h0002;
    localparam [14:0] APPLY        = 15'h0003;
    localparam [14:0] STATUS       = 15'h0004;
    localparam [14:0] IRQ_STATUS   = 15'h0005;
    localparam [14:0] IRQ_ENABLE   = 15'h0006;
    localparam [14:0] MDIO_COMMAND = 15'h0007;
    localparam [14:0] MDIO_RESULT  = 15'h0008;
    localparam [14:0] STATUS_RESULT = 15'h0009;
    localparam [14:0] SF_PHASE     = 15'h000A;
    localparam [14:0] ACTIVE_BANK  = 15'h000B;
    localparam [14:0] VERSION      = 15'h0001;
    localparam [14:0] TABLE_ERRORS = 15'h000C;
    localparam [14:0] UE_COUNT     = 15'h000D;
    localparam [14:0] TRIM_CONTROL = 15'h0060;
    localparam [14:0] TRIM_STATUS  = 15'h0061;
    localparam [14:0] MAC_SOURCE   = 15'h0050;
    localparam [14:0] MAC_DEST     = 15'h0052;
    localparam [14:0] IP_SOURCE    = 15'h0054;
    localparam [14:0] IP_DEST      = 15'h0055;
    localparam [14:0] UDP_PORTS    = 15'h0056;
    localparam [14:0] TONE_CONTROL = 15'h0011;
    localparam [14:0] TONE_STEP    = 15'h0012;
    localparam [14:0] DSP_STATUS   = 15'h0100;
    localparam [14:0] TRACK_STATUS = 15'h0200;
    localparam [14:0] MEM_STATUS   = 15'h0300;

    // ------------------------------------------------------------------
    // board
    // ------------------------------------------------------------------

    reg         refclk_30m72;
    reg         osc_25m;
    reg         board_reset_n;
    reg         ports_start;

    wire [3:0]  lvds_clk;
    wire [3:0]  lvds_frame;
    wire [23:0] lvds_data;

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

    // Reference clock edges from absolute times, so PLL A and the ports
    // stay locked to it over the whole run. The host can hold it low between
    // ref_stop_start and ref_stop_end, and it resumes in its old phase.
    integer ref_edge;
    real    ref_stop_start = -1.0;
    real    ref_stop_end   = -1.0;
    initial begin
        refclk_30m72 = 1'b0;
        ref_edge     = 0;
        forever begin
            ref_edge = ref_edge + 1;
            #(1.0 + ref_edge * REF_PERIOD / 2.0 - $realtime);
            if ($realtime >= ref_stop_start && $realtime < ref_stop_end)
                refclk_30m72 = 1'b0;
            else
                refclk_30m72 = ref_edge % 2 == 1;
        end
    end

    // The oscillator can be held low between osc_stop_start and
    // osc_stop_end for a PLL B loss, and resumes in its old phase.
    integer osc_edge;
    real    osc_stop_start = -1.0;
    real    osc_stop_end   = -1.0;
    initial begin
        osc_25m  = 1'b0;
        osc_edge = 0;
        forever begin
            osc_edge = osc_edge + 1;
            #(7.3 + osc_edge * OSC_PERIOD / 2.0 - $realtime);
            if ($realtime >= osc_stop_start && $realtime < osc_stop_end)
                osc_25m = 1'b0;
            else
                osc_25m = osc_edge % 2 == 1;
        end
    end

    wire [3:0]  source_clk;
    wire [3:0]  source_frame;
    wire [23:0] source_data;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            lvds_driver #(.PERIOD_NS(REF_PERIOD / 4.0), .MAX_WORDS(PORT_WORDS)) driver (
                .start(ports_start),
                .clk  (source_clk[p]),
                .frame(source_frame[p]),
                .data (source_data[6*p +: 6])
            );
        end
    endgenerate

    // Board between the transceivers and the balls. Pair 7p + j (j = 6 the
    // frame pair) arrives pair_skew ns late against its port clock, set by
    // a trim case. Every pin of a port also takes the port's delay, which
    // is the largest early skew of the port, so an early pair still has a
    // delay to lose.
    real    pair_skew [0:27];
    real    port_delay [0:3];
    integer board_line;
    initial begin
        for (board_line = 0; board_line < 28; board_line = board_line + 1)
            pair_skew[board_line] = 0.0;
        for (board_line = 0; board_line < 4; board_line = board_line + 1)
            port_delay[board_line] = 0.0;
    end

    // A line without delay is a wire, which keeps the plain cases as fast
    // as before.
    generate
        for (p = 0; p < 4; p = p + 1) begin : board_clock
            reg  line   = 1'b0;
            wire direct = port_delay[p] == 0.0;
            always @(source_clk[p])
                if (!direct)
                    line <= #(port_delay[p]) source_clk[p];
            assign lvds_clk[p] = direct ? source_clk[p] : line;
        end
        for (p = 0; p < 28; p = p + 1) begin : board_pair
            wire source = p % 7 == 6 ? source_frame[p / 7] : source_data[6 * (p / 7) + p % 7];
            reg  line   = 1'b0;
            wire direct = port_delay[p / 7] + pair_skew[p] == 0.0;
            always @(source)
                if (!direct)
                    line <= #(port_delay[p / 7] + pair_skew[p]) source;
            if (p % 7 == 6) begin : frame_pin
                assign lvds_frame[p / 7] = direct ? source : line;
            end else begin : data_pin
                assign lvds_data[6 * (p / 7) + p % 7] = direct ? source : line;
            end
        end
    endgenerate

    receiver_top #(.UES(UES)) dut (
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

    // SDRAM board: every FPGA output reaches the SDRAM after the output
    // delay and the trace, and read data come back after the trace, at the
    // middle of the assumed ranges of the memory chapter's I/O budget. DQ is
    // split into two delayed directions with the controller's own output
    // enable and data, because Verilator cannot delay a net that is driven
    // from both ends.
    localparam real SDRAM_OUT  = 3.25 + 0.7;
    localparam real SDRAM_BACK = 0.7;

    wire        far_clk;
    wire        far_cke;
    wire        far_cs_n;
    wire        far_ras_n;
    wire        far_cas_n;
    wire        far_we_n;
    wire [1:0]  far_ba;
    wire [11:0] far_addr;
    wire [3:0]  far_dqm;
    wire [31:0] far_dq;

    assign #(SDRAM_OUT) far_clk   = sdram_clk;
    assign #(SDRAM_OUT) far_cke   = sdram_cke;
    assign #(SDRAM_OUT) far_cs_n  = sdram_cs_n;
    assign #(SDRAM_OUT) far_ras_n = sdram_ras_n;
    assign #(SDRAM_OUT) far_cas_n = sdram_cas_n;
    assign #(SDRAM_OUT) far_we_n  = sdram_we_n;
    assign #(SDRAM_OUT) far_ba    = sdram_ba;
    assign #(SDRAM_OUT) far_addr  = sdram_addr;
    assign #(SDRAM_OUT) far_dqm   = sdram_dqm;

    reg        far_dq_enable = 1'b0;
    reg [31:0] far_dq_value  = 32'd0;
    reg [31:0] near_dq_value = 32'd0;
    always @(dut.sdram_dq_oe)  far_dq_enable <= #(SDRAM_OUT) dut.sdram_dq_oe;
    always @(dut.sdram_dq_out) far_dq_value  <= #(SDRAM_OUT) dut.sdram_dq_out;
    always @(far_dq)           near_dq_value <= #(SDRAM_BACK) far_dq;
    assign far_dq   = far_dq_enable ? far_dq_value : 32'bz;
    assign sdram_dq = dut.sdram_dq_oe ? 32'bz : near_dq_value;

    // AUTO REFRESH commands at the SDRAM, for placing a mem reset
    integer refreshes       = 0;
    real    last_refresh    = 0.0;
    real    refresh_period  = 0.0;
    always @(posedge far_clk) begin
        if (!far_cs_n && !far_ras_n && !far_cas_n && far_we_n && far_cke) begin
            refresh_period = $realtime - last_refresh;
            last_refresh   = $realtime;
            refreshes      = refreshes + 1;
        end
    end

    sdram_model sdram (
        .clk  (far_clk),
        .cke  (far_cke),
        .cs_n (far_cs_n),
        .ras_n(far_ras_n),
        .cas_n(far_cas_n),
        .we_n (far_we_n),
        .ba   (far_ba),
        .addr (far_addr),
        .dqm  (far_dqm),
        .dq   (far_dq)
    );

    reg [47:0] mac_source;
    reg [47:0] mac_destination;
    reg [31:0] ip_source;
    reg [31:0] ip_destination;
    reg [31:0] udp_ports;

    rgmii_monitor monitor (
        .txc                   (rgmii_txc),
        .tx_ctl                (rgmii_tx_ctl),
        .txd                   (rgmii_txd),
        .expect_mac_destination(mac_destination),
        .expect_mac_source     (mac_source),
        .expect_ip_source      (ip_source),
        .expect_ip_destination (ip_destination),
        .expect_udp_source     (udp_ports[31:16]),
        .expect_udp_destination(udp_ports[15:0])
    );

    // A wrong or zero UDP checksum on a frame with a good FCS is a fault
    // whatever the case allows for cut frames, so the run ends there.
    always @(posedge rgmii_txc)
        if (monitor.checksum_frames != 0)
            stop("UDP checksum wrong or zero on a frame whose FCS holds");

    // loop time, latency and rates, built by scripts/rates.sh only
`ifdef RATE_MONITOR
    rate_monitor rates (
        .port_words0(port[0].driver.words_sent), .port_words1(port[1].driver.words_sent),
        .port_words2(port[2].driver.words_sent), .port_words3(port[3].driver.words_sent),
        .dsp_clk(dut.dsp_clk), .sample_valid(dut.sample_valid), .tl_sf_valid(dut.tl_sf_valid),
        .track_clk(dut.track_clk), .desc_valid(dut.desc_valid), .desc_ready(dut.desc_ready), .desc(dut.desc),
        .report_valid(dut.report_valid), .report_ready(dut.report_ready), .report_last(dut.report_last),
        .report_word(dut.report_word), .sdram_clk(far_clk), .sdram_cke(far_cke), .sdram_cs_n(far_cs_n),
        .sdram_ras_n(far_ras_n), .sdram_cas_n(far_cas_n), .sdram_we_n(far_we_n), .txc(rgmii_txc),
        .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd), .spi_cs_n(spi_cs_n), .alloc_dropped(dut.dropped_count),
        .alloc_unreported(dut.unreported_count), .scheduler_status(dut.scheduler_status),
        .report_dropped(dut.report_dropped), .track_hist_status(dut.track_hist_status),
        .history_status(dut.history_status)
    );
`endif

    mdio_phy #(.PHY_ADDRESS(5'd1)) phy (
        .mdc    (mdc),
        .mdio   (mdio),
        .reset_n(phy_reset_n)
    );

    // MISO is released between frames, so the host checks only for X and Z
    spi_host #(.SCK_PERIOD_NS(SCK_PERIOD), .CS_GAP_NS(100.0)) host (
        .sck    (spi_sck),
        .cs_n   (spi_cs_n),
        .mosi   (spi_mosi),
        .miso   (spi_miso),
        .miso_oe(1'b1)
    );

    // ------------------------------------------------------------------
    // host steps
    // ------------------------------------------------------------------

    reg [8*400-1:0] case_dir;
    integer         expected_reports;
    integer         sf_phase;
    integer         limit_us;
    integer         writes;
    reg [31:0]      value;

    task stop(input [8*80-1:0] message);
        begin
            $display("TB ERROR at %0.1f us: %0s", $realtime / 1000.0, message);
            $fatal(1, "tb_receiver_top stopped");
        end
    endtask

    // keep the monitor's expected addresses in step with the writes
    task write_register(input [14:0] address, input [31:0] data);
        begin
            case (address)
                MAC_SOURCE:     mac_source[47:32]      = data[15:0];
                MAC_SOURCE + 1: mac_source[31:0]       = data;
                MAC_DEST:       mac_destination[47:32] = data[15:0];
                MAC_DEST + 1:   mac_destination[31:0]  = data;
                IP_SOURCE:      ip_source              = data;
                IP_DEST:        ip_destination         = data;
                UDP_PORTS:      udp_ports              = data;
                default: ;
            endcase
            host.spi_write(address, data);
            writes = writes + 1;
        end
    endtask

    // Register list: a first comment line, then "address data" in
    // hexadecimal, closed by "ffffffff ffffffff". Verilator's $fscanf gives
    // -1 for a short last line, as at the end of the file, so only the end
    // line shows that the list was read whole.
    task write_list(input [8*400-1:0] file_name);
        integer          handle;
        integer          code;
        reg [8*200-1:0]  header;
        reg [31:0]       address;
        reg [31:0]       data;
        begin
            handle = $fopen(file_name, "r");
            if (handle == 0)
                stop("cannot open a register list");
            code = $fgets(header, handle);
            if (code == 0)
                stop("register list is empty");
            code = $fscanf(handle, "%h %h\n", address, data);
            while (code == 2 && address != 32'hffff_ffff) begin
                if (address > 32'h7fff)
                    stop("register address out of range");
                write_register(address[14:0], data);
                code = $fscanf(handle, "%h %h\n", address, data);
            end
            if (code != 2)
                stop("unparsed line or no end line in a register list");
            $fclose(handle);
        end
    endtask

    // Every table entry of a register list read back, bits 31 to 8 zero
    task read_back_list(input [8*400-1:0] file_name);
        integer          handle;
        integer          code;
        integer          entries;
        reg [8*200-1:0]  header;
        reg [31:0]       address;
        reg [31:0]       data;
        begin
            handle = $fopen(file_name, "r");
            if (handle == 0)
                stop("cannot open a register list to read back");
            code    = $fgets(header, handle);
            entries = 0;
            code    = $fscanf(handle, "%h %h\n", address, data);
            while (code == 2 && address != 32'hffff_ffff) begin
                if (address >= 32'h0800 && address <= 32'h1fff) begin
                    host.spi_read(address[14:0], value);
                    if (value !== {24'd0, data[7:0]}) begin
                        $display("TB table entry %04x reads %08x, written %08x", address, value, data);
                        stop("a table entry does not read back as written");
                    end
                    entries = entries + 1;
                end
                code = $fscanf(handle, "%h %h\n", address, data);
            end
            if (code != 2 || entries == 0)
                stop("unparsed line, no end line or no table entry in a list to read back");
            $fclose(handle);
            $display("TB %0d table entries read back by %0.1f us", entries, $realtime / 1000.0);
        end
    endtask

    // Register checks: a first comment line, then "operation address data
    // mask name" with the numbers in hexadecimal, closed by an end line of
    // all ones. Operation 1 writes data. Operation 0 reads, and the bits
    // under mask must equal those of data. Every mismatch is listed before
    // the run stops.
    task register_map_checks(input [8*400-1:0] file_name);
        integer          handle;
        integer          code;
        integer          steps;
        integer          mismatches;
        reg [8*200-1:0]  header;
        reg [31:0]       operation;
        reg [31:0]       address;
        reg [31:0]       data;
        reg [31:0]       mask;
        reg [8*40-1:0]   name;
        begin
            handle = $fopen(file_name, "r");
            if (handle == 0)
                stop("cannot open the register checks");
            code       = $fgets(header, handle);
            steps      = 0;
            mismatches = 0;
            code       = $fscanf(handle, "%h %h %h %h %s\n", operation, address, data, mask, name);
            while (code == 5 && operation != 32'hffff_ffff) begin
                if (address > 32'h7fff || operation > 1)
                    stop("register check out of range");
                if (operation == 1) begin
                    host.spi_write(address[14:0], data);
                end else begin
                    host.spi_read(address[14:0], value);
                    if ((value & mask) !== (data & mask)) begin
                        mismatches = mismatches + 1;
                        $display("TB REGISTER %0s at %04x reads %08x, the map gives %08x under mask %08x",
                                 name, address[14:0], value, data, mask);
                    end
                end
                steps = steps + 1;
                code  = $fscanf(handle, "%h %h %h %h %s\n", operation, address, data, mask, name);
            end
            if (code != 5)
                stop("unparsed line or no end line in the register checks");
            $fclose(handle);
            $display("TB %0d register checks by %0.1f us, mismatches: %0d", steps, $realtime / 1000.0, mismatches);
            if (mismatches != 0)
                stop("registers differ from the register map");
        end
    endtask

    task wait_status(input integer bit_index, input integer level, input real interval, input integer tries,
                     input [8*80-1:0] message);
        integer attempt;
        begin
            attempt = 0;
            host.spi_read(STATUS, value);
            while (value[bit_index] !== level[0] && attempt < tries) begin
                #(interval);
                host.spi_read(STATUS, value);
                attempt = attempt + 1;
            end
            if (value[bit_index] !== level[0])
                stop(message);
        end
    endtask

    // port settings: "phase_ns wander_ns wander_cycles offset" per port
    task load_ports;
        integer handle;
        integer code;
        real    phase;
        real    wander;
        real    cycles;
        real    offset;
        begin
            port[0].driver.load({case_dir, "/port0.hex"}, {case_dir, "/port0.stops"});
            port[1].driver.load({case_dir, "/port1.hex"}, {case_dir, "/port1.stops"});
            port[2].driver.load({case_dir, "/port2.hex"}, {case_dir, "/port2.stops"});
            port[3].driver.load({case_dir, "/port3.hex"}, {case_dir, "/port3.stops"});
            handle = $fopen({case_dir, "/ports.txt"}, "r");
            if (handle == 0)
                stop("cannot open ports.txt");
            code = $fgets(case_header, handle);
            for (index = 0; index < 4; index = index + 1) begin
                code = $fscanf(handle, "%f %f %f %f\n", phase, wander, cycles, offset);
                if (code != 4)
                    stop("unparsed line in ports.txt");
                case (index)
                    0: begin port[0].driver.phase_ns = phase; port[0].driver.wander_ns = wander;
                             port[0].driver.wander_cycles = cycles; port[0].driver.offset = offset; end
                    1: begin port[1].driver.phase_ns = phase; port[1].driver.wander_ns = wander;
                             port[1].driver.wander_cycles = cycles; port[1].driver.offset = offset; end
                    2: begin port[2].driver.phase_ns = phase; port[2].driver.wander_ns = wander;
                             port[2].driver.wander_cycles = cycles; port[2].driver.offset = offset; end
                    default: begin port[3].driver.phase_ns = phase; port[3].driver.wander_ns = wander;
                             port[3].driver.wander_cycles = cycles; port[3].driver.offset = offset; end
                endcase
            end
            $fclose(handle);
        end
    endtask

    // Host events from events.txt, "word domain number bank" a line. The
    // event starts once port 0 has sent that many words. A dsp reset is
    // followed by the phase load (number) of the restarted timeline and by
    // tables<n>.txt, and so is a PLL A stop, which first writes the bank.
    // For a port reset the number is the port-0 word of its frame pulse. A status read during the reset must return 0xFFFFFFFF
    // with result 1. The first read after the release must return the word
    // of a freshly reset domain with result 0, or 0xFFFFFFFF with result 1
    // (registers chapter, Where requests meet).
    reg [8*8-1:0]   event_domain;
    reg [8*8-1:0]   event_trigger;
    integer         events;
    integer         expected_events;
    real            frame_start;
    real            frame_length;
    integer         refresh_mark;
    integer         event_word;
    integer         event_phase;
    integer         event_bank;
    integer         event_bit;
    reg [14:0]      event_status;
    reg [31:0]      event_fresh;
    reg [31:0]      event_fresh_alternative;
    reg [31:0]      result;

    task check_status_read(input [14:0] address, input in_reset, input [31:0] fresh, input [31:0] alternative);
        begin
            host.spi_read(address, value);
            host.spi_read(STATUS_RESULT, result);
            $display("TB status word %04x %0s: %08x, result %0d", address, in_reset ? "during the reset"
                     : "in the first frame after the release", value, result[1:0]);
            if (in_reset && (value !== 32'hffff_ffff || result[1:0] !== 2'd1))
                stop("a status read during a reset must return 0xFFFFFFFF with result 1");
            if (!in_reset && !(value === 32'hffff_ffff && result[1:0] === 2'd1)
                          && !((value === fresh || value === alternative) && result[1:0] === 2'd0))
                stop("a status read after a reset returned neither the fresh word nor result 1");
        end
    endtask

    // Timeline restart after a dsp reset or a PLL A relock: phase, the
    // table list of the next run, and the phase taken within a frame.
    integer runs;

    task load_restart_phase(input integer phase);
        begin
            runs = runs + 1;
            write_register(SF_PHASE, phase);
            write_register(APPLY, 32'h8);
            $display("TB timeline running again, superframe phase %0d requested at %0.1f us", phase,
                     $realtime / 1000.0);
            case (runs)
                1: write_list({case_dir, "/tables1.txt"});
                2: write_list({case_dir, "/tables2.txt"});
                3: write_list({case_dir, "/tables3.txt"});
                default: stop("more than three timeline restarts in events.txt");
            endcase
            host.spi_read(STATUS, value);
            if (value[7] !== 1'b1)
                stop("the superframe phase was taken before the tables were written");
            wait_status(7, 0, 100000.0, 120, "superframe phase not taken within a frame after a restart");
            if (value[15] !== 1'b0)
                stop("STATUS bit 15 still set after an accepted superframe phase load");
            $display("TB superframe phase taken by %0.1f us", $realtime / 1000.0);
        end
    endtask

    // PLL A loss. ACTIVE_BANK is written without an apply first. The
    // reference then stops for REF_STOP_NS. host_irq_n must fall from mem
    // within REF_IRQ_LIMIT_NS (two reference periods for the lock detector
    // and the mem synchronizer), stay low while ctrl has no clock, and rise
    // once PLL A has locked again. An SPI read meanwhile must not return
    // IDENTITY. After the relock history_gen must have stepped once, dsp and
    // track reload their copies, and the superframe-phase interrupt asks for
    // the phase of the restarted timeline, which must run on the bank that
    // only the reload can have brought (design review D2).
    localparam real REF_STOP_NS      = 30000.0;
    localparam real REF_IRQ_LIMIT_NS = 400.0;
    localparam real LOCK_NS          = 2000.0;
    reg     irq_watch    = 1'b0;
    integer irq_changes  = 0;
    real    irq_time;
    reg [3:0] generation_before;

    always @(host_irq_n)
        if (irq_watch)
            irq_changes = irq_changes + 1;

    task pll_a_relock(input integer phase, input integer bank);
        integer polls;
        begin
            write_register(ACTIVE_BANK, bank);
            host.spi_read(STATUS, value);
            generation_before = value[23:20];
            if (value[14] !== 1'b0)
                stop("ACTIVE_BANK taken by dsp without an apply");
            write_register(IRQ_STATUS, 32'h3ff);
            write_register(IRQ_ENABLE, 32'h1);
            host.spi_read(IRQ_STATUS, value);
            if (value[0] !== 1'b0 || host_irq_n !== 1'b1)
                stop("superframe-phase cause or host_irq_n set before the reference stops");

            // loss of lock
            wait_trigger(event_trigger);
            ref_stop_start = $realtime;
            ref_stop_end   = $realtime + REF_STOP_NS;
            $display("TB reference stopped at %0.1f us for %0.1f us", $realtime / 1000.0, REF_STOP_NS / 1000.0);
            polls = 0;
            while (host_irq_n !== 1'b0 && polls < REF_IRQ_LIMIT_NS / 10.0) begin
                #10.0;
                polls = polls + 1;
            end
            if (host_irq_n !== 1'b0)
                stop("host_irq_n not low from mem after PLL A lost its reference");
            $display("TB host_irq_n low %0.0f ns after the reference stopped", $realtime - ref_stop_start);
            irq_watch = 1'b1;

            // ctrl has no clock, so SPI must not answer
            #2000.0;
            host.spi_read(IDENTITY, value);
            $display("TB IDENTITY read while PLL A is unlocked: %08x", value);
            if (value === 32'h5552_5838)
                stop("SPI answered while PLL A was unlocked");

            // relock
            wait ($realtime >= ref_stop_end + LOCK_NS - 100.0);
            irq_watch = 1'b0;
            if (irq_changes != 0)
                stop("host_irq_n changed while PLL A was unlocked");
            polls = 0;
            while (host_irq_n !== 1'b1 && polls < 100) begin
                #10.0;
                polls = polls + 1;
            end
            if (host_irq_n !== 1'b1)
                stop("host_irq_n not released within 1.1 us of the PLL A relock");
            irq_time = $realtime - ref_stop_end;
            $display("TB host_irq_n released %0.0f ns after the reference restarted", irq_time);
            host.spi_read(IDENTITY, value);
            if (value !== 32'h5552_5838)
                stop("IDENTITY wrong after the PLL A relock");
            wait_status(4, 1, 5000.0, 20, "dsp configuration not reloaded after the PLL A relock");
            wait_status(5, 1, 5000.0, 20, "track configuration not reloaded after the PLL A relock");
            $display("TB STATUS %08x after the relock, history_gen %0d before the loss", value, generation_before);
            if (value[23:20] !== generation_before + 4'd1)
                stop("history_gen did not step exactly once over the PLL A loss");
            if (value[0] !== 1'b0 || value[1] !== 1'b0 || value[7] !== 1'b0)
                stop("dsp or track still in reset, or a phase requested, before the next frame pulse");

            // the restarted timeline asks for its phase through the interrupt
            polls = 0;
            while (host_irq_n !== 1'b0 && polls < 1200) begin
                #10000.0;
                polls = polls + 1;
            end
            if (host_irq_n !== 1'b0)
                stop("no superframe-phase interrupt within 12 ms of the PLL A relock");
            host.spi_read(IRQ_STATUS, value);
            $display("TB superframe-phase interrupt at %0.1f us, IRQ_STATUS %08x", $realtime / 1000.0, value);
            if (value[0] !== 1'b1)
                stop("host_irq_n low without the superframe-phase cause");
            host.spi_read(STATUS, value);
            if (value[7] !== 1'b1)
                stop("superframe-phase interrupt without STATUS bit 7");
            write_register(IRQ_STATUS, 32'h1);
            #100.0;
            if (host_irq_n !== 1'b1)
                stop("host_irq_n still low after the superframe-phase cause was cleared");
            write_register(IRQ_ENABLE, 32'h0);
            if ($test$plusargs("relock_only")) begin
                $display("TB relock checks done at the phase request, the case ends before the restart");
            end else begin
                load_restart_phase(phase);
                host.spi_read(STATUS, value);
                if (value[14] !== bank[0])
                    stop("the reload after the relock did not bring the ACTIVE_BANK written before it");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // traffic in flight, for placing a reset and for the log
    // ------------------------------------------------------------------

    // aligner passes, history bursts on the track side, frames on the wire
    integer pass_words [0:1];
    integer read_words     = 0;
    reg     read_active    = 1'b0;
    integer write_words    = 0;
    integer descriptors    = 0;
    integer report_words   = 0;
    real    frame_rise     = -1.0;
    real    mdio_rise      = -1.0;
    real    mdc_seen       = -1.0e9;
    initial begin
        pass_words[0] = 0;
        pass_words[1] = 0;
    end

    // The netlist smoke test (NETLIST_SMOKE) runs short_schedule on the
    // synthesized netlist, which has none of the inner signals that the
    // reset triggers watch, so those watches are left out of its build.
    always @(posedge dut.track_clk) begin
`ifndef NETLIST_SMOKE
        if (dut.al_cmd_valid[0] && dut.al_cmd_ready[0])
            pass_words[0] = 0;
        else if (dut.feed_valid[0] && dut.feed_ready[0])
            pass_words[0] = pass_words[0] + 1;
        if (dut.al_cmd_valid[1] && dut.al_cmd_ready[1])
            pass_words[1] = 0;
        else if (dut.feed_valid[1] && dut.feed_ready[1])
            pass_words[1] = pass_words[1] + 1;
`endif
        if (dut.hist_rdata_valid && dut.hist_rdata_ready) begin
            if (dut.hist_rdata_header) begin
                read_words  = 0;
                read_active = 1'b1;
            end else begin
                read_words  = read_words + 1;
                read_active = read_words < 256;
            end
        end
        if (dut.hist_wdata_valid && dut.hist_wdata_ready)
            write_words = (write_words + 1) % 256;
        if (dut.desc_valid && dut.desc_ready)
            descriptors = descriptors + 1;
`ifndef NETLIST_SMOKE
        if (dut.report_valid && dut.report_ready)
            report_words = report_words + 1;
        if (dut.track_rst) begin
            read_active = 1'b0;
            write_words = 0;
        end
`endif
    end

    // Occasions at the scheduler, for check_boundaries.py. Each line has
    // the port-0 word: every descriptor taken (UE, superframe count, slot,
    // symbol, timeline generation, dropped), as "drain" when the history
    // link is in reset and the scheduler retires it unread, every record
    // sent whole (UE, superframe count, slot, symbol) and every end of a
    // state clear.
    integer    trace_file     = 0;
    reg        trace_clearing = 1'b1;
    integer    trace_word     = 0;
    reg [31:0] trace_head;
    reg [31:0] trace_position;
`ifndef NETLIST_SMOKE
    always @(posedge dut.track_clk) begin
        if (trace_file != 0) begin
            if (dut.desc_valid && dut.desc_ready && dut.history_link_reset)
                $fwrite(trace_file, "drain %0d %0d %0d %0d %0d %0d %0d\n", port[0].driver.words_sent,
                        dut.desc[63:57], dut.desc[18:3], dut.desc[56:51], 10 + dut.desc[50:49], dut.desc[22:19],
                        dut.desc[23]);
            else if (dut.desc_valid && dut.desc_ready)
                $fwrite(trace_file, "take %0d %0d %0d %0d %0d %0d %0d\n", port[0].driver.words_sent,
                        dut.desc[63:57], dut.desc[18:3], dut.desc[56:51], 10 + dut.desc[50:49], dut.desc[22:19],
                        dut.desc[23]);
            if (dut.scheduler.state == 5'd0) begin
                trace_clearing = 1'b1;
            end else if (trace_clearing) begin
                $fwrite(trace_file, "clear %0d\n", port[0].driver.words_sent);
                trace_clearing = 1'b0;
            end
            if (dut.scheduler.rst) begin
                trace_word = 0;
            end else if (dut.report_valid && dut.report_ready) begin
                if (trace_word == 0)
                    trace_head = dut.report_word;
                if (trace_word == 1)
                    trace_position = dut.report_word;
                if (dut.report_last)
                    $fwrite(trace_file, "record %0d %0d %0d %0d %0d\n", port[0].driver.words_sent, trace_head[30:24],
                            trace_position[31:16], trace_position[13:8], trace_position[7:0]);
                trace_word = dut.report_last ? 0 : trace_word + 1;
            end
        end
    end
`endif

    // TX_CTL carries TX_EN and TX_EN ^ TX_ER on the two edges, so a frame is
    // taken as TX_CTL high at least every 20 ns, from its first rise after a
    // gap of 100 ns.
    real ctl_seen = -1.0e9;
    always @(rgmii_tx_ctl) begin
        if (rgmii_tx_ctl && $realtime - ctl_seen > 100.0)
            frame_rise = $realtime;
        ctl_seen = $realtime;
    end
    // MDC runs only during an MDIO frame, so a frame starts at the first
    // rising MDC edge after 2 us without one.
    always @(posedge mdc) begin
        if ($realtime - mdc_seen > 2000.0)
            mdio_rise = $realtime;
        mdc_seen = $realtime;
    end

    // A trigger names the traffic that a reset must meet: the middle of a
    // sounding window at the correction with the FFT mid-symbol too
    // (window), or at the correction alone (symbol), an aligner pass
    // (pass), a history read or write burst half way (read, write), a frame
    // on the wire (frame) or an MDIO frame 8 us in (mdio). none places the
    // reset by time alone.
    function trigger_met(input [8*8-1:0] name);
        begin
            case (name)
                "window": trigger_met = probe[0].seen && probe[0].symbol >= 4'd10
                                        && probe[0].length >= 1024 && probe[0].length <= 3072
                                        && probe[2].seen && probe[2].length >= 512 && probe[2].length <= 3584;
                "symbol": trigger_met = probe[0].seen && probe[0].symbol >= 4'd10
                                        && probe[0].length >= 1024 && probe[0].length <= 3072;
                "pass":   trigger_met = (pass_words[0] >= 64 && pass_words[0] <= 160)
                                        || (pass_words[1] >= 64 && pass_words[1] <= 160);
                "read":   trigger_met = read_active && read_words >= 64 && read_words <= 192;
                "write":  trigger_met = write_words >= 96 && write_words <= 160;
                "frame":  trigger_met = frame_rise >= 0.0 && (rgmii_tx_ctl || $realtime - ctl_seen < 20.0)
                                        && $realtime - frame_rise >= 100.0;
                "mdio":   trigger_met = mdio_rise >= 0.0 && $realtime - mdc_seen < 1000.0
                                        && $realtime - mdio_rise >= 8000.0;
                default:  trigger_met = 1'b1;
            endcase
        end
    endfunction

    localparam real TRIGGER_LIMIT_NS = 400000.0;

    task wait_trigger(input [8*8-1:0] name);
        real started;
        begin
            started = $realtime;
            while (!trigger_met(name) && $realtime - started < TRIGGER_LIMIT_NS)
                #4.0;
            if (!trigger_met(name))
                stop("the traffic named by the trigger of a reset did not come within 400 us");
        end
    endtask

    // A write whose last SCK edge waits for the trigger, so the reset meets
    // the traffic within about 100 ns of it.
    task write_held(input [14:0] address, input [31:0] data, input [8*8-1:0] trigger);
        begin
            host.hold_last    = 1'b1;
            host.release_last = 1'b0;
            fork
                write_register(address, data);
                begin
                    wait (host.holding);
                    wait_trigger(trigger);
                    host.release_last = 1'b1;
                end
            join
            host.hold_last    = 1'b0;
            host.release_last = 1'b0;
        end
    endtask

    // Reset edges of the domain that the current event resets, with the
    // port-0 word, the records and frames seen so far, and what was in
    // flight. Each event gives one line of events_seen.txt for
    // compare_reports.py: index, domain, assert and release word, records
    // and cut frames seen before the reset, and records handed to mem.
    localparam integer WATCH_NONE = 0, WATCH_DSP = 1, WATCH_TRACK = 2, WATCH_MEM = 3, WATCH_PORT = 4;
    integer    watch         = WATCH_NONE;
    integer    watch_port    = 0;
    integer    seen_file     = 0;
    integer    assert_word   = -1;
    integer    assert_records;
    integer    assert_cut;
    integer    assert_queued;
    reg [8*8-1:0] watch_name;

    task log_in_flight;
        begin
            $display("TB IN FLIGHT %0s reset at %0.3f us, port-0 word %0d: correction %0d words of symbol %0d, FFT %0d words of symbol %0d, descriptors %0d, aligner pass words %0d %0d, read burst %0s%0d words, write burst %0d words, report words %0d, frame on the wire %0s, MDIO frame %0s, records %0d",
                     watch_name, $realtime / 1000.0, port[0].driver.words_sent, probe[0].length, probe[0].symbol,
                     probe[2].length, probe[2].symbol, descriptors, pass_words[0], pass_words[1],
                     read_active ? "" : "none, last ", read_words, write_words, report_words,
                     rgmii_tx_ctl || $realtime - ctl_seen < 20.0 ? "yes" : "no",
                     $realtime - mdc_seen < 1000.0 ? "yes" : "no", monitor.records_seen);
        end
    endtask

    task reset_edge(input rising);
        begin
            if (rising && assert_word < 0) begin
                assert_word    = port[0].driver.words_sent;
                assert_records = monitor.records_seen;
                assert_cut     = monitor.bad_frames + monitor.error_frames;
                assert_queued  = report_words / 8;
                log_in_flight;
            end else if (!rising && assert_word >= 0) begin
                $display("TB %0s reset released at %0.3f us, port-0 word %0d", watch_name, $realtime / 1000.0,
                         port[0].driver.words_sent);
                $fwrite(seen_file, "%0d %0s %0d %0d %0d %0d %0d\n", events, watch_name, assert_word,
                        port[0].driver.words_sent, assert_records, assert_cut, assert_queued);
                $fflush(seen_file);
                watch       = WATCH_NONE;
                assert_word = -1;
            end
        end
    endtask

    always @(dut.dsp_rst)
        if (watch == WATCH_DSP) reset_edge(dut.dsp_rst);
`ifndef NETLIST_SMOKE
    always @(dut.track_rst)
        if (watch == WATCH_TRACK) reset_edge(dut.track_rst);
    always @(dut.mem_rst)
        if (watch == WATCH_MEM) reset_edge(dut.mem_rst);
    always @(dut.port_rst[0])
        if (watch == WATCH_PORT && watch_port == 0) reset_edge(dut.port_rst[0]);
    always @(dut.port_rst[1])
        if (watch == WATCH_PORT && watch_port == 1) reset_edge(dut.port_rst[1]);
    always @(dut.port_rst[2])
        if (watch == WATCH_PORT && watch_port == 2) reset_edge(dut.port_rst[2]);
    always @(dut.port_rst[3])
        if (watch == WATCH_PORT && watch_port == 3) reset_edge(dut.port_rst[3]);
`endif

    task arm_watch(input [8*8-1:0] name);
        begin
            watch_name  = name;
            assert_word = -1;
            case (name)
                "dsp", "pll_a", "dsp_pll": watch = WATCH_DSP;
                "track":          watch = WATCH_TRACK;
                "mem", "pll_b":   watch = WATCH_MEM;
                "port0":          begin watch = WATCH_PORT; watch_port = 0; end
                "port1":          begin watch = WATCH_PORT; watch_port = 1; end
                "port2":          begin watch = WATCH_PORT; watch_port = 2; end
                default:          begin watch = WATCH_PORT; watch_port = 3; end
            endcase
        end
    endtask

    // Each change of a port reader's lost flag, with the port's frame
    // sample, so that a port reset in mid-window can be modelled from the
    // sample at which the port was really lost.
`ifndef NETLIST_SMOKE
    genvar lost_port;
    generate
        for (lost_port = 0; lost_port < 4; lost_port = lost_port + 1) begin : loss
            reg last = 1'b1;
            always @(posedge dut.dsp_clk) begin
                if (dut.port_lost[lost_port] !== last) begin
                    if (ports_start)
                        $display("TB PORT %0d %0s at frame sample %0d, port-0 word %0d", lost_port,
                                 dut.port_lost[lost_port] ? "LOST" : "BACK",
                                 dut.port_tl_frame_sample[19 * lost_port +: 19], port[0].driver.words_sent);
                    last = dut.port_lost[lost_port];
                end
            end
        end
    endgenerate
`endif

    // PLL B loss. The host waits for an AUTO REFRESH and then for the
    // trigger, so the SDRAM refresh interval holds over the stop, and stops
    // the oscillator for OSC_STOP_NS. A status read of mem starts at once.
    // With a lock hold the PLL outputs stop while LOCK stays high for
    // LOCK_HOLD_NS, so ctrl still counts mem as running and the read must
    // time out (result 2). Without one, mem is in reset within 0.1 us and
    // the read must give result 1. Either sets cause 9. The next frame reads
    // STATUS while PLL B is still unlocked (bits 2 and 3). After the relock
    // mem is reloaded and history_gen has stepped exactly once.
    localparam real OSC_STOP_NS     = 9500.0;
    localparam real LOCK_HOLD_NS    = 4000.0;
    localparam real REFRESH_WINDOW  = 2500.0;

    task pll_b_loss(input [8*8-1:0] trigger, input integer with_hold);
        integer tries;
        reg     found;
        real    refresh_seen;
        begin
            host.spi_read(STATUS, value);
            generation_before = value[23:20];
            if (value[2] !== 1'b0 || value[3] !== 1'b1)
                stop("mem in reset or PLL B unlocked before the oscillator stops");
            write_register(IRQ_STATUS, 32'h3ff);

            tries = 0;
            found = 1'b0;
            while (!found && tries < 100) begin
                refresh_mark = refreshes;
                wait (refreshes > refresh_mark);
                refresh_seen = $realtime;
                while (!trigger_met(trigger) && $realtime - refresh_seen < REFRESH_WINDOW)
                    #4.0;
                found = trigger_met(trigger);
                tries = tries + 1;
            end
            if (!found)
                stop("no refresh followed by the trigger traffic for the PLL B loss");

`ifndef NETLIST_SMOKE
            dut.pll_b.lock_hold_ns = with_hold != 0 ? LOCK_HOLD_NS : 0.0;
`endif
            osc_stop_start = $realtime;
            osc_stop_end   = $realtime + OSC_STOP_NS;
            $display("TB oscillator stopped at %0.3f us for %0.1f us, %0.0f ns after an AUTO REFRESH, lock hold %0d",
                     $realtime / 1000.0, OSC_STOP_NS / 1000.0, $realtime - refresh_seen, with_hold);
            if (with_hold != 0)
                log_in_flight;

            // status read of mem with its clock stopped, then STATUS
            host.spi_read(MEM_STATUS + 1, value);
            $display("TB status read of mem with the oscillator stopped: %08x", value);
            host.spi_read(STATUS, result);
            $display("TB STATUS %08x at %0.3f us with the oscillator stopped", result, $realtime / 1000.0);
            if (result[2] !== 1'b1 || result[3] !== 1'b0)
                stop("STATUS does not show mem in reset and PLL B unlocked with the oscillator stopped");
            host.spi_read(STATUS_RESULT, result);
            $display("TB STATUS_RESULT %0d", result[1:0]);
            if (value !== 32'hffff_ffff || result[1:0] !== (with_hold != 0 ? 2'd2 : 2'd1))
                stop(with_hold != 0 ? "a status read of mem with its clock stopped and LOCK high did not time out"
                                    : "a status read of mem with PLL B unlocked did not give result 1");
            host.spi_read(IRQ_STATUS, value);
            if (value[9] !== 1'b1)
                stop("the failed status read did not set interrupt cause 9");
            write_register(IRQ_STATUS, 32'h200);

            wait ($realtime >= osc_stop_end + LOCK_NS + 500.0);
            host.spi_read(STATUS, value);
            if (value[2] !== 1'b0 || value[3] !== 1'b1)
                stop("mem still in reset, or PLL B not locked, 2.5 us after the oscillator returned");
            wait_status(6, 1, 5000.0, 20, "mem configuration not reloaded after the PLL B relock");
            if (value[23:20] !== generation_before + 4'd1)
                stop("history_gen did not step exactly once over the PLL B loss");
            check_status_read(15'h0301, 1'b0, 32'h0001_0000, 32'h0);
            write_register(IRQ_STATUS, 32'h200);
            $display("TB PLL B relocked, mem reloaded by %0.1f us, STATUS %08x", $realtime / 1000.0, value);
        end
    endtask

    // MDIO abort. A write to PHY register 4 is started, and the mem reset is
    // placed 8 us into its frame. The command must end aborted (bit 19,
    // neither busy nor complete), a command during the reset is rejected,
    // and the next command after the release completes. The PHY sees the
    // cut frame only as a reset and must report no error.
    integer phy_frames_before;

    task mdio_abort_start;
        begin
            phy_frames_before = phy.frames;
            write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd4, 16'h5a3c});
        end
    endtask

    task mdio_abort_check;
        integer polls;
        begin
            host.spi_read(MDIO_RESULT, value);
            $display("TB MDIO_RESULT %08x after the mem reset", value);
            if (value[19] !== 1'b1 || value[16] !== 1'b0 || value[17] !== 1'b0)
                stop("MDIO command in flight at a mem reset did not end aborted");
            write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0});
            polls = 0;
            host.spi_read(MDIO_RESULT, value);
            while ((value[16] !== 1'b0 || value[17] !== 1'b1) && polls < 10) begin
                #10000.0;
                host.spi_read(MDIO_RESULT, value);
                polls = polls + 1;
            end
            $display("TB MDIO_RESULT %08x for the command after the abort, PHY frames %0d (%0d before), errors %0d",
                     value, phy.frames, phy_frames_before, phy.errors);
            if (value[16] !== 1'b0 || value[17] !== 1'b1 || value[19] !== 1'b0 || value[15:0] !== 16'h0141)
                stop("the MDIO command after an abort did not complete with PHY identifier 1");
            if (phy.errors != 0 || phy.frames != phy_frames_before + 1)
                stop("the PHY saw an error or other than one whole frame around the MDIO abort");
            write_register(IRQ_STATUS, 32'h100);
        end
    endtask

    // Port soft reset. The port must be lost at once (STATUS, interrupt
    // cause, fault cause 5 "port" in DSP_STATUS 1), stay lost after the
    // release until its next frame pulse at port-0 word rejoin_word, and be
    // back shortly after it, with its fault count one higher. No other port
    // may be touched.
    localparam integer REJOIN_MARGIN = 4 * 1000;

    task port_reset(input integer port_index, input integer rejoin_word);
        reg [3:0]  lost_before;
        reg [31:0] faults_before;
        reg [31:0] faults_after;
        reg [31:0] causes;
        begin
            host.spi_read(DSP_STATUS + 4 + port_index / 2, faults_before);
            write_register(IRQ_STATUS, 32'h2 << port_index);
            // a port still lost from an earlier event may stay so
`ifndef NETLIST_SMOKE
            lost_before = {loss[3].last, loss[2].last, loss[1].last, loss[0].last} & ~(4'h1 << port_index);
`else
            lost_before = 4'h0;
`endif
            write_held(SOFT_RESET, 32'h1 << port_index, event_trigger);
            $display("TB port %0d reset at %0.1f us", port_index, $realtime / 1000.0);
            host.spi_read(STATUS, value);
            if (value[19:16] !== (lost_before | 4'h1 << port_index))
                stop("port_lost in STATUS does not show the reset port alone");
            host.spi_read(IRQ_STATUS, causes);
            if (causes[1 + port_index] !== 1'b1 || (causes[4:1] & ~(4'h1 << port_index)) !== 4'h0)
                stop("port-lost interrupt cause not set for the reset port alone");
            host.spi_read(DSP_STATUS + 1, value);
            $display("TB DSP_STATUS 1 %08x, IRQ_STATUS %08x during the port reset", value, causes);
            if (value[16 + 4 * port_index +: 3] !== 3'd5)
                stop("fault cause of the reset port is not 5 (port)");
            write_register(SOFT_RESET, 32'h0);
            if (rejoin_word < 0) begin
                $display("TB port %0d released at %0.1f us, its rejoin left to the reports", port_index,
                         $realtime / 1000.0);
                write_register(IRQ_STATUS, 32'h2 << port_index);
            end else begin

            if (port[0].driver.words_sent >= rejoin_word - REJOIN_MARGIN)
                stop("port reset released too close to the frame pulse");
            wait (port[0].driver.words_sent >= rejoin_word - REJOIN_MARGIN);
            host.spi_read(STATUS, value);
            if (value[16 + port_index] !== 1'b1)
                stop("reset port rejoined before its frame pulse");
            wait (port[0].driver.words_sent >= rejoin_word + REJOIN_MARGIN);
            host.spi_read(STATUS, value);
            if (value[19:16] !== 4'h0)
                stop("reset port not back after its frame pulse");
            host.spi_read(DSP_STATUS + 4 + port_index / 2, faults_after);
            $display("TB port %0d back by %0.1f us, fault count %0d before and %0d after", port_index,
                     $realtime / 1000.0, faults_before[16 * (port_index % 2) +: 16],
                     faults_after[16 * (port_index % 2) +: 16]);
            if (faults_after[16 * (port_index % 2) +: 16] != faults_before[16 * (port_index % 2) +: 16] + 16'd1)
                stop("port fault count did not move by exactly one over the port reset");
            write_register(IRQ_STATUS, 32'h2 << port_index);
            end
        end
    endtask

    `include "tests/top/bank_checks.vh"

    task run_events;
        integer handle;
        integer code;
        begin
            handle = $fopen({case_dir, "/events.txt"}, "r");
            if (handle == 0)
                stop("cannot open events.txt");
            code = $fgets(case_header, handle);
            if (code == 0)
                stop("events.txt is empty");
            runs   = 0;
            events = 0;
            code   = $fscanf(handle, "%d %s %d %d %s\n", event_word, event_domain, event_phase, event_bank,
                             event_trigger);
            while (code == 5) begin
                events = events + 1;
                if (event_domain == "trim0" || event_domain == "trim1" || event_domain == "trim2"
                        || event_domain == "trim3") begin
                    wait (port[0].driver.words_sent >= event_word);
                    trim_event(event_domain[3:0] == 4'h0 ? 0 : event_domain[3:0] == 4'h1 ? 1
                               : event_domain[3:0] == 4'h2 ? 2 : 3);
                end else if (event_domain == "pll_a" || event_domain == "pll_b" || event_domain == "port0"
                        || event_domain == "port1" || event_domain == "port2" || event_domain == "port3") begin
                    wait (port[0].driver.words_sent >= event_word);
                    arm_watch(event_domain);
                    if (event_domain == "pll_a")
                        pll_a_relock(event_phase, event_bank);
                    else if (event_domain == "pll_b")
                        pll_b_event(event_trigger, event_phase);
                    else
                        port_reset(event_domain[3:0] == 4'h0 ? 0 : event_domain[3:0] == 4'h1 ? 1
                                   : event_domain[3:0] == 4'h2 ? 2 : 3, event_phase);
                    wait (watch == WATCH_NONE);
                end else begin
                    // freshly reset status words: DSP_STATUS 3 (timeline stopped),
                    // TRACK_STATUS 2 (no retirements, SDRAM ready) and MEM_STATUS 1
                    // (no frame sent, SDRAM ready or still in its initialization)
                    case (event_domain)
                        "dsp", "dsp_pll":
                                 begin event_bit = 4; event_status = 15'h0103; event_fresh = 32'h0;
                                       event_fresh_alternative = 32'h0; end
                        "track": begin event_bit = 5; event_status = 15'h0202; event_fresh = 32'h0001_0000;
                                       event_fresh_alternative = 32'h0001_0000; end
                        "mem":   begin event_bit = 6; event_status = 15'h0301; event_fresh = 32'h0001_0000;
                                       event_fresh_alternative = 32'h0; end
                        default: stop("unknown domain in events.txt");
                    endcase
                    wait (port[0].driver.words_sent >= event_word);

                    // The controller issues no refresh while mem is in reset, so
                    // a mem reset is kept to one SPI frame and placed just after
                    // an AUTO REFRESH seen on the SDRAM pins. The IP write goes
                    // first and must arrive with the reload, not on its own.
                    if (event_domain == "mem" && event_trigger == "none") begin
                        frame_start = $realtime;
                        write_register(IP_DEST, ip_destination ^ 32'h0000_0100);
                        frame_length = $realtime - frame_start;
                        refresh_mark = refreshes;
                        wait (refreshes > refresh_mark + 1);
                        #(refresh_period - frame_length + 300.0);
                    end
                    if (event_domain == "mem" && event_trigger == "write")
                        write_register(IP_DEST, ip_destination ^ 32'h0000_0100);
                    if (event_trigger == "mdio")
                        mdio_abort_start;
                    if (bank_checks && event_domain != "mem")
                        bank_check_before;
                    arm_watch(event_domain);
                    $display("TB %0s reset at %0.1f us, trigger %0s", event_domain, $realtime / 1000.0, event_trigger);
                    write_held(SOFT_RESET, 32'd1 << event_bit, event_trigger);
                    if (event_domain == "mem" && event_trigger != "none") begin
                        write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0});
                        host.spi_read(MDIO_RESULT, value);
                        if (value[18] !== 1'b1)
                            stop("an MDIO command during a mem reset was not rejected");
                    end

                    // a status read, and for dsp a phase load that must be rejected
                    if (event_domain != "mem")
                        check_status_read(event_status, 1'b1, 32'd0, 32'd0);
                    if (bank_checks && event_domain != "mem")
                        bank_check_in_reset(event_domain);
                    if (event_domain == "dsp" || event_domain == "dsp_pll") begin
                        write_register(SF_PHASE, event_phase);
                        write_register(APPLY, 32'h8);
                        host.spi_read(STATUS, value);
                        if (value[15] !== 1'b1)
                            stop("a superframe phase load during a dsp reset was not rejected");
                    end

                    if (event_domain == "mem")
                        mem_release_wait(event_phase);
                    write_register(SOFT_RESET, 32'h0);
                    bank_release = $realtime;
                    check_status_read(event_status, 1'b0, event_fresh, event_fresh_alternative);
                    if (bank_checks && event_domain != "mem")
                        bank_check_released(event_domain);
                    wait_status(event_bit, 1, 5000.0, 20, "configuration not reloaded after a soft reset");
                    write_register(IRQ_STATUS, 32'h200);
                    wait (watch == WATCH_NONE);
                    if (event_trigger == "mdio")
                        mdio_abort_check;
                    $display("TB %0s reset over, copy reloaded by %0.1f us", event_domain, $realtime / 1000.0);
                    if (bank_checks && event_domain != "mem")
                        bank_check_free_again(event_domain);

                    // the restarted timeline, its phase and the tables of the next run
                    if (event_domain == "dsp") begin
                        wait_status(7, 1, 100000.0, 150, "timeline did not start again after a dsp reset");
                        load_restart_phase(event_phase);
                        if (bank_checks)
                            bank_check_phase_again;
                    end
                    // dsp_pll: PLL A relocks before the timeline has restarted
                    if (event_domain == "dsp_pll")
                        pll_a_relock(event_phase, event_bank);
                end
                if (trim_run != 0)
                    trim_check_taps("after the event");
                code = $fscanf(handle, "%d %s %d %d %s\n", event_word, event_domain, event_phase, event_bank,
                              event_trigger);
            end
            if (code != -1 || events != expected_events)
                stop("unparsed line in events.txt, or not the number of events in +events=");
            if (bank_checks && bank_checked == 0)
                stop("+bank_checks without a dsp or track reset in events.txt");
            $fclose(handle);
        end
    endtask

    // Host checks from host.txt, one line "status_word slot sf_count
    // tone_apply_word tone_read_word tone_step tone_length_log2". At
    // status_word every status word is read and checked, IRQ_STATUS is read
    // and cleared, and the MDIO commands run against the PHY model. The tone
    // is applied in the slot before tone_read_word, read back after its run
    // into tone_read.txt for check_tone.py, and switched off again.
    reg [31:0] dsp_faults [0:1];
    reg [31:0] mem_transfers;
    reg [31:0] frames_seen;
    reg [7:0]  track_restarts;
    reg [7:0]  issued;
    reg [7:0]  retired;

    task expect_word(input [14:0] address, input [31:0] mask, input [31:0] expected, input [8*80-1:0] message);
        begin
            host.spi_read(address, value);
            host.spi_read(STATUS_RESULT, result);
            $display("TB status word %04x: %08x", address, value);
            if (result[1:0] !== 2'd0)
                stop("a status read of a running domain did not return result 0");
            if ((value & mask) !== expected)
                stop(message);
        end
    endtask

    function [7:0] gray_to_binary(input [7:0] gray);
        integer bit_index;
        begin
            gray_to_binary[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Poll MDIO_RESULT until the command in flight is complete, check the
    // done interrupt on host_irq_n and clear it. rejected is the state
    // bit 18 must show, set when the last write to MDIO_COMMAND was refused.
    task mdio_wait(input rejected);
        integer polls;
        begin
            polls = 0;
            host.spi_read(MDIO_RESULT, value);
            while ((value[16] !== 1'b0 || value[17] !== 1'b1) && polls < 10) begin
                #10000.0;
                host.spi_read(MDIO_RESULT, value);
                polls = polls + 1;
            end
            $display("TB MDIO_RESULT %08x at %0.1f us", value, $realtime / 1000.0);
            if (value[16] !== 1'b0 || value[17] !== 1'b1 || value[18] !== rejected || value[19] !== 1'b0)
                stop("MDIO command not complete within 100 us, or rejected or aborted");
            if (host_irq_n !== 1'b0)
                stop("MDIO-done interrupt not on host_irq_n");
            write_register(IRQ_STATUS, 32'h100);
            if (host_irq_n !== 1'b1)
                stop("host_irq_n still low after the MDIO-done cause was cleared");
        end
    endtask

    task mdio_command(input write, input [4:0] phy_address, input [4:0] register, input [15:0] data);
        begin
            write_register(MDIO_COMMAND, {5'd0, write, phy_address, register, data});
            mdio_wait(1'b0);
        end
    endtask

    // Table writes that the receiver must refuse while bank 0 is in force
    // and bank 1 is free: an empty cell and a window start of bank 0, and a
    // bank-1 cell for a UE at UE_COUNT. The same cell of bank 1 with a valid
    // UE is taken and put back, and a root written with its own value is
    // never refused. Each refusal counts, the causes stay until
    // TABLE_ERRORS is written, and cause 10 pulls host_irq_n low.
    task refused_writes(input integer cell_address, input integer cell_entry, input integer ue_address,
                        input integer start);
        reg [31:0] errors;
        reg [31:0] root;
        begin
            host.spi_read(TABLE_ERRORS, errors);
            host.spi_read(STATUS, value);
            $display("TB STATUS %08x, TABLE_ERRORS %08x before the planted writes", value, errors);
            if (errors !== 32'h0 || value[24] !== 1'b1 || value[14] !== 1'b0 || value[12] !== 1'b0
                    || value[13] !== 1'b1)
                stop("planted writes: errors already counted, no phase, or banks not as expected");
            write_register(IRQ_ENABLE, 32'h400);

            // bank in force
            write_register(cell_address[14:0], cell_entry);
            host.spi_read(cell_address[14:0], value);
            if (value !== 32'h0)
                stop("a schedule write into the bank in force was not refused");
            host.spi_read(TABLE_ERRORS, errors);
            $display("TB TABLE_ERRORS %08x after a schedule write into the bank in force, host_irq_n %0d", errors,
                     host_irq_n);
            if (errors !== 32'h0001_0001)
                stop("TABLE_ERRORS not bit 16 and a count of one after a write into the bank in force");
            if (host_irq_n !== 1'b0)
                stop("host_irq_n not low with cause 10 enabled after a refused write");
            write_register(ue_address[14:0], start ^ 32'h55);
            host.spi_read(ue_address[14:0], value);
            if (value !== start)
                stop("a window-start write into the bank in force was not refused");

            // bank 1 is free, but not for a UE the image lacks
            write_register(cell_address[14:0] + 15'h0800, {24'd0, 1'b1, image_ues[6:0]});
            host.spi_read(cell_address[14:0] + 15'h0800, value);
            if (value !== 32'h0)
                stop("a schedule entry for a UE at UE_COUNT was not refused");
            write_register(cell_address[14:0] + 15'h0800, cell_entry);
            host.spi_read(cell_address[14:0] + 15'h0800, value);
            if (value !== cell_entry)
                stop("a schedule write into the free bank was refused");
            write_register(cell_address[14:0] + 15'h0800, 32'h0);
            host.spi_read(15'h0900, root);
            write_register(15'h0900, root);
            host.spi_read(TABLE_ERRORS, errors);
            $display("TB TABLE_ERRORS %08x after the planted writes", errors);
            if (errors !== 32'h0003_0003)
                stop("TABLE_ERRORS not bits 16 and 17 and a count of three after the planted writes");

            // causes and count cleared
            host.spi_read(IRQ_STATUS, value);
            if (value[10] !== 1'b1)
                stop("interrupt cause 10 not set by a refused table write");
            host.spi_frame(1'b1, TABLE_ERRORS, 32'h0, errors);
            if (errors !== 32'h0003_0003)
                stop("the frame clearing TABLE_ERRORS did not return the value before the clear");
            host.spi_read(TABLE_ERRORS, errors);
            if (errors !== 32'h0)
                stop("TABLE_ERRORS not cleared by a write");
            write_register(IRQ_STATUS, 32'h400);
            if (host_irq_n !== 1'b1)
                stop("host_irq_n still low after cause 10 was cleared");
            write_register(IRQ_ENABLE, 32'h0);
            $display("TB planted table writes refused and cleared by %0.1f us", $realtime / 1000.0);
        end
    endtask

    task host_checks;
        integer    handle;
        integer    code;
        integer    status_word;
        integer    expected_slot;
        integer    expected_superframe;
        integer    tone_apply_word;
        integer    tone_read_word;
        reg [31:0] tone_step;
        integer    tone_length;
        integer    tone_file;
        integer    tone_off_word;
        integer    address;
        reg [3:0]  generation;
        integer    refused_cell;
        integer    refused_entry;
        integer    refused_ue;
        integer    refused_start;
        begin
            handle = $fopen({case_dir, "/host.txt"}, "r");
            if (handle == 0)
                stop("cannot open host.txt");
            code = $fgets(case_header, handle);
            code = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d\n", status_word, expected_slot,
                           expected_superframe, tone_apply_word, tone_read_word, tone_step, tone_length,
                           refused_cell, refused_entry, refused_ue, refused_start);
            if (code != 11)
                stop("unparsed line in host.txt");
            $fclose(handle);
            wait (port[0].driver.words_sent >= status_word);
            $display("TB host checks at %0.1f us", $realtime / 1000.0);

            // STATUS: domains out of reset with their copies, PLL B locked,
            // phase taken, bank 0 in force and bank 1 free, no port lost
            host.spi_read(STATUS, value);
            $display("TB STATUS %08x", value);
            generation = value[23:20];
            if ((value & 32'h000f_ffff) !== 32'h0000_2078)
                stop("STATUS is not 0x2078 in its low 20 bits while the run is going");

            // dsp: timeline word, fault causes, drop counters, position,
            // fault counts, issued descriptors, unused words
            expect_word(DSP_STATUS + 0, 32'hffff_ffff, 32'h0005_8000,
                        "DSP_STATUS 0 is not timeline generation 1, running with its phase, nothing lost");
            expect_word(DSP_STATUS + 1, 32'hffff_ffff, 32'h0, "DSP_STATUS 1 shows a port fault cause");
            expect_word(DSP_STATUS + 2, 32'hffff_ffff, 32'h0, "DSP_STATUS 2 counts dropped or unreported occasions");
            host.spi_read(DSP_STATUS + 3, value);
            $display("TB status word 0103: %08x (slot %0d expected, superframe %0d)", value, expected_slot,
                     expected_superframe);
            if (value[31:16] !== expected_superframe[15:0] || value[15:6] !== 10'd0
                    || (value[5:0] !== expected_slot[5:0] && value[5:0] !== expected_slot[5:0] + 6'd1))
                stop("DSP_STATUS 3 does not hold the superframe count and slot of the timeline");
            host.spi_read(DSP_STATUS + 4, dsp_faults[0]);
            host.spi_read(DSP_STATUS + 5, dsp_faults[1]);
            $display("TB status words 0104, 0105: %08x %08x", dsp_faults[0], dsp_faults[1]);
            host.spi_read(DSP_STATUS + 6, value);
            issued = gray_to_binary(value[7:0]);
            $display("TB status word 0106: %08x, %0d descriptors issued on bank 0, %0d records seen", value, issued,
                     monitor.records_seen);
            if (value[31:8] !== 24'd0 || issued < monitor.records_seen)
                stop("DSP_STATUS 6 issued count below the records seen, or bank 1 used");
            expect_word(DSP_STATUS + 7, 32'hffff_ffff, 32'h0, "unused DSP_STATUS 7 is not zero");
            expect_word(DSP_STATUS + 8'h1f, 32'hffff_ffff, 32'h0, "unused DSP_STATUS 0x1F is not zero");
            expect_word(DSP_STATUS + 8'h30, 32'hffff_ffff, 32'h1, "tone status of the left half is not idle");
            expect_word(DSP_STATUS + 8'h50, 32'hffff_ffff, 32'h1, "tone status of the right half is not idle");
            expect_word(DSP_STATUS + 8'h31, 32'hffff_ffff, 32'h0, "tone word 17 is not zero");
            expect_word(DSP_STATUS + 8'h60, 32'hffff_ffff, 32'h0, "unused DSP_STATUS 0x60 is not zero");

            // track: scheduler, history bursts and reports, SDRAM ready and retirements
            host.spi_read(TRACK_STATUS + 0, value);
            track_restarts = value[31:24];
            $display("TB status word 0200: %08x", value);
            if (value[31:2] !== 30'd0)
                stop("TRACK_STATUS 0 shows header errors, drops, a clear or a state restart");
            expect_word(TRACK_STATUS + 1, 32'hffff_ffff, 32'h0,
                        "TRACK_STATUS 1 counts stale or cut bursts or dropped reports");
            host.spi_read(TRACK_STATUS + 2, value);
            retired = gray_to_binary(value[7:0]);
            $display("TB status word 0202: %08x, %0d retired on bank 0", value, retired);
            if (value[31:8] !== 24'h000100 || retired > issued + 8'd4 || retired + 8'd8 < issued)
                stop("TRACK_STATUS 2 is not SDRAM ready with the issued descriptors retired");
            expect_word(TRACK_STATUS + 3, 32'hffff_ffff, 32'h0, "unused TRACK_STATUS 3 is not zero");

            // mem: history store and MAC
            host.spi_read(MEM_STATUS + 0, value);
            mem_transfers = value[31:16];
            $display("TB status word 0300: %08x", value);
            if (value[15:0] !== {generation, 12'h001} || mem_transfers == 0)
                stop("MEM_STATUS 0 is not SDRAM ready at the current generation with transfers done");
            host.spi_read(MEM_STATUS + 1, value);
            frames_seen = monitor.good_frames;
            $display("TB status word 0301: %08x, %0d frames seen", value, frames_seen);
            if (value[31:16] !== 16'h0001 || (value[15:0] !== frames_seen[15:0] && value[15:0] !== frames_seen[15:0] + 16'd1))
                stop("MEM_STATUS 1 is not SDRAM ready with the frames sent");
            expect_word(MEM_STATUS + 2, 32'hffff_ffff, 32'h0, "unused MEM_STATUS 2 is not zero");

            // interrupts: the phase request of the start is pending, and
            // one write frame reads and clears what it saw
            host.spi_read(IRQ_STATUS, value);
            $display("TB IRQ_STATUS %08x", value);
            if (value[0] !== 1'b1 || (value[10:5] & 6'b111011) !== 6'd0 || value[4:1] !== 4'd0)
                stop("IRQ_STATUS without the phase request, or with another cause than bank free");
            host.spi_frame(1'b1, IRQ_STATUS, value, result);
            if (result !== value)
                stop("the clearing write frame did not return the causes before the clear");
            host.spi_read(IRQ_STATUS, value);
            if (value[10:0] & 11'h77f)
                stop("IRQ_STATUS not cleared by writing back the causes");
            if (host_irq_n !== 1'b1)
                stop("host_irq_n low with every cause disabled");

            // MDIO against the PHY model
            if (phy_reset_n !== 1'b1)
                stop("phy_reset_n low while mem runs");
            write_register(IRQ_ENABLE, 32'h100);
            write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd4, 16'ha5c3});
            write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0});
            host.spi_read(MDIO_RESULT, value);
            $display("TB MDIO_RESULT %08x after a command while busy", value);
            if (value[16] !== 1'b1 || value[18] !== 1'b1)
                stop("an MDIO command while busy was not rejected");
            mdio_wait(1'b1);
            if (phy.frames !== 1 || phy.last_write !== 1'b1 || phy.last_register !== 5'd4
                    || phy.registers[4] !== 16'ha5c3)
                stop("the PHY did not receive exactly the one MDIO write");
            mdio_command(1'b0, 5'd1, 5'd4, 16'h0);
            if (value[15:0] !== 16'ha5c3)
                stop("MDIO read did not return the register written");
            mdio_command(1'b0, 5'd1, 5'd2, 16'h0);
            if (value[15:0] !== 16'h0141)
                stop("MDIO read of PHY identifier 1 is wrong");
            mdio_command(1'b0, 5'd17, 5'd2, 16'h0);
            if (value[15:0] !== 16'hffff)
                stop("MDIO read of an absent PHY did not return 0xFFFF");
            $display("TB MDIO PHY saw %0d frames (%0d for another address), %0d errors", phy.frames, phy.foreign,
                     phy.errors);
            if (phy.frames != 4 || phy.foreign != 1 || phy.errors != 0)
                stop("MDIO frames at the PHY are not the four commands, or break clause 22");
            write_register(IRQ_ENABLE, 32'h0);

            // planted table writes
            refused_writes(refused_cell, refused_entry, refused_ue, refused_start);

            // calibration tone, taken by dsp at the next slot boundary
            if (port[0].driver.words_sent >= tone_apply_word)
                stop("host checks took too long for the tone slot");
            wait (port[0].driver.words_sent >= tone_apply_word);
            write_register(TONE_STEP, tone_step);
            write_register(TONE_CONTROL, (tone_length << 8) | 3);
            write_register(APPLY, 32'h1);
            host.spi_read(STATUS, value);
            if (cal_tone_en !== 1'b1 || value[8] !== 1'b1)
                stop("cal_tone_en not set, or the dsp apply not pending, after TONE_CONTROL");
            wait (port[0].driver.words_sent >= tone_read_word);
            expect_word(DSP_STATUS + 8'h30, 32'hc000_0000, 32'h8000_0000, "left tone run not done");
            expect_word(DSP_STATUS + 8'h50, 32'hc000_0000, 32'h8000_0000, "right tone run not done");
            expect_word(DSP_STATUS + 0, 32'h0000_0030, 32'h0000_0030, "tone_done not set in DSP_STATUS 0");
            tone_file = $fopen({case_dir, "/tone_read.txt"}, "w");
            if (tone_file == 0)
                stop("cannot write tone_read.txt");
            $fwrite(tone_file, "# Written by tests/top/tb_receiver_top.v\n");
            for (address = 0; address < 34; address = address + 1) begin
                host.spi_read(DSP_STATUS + 8'h20 + (address / 17) * 8'h20 + address % 17, value);
                host.spi_read(STATUS_RESULT, result);
                if (result[1:0] !== 2'd0)
                    stop("a tone word read did not return result 0");
                $fwrite(tone_file, "%08x%0s", value, address == 33 ? "\n" : " ");
            end
            $fclose(tone_file);
            write_register(TONE_CONTROL, tone_length << 8);
            write_register(APPLY, 32'h1);
            if (cal_tone_en !== 1'b0)
                stop("cal_tone_en still set after TONE_CONTROL bit 1 was cleared");
            tone_off_word = port[0].driver.words_sent;
            $display("TB tone read back by %0.1f us", $realtime / 1000.0);

            // a slot after the apply: tone idle, no new port fault, traffic moved on
            wait (port[0].driver.words_sent >= tone_off_word + 4 * (15360 + 1024));
            expect_word(DSP_STATUS + 0, 32'hffff_ffff, 32'h0005_8000, "tone_done still set after tone_enable fell");
            expect_word(DSP_STATUS + 4, 32'hffff_ffff, dsp_faults[0], "port fault count of port 0 or 1 moved");
            expect_word(DSP_STATUS + 5, 32'hffff_ffff, dsp_faults[1], "port fault count of port 2 or 3 moved");
            expect_word(TRACK_STATUS + 0, 32'hff00_0000, {track_restarts, 24'd0}, "track state cleared again");
            host.spi_read(MEM_STATUS + 0, value);
            if (value[31:16] == mem_transfers)
                stop("MEM_STATUS 0 transfer count did not move over four slots of traffic");
            host.spi_read(MEM_STATUS + 1, value);
            if (value[15:0] == frames_seen[15:0])
                stop("MEM_STATUS 1 frame count did not move over four slots of traffic");
            $display("TB host checks done at %0.1f us", $realtime / 1000.0);
        end
    endtask

    // Bank rewrites from rewrites.txt. A line "start bank apply deadline
    // old_check new_check hold_check writes late" in port-0 words is followed
    // by that many table writes and then by late ones. Once port 0 has sent
    // start words, the host waits for the bank to be free and writes the
    // cells and window starts. At the apply word it writes ACTIVE_BANK and
    // APPLY bit 0, which must be done before the deadline, because the model
    // expects dsp to take the copy at the next slot boundary and the timeline
    // to use the bank from the boundary after. The late writes follow, and
    // each must be refused. STATUS is checked in both of those slots, and
    // once more just before the released bank has been unclaimed for a slot.
    integer    rewrites;
    integer    expected_rewrites;
    integer    rewrite_word;
    integer    rewrite_bank;
    integer    rewrite_apply;
    integer    rewrite_deadline;
    integer    rewrite_old_check;
    integer    rewrite_new_check;
    integer    rewrite_hold_check;
    integer    rewrite_writes;
    integer    rewrite_late;
    real       rewrite_start;

    task check_bank_status(input integer bit_index, input integer level, input [8*80-1:0] message);
        begin
            if (value[bit_index] !== level[0]) begin
                $display("TB rewrite %0d: STATUS %08x at %0.1f us", rewrites, value, $realtime / 1000.0);
                stop(message);
            end
        end
    endtask

    task run_rewrites;
        integer         handle;
        integer         code;
        integer         count;
        reg [31:0]      address;
        reg [31:0]      data;
        begin
            handle = $fopen({case_dir, "/rewrites.txt"}, "r");
            if (handle == 0)
                stop("cannot open rewrites.txt");
            code = $fgets(case_header, handle);
            if (code == 0)
                stop("rewrites.txt is empty");
            rewrites = 0;
            code = $fscanf(handle, "%d %d %d %d %d %d %d %d %d\n", rewrite_word, rewrite_bank, rewrite_apply,
                           rewrite_deadline, rewrite_old_check, rewrite_new_check, rewrite_hold_check,
                           rewrite_writes, rewrite_late);
            while (code == 9) begin
                rewrites = rewrites + 1;
                if (rewrite_bank < 0 || rewrite_bank > 1)
                    stop("bank out of range in rewrites.txt");
                if (port[0].driver.words_sent >= rewrite_word)
                    stop("a bank rewrite is due before the previous one is over");
                wait (port[0].driver.words_sent >= rewrite_word);

                // bank free, then cells and window starts
                rewrite_start = $realtime;
                wait_status(12 + rewrite_bank, 1, 5000.0, 60, "bank not free for its rewrite");
                check_bank_status(14, 1 - rewrite_bank, "the bank to be rewritten is in force");
                $display("TB rewrite %0d: bank %0d free at %0.1f us, %0.1f us after the start word", rewrites,
                         rewrite_bank, $realtime / 1000.0, ($realtime - rewrite_start) / 1000.0);
                for (count = 0; count < rewrite_writes; count = count + 1) begin
                    code = $fscanf(handle, "%h %h\n", address, data);
                    if (code != 2)
                        stop("unparsed table write in rewrites.txt");
                    if (address < 32'h0800 || address > 32'h1fff)
                        stop("a bank rewrite may write only the UE table and the schedule");
                    write_register(address[14:0], data);
                end
                if (port[0].driver.words_sent >= rewrite_deadline)
                    stop("bank rewrite not written by the deadline of its switch");
                $display("TB rewrite %0d: %0d writes done at %0.1f us", rewrites, rewrite_writes,
                         $realtime / 1000.0);

                // switch, taken by dsp at the next boundary
                wait (port[0].driver.words_sent >= rewrite_apply);
                write_register(ACTIVE_BANK, rewrite_bank);
                write_register(APPLY, 32'h1);
                if (port[0].driver.words_sent >= rewrite_deadline)
                    stop("ACTIVE_BANK applied too late for the next slot boundary");
                host.spi_read(STATUS, value);
                check_bank_status(8, 1, "dsp apply not pending after the bank switch");
                check_bank_status(14, 1 - rewrite_bank, "bank in force changed before the boundary");
                check_bank_status(12 + rewrite_bank, 0, "bank still free after ACTIVE_BANK was written");
                $display("TB rewrite %0d: %0d writes, ACTIVE_BANK %0d applied at %0.1f us", rewrites,
                         rewrite_writes, rewrite_bank, $realtime / 1000.0);
                if (rewrite_late > 0)
                    late_writes(handle, rewrite_late, rewrite_deadline + 4 * 1024);  // slot boundary

                // copy taken, old bank still in force
                wait (port[0].driver.words_sent >= rewrite_old_check);
                host.spi_read(STATUS, value);
                check_bank_status(8, 0, "dsp apply still pending a slot after the bank switch");
                check_bank_status(14, 1 - rewrite_bank, "new bank in force one slot early");
                check_bank_status(12 + rewrite_bank, 0, "bank free while its copy is in dsp");

                // new bank in force, old bank claimed until a slot has passed
                wait (port[0].driver.words_sent >= rewrite_new_check);
                host.spi_read(STATUS, value);
                check_bank_status(14, rewrite_bank, "new bank not in force two slots after the switch");
                check_bank_status(13 - rewrite_bank, 0, "old bank free less than a slot after it was released");
                check_bank_status(12 + rewrite_bank, 0, "bank in force reads as free");
                $display("TB rewrite %0d: bank %0d in force, STATUS %08x at %0.1f us", rewrites, rewrite_bank,
                         value, $realtime / 1000.0);

                // released bank still held just before its slot is up
                wait (port[0].driver.words_sent >= rewrite_hold_check);
                host.spi_read(STATUS, value);
                check_bank_status(13 - rewrite_bank, 0, "old bank free before it was unclaimed for a slot");

                code = $fscanf(handle, "%d %d %d %d %d %d %d %d %d\n", rewrite_word, rewrite_bank, rewrite_apply,
                               rewrite_deadline, rewrite_old_check, rewrite_new_check, rewrite_hold_check,
                               rewrite_writes, rewrite_late);
            end
            if (code != -1 || rewrites != expected_rewrites)
                stop("unparsed line in rewrites.txt, or not the number of rewrites in +rewrites=");
            $fclose(handle);
        end
    endtask

`ifndef NETLIST_SMOKE
    `include "tests/top/host_calibration.vh"
`endif
    `include "tests/top/host_trim.vh"
    `include "tests/top/drop_control.vh"
    `include "tests/top/front_checks.vh"
    `include "tests/top/mem_reset_checks.vh"
    `include "tests/top/control_checks.vh"

    reg [8*200-1:0] case_header;
    integer         index;
    integer         host_run;
    integer         wait_words;
    integer         image_ues;
    real            phase_requested;

    initial begin
        board_reset_n   = 1'b0;
        ports_start     = 1'b0;
        writes          = 0;
        mac_source      = 48'd0;
        mac_destination = 48'd0;
        ip_source       = 32'd0;
        ip_destination  = 32'd0;
        udp_ports       = 32'd0;

        if (!$value$plusargs("case_dir=%s", case_dir))
            stop("+case_dir= is missing");
        if (!$value$plusargs("expected=%d", expected_reports))
            stop("+expected= is missing");
        if (!$value$plusargs("sf_phase=%d", sf_phase))
            stop("+sf_phase= is missing");
        if (!$value$plusargs("limit_us=%d", limit_us))
            stop("+limit_us= is missing");
        if (!$value$plusargs("events=%d", expected_events))
            stop("+events= is missing");
        if (!$value$plusargs("rewrites=%d", expected_rewrites))
            stop("+rewrites= is missing");
        if (!$value$plusargs("host=%d", host_run))
            stop("+host= is missing");
        if (!$value$plusargs("wait_words=%d", wait_words))
            wait_words = 0;
        if (!$value$plusargs("ues=%d", image_ues))
            stop("+ues= is missing");
        bank_checks = $test$plusargs("bank_checks");
`ifndef NETLIST_SMOKE
        if (image_ues != UES)
            stop("the case was expanded for another UE count than the build's UES");
`endif
        if (!$value$plusargs("trim=%d", trim_run))
            stop("+trim= is missing");
        if (trim_run != 0)
            trim_load;
        seen_file = $fopen({case_dir, "/events_seen.txt"}, "w");
        if (seen_file == 0)
            stop("cannot write events_seen.txt");
        $fwrite(seen_file, "# Written by tests/top/tb_receiver_top.v\n");
`ifndef NETLIST_SMOKE
        trace_file = $fopen({case_dir, "/track_trace.txt"}, "w");
        if (trace_file == 0)
            stop("cannot write track_trace.txt");
        $fwrite(trace_file, "# Written by tests/top/tb_receiver_top.v\n");
`endif
        load_ports;

        // Board reset and PLL lock. ctrl has no reset of its own, so the
        // first frame after the board reset is the only first frame after a
        // ctrl reset, and it starts as soon as ctrl_rst falls.
        #500.0;
        board_reset_n = 1'b1;
`ifdef NETLIST_SMOKE
        #6000.0;
`else
        wait (dut.ctrl_rst === 1'b0);
        $display("TB ctrl out of reset at %0.3f us, first SPI frame starts", $realtime / 1000.0);
`endif
        host.spi_read(IDENTITY, value);
        if (value !== 32'h5552_5838)
            stop("IDENTITY does not read 0x55525838");

        // The image must hold the UE count that the model was run with.
        if (trim_run != 0)
            trim_after_board_reset;
        host.spi_read(VERSION, value);
        if (value !== 32'h0002_0001)
            stop("VERSION is not register map 2.1");
        host.spi_read(UE_COUNT, value);
        $display("TB UE_COUNT %0d", value);
        if (value !== image_ues)
            stop("UE_COUNT differs from the UE count of the expansion");
        if ($test$plusargs("register_map"))
            register_map_checks({case_dir, "/register_checks.txt"});
        if (trim_run == 0 && !trim_clear_late)
            trim_clear_early;
        if ($test$plusargs("control_checks"))
            control_checks({case_dir, "/control_checks.txt"});

        // configuration with every domain held in reset
        if (!front_power_up)
            write_register(SOFT_RESET, 32'h7f);
        write_list({case_dir, "/registers.txt"});
        if (trim_run != 0 && trim_host == TRIM_RESTORE)
            trim_targets_in_reset;
        if (front_power_up)
            front_apply_copies;
        else
            write_register(SOFT_RESET, 32'h00);
        wait_status(4, 1, 5000.0, 20, "dsp configuration not loaded");
        wait_status(5, 1, 5000.0, 20, "track configuration not loaded");
        wait_status(6, 1, 5000.0, 20, "mem configuration not loaded");
        $display("TB configured at %0.1f us, %0d writes", $realtime / 1000.0, writes);

        // trim mode cleared, ports, timeline start, superframe phase
        if (trim_run == 0 && trim_clear_late)
            trim_clear_early;
        trim_power_up;
        if (trim_run != 0 && trim_board_reset_word >= 0)
            trim_board_reset;
        if (trim_run != 0)
            wait_status(7, 1, 100000.0, 150, "timeline did not start after trim mode ended");
        else
            wait_status(7, 1, 5000.0, 40, "timeline did not start");
        write_register(SF_PHASE, sf_phase);
        write_register(APPLY, 32'h8);
        phase_requested = $realtime;
        $display("TB timeline running, superframe phase %0d requested at %0.1f us", sf_phase,
                 phase_requested / 1000.0);

        // tables, while the phase waits for the next frame pulse
        write_list({case_dir, "/tables.txt"});
        host.spi_read(STATUS, value);
        if (value[7] !== 1'b1)
            stop("the superframe phase was taken before the tables were written");
        $display("TB tables written at %0.1f us, %0d writes in all", $realtime / 1000.0, writes);
        if (host_run != 0)
            read_back_list({case_dir, "/tables.txt"});
`ifndef NETLIST_SMOKE
        if ($test$plusargs("calibration"))
            host_calibration;
`endif
        wait_status(7, 0, 100000.0, 120, "superframe phase not taken within a frame");
        $display("TB superframe phase taken by %0.1f us", $realtime / 1000.0);
        if (front_run)
            front_checks;
        run_events;
        run_rewrites;
        if (host_run != 0)
            host_checks;

        // Reports, then a quiet time for extra ones. Where resets may lose
        // records, +expected is the least that must come, and the host
        // also waits for the end of the port words.
        wait (monitor.records_seen >= expected_reports);
        wait (port[0].driver.words_sent >= wait_words);
        $fclose(seen_file);
        $display("TB %0d records by %0.1f us", monitor.records_seen, $realtime / 1000.0);
        #(QUIET_TIME);

        host.spi_read(STATUS, value);
        $display("TB STATUS %08x", value);
        host.spi_read(IRQ_STATUS, value);
        $display("TB IRQ_STATUS %08x", value);
        host.spi_read(TABLE_ERRORS, value);
        $display("TB TABLE_ERRORS %08x", value);
        if (value !== 32'h0)
            stop("a table write was refused (TABLE_ERRORS not zero at the end)");
        $display("TB DONE records=%0d good_frames=%0d bad_frames=%0d error_frames=%0d miso_errors=%0d stream_errors=%0d",
                 monitor.records_seen, monitor.good_frames, monitor.bad_frames, monitor.error_frames,
                 host.miso_errors, stream_errors);
        if (trace_file != 0) begin
            $fclose(trace_file);
            trace_file = 0;
        end
        $finish;
    end

    // ------------------------------------------------------------------
    // stream probe
    // ------------------------------------------------------------------

    // With +probe=<file>, the first +probe_symbols=<n> symbols after the
    // superframe phase is loaded are written from the correction and FFT
    // outputs of both halves, one symbol a line. probe_stages.py compares
    // them with the model to show where a report difference starts.
    integer stream_errors = 0;
    integer probe_file    = 0;
    integer probe_symbols = 0;
    reg [8*400-1:0] probe_name;

    initial begin
        if ($value$plusargs("probe=%s", probe_name)) begin
            probe_file = $fopen(probe_name, "w");
            if (probe_file == 0)
                stop("cannot write the probe file");
            if (!$value$plusargs("probe_symbols=%d", probe_symbols))
                probe_symbols = 2;
        end
    end

    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : probe
            wire        valid = stream < 2 ? dut.corr_valid[stream % 2] : dut.fft_valid[stream % 2];
            wire        first = stream < 2 ? dut.corr_first[stream % 2] : dut.fft_first[stream % 2];
            wire [15:0] re    = stream < 2 ? dut.corr_re[stream % 2] : dut.fft_re[stream % 2];
            wire [15:0] im    = stream < 2 ? dut.corr_im[stream % 2] : dut.fft_im[stream % 2];
            wire [35:0] tag   = stream < 2 ? dut.corr_tag[stream % 2] : dut.fft_tag[stream % 2];

            reg [31:0] words [0:4095];
            reg [35:0] held_tag;
            reg        active  = 1'b0;
            integer    count   = 0;
            integer    written = 0;
            integer    k;

            // Every symbol on these streams must be exactly 4,096 words. A
            // dsp reset may cut the symbol in flight, so the count starts
            // again after it.
            integer length = 0;
            reg     seen   = 1'b0;
            reg [3:0] symbol = 4'd0;
            always @(posedge dut.dsp_clk) begin
                if (dut.dsp_rst) begin
                    if (seen && length != 4096 && length != 0)
                        $display("TB stream at %0.1f us: %0s half %0d symbol cut by a dsp reset after %0d words",
                                 $realtime / 1000.0, stream < 2 ? "correction" : "FFT", stream % 2, length);
                    seen   = 1'b0;
                    length = 0;
                end else if (valid && first) begin
                    if (seen && length != 4096) begin
                        if (stream_errors < 4)
                            $display("TB STREAM at %0.1f us: %0s half %0d symbol of %0d words before slot %0d symbol %0d",
                                     $realtime / 1000.0, stream < 2 ? "correction" : "FFT", stream % 2, length,
                                     tag[5:0], tag[9:6]);
                        stream_errors = stream_errors + 1;
                    end
                    seen   = 1'b1;
                    length = 1;
                    symbol = tag[9:6];
                end else if (valid) begin
                    if (!seen || length == 4096) begin
                        if (stream_errors < 4)
                            $display("TB STREAM at %0.1f us: %0s half %0d word outside a symbol", $realtime / 1000.0,
                                     stream < 2 ? "correction" : "FFT", stream % 2);
                        stream_errors = stream_errors + 1;
                    end
                    length = length + 1;
                end
            end

            always @(posedge dut.dsp_clk) begin
                if (probe_file != 0 && valid) begin
                    if (first) begin
                        active   = tag[35] && written < probe_symbols;
                        held_tag = tag;
                        count    = 0;
                    end
                    if (active) begin
                        words[count] = {re, im};
                        count        = count + 1;
                        if (count == 4096) begin
                            $fwrite(probe_file, "%0s %0d %0d %0d %0d %0d", stream < 2 ? "corr" : "fft", stream % 2,
                                    held_tag[5:0], held_tag[9:6], held_tag[30:15], held_tag[34:31]);
                            for (k = 0; k < 4096; k = k + 1)
                                $fwrite(probe_file, " %08x", words[k]);
                            $fwrite(probe_file, "\n");
                            $fflush(probe_file);
                            written = written + 1;
                            active  = 1'b0;
                        end
                    end
                end
            end
        end
    endgenerate

    // descriptors, window-buffer reads and history traffic on the track side
    // for the probe
    reg        window_read_pending = 1'b0;
    reg [11:0] window_read_address;
    always @(posedge dut.track_clk) begin
        if (probe_file != 0) begin
            if (dut.desc_valid && dut.desc_ready)
                $fwrite(probe_file, "desc %016x\n", dut.desc);
            if (window_read_pending)
                $fwrite(probe_file, "window %03x %08x %08x\n", window_read_address, dut.wb_rd_data[0],
                        dut.wb_rd_data[1]);
            if (dut.hist_cmd_valid && dut.hist_cmd_ready)
                $fwrite(probe_file, "hcmd %06x\n", dut.hist_cmd);
            if (dut.hist_wdata_valid && dut.hist_wdata_ready)
                $fwrite(probe_file, "hw %08x\n", dut.hist_wdata);
            if (dut.hist_rdata_valid && dut.hist_rdata_ready)
                $fwrite(probe_file, "hr %08x %0d\n", dut.hist_rdata, dut.hist_rdata_header);
            window_read_pending = dut.wb_rd_en;
            window_read_address = dut.wb_rd_addr;
        end
    end

    // Records seen and port-0 words at the end of each frame, which time
    // every record for compare_reports.py and scripts/rates.sh
    integer         frame_words_file = 0;
    reg [8*400-1:0] frame_words_name;

    initial begin
        if ($value$plusargs("frame_words=%s", frame_words_name)) begin
            frame_words_file = $fopen(frame_words_name, "w");
            if (frame_words_file == 0)
                stop("cannot write the frame word log");
            $fwrite(frame_words_file, "# Written by tests/top/tb_receiver_top.v\n");
        end
    end

    always @(monitor.records_seen)
        if (frame_words_file != 0) begin
            $fwrite(frame_words_file, "%0d %0d\n", monitor.records_seen, port[0].driver.words_sent);
            $fflush(frame_words_file);
        end

    // time limit in simulated time
    initial begin
        wait (limit_us > 0);
        #(limit_us * 1000.0);
        $display("TB TIMEOUT at %0d us with %0d of %0d records", limit_us, monitor.records_seen,
                 expected_reports);
        $fatal(1, "tb_receiver_top stopped");
    end

    // progress every millisecond
    initial begin
        forever begin
            #1000000.0;
            $display("TB %0.0f us: %0d records, port words %0d %0d %0d %0d", $realtime / 1000.0,
                     monitor.records_seen, port[0].driver.words_sent, port[1].driver.words_sent,
                     port[2].driver.words_sent, port[3].driver.words_sent);
            $fflush;
        end
    end
endmodule
