// Host steps of the front-end cases: power-up order, ports in service, calibration change in mid-slot
reg     front_run       = 1'b0;
reg     front_power_up  = 1'b0;
integer front_status_word;
integer front_change_word;
integer front_change_deadline;
integer front_change_check;
reg [8*400-1:0] front_folder;

// front.txt: "power_up_order status_word change_word deadline check_word"
// in port-0 words, -1 for no calibration change
initial begin : front_load
    integer         handle;
    integer         code;
    integer         power_up;
    reg [8*200-1:0] header;
    if ($test$plusargs("front")) begin
        if (!$value$plusargs("case_dir=%s", front_folder))
            stop("+case_dir= is missing");
        handle = $fopen({front_folder, "/front.txt"}, "r");
        if (handle == 0)
            stop("cannot open front.txt");
        code = $fgets(header, handle);
        code = $fscanf(handle, "%d %d %d %d %d\n", power_up, front_status_word, front_change_word,
                       front_change_deadline, front_change_check);
        if (code != 5)
            stop("unparsed line in front.txt");
        $fclose(handle);
        front_power_up = power_up != 0;
        front_run      = 1'b1;
    end
end

// A failed check is reported and the run goes on to the records, so that
// one run shows both.
task front_error(input [8*80-1:0] message);
    $display("TB ERROR at %0.1f us: %0s", $realtime / 1000.0, message);
endtask

// Power-up order without a soft reset: the registers are already written,
// SF_PHASE and the dsp, track and mem copies are applied, and the ports
// start only after that. Trim mode was cleared before the configuration
// while the ports were idle, so the first frame pulse still comes after
// the last step of the order.
task front_apply_copies;
    begin
        write_register(SF_PHASE, 32'h0);
        write_register(APPLY, 32'h7);
        host.spi_read(STATUS, value);
        $display("TB registers applied without a soft reset at %0.1f us, STATUS %08x", $realtime / 1000.0, value);
    end
endtask

task front_checks;
    reg [31:0] causes;
    begin
        // every port in service once the phase is taken
        wait (port[0].driver.words_sent >= front_status_word);
        host.spi_read(STATUS, value);
        host.spi_read(DSP_STATUS + 1, causes);
        $display("TB STATUS %08x, DSP_STATUS 1 %08x in the first slot with the phase", value, causes);
        if (value[19:16] !== 4'h0)
            front_error("a port is lost after the timeline start (STATUS bits 19:16)");
        if (causes !== 32'h0)
            front_error("a port fault cause is set after the timeline start (DSP_STATUS 1)");

        // calibration change, taken at the next slot boundary
        if (front_change_word >= 0) begin
            wait (port[0].driver.words_sent >= front_change_word);
            $display("TB calibration change starts at %0.1f us", $realtime / 1000.0);
            write_list({front_folder, "/calibration_change.txt"});
            host.spi_read(STATUS, value);
            $display("TB calibration change applied at %0.1f us, STATUS %08x", $realtime / 1000.0, value);
            if (port[0].driver.words_sent >= front_change_deadline)
                stop("calibration change applied too close to the slot boundary");
            if (value[8] !== 1'b1)
                front_error("dsp apply not pending after the calibration change in mid-slot");
            wait (port[0].driver.words_sent >= front_change_check);
            host.spi_read(STATUS, value);
            if (value[8] !== 1'b0)
                front_error("dsp apply still pending after the slot boundary");
        end
    end
endtask
