// Host calibration from the tone, and the tone again after a dsp reset, a PLL A relock and a port loss
localparam real CALIBRATION_PI = 3.141592653589793;
localparam [14:0] CHAIN_GAIN   = 15'h0020;
localparam [14:0] CHAIN_OFFSET = 15'h0028;
localparam [14:0] CHAIN_DELAY  = 15'h0030;

reg [31:0] calibration_step;
integer    calibration_length;
integer    calibration_base;
real       calibration_offset_limit;
real       calibration_gain_limit;
real       calibration_delay_limit;
reg [31:0] calibration_expected [0:23];
integer    calibration_slot_word [0:4];
integer    calibration_apply_word [0:4];
integer    calibration_read_word [0:4];
integer    calibration_reset_word;
integer    calibration_lost_word;
integer    calibration_pll_word;
reg [31:0] calibration_words [0:169];
reg [31:0] calibration_written [0:23];
integer    calibration_file;
integer    calibration_last_apply = 0;
reg        calibration_trace = 1'b0;

// tone run start as the left correlator sees it
always @(posedge dut.dsp_clk) begin
    if (calibration_trace && dut.halves[0].correction.tone.start)
        $display("TB tone edge seen at slot sample %0d, timeline phase %0d, lane %0d", dut.tl_sample,
                 dut.timeline.tl_phase, dut.halves[0].correction.tone.lane);
    if (calibration_trace && dut.halves[0].correction.tone.sample_strobe
            && dut.halves[0].correction.tone.counting
            && dut.halves[0].correction.tone.remaining == 21'd1 << calibration_length)
        $display("TB tone run takes its first sample at slot sample %0d", dut.tl_sample);
end

task calibration_load;
    integer         code;
    integer         index;
    reg [8*200-1:0] header;
    begin
        calibration_file = $fopen({case_dir, "/calibration.txt"}, "r");
        if (calibration_file == 0)
            stop("cannot open calibration.txt");
        code = $fgets(header, calibration_file);
        code = $fscanf(calibration_file, "%d %d %d\n", calibration_step, calibration_length, calibration_base);
        if (code != 3)
            stop("unparsed tone line in calibration.txt");
        code = $fscanf(calibration_file, "%f %f %f\n", calibration_offset_limit, calibration_gain_limit,
                       calibration_delay_limit);
        if (code != 3)
            stop("unparsed limit line in calibration.txt");
        for (index = 0; index < 8; index = index + 1) begin
            code = $fscanf(calibration_file, "%h %h %h\n", calibration_expected[3 * index],
                           calibration_expected[3 * index + 1], calibration_expected[3 * index + 2]);
            if (code != 3)
                stop("unparsed register line in calibration.txt");
        end
        for (index = 0; index < 5; index = index + 1) begin
            code = $fscanf(calibration_file, "%d %d %d\n", calibration_slot_word[index],
                           calibration_apply_word[index], calibration_read_word[index]);
            if (code != 3)
                stop("unparsed run line in calibration.txt");
        end
        code = $fscanf(calibration_file, "%d %d %d\n", calibration_reset_word, calibration_pll_word,
                       calibration_lost_word);
        if (code != 3)
            stop("unparsed disturbance line in calibration.txt");
        $fclose(calibration_file);
    end
endtask

// Run n is applied in the slot before its own and read in the slot after.
// Every earlier apply must have been written before that slot began, or it
// would be taken together with this one.
task calibration_tone_run(input integer run);
    integer address;
    begin
        if (calibration_last_apply >= calibration_slot_word[run]
                || port[0].driver.words_sent >= calibration_apply_word[run])
            stop("host too slow for the slot of a tone run");
        wait (port[0].driver.words_sent >= calibration_apply_word[run]);
        write_register(TONE_STEP, calibration_step);
        write_register(TONE_CONTROL, (calibration_length << 8) | 3);
        write_register(APPLY, 32'h1);
        calibration_last_apply = port[0].driver.words_sent;
        host.spi_read(STATUS, value);
        if (cal_tone_en !== 1'b1 || value[8] !== 1'b1 || value[0] !== 1'b0)
            stop("cal_tone_en not set, dsp in reset, or no dsp apply pending before a tone run");
        if (port[0].driver.words_sent >= calibration_slot_word[run] + 4 * (15360 - 1024))
            stop("tone run applied too late for its slot");

        wait (port[0].driver.words_sent >= calibration_read_word[run]);
        write_register(IRQ_STATUS, 32'h200);
        for (address = 0; address < 34; address = address + 1)
            host.spi_read(DSP_STATUS + 8'h20 + (address / 17) * 8'h20 + address % 17,
                          calibration_words[34 * run + address]);
        host.spi_read(IRQ_STATUS, value);
        if (value[9] !== 1'b0)
            stop("a tone word read failed (interrupt cause 9)");
        for (address = 16; address < 34; address = address + 17)
            if (calibration_words[34 * run + address] !== {1'b1, 15'd0, 16'd0} + calibration_length)
                stop("tone run not done, still running, a chain lost or the wrong length");
        for (address = 0; address < 34; address = address + 1)
            $fwrite(calibration_file, "%08x%0s", calibration_words[34 * run + address], address == 33 ? "\n" : " ");
        $fflush(calibration_file);
    end
endtask

task calibration_tone_off;
    begin
        write_register(TONE_CONTROL, calibration_length << 8);
        write_register(APPLY, 32'h1);
        calibration_last_apply = port[0].driver.words_sent;
        if (cal_tone_en !== 1'b0)
            stop("cal_tone_en still set after TONE_CONTROL bit 1 was cleared");
    end
endtask

// sums, magnitude and phase of a chain, in the order of model.front
task calibration_chain(input integer run, input integer chain, output real sum_i, output real sum_q,
                       output real magnitude, output real phase);
    integer base;
    real    real_part;
    real    imag_part;
    begin
        base      = 34 * run + 17 * (chain / 4) + 4 * (chain % 4);
        sum_i     = $itor($signed(calibration_words[base]));
        sum_q     = $itor($signed(calibration_words[base + 1]));
        real_part = $itor($signed(calibration_words[base + 2]));
        imag_part = $itor($signed(calibration_words[base + 3]));
        magnitude = $sqrt(real_part * real_part + imag_part * imag_part);
        phase     = $atan2(imag_part, real_part);
    end
endtask

function real calibration_wrap(input real angle);
    real wrapped;
    begin
        wrapped = angle;
        while (wrapped >= CALIBRATION_PI)
            wrapped = wrapped - 2.0 * CALIBRATION_PI;
        while (wrapped < -CALIBRATION_PI)
            wrapped = wrapped + 2.0 * CALIBRATION_PI;
        calibration_wrap = wrapped;
    end
endfunction

// registers from the words of the first run, checked against the model and written
task calibration_compute;
    integer chain;
    integer gain;
    integer offset_i;
    integer offset_q;
    integer int_delay;
    integer mu;
    real    omega;
    real    delay;
    real    sum_i;
    real    sum_q;
    real    magnitude;
    real    phase;
    real    reference_magnitude;
    real    reference_phase;
    begin
        omega = 2.0 * CALIBRATION_PI * $itor(calibration_step) / 4294967296.0;
        calibration_chain(0, 0, sum_i, sum_q, reference_magnitude, reference_phase);
        for (chain = 0; chain < 8; chain = chain + 1) begin
            calibration_chain(0, chain, sum_i, sum_q, magnitude, phase);
            delay     = $itor(calibration_base) + calibration_wrap(phase - reference_phase) / omega;
            int_delay = $rtoi($floor(delay));
            mu        = $rtoi($floor((delay - $itor(int_delay)) * 65536.0 + 0.5));
            if (mu == 65536) begin
                int_delay = int_delay + 1;
                mu        = 0;
            end
            if (int_delay < 0 || int_delay > 15)
                stop("calibrated chain delay outside 0 to 15 samples");
            gain     = $rtoi($floor(16384.0 * reference_magnitude / magnitude + 0.5));
            if (gain > 65535)
                gain = 65535;
            offset_i = $rtoi($floor(sum_i / $itor(32'd1 << calibration_length) + 0.5));
            offset_q = $rtoi($floor(sum_q / $itor(32'd1 << calibration_length) + 0.5));
            calibration_written[3 * chain]     = gain;
            calibration_written[3 * chain + 1] = {4'd0, offset_q[11:0], 4'd0, offset_i[11:0]};
            calibration_written[3 * chain + 2] = {12'd0, int_delay[3:0], mu[15:0]};
            $display("TB calibration chain %0d: gain %04x, offset %0d %0d, delay %0d + %0d/65536 (%0.4f samples)",
                     chain, gain, offset_i, offset_q, int_delay, mu, delay);
            if (calibration_written[3 * chain] !== calibration_expected[3 * chain]
                    || calibration_written[3 * chain + 1] !== calibration_expected[3 * chain + 1]
                    || calibration_written[3 * chain + 2] !== calibration_expected[3 * chain + 2]) begin
                $display("TB calibration chain %0d: model registers %04x %08x %08x", chain,
                         calibration_expected[3 * chain], calibration_expected[3 * chain + 1],
                         calibration_expected[3 * chain + 2]);
                stop("calibration registers differ from those of the model");
            end
        end

        for (chain = 0; chain < 8; chain = chain + 1) begin
            write_register(CHAIN_GAIN + chain, calibration_written[3 * chain]);
            write_register(CHAIN_OFFSET + chain, calibration_written[3 * chain + 1]);
            write_register(CHAIN_DELAY + chain, calibration_written[3 * chain + 2]);
        end
    end
endtask

// Residual of every chain: a later run against the registers read back.
// The correlator sees the samples before the correction, so what is left
// is the run's own estimate against what is applied.
task calibration_residual(input integer run);
    integer chain;
    reg [31:0] gain_word [0:7];
    reg [31:0] offset_word [0:7];
    reg [31:0] delay_word [0:7];
    real    omega;
    real    sum_i;
    real    sum_q;
    real    magnitude;
    real    phase;
    real    reference_magnitude;
    real    reference_phase;
    real    residual_i;
    real    residual_q;
    real    residual_gain;
    real    residual_delay;
    begin
        for (chain = 0; chain < 8; chain = chain + 1) begin
            host.spi_read(CHAIN_GAIN + chain, gain_word[chain]);
            host.spi_read(CHAIN_OFFSET + chain, offset_word[chain]);
            host.spi_read(CHAIN_DELAY + chain, delay_word[chain]);
            if (gain_word[chain] !== calibration_written[3 * chain]
                    || offset_word[chain] !== calibration_written[3 * chain + 1]
                    || delay_word[chain] !== calibration_written[3 * chain + 2])
                stop("calibration registers read back differ from those written");
        end
        omega = 2.0 * CALIBRATION_PI * $itor(calibration_step) / 4294967296.0;
        calibration_chain(run, 0, sum_i, sum_q, reference_magnitude, reference_phase);
        for (chain = 0; chain < 8; chain = chain + 1) begin
            calibration_chain(run, chain, sum_i, sum_q, magnitude, phase);
            residual_i     = sum_i / $itor(32'd1 << calibration_length) - $itor($signed(offset_word[chain][11:0]));
            residual_q     = sum_q / $itor(32'd1 << calibration_length) - $itor($signed(offset_word[chain][27:16]));
            residual_gain  = $itor(gain_word[chain]) * magnitude / ($itor(gain_word[0]) * reference_magnitude) - 1.0;
            residual_delay = $itor(calibration_base) + calibration_wrap(phase - reference_phase) / omega
                           - ($itor(delay_word[chain][19:16]) + $itor(delay_word[chain][15:0]) / 65536.0);
            $display("TB residual run %0d chain %0d: offset %0.3f %0.3f LSB, gain %0.4f %%, delay %0.5f samples",
                     run + 1, chain, residual_i, residual_q, 100.0 * residual_gain, residual_delay);
            if (residual_i > calibration_offset_limit || residual_i < -calibration_offset_limit
                    || residual_q > calibration_offset_limit || residual_q < -calibration_offset_limit
                    || residual_gain > calibration_gain_limit || residual_gain < -calibration_gain_limit
                    || residual_delay > calibration_delay_limit || residual_delay < -calibration_delay_limit)
                stop("calibration residual outside the front chapter's limits");
        end
    end
endtask

// a later run must read exactly the words of run 2, which saw the same tone and noise
task calibration_same_alignment(input integer run, input [8*40-1:0] after);
    integer address;
    integer differ;
    begin
        differ = 0;
        for (address = 0; address < 34; address = address + 1)
            if (calibration_words[34 * run + address] !== calibration_words[34 + address])
                differ = differ + 1;
        $display("TB tone run %0d after %0s: %0d of 34 words differ from run 2", run + 1, after, differ);
        if (differ != 0)
            stop("tone words after a disturbance differ from those after calibration");
    end
endtask

task host_calibration;
    integer polls;
    begin
        calibration_load;
        calibration_file = $fopen({case_dir, "/tone_read.txt"}, "w");
        if (calibration_file == 0)
            stop("cannot write tone_read.txt");
        $fwrite(calibration_file, "# Written by tests/top/host_calibration.vh\n");
        calibration_trace = 1'b1;

        // calibration from run 1, then run 2 for the residual
        calibration_tone_run(0);
        calibration_compute;
        calibration_tone_off;
        $display("TB calibration written and applied at %0.1f us", $realtime / 1000.0);
        calibration_tone_run(1);
        calibration_tone_off;
        calibration_residual(1);

        // dsp reset, the timeline starts again at the next frame pulse
        if (port[0].driver.words_sent >= calibration_reset_word)
            stop("host too slow for the dsp reset");
        wait (port[0].driver.words_sent >= calibration_reset_word);
        write_register(SOFT_RESET, 32'h10);
        host.spi_read(STATUS, value);
        if (value[0] !== 1'b1)
            stop("dsp not in reset with SOFT_RESET bit 4 set");
        write_register(SOFT_RESET, 32'h0);
        wait_status(4, 1, 5000.0, 20, "dsp configuration not reloaded after the dsp reset");
        $display("TB dsp reset over at %0.1f us", $realtime / 1000.0);
        calibration_tone_run(2);
        calibration_tone_off;
        calibration_same_alignment(2, "the dsp reset");

        // PLL A relock, which restarts dsp and track at the next frame pulse
        if (port[0].driver.words_sent >= calibration_pll_word)
            stop("host too slow for the PLL A stop");
        wait (port[0].driver.words_sent >= calibration_pll_word);
        ref_stop_start = $realtime;
        ref_stop_end   = $realtime + 30000.0;
        $display("TB reference stopped at %0.1f us for 30.0 us", $realtime / 1000.0);
        wait ($realtime >= ref_stop_end + 3000.0);
        polls = 0;
        host.spi_read(IDENTITY, value);
        while (value !== 32'h5552_5838 && polls < 20) begin
            #2000.0;
            host.spi_read(IDENTITY, value);
            polls = polls + 1;
        end
        if (value !== 32'h5552_5838)
            stop("IDENTITY wrong after the PLL A relock");
        wait_status(4, 1, 5000.0, 20, "dsp configuration not reloaded after the PLL A relock");
        wait_status(5, 1, 5000.0, 20, "track configuration not reloaded after the PLL A relock");

        // the phase for the reports, taken at the frame pulse after the restart
        wait (port[0].driver.words_sent >= calibration_slot_word[3] + 4 * 1024);
        host.spi_read(STATUS, value);
        if (value[7] !== 1'b1)
            stop("timeline not running without a phase after the PLL A relock");
        write_register(SF_PHASE, sf_phase);
        write_register(APPLY, 32'h8);
        calibration_tone_run(3);
        calibration_tone_off;
        calibration_same_alignment(3, "the PLL A relock");

        // port 1 clock stop from the stimulus, lost until its next frame pulse
        wait (port[0].driver.words_sent >= calibration_lost_word);
        host.spi_read(STATUS, value);
        $display("TB STATUS %08x at %0.1f us, after the port 1 clock stop", value, $realtime / 1000.0);
        if (value[19:16] !== 4'h2)
            stop("port 1 not lost, or another port lost, after its clock stopped");
        wait (port[0].driver.words_sent >= calibration_slot_word[4] + 4 * 2048);
        host.spi_read(STATUS, value);
        if (value[19:16] !== 4'h0 || value[7] !== 1'b0)
            stop("port 1 not back after its frame pulse, or the phase not taken there");
        calibration_tone_run(4);
        calibration_tone_off;
        calibration_same_alignment(4, "the port 1 rejoin");
        $fclose(calibration_file);
        calibration_trace = 1'b0;
        $display("TB calibration checks done at %0.1f us", $realtime / 1000.0);
    end
endtask
