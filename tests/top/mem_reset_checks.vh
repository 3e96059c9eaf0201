// PLL B stops of a given length and mem resets held over slots, included by tb_receiver_top

    // +osc_stop_ns=<ns> replaces the fixed stop of pll_b_loss, and
    // +trim_clear_late clears trim mode after the configuration, in the
    // order that the plain cases had before they cleared it first.
    real osc_stop_ns     = 0.0;
    reg  trim_clear_late = 1'b0;

    initial begin
        if (!$value$plusargs("osc_stop_ns=%f", osc_stop_ns))
            osc_stop_ns = 0.0;
        trim_clear_late = $test$plusargs("trim_clear_late");
    end

    // PLL B loss of osc_stop_ns without a lock hold. The host waits for an
    // AUTO REFRESH and then for the trigger traffic, as pll_b_loss does, but
    // a short stop may wait longer after the refresh as long as the refresh
    // interval still holds over the stop and the relock. A stop too short
    // for two SPI frames is not seen in STATUS, so only a longer one checks
    // mem in reset and PLL B unlocked while it lasts.
    localparam real REFRESH_BUDGET = 12000.0;

    task pll_b_stop(input [8*8-1:0] trigger);
        integer tries;
        reg     found;
        real    refresh_seen;
        real    refresh_window;
        begin
            refresh_window = REFRESH_BUDGET - osc_stop_ns > REFRESH_WINDOW ? REFRESH_BUDGET - osc_stop_ns
                                                                           : REFRESH_WINDOW;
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
                while (!trigger_met(trigger) && $realtime - refresh_seen < refresh_window)
                    #4.0;
                found = trigger_met(trigger);
                tries = tries + 1;
            end
            if (!found)
                stop("no refresh followed by the trigger traffic for the PLL B loss");

`ifndef NETLIST_SMOKE
            dut.pll_b.lock_hold_ns = 0.0;
`endif
            osc_stop_start = $realtime;
            osc_stop_end   = $realtime + osc_stop_ns;
            $display("TB oscillator stopped at %0.3f us for %0.1f us, %0.0f ns after an AUTO REFRESH",
                     $realtime / 1000.0, osc_stop_ns / 1000.0, $realtime - refresh_seen);

            if (osc_stop_ns > 20000.0) begin
                host.spi_read(STATUS, result);
                $display("TB STATUS %08x at %0.3f us with the oscillator stopped", result, $realtime / 1000.0);
                if (result[2] !== 1'b1 || result[3] !== 1'b0)
                    stop("STATUS does not show mem in reset and PLL B unlocked with the oscillator stopped");
            end

            // No refresh can be issued while the clock is stopped, so the
            // SDRAM model counts the refresh interval again from the return.
            wait ($realtime >= osc_stop_end);
            if (osc_stop_ns > REFRESH_BUDGET)
                sdram.t_refresh = $realtime;

            wait ($realtime >= osc_stop_end + LOCK_NS + 500.0);
            host.spi_read(STATUS, value);
            if (value[2] !== 1'b0 || value[3] !== 1'b1)
                stop("mem still in reset, or PLL B not locked, 2.5 us after the oscillator returned");
            wait_status(6, 1, 5000.0, 20, "mem configuration not reloaded after the PLL B relock");
            if (value[23:20] !== generation_before + 4'd1)
                stop("history_gen did not step exactly once over the PLL B loss");
            check_status_read(15'h0301, 1'b0, 32'h0001_0000, 32'h0);
            write_register(IRQ_STATUS, 32'h3ff);
            $display("TB PLL B relocked, mem reloaded by %0.1f us, STATUS %08x", $realtime / 1000.0, value);
        end
    endtask

    task pll_b_event(input [8*8-1:0] trigger, input integer with_hold);
        begin
            if (osc_stop_ns > 0.0)
                pll_b_stop(trigger);
            else
                pll_b_loss(trigger, with_hold);
        end
    endtask

    // A mem reset with a release word in events.txt stays asserted until
    // port 0 has sent that word, which must still lie ahead.
    task mem_release_wait(input integer release_word);
        begin
            if (release_word >= 0) begin
                if (port[0].driver.words_sent >= release_word)
                    stop("the mem reset started after its release word");
                $display("TB mem reset held until port-0 word %0d", release_word);
                wait (port[0].driver.words_sent >= release_word);
            end
        end
    endtask

    // Link handshakes during a mem reset. With +link_check, a history
    // command, history write word or record word that mem takes while
    // mem_rst is asserted is an error, because both sides of the links
    // must be in their link reset from the moment mem_rst rises.
    reg     link_check    = 1'b0;
    integer link_accepted = 0;

    initial link_check = $test$plusargs("link_check");

`ifndef NETLIST_SMOKE
    always @(posedge dut.track_clk) begin
        if (link_check && dut.mem_rst === 1'b1
                && ((dut.hist_cmd_valid && dut.hist_cmd_ready) || (dut.hist_wdata_valid && dut.hist_wdata_ready)
                    || (dut.report_valid && dut.report_ready))) begin
            if (link_accepted == 0)
                $display("TB ERROR at %0.1f us: mem took command %0d, write %0d, record %0d in a mem reset",
                         $realtime / 1000.0, dut.hist_cmd_valid && dut.hist_cmd_ready,
                         dut.hist_wdata_valid && dut.hist_wdata_ready, dut.report_valid && dut.report_ready);
            link_accepted = link_accepted + 1;
        end
    end

    final
        if (link_check)
            $display("TB LINK %0d transfers taken by mem with mem_rst asserted", link_accepted);
`endif
