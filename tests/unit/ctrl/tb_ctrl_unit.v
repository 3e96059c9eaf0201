// ctrl_unit testbench with behavioural stand-ins for dsp, track and mem
`timescale 1ns / 1ps
module tb_ctrl_unit;
    parameter real SCK_PERIOD_NS = 142.0;
    parameter integer HOLDOFF    = 200;
    parameter integer UES        = 104;

    // register addresses
    localparam [14:0] IDENTITY      = 15'h0000;
    localparam [14:0] VERSION       = 15'h0001;
    localparam [14:0] SOFT_RESET    = 15'h0002;
    localparam [14:0] APPLY         = 15'h0003;
    localparam [14:0] STATUS        = 15'h0004;
    localparam [14:0] IRQ_STATUS    = 15'h0005;
    localparam [14:0] IRQ_ENABLE    = 15'h0006;
    localparam [14:0] MDIO_COMMAND  = 15'h0007;
    localparam [14:0] MDIO_RESULT   = 15'h0008;
    localparam [14:0] STATUS_RESULT = 15'h0009;
    localparam [14:0] SF_PHASE      = 15'h000A;
    localparam [14:0] ACTIVE_BANK   = 15'h000B;
    localparam [14:0] TABLE_ERRORS  = 15'h000C;
    localparam [14:0] UE_COUNT      = 15'h000D;
    localparam [14:0] PORT_OFFSET   = 15'h0010;
    localparam [14:0] TONE_CONTROL  = 15'h0011;
    localparam [14:0] TONE_STEP     = 15'h0012;
    localparam [14:0] CHAIN_GAIN    = 15'h0020;
    localparam [14:0] CHAIN_OFFSET  = 15'h0028;
    localparam [14:0] CHAIN_DELAY   = 15'h0030;
    localparam [14:0] DELAY_GAIN    = 15'h0040;
    localparam [14:0] MAX_AGE       = 15'h0044;
    localparam [14:0] MAC_SRC_HIGH  = 15'h0050;
    localparam [14:0] MAC_SRC_LOW   = 15'h0051;
    localparam [14:0] IP_SOURCE     = 15'h0054;
    localparam [14:0] IP_DEST       = 15'h0055;
    localparam [14:0] UDP_PORTS     = 15'h0056;
    localparam [14:0] FLUSH_TIMEOUT = 15'h0057;
    localparam [14:0] DSP_STATUS    = 15'h0100;
    localparam [14:0] TRACK_STATUS  = 15'h0200;
    localparam [14:0] MEM_STATUS    = 15'h0300;
    localparam [14:0] UE_TABLE      = 15'h0800;
    localparam [14:0] ROOT_TABLE    = 15'h0900;
    localparam [14:0] SCHEDULE      = 15'h1000;

    // clocks
    // ctrl_clk stops with the PLL A lock seen by ctrl (ctrl_pll_locked), as
    // the PLL does. pll_a_locked below feeds the pin stage alone.
    reg ctrl_clk_free = 1'b0, dsp_clk = 1'b0, track_clk = 1'b0, mem_clk_free = 1'b0;
    reg ctrl_clock_on = 1'b1, mem_clock_on = 1'b1;
    reg ctrl_pll_locked = 1'b1;
    always #8.138 ctrl_clk_free = ~ctrl_clk_free;
    always #4.069 dsp_clk       = ~dsp_clk;
    always #5.425 track_clk     = ~track_clk;
    always #4.000 mem_clk_free  = ~mem_clk_free;
    wire ctrl_clk = ctrl_clk_free & ctrl_clock_on;
    wire mem_clk  = mem_clk_free & mem_clock_on;

    // cycle bound, twice the 315,000 ctrl_clk cycles of a passing run
    integer cycle_bound = 640000;
    integer ctrl_cycles = 0;
    initial if ($value$plusargs("cycle_bound=%d", cycle_bound)) ;
    always @(posedge ctrl_clk) begin
        ctrl_cycles <= ctrl_cycles + 1;
        if (ctrl_cycles == cycle_bound) begin
            $display("FAIL cycle_bound: more than %0d ctrl_clk cycles simulated", cycle_bound);
            $finish;
        end
    end

    // resets
    reg board_rst = 1'b1;
    reg force_dsp = 1'b0, force_track = 1'b0, force_mem = 1'b0;
    reg pll_b_locked = 1'b1;
    wire ctrl_rst, dsp_rst, track_rst, mem_rst;
    wire [3:0] soft_reset_port;
    wire soft_reset_dsp, soft_reset_track, soft_reset_mem;

    reset_sync ctrl_reset  (.clk(ctrl_clk),  .rst_in(board_rst), .rst(ctrl_rst));
    reset_sync dsp_reset   (.clk(dsp_clk),   .rst_in(board_rst | soft_reset_dsp | force_dsp), .rst(dsp_rst));
    reset_sync track_reset (.clk(track_clk), .rst_in(board_rst | soft_reset_track | force_track), .rst(track_rst));
    reset_sync mem_reset   (.clk(mem_clk),   .rst_in(board_rst | soft_reset_mem | force_mem | !pll_b_locked), .rst(mem_rst));

    // SPI host
    wire sck, cs_n, mosi, miso, miso_oe;
    spi_host #(.SCK_PERIOD_NS(SCK_PERIOD_NS)) host (
        .sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso), .miso_oe(miso_oe)
    );

    // dsp stand-in
    localparam integer SLOT_CYCLES = 600;
    reg  [10:0] slot_counter;
    reg         dsp_slot_start;
    reg         timeline_stopped = 1'b0;
    reg         start_requested = 1'b0;
    wire        dsp_timeline_idle = timeline_stopped && !start_requested;
    reg         tl_bank;
    reg         tl_sf_valid;
    reg         sf_valid_request = 1'b0;
    reg         sf_phase_needed = 1'b0;
    reg  [3:0]  port_lost = 4'd0;
    reg  [7:0]  issued0_binary, issued1_binary;
    reg  [7:0]  issued_count_bank0, issued_count_bank1;
    reg  [1:0]  issue_request = 2'd0;
    reg  [31:0] dsp_status_data;
    wire [7:0]  dsp_status_addr;
    wire        dsp_cfg_loaded, active_bank, sf_phase_load;
    wire [1:0]  sf_phase;
    reg  [11:0] sched_rd_addr = 12'd0;
    reg  [7:0]  ue_rd_addr = 8'd0;
    reg  [3:0]  root_rd_addr = 4'd0;
    wire [7:0]  sched_rd_data, ue_rd_data, root_rd_data;
    integer     phase_loads = 0;

    always @(posedge dsp_clk) begin
        if (dsp_rst) begin
            slot_counter   <= 11'd0;
            dsp_slot_start <= 1'b0;
            tl_bank        <= 1'b0;
            tl_sf_valid    <= 1'b0;
            issued0_binary <= 8'd0;
            issued1_binary <= 8'd0;
        end else begin
            dsp_slot_start <= 1'b0;
            if (sf_valid_request) tl_sf_valid <= 1'b1;
            if (dsp_cfg_loaded && !timeline_stopped) begin
                slot_counter <= slot_counter == SLOT_CYCLES - 1 ? 11'd0 : slot_counter + 11'd1;
                if (slot_counter == SLOT_CYCLES - 1) begin
                    dsp_slot_start <= 1'b1;
                    tl_bank        <= active_bank;
                end
            end
            if (issue_request[0]) issued0_binary <= issued0_binary + 8'd1;
            if (issue_request[1]) issued1_binary <= issued1_binary + 8'd1;
        end
        issued_count_bank0 <= issued0_binary ^ (issued0_binary >> 1);
        issued_count_bank1 <= issued1_binary ^ (issued1_binary >> 1);
        dsp_status_data    <= {8'hD5, 8'h00, ~dsp_status_addr, dsp_status_addr};
        if (sf_phase_load) phase_loads = phase_loads + 1;
    end

    // track stand-in
    reg  [8:0]  track_counter = 9'd0;
    wire        track_apply_ok = track_counter < 9'd100;
    reg  [7:0]  retired0_binary = 8'd0, retired1_binary = 8'd0;
    reg  [7:0]  retired_count_bank0 = 8'd0, retired_count_bank1 = 8'd0;
    reg  [1:0]  retire_request = 2'd0;
    reg         history_late = 1'b0;
    reg  [31:0] track_status_data;
    wire [7:0]  track_status_addr;
    wire        track_cfg_loaded;
    wire [3:0]  track_history_gen;

    always @(posedge track_clk) begin
        track_counter <= track_counter == 9'd299 ? 9'd0 : track_counter + 9'd1;
        if (retire_request[0]) retired0_binary <= retired0_binary + 8'd1;
        if (retire_request[1]) retired1_binary <= retired1_binary + 8'd1;
        retired_count_bank0 <= retired0_binary ^ (retired0_binary >> 1);
        retired_count_bank1 <= retired1_binary ^ (retired1_binary >> 1);
        track_status_data   <= {8'h7C, 8'h00, ~track_status_addr, track_status_addr};
    end

    // mem stand-in with an MDIO master model
    reg  [8:0]  mem_counter = 9'd0;
    wire        mem_apply_ok = mem_counter < 9'd50;
    reg         report_overflow = 1'b0;
    reg  [31:0] mem_status_data;
    wire [7:0]  mem_status_addr;
    wire        mem_cfg_loaded;
    wire [3:0]  mem_history_gen;
    wire        mdio_cmd_valid, mdio_cmd_write;
    wire [4:0]  mdio_phy_addr, mdio_reg_addr;
    wire [15:0] mdio_wdata;
    reg  [11:0] mdio_timer = 12'd0;
    reg         mdio_done = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  trim_mode;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] mdio_rdata = 16'd0;
    reg  [15:0] phy_register = 16'h0000;
    wire        mdio_busy = mdio_timer != 12'd0;
    integer     mdio_commands = 0;

    always @(posedge mem_clk) begin
        mem_counter     <= mem_counter == 9'd299 ? 9'd0 : mem_counter + 9'd1;
        mem_status_data <= {8'h3E, 8'h00, ~mem_status_addr, mem_status_addr};
        mdio_done       <= 1'b0;
        if (mdio_cmd_valid && !mdio_busy) begin
            mdio_timer    <= 12'd2000;
            mdio_commands = mdio_commands + 1;
            if (mdio_cmd_write)
                phy_register <= mdio_wdata;
            else
                mdio_rdata <= phy_register ^ {mdio_phy_addr, mdio_reg_addr, 6'd0};
        end else if (mdio_busy) begin
            mdio_timer <= mdio_timer - 12'd1;
            if (mdio_timer == 12'd1)
                mdio_done <= 1'b1;
        end
    end

    // device under test
    wire         host_irq_n, cal_tone_en;
    wire [3:0]   history_gen;
    wire [31:0]  port_offset, tone_step, chain_int_delay;
    wire [127:0] chain_gain, chain_mu;
    wire [95:0]  chain_offset_i, chain_offset_q;
    wire         tone_enable;
    wire [4:0]   tone_length_log2;
    wire [15:0]  track_delay_gain, track_doppler_gain, track_move_delay, track_move_doppler;
    wire [7:0]   track_max_age;
    wire [47:0]  mac_source, mac_destination;
    wire [31:0]  ip_source, ip_destination;
    wire [15:0]  udp_source_port, udp_destination_port, flush_timeout;

    ctrl_unit #(.HOLDOFF_CYCLES(HOLDOFF), .UES(UES)) dut (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
        .track_clk(track_clk), .track_rst(track_rst),
        .mem_clk(mem_clk), .mem_rst(mem_rst),
        .pll_a_locked(ctrl_pll_locked), .pll_b_locked(pll_b_locked),
        .spi_sck(sck), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso), .spi_miso_oe(miso_oe),
        .host_irq_n(host_irq_n), .cal_tone_en(cal_tone_en),
        .soft_reset_port(soft_reset_port), .soft_reset_dsp(soft_reset_dsp),
        .soft_reset_track(soft_reset_track), .soft_reset_mem(soft_reset_mem),
        .history_gen(history_gen),
        .dsp_slot_start(dsp_slot_start), .dsp_timeline_idle(dsp_timeline_idle), .dsp_cfg_loaded(dsp_cfg_loaded),
        .port_offset(port_offset), .chain_gain(chain_gain), .chain_offset_i(chain_offset_i),
        .chain_offset_q(chain_offset_q), .chain_int_delay(chain_int_delay), .chain_mu(chain_mu),
        .tone_enable(tone_enable), .tone_step(tone_step), .tone_length_log2(tone_length_log2),
        .active_bank(active_bank), .sf_phase(sf_phase), .sf_phase_load(sf_phase_load),
        .sched_rd_addr(sched_rd_addr), .sched_rd_data(sched_rd_data),
        .ue_rd_addr(ue_rd_addr), .ue_rd_data(ue_rd_data),
        .root_rd_addr(root_rd_addr), .root_rd_data(root_rd_data),
        .dsp_status_addr(dsp_status_addr), .dsp_status_data(dsp_status_data),
        .tl_bank(tl_bank), .tl_sf_valid(tl_sf_valid), .sf_phase_needed(sf_phase_needed), .port_lost(port_lost),
        .issued_count_bank0(issued_count_bank0), .issued_count_bank1(issued_count_bank1),
        .track_apply_ok(track_apply_ok), .track_cfg_loaded(track_cfg_loaded),
        .track_delay_gain(track_delay_gain), .track_doppler_gain(track_doppler_gain),
        .track_move_delay(track_move_delay), .track_move_doppler(track_move_doppler),
        .track_max_age(track_max_age), .track_history_gen(track_history_gen),
        .track_status_addr(track_status_addr), .track_status_data(track_status_data),
        .retired_count_bank0(retired_count_bank0), .retired_count_bank1(retired_count_bank1),
        .history_late(history_late),
        .mem_apply_ok(mem_apply_ok), .mem_cfg_loaded(mem_cfg_loaded),
        .mac_source(mac_source), .mac_destination(mac_destination),
        .ip_source(ip_source), .ip_destination(ip_destination),
        .udp_source_port(udp_source_port), .udp_destination_port(udp_destination_port),
        .flush_timeout(flush_timeout), .mem_history_gen(mem_history_gen),
        .mem_status_addr(mem_status_addr), .mem_status_data(mem_status_data),
        .report_overflow(report_overflow),
        .mdio_cmd_valid(mdio_cmd_valid), .mdio_cmd_write(mdio_cmd_write),
        .mdio_phy_addr(mdio_phy_addr), .mdio_reg_addr(mdio_reg_addr), .mdio_wdata(mdio_wdata),
        .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata), .mdio_done(mdio_done),
        .trim_mode(trim_mode), .trim_held(4'd0), .pattern_hold(4'd0),
        .count_start(), .count_command(), .count_valid(4'd0), .count_result(456'd0),
        .delay_loadn(), .delay_move(), .delay_direction(), .delay_flag(28'd0)
    );

    // interrupt pin stage of the top level
    reg  pll_a_locked = 1'b1;
    wire irq_pin_n;
    ctrl_irq_pin irq_pin (
        .mem_clk(mem_clk), .ctrl_irq_n(host_irq_n), .pll_a_locked(pll_a_locked), .host_irq_n(irq_pin_n)
    );

    // The pin may change only at a rising mem_clk edge.
    real    mem_edge_time = -1.0;
    integer pin_changes = 0, pin_changes_off_edge = 0;
    always @(posedge mem_clk) mem_edge_time = $realtime;
    always @(irq_pin_n) begin
        pin_changes = pin_changes + 1;
        if ($realtime != mem_edge_time && $realtime > 0.0) begin
            pin_changes_off_edge = pin_changes_off_edge + 1;
            $display("INFO host_irq_pin: pin changed to %b at %0.3f ns, away from a mem_clk edge",
                     irq_pin_n, $realtime);
        end
    end

    // ctrl cycle in which each table write lands, and the ctrl cycle count at
    // the last tl_sf_valid rise and the last dsp reset
    integer ctrl_edges = 0, land_edge = 0, phase_edge = 0, reset_edge = 0;
    always @(posedge ctrl_clk) begin
        ctrl_edges = ctrl_edges + 1;
        if (dut.write_strobe) land_edge = ctrl_edges;
    end
    always @(posedge tl_sf_valid) phase_edge = ctrl_edges;
    always @(posedge dsp_rst) reset_edge = ctrl_edges;

    // apply-point monitors
    // Once a domain holds a copy, its outputs may change only in the cycle
    // after its apply point.
    wire [550:0] dsp_view   = {port_offset, chain_gain, chain_offset_i, chain_offset_q, chain_int_delay,
                               chain_mu, tone_enable, tone_step, tone_length_log2, active_bank};
    wire [71:0]  track_view = {track_delay_gain, track_doppler_gain, track_move_delay,
                               track_move_doppler, track_max_age};
    wire [207:0] mem_view   = {mac_source, mac_destination, ip_source, ip_destination,
                               udp_source_port, udp_destination_port, flush_timeout};
    reg [550:0] dsp_last;
    reg [71:0]  track_last;
    reg [207:0] mem_last;
    reg dsp_loaded_last = 1'b0, track_loaded_last = 1'b0, mem_loaded_last = 1'b0;
    reg dsp_point_last = 1'b0, track_point_last = 1'b0, mem_point_last = 1'b0;
    integer dsp_changes = 0, track_changes = 0, mem_changes = 0, apply_violations = 0;
    integer second_copies = 0;

    always @(posedge dsp_clk)
        if (dut.dsp_shadow.snapshot_valid && dut.dsp_shadow.loaded)
            second_copies = second_copies + 1;

    always @(posedge dsp_clk) begin
        if (dsp_loaded_last && dsp_cfg_loaded && dsp_view !== dsp_last) begin
            dsp_changes = dsp_changes + 1;
            if (!dsp_point_last) apply_violations = apply_violations + 1;
        end
        dsp_last        <= dsp_view;
        dsp_loaded_last <= dsp_cfg_loaded;
        dsp_point_last  <= dsp_slot_start || dsp_timeline_idle;
    end
    always @(posedge track_clk) begin
        if (track_loaded_last && track_cfg_loaded && track_view !== track_last) begin
            track_changes = track_changes + 1;
            if (!track_point_last) apply_violations = apply_violations + 1;
        end
        track_last        <= track_view;
        track_loaded_last <= track_cfg_loaded;
        track_point_last  <= track_apply_ok;
    end
    always @(posedge mem_clk) begin
        if (mem_loaded_last && mem_cfg_loaded && mem_view !== mem_last) begin
            mem_changes = mem_changes + 1;
            if (!mem_point_last) apply_violations = apply_violations + 1;
        end
        mem_last        <= mem_view;
        mem_loaded_last <= mem_cfg_loaded;
        mem_point_last  <= mem_apply_ok;
    end

    // test helpers
    integer failures = 0;
    reg [255:0] current_test;
    integer test_errors;

    task begin_test(input [255:0] name);
        begin
            current_test = name;
            test_errors  = 0;
        end
    endtask

    task check(input condition, input [1023:0] message);
        begin
            if (!condition && test_errors == 0)
                $display("FAIL %0s: %0s", current_test, message);
            if (!condition)
                test_errors = test_errors + 1;
        end
    endtask

    task end_test;
        begin
            if (test_errors == 0)
                $display("PASS %0s", current_test);
            else
                failures = failures + 1;
        end
    endtask

    task write_reg(input [14:0] address, input [31:0] data);
        host.spi_write(address, data);
    endtask

    task read_reg(input [14:0] address, output [31:0] data);
        host.spi_read(address, data);
    endtask

    task expect_reg(input [14:0] address, input [31:0] expected, input [1023:0] message);
        reg [31:0] value;
        begin
            read_reg(address, value);
            if (value !== expected && test_errors == 0)
                $display("FAIL %0s: %0s (read %h, expected %h)", current_test, message, value, expected);
            if (value !== expected)
                test_errors = test_errors + 1;
        end
    endtask

    task wait_ctrl(input integer cycles);
        repeat (cycles) @(posedge ctrl_clk);
    endtask

    task wait_status_clear(input integer bit_index, input integer limit);
        reg [31:0] value;
        integer    tries;
        begin
            read_reg(STATUS, value);
            tries = 0;
            while (value[bit_index] && tries < limit) begin
                read_reg(STATUS, value);
                tries = tries + 1;
            end
            check(!value[bit_index], "status bit did not clear");
        end
    endtask

    task dsp_table_read(input integer which, input [11:0] address, output [7:0] data);
        begin
            @(posedge dsp_clk);
            case (which)
                0: sched_rd_addr <= address;
                1: ue_rd_addr    <= address[7:0];
                default: root_rd_addr <= address[3:0];
            endcase
            @(posedge dsp_clk);
            @(negedge dsp_clk);
            case (which)
                0: data = sched_rd_data;
                1: data = ue_rd_data;
                default: data = root_rd_data;
            endcase
        end
    endtask

    task pulse_issue(input integer bank);
        begin
            @(negedge dsp_clk); issue_request[bank] = 1'b1;
            @(negedge dsp_clk); issue_request[bank] = 1'b0;
        end
    endtask

    task pulse_retire(input integer bank);
        begin
            @(negedge track_clk); retire_request[bank] = 1'b1;
            @(negedge track_clk); retire_request[bank] = 1'b0;
        end
    endtask

    // A held write either landed, or was refused and counted, never both.
    task judge_write(input [14:0] address, input [31:0] written, input [31:0] count_before, output landed);
        reg [31:0] entry, errors;
        begin
            read_reg(address, entry);
            read_reg(TABLE_ERRORS, errors);
            landed = entry == written;
            if (landed)
                check(errors[15:0] == count_before[15:0], "an accepted write was counted");
            else
                check(entry == 32'd0 && errors[15:0] == count_before[15:0] + 16'd1,
                      "a write neither landed nor was counted as refused");
        end
    endtask

    // tests
    reg [31:0] value, previous, expected;
    reg        accepted;
    integer    edges, first_refused, last_accepted, first_accepted, last_refused;
    reg [7:0]  table_value;
    reg [11:0] cells [0:23];
    reg [7:0]  cell_data [0:23];
    integer    i, offset, seen_ok, seen_reset, seed;
    real       release_delay;
    reg [14:0] loss_address;
    integer    loss_bit, tries;
    real       loss_time;

    initial begin
        seed = 7;
        #200 board_rst = 1'b0;
        wait_ctrl(40);

        begin_test("identity");
        expect_reg(IDENTITY, 32'h5552_5838, "identity");
        expect_reg(VERSION,  32'h0002_0001, "version");
        end_test;

        begin_test("ue_count");
        expect_reg(UE_COUNT, UES, "UE count of the image");
        write_reg(UE_COUNT, 32'h0000_0055);
        expect_reg(UE_COUNT, UES, "UE count after a write");
        end_test;

        begin_test("reset_values_and_initial_load");
        expect_reg(CHAIN_GAIN + 3, 32'h0000_4000, "chain gain reset value");
        expect_reg(FLUSH_TIMEOUT, 32'd100, "flush timeout reset value");
        expect_reg(TONE_CONTROL, 32'h0000_1000, "tone control reset value");
        check(dsp_cfg_loaded && track_cfg_loaded && mem_cfg_loaded, "a domain did not load after board reset");
        check(chain_gain == {8{16'h4000}}, "dsp copy does not hold the reset gains");
        check(flush_timeout == 16'd100, "mem copy does not hold the reset flush timeout");
        check(^{host_irq_n, soft_reset_port, soft_reset_dsp, soft_reset_track, soft_reset_mem, cal_tone_en,
                history_gen, track_history_gen, mem_history_gen, sf_phase_load, sf_phase,
                dsp_status_addr, track_status_addr, mem_status_addr, mdio_cmd_valid, mdio_cmd_write,
                mdio_phy_addr, mdio_reg_addr, mdio_wdata, dsp_view, track_view, mem_view} !== 1'bx,
              "a control output is unknown after reset");
        read_reg(STATUS, value);
        check(value[6:4] == 3'b111 && value[2:0] == 3'b000 && value[3], "status does not show three loaded domains");
        end_test;

        begin_test("register_write_read");
        for (i = 0; i < 8; i = i + 1) begin
            write_reg(CHAIN_OFFSET + i, {4'hF, 12'h100 + i[11:0], 4'hF, 12'h200 + i[11:0]});
            write_reg(CHAIN_DELAY + i, {12'hFFF, i[3:0], 16'h1000 * i[15:0] + 16'h0123});
        end
        for (i = 0; i < 8; i = i + 1) begin
            expect_reg(CHAIN_OFFSET + i, {4'h0, 12'h100 + i[11:0], 4'h0, 12'h200 + i[11:0]}, "chain offset");
            expect_reg(CHAIN_DELAY + i, {12'h000, i[3:0], 16'h1000 * i[15:0] + 16'h0123}, "chain delay");
        end
        write_reg(PORT_OFFSET, 32'hFE01_7F80);
        expect_reg(PORT_OFFSET, 32'hFE01_7F80, "port offset");
        write_reg(MAC_SRC_HIGH, 32'hDEAD_0A0B);
        write_reg(MAC_SRC_LOW, 32'h0C0D_0E0F);
        expect_reg(MAC_SRC_HIGH, 32'h0000_0A0B, "mac source high");
        expect_reg(MAC_SRC_LOW, 32'h0C0D_0E0F, "mac source low");
        write_reg(UDP_PORTS, 32'h1234_5678);
        expect_reg(UDP_PORTS, 32'h1234_5678, "udp ports");
        write_reg(MAX_AGE, 32'hFFFF_FF21);
        expect_reg(MAX_AGE, 32'h0000_0021, "max age");
        expect_reg(15'h7FFF, 32'd0, "unmapped address");
        check(host.miso_errors == 0, "MISO undriven or unknown while sampled");
        end_test;

        begin_test("write_and_read_in_one_frame");
        write_reg(TONE_STEP, 32'h0102_0304);
        host.spi_frame(1'b1, TONE_STEP, 32'hA5A5_5A5A, previous);
        check(previous == 32'h0102_0304, "a write frame did not return the value before the write");
        expect_reg(TONE_STEP, 32'hA5A5_5A5A, "value after the write");
        end_test;

        begin_test("table_write_dsp_read");
        cells[0] = 12'h000; cells[1] = 12'h77F; cells[2] = 12'h800; cells[3] = 12'hF7F;
        for (i = 4; i < 24; i = i + 1)
            cells[i] = $random(seed);
        for (i = 0; i < 24; i = i + 1) begin
            cell_data[i] = $random(seed);
            if (cell_data[i][7] && cell_data[i][6:0] >= UES)
                cell_data[i][6:0] = cell_data[i][6:0] - UES[6:0];
            write_reg(SCHEDULE + cells[i], {24'hFFFFFF, cell_data[i]});
        end
        for (i = 0; i < 24; i = i + 1) begin
            dsp_table_read(0, cells[i], table_value);
            check(table_value == cell_data[i], "schedule cell read from dsp differs");
        end
        for (i = 0; i < 256; i = i + 37) write_reg(UE_TABLE + i, i ^ 8'h5A);
        for (i = 0; i < 256; i = i + 37) begin
            dsp_table_read(1, i, table_value);
            check(table_value == (i ^ 8'h5A), "UE table entry read from dsp differs");
        end
        for (i = 0; i < 16; i = i + 1) write_reg(ROOT_TABLE + i, 1 + 9 * i);
        for (i = 0; i < 16; i = i + 1) begin
            dsp_table_read(2, i, table_value);
            check(table_value == 1 + 9 * i, "root read from dsp differs");
        end
        end_test;

        begin_test("table_read_back");
        for (i = 0; i < 24; i = i + 1)
            expect_reg(SCHEDULE + cells[i], {24'd0, cell_data[i]}, "schedule cell read back");
        for (i = 0; i < 256; i = i + 37)
            expect_reg(UE_TABLE + i, i ^ 8'h5A, "UE table entry read back");
        for (i = 0; i < 16; i = i + 1)
            expect_reg(ROOT_TABLE + i, 1 + 9 * i, "root read back");
        host.spi_frame(1'b1, SCHEDULE + cells[5], 32'hFFFF_FF3C, previous);
        check(previous == {24'd0, cell_data[5]}, "a schedule write frame did not return the old cell");
        host.spi_frame(1'b1, UE_TABLE + 8'd37, 32'h0000_00C3, previous);
        check(previous == (37 ^ 8'h5A), "a UE table write frame did not return the old entry");
        host.spi_frame(1'b1, ROOT_TABLE + 4'd7, 32'h0000_0011, previous);
        check(previous == 1 + 9 * 7, "a root write frame did not return the old root");
        expect_reg(SCHEDULE + cells[5], 32'h0000_003C, "schedule cell after the write frame");
        expect_reg(UE_TABLE + 8'd37, 32'h0000_00C3, "UE table entry after the write frame");
        expect_reg(ROOT_TABLE + 4'd7, 32'h0000_0011, "root after the write frame");
        dsp_table_read(0, cells[5], table_value);
        check(table_value == 8'h3C, "dsp does not see the rewritten schedule cell");
        cell_data[5] = 8'h3C;
        end_test;

        begin_test("apply_at_slot_boundary");
        dsp_changes = 0; track_changes = 0; mem_changes = 0; apply_violations = 0;
        write_reg(CHAIN_GAIN + 5, 32'h0000_3ABC);
        write_reg(DELAY_GAIN, 32'h0000_1111);
        write_reg(FLUSH_TIMEOUT, 32'h0000_00C8);
        wait_ctrl(2000);
        check(chain_gain[16*5 +: 16] == 16'h4000, "dsp copy changed without an apply");
        check(track_delay_gain == 16'h0000, "track copy changed without an apply");
        check(flush_timeout == 16'd100, "mem copy changed without an apply");
        write_reg(APPLY, 32'h7);
        wait_status_clear(8, 20);
        wait_status_clear(9, 20);
        wait_status_clear(10, 20);
        check(chain_gain[16*5 +: 16] == 16'h3ABC, "dsp copy did not take the applied gain");
        check(chain_offset_i[12*3 +: 12] == 12'h203 && chain_mu[16*7 +: 16] == 16'h7123,
              "dsp copy did not take every field");
        check(track_delay_gain == 16'h1111 && track_max_age == 8'h21, "track copy did not take the applied values");
        check(flush_timeout == 16'd200 && udp_source_port == 16'h1234, "mem copy did not take the applied values");
        check(dsp_changes == 1 && track_changes == 1 && mem_changes == 1, "a copy changed more than once");
        check(apply_violations == 0, "a copy changed away from its apply point");
        end_test;

        // With the timeline stopped a copy is taken as soon as it arrives,
        // but not while a port asks for a start.
        begin_test("apply_while_idle");
        dsp_changes = 0; apply_violations = 0;
        @(posedge dsp_clk);
        while (!dsp_slot_start) @(posedge dsp_clk);
        #1 timeline_stopped = 1'b1;
        write_reg(PORT_OFFSET, 32'h9C9C_9C9C);
        write_reg(CHAIN_GAIN + 2, 32'h0000_3456);
        write_reg(APPLY, 32'h1);
        wait_status_clear(8, 20);
        check(port_offset == 32'h9C9C_9C9C && chain_gain[16*2 +: 16] == 16'h3456,
              "apply while the timeline is stopped did not take effect");
        check(dsp_changes == 1, "the idle apply did not change the copy exactly once");
        #1 start_requested = 1'b1;
        write_reg(PORT_OFFSET, 32'h8888_8080);
        write_reg(APPLY, 32'h1);
        wait_ctrl(400);
        read_reg(STATUS, value);
        check(value[8] && port_offset == 32'h9C9C_9C9C, "apply taken while a start was requested");
        #1 start_requested = 1'b0;
        wait_status_clear(8, 20);
        check(port_offset == 32'h8888_8080, "apply not taken once the request fell");
        write_reg(PORT_OFFSET, 32'hFE01_7F80);
        write_reg(APPLY, 32'h1);
        wait_status_clear(8, 20);
        check(port_offset == 32'hFE01_7F80 && dsp_changes == 3, "the last idle apply was not taken");
        #1 timeline_stopped = 1'b0;
        check(apply_violations == 0, "a copy changed away from its apply point");
        end_test;

        begin_test("reload_after_dsp_reset");
        write_reg(CHAIN_GAIN + 1, 32'h0000_2222);
        write_reg(SOFT_RESET, 32'h10);
        wait_ctrl(20);
        check(dsp_rst && !dsp_cfg_loaded, "soft reset did not hold dsp in reset");
        check(chain_gain == 128'd0, "dsp copy not cleared in reset");
        read_reg(STATUS, value);
        check(value[0] && !value[4], "status does not show dsp in reset");
        write_reg(SOFT_RESET, 32'h0);
        wait_ctrl(30);
        check(dsp_cfg_loaded, "dsp did not reload after its reset");
        check(chain_gain[16*1 +: 16] == 16'h2222 && chain_gain[16*5 +: 16] == 16'h3ABC,
              "reload did not carry the whole register file");
        check(track_cfg_loaded && mem_cfg_loaded, "track or mem lost its copy in a dsp reset");
        check(apply_violations == 0, "a copy changed away from its apply point");
        end_test;

        begin_test("spi_during_dsp_reset");
        force_dsp = 1'b1;
        wait_ctrl(10);
        write_reg(IRQ_STATUS, 32'h3FF);
        write_reg(TONE_STEP, 32'h0BAD_CAFE);
        expect_reg(TONE_STEP, 32'h0BAD_CAFE, "register access during a dsp reset");
        expect_reg(DSP_STATUS + 8'h21, 32'hFFFF_FFFF, "dsp status read during its reset");
        expect_reg(STATUS_RESULT, 32'd1, "status read result code");
        read_reg(IRQ_STATUS, value);
        check(value[9], "failed status read did not raise its interrupt cause");
        expect_reg(TRACK_STATUS + 8'h42, {8'h7C, 8'h00, 8'hBD, 8'h42}, "track status read while dsp is in reset");
        write_reg(ROOT_TABLE + 3, 32'h0000_0097);
        write_reg(APPLY, 32'h8);
        read_reg(STATUS, value);
        check(value[15] && !value[11], "superframe phase load not rejected during dsp reset");
        force_dsp = 1'b0;
        wait_ctrl(30);
        check(dsp_cfg_loaded && tone_step == 32'h0BAD_CAFE, "dsp did not reload the value written during its reset");
        dsp_table_read(2, 3, table_value);
        check(table_value == 8'h97, "table written during dsp reset not seen by dsp");
        expect_reg(DSP_STATUS + 8'h21, {8'hD5, 8'h00, 8'hDE, 8'h21}, "dsp status read after the reset");
        expect_reg(STATUS_RESULT, 32'd0, "status read result code after the reset");
        end_test;

        // Release the dsp reset at a sweep of times around the cycle where
        // the status request leaves ctrl, so that some reads meet the last
        // reset cycle and some the first cycle after it.
        begin_test("status_read_at_reset_release");
        seen_ok = 0;
        seen_reset = 0;
        for (offset = -12; offset <= 10; offset = offset + 1) begin
            force_dsp = 1'b1;
            wait_ctrl(10);
            release_delay = 8.138 * (offset + 12);
            fork
                host.spi_read(DSP_STATUS + 8'h5C, value);
                begin
                    repeat (15) @(posedge sck);
                    #(release_delay);
                    force_dsp = 1'b0;
                end
            join
            if (value == {8'hD5, 8'h00, 8'hA3, 8'h5C}) begin
                seen_ok = seen_ok + 1;
                expect_reg(STATUS_RESULT, 32'd0, "result code of a good read");
            end else begin
                check(value == 32'hFFFF_FFFF, "read at reset release returned neither the word nor all ones");
                seen_reset = seen_reset + 1;
                expect_reg(STATUS_RESULT, 32'd1, "result code of a read that met the reset");
            end
            wait_ctrl(30);
            check(dsp_cfg_loaded && tone_step == 32'h0BAD_CAFE, "dsp did not reload after the release");
        end
        check(seen_ok > 0 && seen_reset > 0, "the sweep did not cross the reset release");
        $display("INFO status_read_at_reset_release: %0d reads answered, %0d met the reset", seen_ok, seen_reset);
        end_test;

        // The apply either lands before ctrl sees the release, and the reload
        // carries it, or after, and it travels as a second copy.
        begin_test("apply_at_reset_release");
        seen_ok = 0;
        seen_reset = 0;
        for (offset = 0; offset < 12; offset = offset + 1) begin
            second_copies = 0;
            write_reg(chain_delay_address(offset), 32'h0000_1000 + offset);
            force_dsp = 1'b1;
            wait_ctrl(10);
            release_delay = 100.0 + 8.138 * offset;
            fork
                host.spi_write(APPLY, 32'h1);
                begin
                    repeat (55) @(posedge sck);
                    #(release_delay);
                    force_dsp = 1'b0;
                end
            join
            wait_status_clear(8, 20);
            check(dsp_cfg_loaded && chain_mu[16*(offset % 8) +: 16] == 16'h1000 + offset,
                  "apply at the reset release lost the new value");
            if (second_copies == 0)
                seen_reset = seen_reset + 1;
            else
                seen_ok = seen_ok + 1;
        end
        check(seen_ok > 0 && seen_reset > 0, "the sweep did not cross the reset release");
        $display("INFO apply_at_reset_release: %0d applies carried by the reload, %0d sent after it",
                 seen_reset, seen_ok);
        check(apply_violations == 0, "a copy changed away from its apply point");
        end_test;

        begin_test("status_read_timeout");
        mem_clock_on = 1'b0;
        write_reg(IRQ_STATUS, 32'h3FF);
        expect_reg(MEM_STATUS + 8'h10, 32'hFFFF_FFFF, "read of a silent mem domain");
        expect_reg(STATUS_RESULT, 32'd2, "timeout result code");
        read_reg(IRQ_STATUS, value);
        check(value[9], "timeout did not raise its interrupt cause");
        write_reg(IRQ_STATUS, 32'h3FF);
        expect_reg(MEM_STATUS + 8'h14, 32'hFFFF_FFFF, "second read of a silent mem domain");
        expect_reg(STATUS_RESULT, 32'd2, "timeout result code of the second read");
        read_reg(IRQ_STATUS, value);
        check(value[9], "second timeout did not raise its interrupt cause");
        expect_reg(DSP_STATUS + 8'h11, {8'hD5, 8'h00, 8'hEE, 8'h11}, "dsp read while mem is silent");
        mem_clock_on = 1'b1;
        wait_ctrl(20);
        expect_reg(MEM_STATUS + 8'h12, {8'h3E, 8'h00, 8'hED, 8'h12}, "mem read after the clock returns");
        expect_reg(MEM_STATUS + 8'h13, {8'h3E, 8'h00, 8'hEC, 8'h13}, "second mem read after the clock returns");
        expect_reg(STATUS_RESULT, 32'd0, "result code after recovery");
        end_test;

        // Stop the mem clock after it has taken a request but before it has
        // answered, then let the answer arrive while the next read waits.
        begin_test("stale_answer_dropped");
        fork
            host.spi_read(MEM_STATUS + 8'h20, value);
            begin
                @(posedge dut.mem_status_link.request_valid);
                mem_clock_on = 1'b0;
            end
        join
        check(value == 32'hFFFF_FFFF, "read of a stopped mem domain did not time out");
        fork
            host.spi_read(MEM_STATUS + 8'h21, value);
            begin
                repeat (17) @(posedge sck);
                mem_clock_on = 1'b1;
            end
        join
        check(value != {8'h3E, 8'h00, 8'hDF, 8'h20}, "late answer taken for the next read");
        check(value == {8'h3E, 8'h00, 8'hDE, 8'h21} || value == 32'hFFFF_FFFF,
              "read after a late answer returned neither its word nor all ones");
        wait_ctrl(20);
        expect_reg(MEM_STATUS + 8'h22, {8'h3E, 8'h00, 8'hDD, 8'h22}, "mem read after the late answer");
        end_test;

        begin_test("bank_free");
        wait_ctrl(2 * HOLDOFF);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b10, "bank 1 not free while bank 0 is active");
        write_reg(IRQ_STATUS, 32'h3FF);
        pulse_issue(0); pulse_issue(0);
        pulse_retire(0);
        write_reg(ACTIVE_BANK, 32'h1);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b00, "bank 1 still free after the host selected it");
        write_reg(APPLY, 32'h1);
        wait (tl_bank == 1'b1);
        pulse_issue(0);
        wait_ctrl(3 * HOLDOFF);
        read_reg(STATUS, value);
        check(value[14] && value[13:12] == 2'b00, "bank 0 free with two descriptors outstanding");
        pulse_retire(0);
        wait_ctrl(3 * HOLDOFF);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b00, "bank 0 free with one descriptor outstanding");
        read_reg(IRQ_STATUS, value);
        check(!value[7], "bank-freed cause raised early");
        pulse_retire(0);
        wait_ctrl(20);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b01, "bank 0 not free after its last descriptor retired");
        read_reg(IRQ_STATUS, value);
        check(value[7], "bank-freed cause not raised");
        end_test;

        begin_test("bank_free_after_dsp_reset");
        pulse_issue(0);
        force_dsp = 1'b1;
        wait_ctrl(20);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b00, "a bank reads free while dsp is in reset");
        force_dsp = 1'b0;
        wait_ctrl(3 * HOLDOFF);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b01, "bank 0 not free after the counts restarted");
        pulse_retire(0);
        wait_ctrl(20);
        read_reg(STATUS, value);
        check(value[13:12] == 2'b01, "a retirement from before the reset made bank 0 busy");
        end_test;

        // Bank 1 is in force and bank 0 free from here on, and the stand-in
        // timeline holds a phase while sf_valid_request is high.
        begin_test("table_refusal_bank_in_use");
        wait_ctrl(3 * HOLDOFF);
        write_reg(IRQ_STATUS, 32'h7FF);
        write_reg(TABLE_ERRORS, 32'd0);
        read_reg(STATUS, value);
        check(value[14] && value[13:12] == 2'b01 && !value[24], "bank 1 in force, bank 0 free and no phase expected");
        write_reg(SCHEDULE + 12'h805, 32'h21);
        write_reg(UE_TABLE + 8'h85, 32'h31);
        write_reg(SCHEDULE + 12'h006, 32'h12);
        write_reg(UE_TABLE + 8'h07, 32'h13);
        expect_reg(SCHEDULE + 12'h805, 32'h21, "schedule write into the bank in force refused without a phase");
        expect_reg(UE_TABLE + 8'h85, 32'h31, "UE write into the bank in force refused without a phase");
        expect_reg(TABLE_ERRORS, 32'd0, "a write without a loaded phase was counted");
        @(negedge dsp_clk) sf_valid_request = 1'b1;
        wait_ctrl(5);
        read_reg(STATUS, value);
        check(value[24] && value[13:12] == 2'b01, "STATUS does not show the loaded phase with bank 0 free");
        write_reg(SCHEDULE + 12'h805, 32'h22);
        write_reg(UE_TABLE + 8'h85, 32'h32);
        expect_reg(SCHEDULE + 12'h805, 32'h21, "schedule write into the bank in force not refused");
        expect_reg(UE_TABLE + 8'h85, 32'h31, "UE write into the bank in force not refused");
        dsp_table_read(0, 12'h805, table_value);
        check(table_value == 8'h21, "dsp sees a refused schedule write");
        dsp_table_read(1, 8'h85, table_value);
        check(table_value == 8'h31, "dsp sees a refused UE write");
        expect_reg(TABLE_ERRORS, 32'h0001_0002, "count and cause after two refusals");
        write_reg(SCHEDULE + 12'h005, 32'h23);
        write_reg(UE_TABLE + 8'h05, 32'h33);
        write_reg(ROOT_TABLE + 4'd5, 32'h44);
        expect_reg(SCHEDULE + 12'h005, 32'h23, "schedule write into the free bank");
        expect_reg(UE_TABLE + 8'h05, 32'h33, "UE write into the free bank");
        expect_reg(ROOT_TABLE + 4'd5, 32'h44, "root write with a loaded phase");
        expect_reg(TABLE_ERRORS, 32'h0001_0002, "a write into the free bank or the root table was refused");

        // bank 0 claimed by ACTIVE_BANK, then holding a descriptor
        write_reg(ACTIVE_BANK, 32'd0);
        write_reg(SCHEDULE + 12'h006, 32'h24);
        write_reg(ACTIVE_BANK, 32'd1);
        wait_ctrl(3 * HOLDOFF);
        pulse_issue(0);
        wait_ctrl(5);
        write_reg(UE_TABLE + 8'h07, 32'h34);
        pulse_retire(0);
        wait_ctrl(5);
        expect_reg(SCHEDULE + 12'h006, 32'h12, "write into a bank claimed by ACTIVE_BANK not refused");
        expect_reg(UE_TABLE + 8'h07, 32'h13, "write into a bank with a descriptor outstanding not refused");
        write_reg(SCHEDULE + 12'h006, 32'h25);
        expect_reg(SCHEDULE + 12'h006, 32'h25, "write into the bank freed again");

        // A track reset frees no bank.
        force_track = 1'b1;
        wait_ctrl(10);
        write_reg(UE_TABLE + 8'h07, 32'h35);
        force_track = 1'b0;
        expect_reg(UE_TABLE + 8'h07, 32'h13, "write during a track reset not refused");
        expect_reg(TABLE_ERRORS, 32'h0001_0005, "count after five refusals");
        wait_ctrl(3 * HOLDOFF);

        // A dsp reset ends the phase, and every bank can be written.
        sf_valid_request = 1'b0;
        force_dsp = 1'b1;
        wait_ctrl(10);
        read_reg(STATUS, value);
        check(value[0] && !value[24], "STATUS shows a loaded phase during a dsp reset");
        write_reg(SCHEDULE + 12'h805, 32'h26);
        force_dsp = 1'b0;
        wait_ctrl(40);
        write_reg(UE_TABLE + 8'h85, 32'h36);
        expect_reg(SCHEDULE + 12'h805, 32'h26, "write during a dsp reset refused");
        expect_reg(UE_TABLE + 8'h85, 32'h36, "write after a dsp reset, before the next phase, refused");
        expect_reg(TABLE_ERRORS, 32'h0001_0005, "count after the dsp reset");
        end_test;

        begin_test("table_refusal_ue_range");
        write_reg(TABLE_ERRORS, 32'd0);
        wait_ctrl(3 * HOLDOFF);
        write_reg(SCHEDULE + 12'h011, 32'h00);
        write_reg(SCHEDULE + 12'h012, 32'h00);
        write_reg(SCHEDULE + 12'h810, 32'h00);
        write_reg(SCHEDULE + 12'h010, {24'd0, 1'b1, UES[6:0] - 7'd1});
        write_reg(SCHEDULE + 12'h011, {24'd0, 1'b1, UES[6:0]});
        write_reg(SCHEDULE + 12'h012, 32'hFF);
        write_reg(SCHEDULE + 12'h013, 32'h7F);
        write_reg(UE_TABLE + 8'h10, 32'hFF);
        expect_reg(SCHEDULE + 12'h010, {24'd0, 1'b1, UES[6:0] - 7'd1}, "cell of the last UE refused");
        expect_reg(SCHEDULE + 12'h011, 32'h00, "cell of UE number UE_COUNT not refused");
        expect_reg(SCHEDULE + 12'h012, 32'h00, "cell of UE 127 not refused");
        expect_reg(SCHEDULE + 12'h013, 32'h7F, "invalid cell with UE 127 refused");
        expect_reg(UE_TABLE + 8'h10, 32'hFF, "UE table entry 0xFF refused");
        expect_reg(TABLE_ERRORS, 32'h0002_0002, "count and cause after two range refusals");
        @(negedge dsp_clk) sf_valid_request = 1'b1;
        wait_ctrl(5);
        write_reg(SCHEDULE + 12'h810, 32'hFF);
        expect_reg(SCHEDULE + 12'h810, 32'h00, "cell out of range in the bank in force not refused");
        expect_reg(TABLE_ERRORS, 32'h0003_0003, "a write refused for both reasons counts once and sets both causes");
        end_test;

        begin_test("table_errors_clear_saturation");
        host.spi_frame(1'b1, TABLE_ERRORS, 32'hFFFF_FFFF, previous);
        check(previous == 32'h0003_0003, "the clearing frame did not return the value before the clear");
        expect_reg(TABLE_ERRORS, 32'd0, "TABLE_ERRORS not cleared by a write");
        // 65,533 refusals over SPI would take half a second, so the count is
        // preset through the hierarchy.
        @(negedge ctrl_clk) dut.refused_writes = 16'hFFFD;
        for (i = 0; i < 4; i = i + 1) begin
            write_reg(SCHEDULE + 12'h805, 32'h40 + i);
            read_reg(TABLE_ERRORS, value);
            check(value[15:0] == (i < 2 ? 16'hFFFE + i : 16'hFFFF), "count did not step to 0xFFFF and stay");
        end
        check(value == 32'h0001_FFFF, "saturated count or causes wrong");
        expect_reg(SCHEDULE + 12'h805, 32'h26, "a refused write past saturation changed the table");
        host.spi_frame(1'b1, TABLE_ERRORS, 32'd0, previous);
        check(previous == 32'h0001_FFFF, "the clearing frame did not return the saturated count");
        expect_reg(TABLE_ERRORS, 32'd0, "saturated count not cleared");
        end_test;

        begin_test("table_refusal_interrupt");
        write_reg(IRQ_STATUS, 32'h7FF);
        write_reg(IRQ_ENABLE, 32'h400);
        write_reg(SCHEDULE + 12'h005, 32'h27);
        write_reg(ROOT_TABLE + 4'd5, 32'h45);
        wait_ctrl(5);
        check(host_irq_n, "an accepted table write raised the interrupt");
        read_reg(IRQ_STATUS, value);
        check(!value[10], "an accepted table write set cause 10");
        write_reg(UE_TABLE + 8'h85, 32'h37);
        wait_ctrl(5);
        check(!host_irq_n, "a refused write did not assert the interrupt");
        write_reg(TABLE_ERRORS, 32'd0);
        wait_ctrl(5);
        check(!host_irq_n, "clearing TABLE_ERRORS cleared the interrupt cause");
        host.spi_frame(1'b1, IRQ_STATUS, 32'h400, value);
        check(value == 32'h400, "cause 10 alone expected");
        wait_ctrl(5);
        check(host_irq_n, "interrupt still asserted after cause 10 was cleared");
        write_reg(IRQ_ENABLE, 32'h000);
        end_test;

        // The write is held before its last SCK edge, and the stand-in takes
        // the phase at a sweep of times around the moment it lands.
        begin_test("table_refusal_at_phase_edge");
        seen_ok = 0;
        seen_reset = 0;
        first_refused = 99;
        last_accepted = -99;
        for (i = 0; i < 13; i = i + 1) write_reg(SCHEDULE + 12'h840 + i, 32'h00);
        for (offset = 0; offset < 13; offset = offset + 1) begin
            sf_valid_request = 1'b0;
            force_dsp = 1'b1;
            wait_ctrl(10);
            force_dsp = 1'b0;
            wait_ctrl(40);
            read_reg(TABLE_ERRORS, previous);
            host.hold_last = 1'b1;
            fork
                host.spi_write(SCHEDULE + 12'h840 + offset, 32'h40 + offset);
                begin
                    wait (host.holding);
                    @(posedge dsp_clk) #1.0;
                    fork
                        #(8.138 * offset) sf_valid_request = 1'b1;
                        #(8.138 * 6) host.release_last = 1'b1;
                    join
                end
            join
            host.hold_last = 1'b0;
            host.release_last = 1'b0;
            edges = land_edge - phase_edge;
            judge_write(SCHEDULE + 12'h840 + offset, 32'h40 + offset, previous, accepted);
            if (accepted) begin
                seen_ok = seen_ok + 1;
                if (edges > last_accepted) last_accepted = edges;
            end else begin
                seen_reset = seen_reset + 1;
                if (edges < first_refused) first_refused = edges;
            end
            check(!(accepted && edges >= 4), "a write landing four or more cycles after the phase was accepted");
            check(!(!accepted && edges <= 2), "a write landing within two cycles of the phase was refused");
        end
        check(seen_ok > 0 && seen_reset > 0, "the sweep did not cross the phase edge");
        $display("INFO table_refusal_at_phase_edge: %0d accepted (latest %0d cycles after the phase), %0d refused (earliest %0d)",
                 seen_ok, last_accepted, seen_reset, first_refused);
        end_test;

        // The same around the start of a dsp reset, with a phase loaded.
        begin_test("table_refusal_at_dsp_reset");
        seen_ok = 0;
        seen_reset = 0;
        first_accepted = 99;
        last_refused = -99;
        sf_valid_request = 1'b0;
        for (i = 0; i < 13; i = i + 1) write_reg(SCHEDULE + 12'h880 + i, 32'h00);
        for (offset = 0; offset < 13; offset = offset + 1) begin
            @(negedge dsp_clk) sf_valid_request = 1'b1;
            wait_ctrl(5);
            read_reg(TABLE_ERRORS, previous);
            read_reg(STATUS, value);
            check(value[24] && !value[0], "no loaded phase before the write");
            host.hold_last = 1'b1;
            fork
                host.spi_write(SCHEDULE + 12'h880 + offset, 32'h50 + offset);
                begin
                    wait (host.holding);
                    @(posedge dsp_clk) #1.0;
                    fork
                        #(8.138 * offset) force_dsp = 1'b1;
                        #(8.138 * 6) host.release_last = 1'b1;
                    join
                end
            join
            host.hold_last = 1'b0;
            host.release_last = 1'b0;
            edges = land_edge - reset_edge;
            sf_valid_request = 1'b0;
            force_dsp = 1'b0;
            wait_ctrl(40);
            judge_write(SCHEDULE + 12'h880 + offset, 32'h50 + offset, previous, accepted);
            if (accepted) begin
                seen_ok = seen_ok + 1;
                if (edges < first_accepted) first_accepted = edges;
            end else begin
                seen_reset = seen_reset + 1;
                if (edges > last_refused) last_refused = edges;
            end
            check(!(!accepted && edges >= 4), "a write landing four or more cycles into a dsp reset was refused");
            check(!(accepted && edges <= 2), "a write landing within two cycles of a dsp reset was accepted");
        end
        check(seen_ok > 0 && seen_reset > 0, "the sweep did not cross the reset");
        $display("INFO table_refusal_at_dsp_reset: %0d refused (latest %0d cycles after the reset), %0d accepted (earliest %0d)",
                 seen_reset, last_refused, seen_ok, first_accepted);
        end_test;

        // pin stage of the top level on mem_clk
        begin_test("host_irq_pin");
        write_reg(IRQ_STATUS, 32'h7FF);
        write_reg(IRQ_ENABLE, 32'h400);
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin low with no cause");
        @(negedge dsp_clk) sf_valid_request = 1'b1;
        wait_ctrl(5);
        write_reg(UE_TABLE + 8'h85, 32'h38);
        wait_ctrl(5);
        check(irq_pin_n === 1'b0, "pin does not follow the ctrl interrupt");
        pll_a_locked = 1'b0;
        write_reg(IRQ_STATUS, 32'h400);
        wait_ctrl(5);
        check(host_irq_n && irq_pin_n === 1'b0, "pin not held low while PLL A is unlocked");
        pll_a_locked = 1'b1;
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin not released after the relock");
        @(negedge ctrl_clk) pll_a_locked = 1'b0;
        #40.0;
        check(irq_pin_n === 1'b0, "pin not low 40 ns after PLL A lost lock");
        pll_a_locked = 1'b1;
        wait_ctrl(5);

        // a clearing interrupt meets a falling lock
        for (offset = 0; offset <= 12; offset = offset + 1) begin
            write_reg(UE_TABLE + 8'h85, 32'h38);
            wait_ctrl(5);
            check(irq_pin_n === 1'b0, "pin not low before the clear");
            fork
                host.spi_write(IRQ_STATUS, 32'h400);
                begin
                    @(posedge host_irq_n);
                    #(4.0 * offset);
                    pll_a_locked = 1'b0;
                end
            join
            wait_ctrl(5);
            check(irq_pin_n === 1'b0, "pin not low after the lock fell");
            pll_a_locked = 1'b1;
            wait_ctrl(5);
        end

        // A mem reset or PLL B loss does not disturb the pin.
        force_mem = 1'b1;
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin asserted by a mem reset");
        write_reg(UE_TABLE + 8'h85, 32'h39);
        wait_ctrl(5);
        check(irq_pin_n === 1'b0, "pin does not report a cause during a mem reset");
        write_reg(IRQ_STATUS, 32'h400);
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin does not report the clear during a mem reset");
        force_mem = 1'b0;
        pll_b_locked = 1'b0;
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin asserted by a PLL B loss");
        pll_b_locked = 1'b1;
        wait_ctrl(40);

        // A stopped mem clock freezes the pin.
        mem_clock_on = 1'b0;
        write_reg(UE_TABLE + 8'h85, 32'h3A);
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin changed with mem_clk stopped");
        mem_clock_on = 1'b1;
        wait_ctrl(5);
        check(irq_pin_n === 1'b0, "pin does not catch up once mem_clk runs");
        write_reg(IRQ_STATUS, 32'h7FF);
        write_reg(IRQ_ENABLE, 32'h000);
        wait_ctrl(5);
        check(irq_pin_n === 1'b1, "pin low after every cause was cleared");
        check(pin_changes_off_edge == 0, "the pin changed away from a mem_clk edge");
        $display("INFO host_irq_pin: %0d pin changes, %0d of them away from a mem_clk edge", pin_changes,
                 pin_changes_off_edge);
        sf_valid_request = 1'b0;
        force_dsp = 1'b1;
        wait_ctrl(10);
        force_dsp = 1'b0;
        wait_ctrl(40);
        end_test;

        // The bank-free cause of the last dsp reset comes after the hold-off,
        // and a clear frame that starts before it would leave it set.
        begin_test("interrupts");
        wait_ctrl(HOLDOFF + 2000);
        write_reg(IRQ_STATUS, 32'h3FF);
        write_reg(IRQ_ENABLE, 32'h004);
        check(host_irq_n, "interrupt asserted with no cause");
        @(negedge dsp_clk) port_lost = 4'b0010;
        wait_ctrl(10);
        check(!host_irq_n, "port 1 lost did not assert the interrupt");
        host.spi_frame(1'b1, IRQ_STATUS, 32'h004, value);
        check(value[9:0] == 10'h004, "read-and-clear frame did not return the cause");
        wait_ctrl(5);
        check(host_irq_n, "interrupt still asserted after the cause was cleared");

        // cause raised between the read and the commit of a clearing frame
        write_reg(IRQ_ENABLE, 32'h008);
        host.hold_last = 1'b1;
        fork
            host.spi_frame(1'b1, IRQ_STATUS, 32'h7FF, value);
            begin
                wait (host.holding);
                @(negedge dsp_clk) port_lost = 4'b0110;
                wait_ctrl(10);
                host.release_last = 1'b1;
            end
        join
        host.hold_last = 1'b0;
        host.release_last = 1'b0;
        check(value[10:0] == 11'h000, "the clearing frame returned a cause set after its read");
        read_reg(IRQ_STATUS, value);
        check(value[10:0] == 11'h008, "a clear took a cause that its frame did not return");
        check(!host_irq_n, "the kept cause does not assert the interrupt");
        write_reg(IRQ_ENABLE, 32'h000);
        host.spi_frame(1'b1, IRQ_STATUS, 32'h7FF, value);
        check(value[10:0] == 11'h008, "the next clearing frame did not return the kept cause");
        read_reg(IRQ_STATUS, value);
        check(value[10:0] == 11'h000, "the returned cause was not cleared");
        port_lost = 4'b0010;
        write_reg(IRQ_ENABLE, 32'h004);
        @(negedge track_clk) history_late = 1'b1;
        @(negedge track_clk) history_late = 1'b0;
        @(negedge mem_clk) report_overflow = 1'b1;
        @(negedge mem_clk) report_overflow = 1'b0;
        @(negedge dsp_clk) sf_phase_needed = 1'b1;
        wait_ctrl(10);
        read_reg(IRQ_STATUS, value);
        check(value[9:0] == 10'h061, "history late, overflow and phase causes not all set");
        check(host_irq_n, "a masked cause asserted the interrupt");
        write_reg(IRQ_ENABLE, 32'h001);
        wait_ctrl(5);
        check(!host_irq_n, "enabled phase cause did not assert the interrupt");
        write_reg(IRQ_STATUS, 32'h3FF);
        write_reg(IRQ_ENABLE, 32'h000);
        port_lost = 4'd0;
        sf_phase_needed = 1'b0;
        end_test;

        begin_test("superframe_phase_load");
        phase_loads = 0;
        write_reg(SF_PHASE, 32'h2);
        write_reg(APPLY, 32'h8);
        wait_ctrl(20);
        check(phase_loads == 1 && sf_phase == 2'd2, "one load pulse with phase 2 expected");
        read_reg(STATUS, value);
        check(!value[15] && !value[11], "phase load left pending or rejected");
        end_test;

        begin_test("mdio");
        write_reg(IRQ_STATUS, 32'h3FF);
        write_reg(MDIO_COMMAND, {5'd0, 1'b1, 5'd3, 5'd9, 16'hBEEF});
        read_reg(MDIO_RESULT, value);
        check(value[16] && !value[17], "MDIO write not shown busy");
        wait_ctrl(1500);
        read_reg(MDIO_RESULT, value);
        check(value[17] && !value[16], "MDIO write not complete");
        write_reg(MDIO_COMMAND, {5'd0, 1'b0, 5'd3, 5'd9, 16'h0000});
        write_reg(MDIO_COMMAND, {5'd0, 1'b0, 5'd3, 5'd9, 16'h0000});
        read_reg(MDIO_RESULT, value);
        check(value[18] && value[16], "second command while busy not rejected");
        wait_ctrl(1500);
        read_reg(MDIO_RESULT, value);
        check(value[17] && value[15:0] == (16'hBEEF ^ {5'd3, 5'd9, 6'd0}), "MDIO read data wrong");
        read_reg(IRQ_STATUS, value);
        check(value[8], "MDIO done cause not raised");
        check(mdio_commands == 2, "MDIO master did not see exactly two commands");
        end_test;

        begin_test("history_generation");
        previous = history_gen;
        write_reg(SOFT_RESET, 32'h20);
        write_reg(SOFT_RESET, 32'h00);
        wait_ctrl(30);
        check(history_gen == previous[3:0] + 4'd1, "track reset did not step the generation");
        check(track_history_gen == history_gen && mem_history_gen == history_gen,
              "track or mem copy of the generation differs");
        check(track_cfg_loaded && track_delay_gain == 16'h1111 && track_max_age == 8'h21,
              "track did not reload after its soft reset");
        pll_b_locked = 1'b0;
        wait_ctrl(20);
        read_reg(STATUS, value);
        check(!value[3] && value[2], "status does not show PLL B unlocked");
        pll_b_locked = 1'b1;
        wait_ctrl(40);
        check(history_gen == previous[3:0] + 4'd2 && mem_history_gen == history_gen,
              "PLL B loss did not step the generation");
        check(mem_cfg_loaded && flush_timeout == 16'd200, "mem did not reload after relock");
        end_test;

        // PLL A stops in a write frame and comes back inside one of the
        // reads that the host then sends until IDENTITY answers. The cut
        // write must leave its register alone.
        begin_test("write_frame_at_pll_a_loss");
        for (i = 0; i < 10; i = i + 1) begin
            loss_address = i == 0 ? PORT_OFFSET : i == 1 ? TONE_STEP : i == 2 ? IP_SOURCE :
                           i == 3 ? IP_DEST : i == 4 ? UDP_PORTS : i == 5 ? MAC_SRC_LOW :
                           i == 6 ? PORT_OFFSET : i == 7 ? TONE_STEP : i == 8 ? IP_SOURCE : UDP_PORTS;
            loss_bit   = i == 0 ? 41 : i == 1 ? 44 : i == 2 ? 46 : i == 3 ? 48 : i == 4 ? 50 :
                         i == 5 ? 52 : i == 6 ? 54 : i == 7 ? 55 : i == 8 ? 8 : 30;
            loss_time  = i < 8 ? (56 - loss_bit) * SCK_PERIOD_NS + 200.0 + 300.0 + 250.0 * (i % 4)
                               : 300.0 + 2500.0 * (i - 8);
            read_reg(loss_address, previous);
            expected = $random(seed);
            fork
                host.spi_write(loss_address, expected);
                begin
                    repeat (loss_bit) @(posedge sck);
                    #(SCK_PERIOD_NS / 4.0);
                    @(negedge ctrl_clk_free) ctrl_clock_on = 1'b0;
                    #48.0;
                    ctrl_pll_locked = 1'b0;
                    pll_a_locked    = 1'b0;
                    #(loss_time - 48.0);
                    @(negedge ctrl_clk_free);
                    ctrl_pll_locked = 1'b1;
                    pll_a_locked    = 1'b1;
                    ctrl_clock_on   = 1'b1;
                end
            join
            tries = 0;
            value = 32'd0;
            while (value != 32'h5552_5838 && tries < 8) begin
                read_reg(IDENTITY, value);
                tries = tries + 1;
            end
            check(value == 32'h5552_5838, "SPI did not answer after the relock");
            read_reg(loss_address, value);
            if (value != previous)
                $display("INFO write_frame_at_pll_a_loss: address %h holds %h, %h before, %h sent (loss at bit %0d for %0.0f ns)",
                         loss_address, value, previous, expected, loss_bit, loss_time);
            check(value == previous, "a write frame cut by a PLL A loss changed its register");
            write_reg(loss_address, expected);
            expect_reg(loss_address, expected, "a write after the relock did not land");
        end
        end_test;

        // Board reset in the middle of a write frame, then a frame that
        // starts as soon as ctrl leaves reset.
        begin_test("first_frame_after_ctrl_reset");
        write_reg(SCHEDULE + 12'h020, 32'h5C);
        write_reg(UE_TABLE + 8'h20, 32'h6D);
        write_reg(ROOT_TABLE + 4'd9, 32'h9A);
        write_reg(TONE_STEP, 32'h1234_5678);
        write_reg(IRQ_ENABLE, 32'h400);
        @(negedge dsp_clk) sf_valid_request = 1'b1;
        wait_ctrl(5);
        write_reg(SCHEDULE + 12'h805, 32'h41);
        read_reg(TABLE_ERRORS, value);
        check(value[16] && value[15:0] != 16'd0, "no refusal before the reset");
        sf_valid_request = 1'b0;
        fork
            host.spi_write(TONE_STEP, 32'hDEAD_BEEF);
            begin
                repeat (40) @(posedge sck);
                board_rst = 1'b1;
                #300.0;
                board_rst = 1'b0;
            end
        join
        check(!ctrl_rst, "ctrl still in reset after the cut frame");
        expect_reg(TONE_STEP, 32'd0, "a write frame cut by the board reset wrote its register");
        board_rst = 1'b1;
        #300.0;
        board_rst = 1'b0;
        @(negedge ctrl_rst);
        read_reg(SCHEDULE + 12'h020, value);
        check(value == 32'h5C, "first frame after the ctrl reset did not read the schedule cell");
        expect_reg(UE_TABLE + 8'h20, 32'h6D, "UE table entry lost in the board reset");
        expect_reg(ROOT_TABLE + 4'd9, 32'h9A, "root lost in the board reset");
        expect_reg(TABLE_ERRORS, 32'd0, "TABLE_ERRORS not cleared by the board reset");
        expect_reg(IRQ_ENABLE, 32'd0, "IRQ_ENABLE not cleared by the board reset");
        expect_reg(VERSION, 32'h0002_0001, "version after the board reset");
        read_reg(STATUS, value);
        check(!value[24], "phase still shown after the board reset");
        end_test;

        check(host.miso_errors == 0, "MISO undriven or unknown while sampled");
        check(pin_changes_off_edge == 0, "the interrupt pin changed away from a mem_clk edge");
        check(apply_violations == 0, "a copy changed away from its apply point");
        if (failures == 0)
            $display("DONE ctrl_unit: all tests passed");
        else
            $display("DONE ctrl_unit: %0d test(s) failed", failures);
        $finish;
    end

    function [14:0] chain_delay_address(input integer chain_index);
        chain_delay_address = CHAIN_DELAY + chain_index % 8;
    endfunction

    initial begin
        #8_000_000;
        $display("FAIL timeout: simulation did not finish");
        $finish;
    end
endmodule
