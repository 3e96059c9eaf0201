// Host steps at the SPI, interrupt and MDIO corners of ctrl and mem
localparam real CONTROL_SCK_LOW  = 70.0;
localparam real CONTROL_SCK_HIGH = 40.0;
localparam real CONTROL_MDC      = 512.0;
localparam [14:0] CONTROL_IDENTITY = 15'h0000;

integer    control_handle;
integer    control_problems;
integer    control_kind;
integer    control_steps;
integer    control_fields [0:5];
reg [31:0] control_value;
reg [31:0] control_returned;

// MDC edges and host_irq_n changes, counted from control_arm on
reg     control_armed     = 1'b0;
real    control_first_mdc = -1.0;
integer control_mdc_falls = 0;
integer control_irq_rises = 0;
real    control_irq_fall  = -1.0;

always @(posedge mdc)
    if (control_armed && control_first_mdc < 0.0)
        control_first_mdc = $realtime;
always @(negedge mdc)
    control_mdc_falls = control_mdc_falls + 1;
always @(posedge host_irq_n)
    control_irq_rises = control_irq_rises + 1;
always @(negedge host_irq_n)
    control_irq_fall = $realtime;

task control_arm;
    begin
        control_armed     = 1'b1;
        control_first_mdc = -1.0;
        control_mdc_falls = 0;
    end
endtask

task control_problem(input [8*100-1:0] message);
    begin
        control_problems = control_problems + 1;
        $display("TB CONTROL %0s", message);
    end
endtask

task control_fast_sck(input fast);
    begin
        host.sck_low_ns  = fast ? CONTROL_SCK_LOW : SCK_PERIOD / 2.0;
        host.sck_high_ns = fast ? CONTROL_SCK_HIGH : SCK_PERIOD / 2.0;
    end
endtask

// Poll MDIO_RESULT until the command is no longer busy
task control_mdio_idle(input integer tries);
    integer attempt;
    begin
        attempt = 0;
        host.spi_read(MDIO_RESULT, control_value);
        while (control_value[16] !== 1'b0 && attempt < tries) begin
            #10000.0;
            host.spi_read(MDIO_RESULT, control_value);
            attempt = attempt + 1;
        end
        if (control_value[16] !== 1'b0)
            stop("MDIO command still busy after the polls");
    end
endtask

// Clearing write to IRQ_STATUS against the MDIO-done cause. The first
// command measures the time from its first MDC rise to host_irq_n falling.
// Each step then places bit 15 of an all-ones write at its offset from that
// time. A cause the frame did not return must stay set, with host_irq_n
// low throughout. Both outcomes must occur, so the sweep is seen to cross
// the window between the frame's read and its commit.
task control_irq_clear;
    integer step;
    integer early;
    real    lead;
    real    cause;
    real    bit_15;
    real    start;
    reg [8*100-1:0] message;
    begin
        control_fast_sck(1'b1);
        host.spi_write(IRQ_STATUS, 32'h7ff);
        host.spi_write(IRQ_ENABLE, 32'h100);
        if (host_irq_n !== 1'b1)
            stop("host_irq_n low before the first MDIO command of the sweep");

        control_arm;
        host.spi_write(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd4, 16'h1234});
        wait (host_irq_n === 1'b0);
        lead = $realtime - control_first_mdc;
        control_mdio_idle(4);
        host.spi_write(IRQ_STATUS, 32'h100);
        $display("TB CONTROL MDIO-done cause on host_irq_n %0.3f us after the first MDC rise", lead / 1000.0);

        early = 0;
        for (step = 0; step < control_steps; step = step + 1) begin
            if ($fscanf(control_handle, "%d %d %d %d %d %d\n", control_fields[0], control_fields[1],
                        control_fields[2], control_fields[3], control_fields[4], control_fields[5]) != 6)
                stop("unparsed step line in control_checks.txt");
            if (host_irq_n !== 1'b1)
                stop("host_irq_n low before an MDIO command of the sweep");

            // bit 15 at its offset from the predicted cause
            control_arm;
            host.spi_write(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd4, step[15:0]});
            wait (control_first_mdc >= 0.0);
            cause  = control_first_mdc + lead;
            bit_15 = cause + control_fields[0];
            start  = bit_15 - 16.0 * (CONTROL_SCK_LOW + CONTROL_SCK_HIGH) - CONTROL_SCK_LOW;
            if (start < $realtime)
                stop("no time left to place the clearing frame");
            #(start - $realtime);
            control_irq_rises = 0;
            host.spi_frame(1'b1, IRQ_STATUS, 32'hffff_ffff, control_returned);

            control_mdio_idle(4);
            host.spi_read(IRQ_STATUS, control_value);
            $display("CONTROL step %0d: bit 15 %0.3f us after host_irq_n fell, the frame returned %03x, IRQ_STATUS %03x after it, host_irq_n rose %0d times",
                     step, (bit_15 - control_irq_fall) / 1000.0, control_returned[10:0], control_value[10:0],
                     control_irq_rises);
            if (control_returned[8] === 1'b0)
                early = early + 1;
            if (control_value[8] !== !control_returned[8]) begin
                $sformat(message, "step %0d: the frame returned %03x and left IRQ_STATUS %03x", step,
                         control_returned[10:0], control_value[10:0]);
                control_problem(message);
            end else if (control_returned[8] === 1'b0 && (control_irq_rises != 0 || host_irq_n !== 1'b0)) begin
                $sformat(message, "step %0d: host_irq_n released while cause 8 was set", step);
                control_problem(message);
            end
            host.spi_write(IRQ_STATUS, 32'h100);
        end
        host.spi_write(IRQ_ENABLE, 32'h0);
        control_fast_sck(1'b0);
        $display("TB CONTROL %0d clearing frames, %0d of them before the MDIO-done cause was read", control_steps,
                 early);
        if (early == 0 || early == control_steps)
            control_problem("the sweep did not cross the read of bit 15");
    end
endtask

// MDIO commands cut by a mem soft reset. The SOFT_RESET write is held at
// its last SCK edge and released a fraction of a bit after the MDC fall
// that launches the chosen bit. The abort must read as specified, every
// PHY register must keep its value or, for the aborted write's own
// register, take the value sent, and the next read of another register
// must return the PHY's value, with the PHY model seeing no clause 22
// error throughout.
reg [15:0] control_phy_before [0:31];

task control_mdio_abort;
    integer    step;
    integer    index;
    integer    errors_before;
    integer    changed;
    integer    strays;
    reg        write;
    reg [4:0]  register;
    reg [15:0] data;
    integer    abort_bit;
    integer    fraction;
    reg [4:0]  next_register;
    reg [8*100-1:0] message;
    begin
        phy.short_reset_ns = 1.0e6;
        host.spi_write(IRQ_STATUS, 32'h100);
        for (step = 0; step < control_steps; step = step + 1) begin
            if ($fscanf(control_handle, "%d %d %h %d %d %d\n", control_fields[0], control_fields[1],
                        control_fields[2], control_fields[3], control_fields[4], control_fields[5]) != 6)
                stop("unparsed step line in control_checks.txt");
            write         = control_fields[0] != 0;
            register      = control_fields[1];
            data          = control_fields[2];
            abort_bit     = control_fields[3];
            fraction      = control_fields[4];
            next_register = control_fields[5];
            for (index = 0; index < 32; index = index + 1)
                control_phy_before[index] = phy.registers[index];
            errors_before = phy.errors;

            // command, then the reset at its bit
            control_arm;
            host.spi_write(MDIO_COMMAND, {5'd0, write, 5'd1, register, data});
            host.hold_last    = 1'b1;
            host.release_last = 1'b0;
            fork
                host.spi_write(SOFT_RESET, 32'h40);
                begin
                    wait (host.holding);
                    if (control_mdc_falls >= abort_bit)
                        stop("the SOFT_RESET frame was not ready before the bit of the abort");
                    wait (control_mdc_falls >= abort_bit);
                    #(fraction * CONTROL_MDC / 1000.0);
                    host.release_last = 1'b1;
                end
            join
            host.hold_last    = 1'b0;
            host.release_last = 1'b0;

            // A high MDC may finish its 256 ns first, so the pins are
            // looked at well inside the reset.
            #1000.0;
            if (mdc !== 1'b0 || mdio !== 1'b1) begin
                $sformat(message, "abort %0d: MDC %b and MDIO %b during the mem reset", step, mdc, mdio);
                control_problem(message);
            end
            host.spi_write(SOFT_RESET, 32'h0);

            // the abort as specified
            host.spi_read(MDIO_RESULT, control_value);
            host.spi_read(IRQ_STATUS, control_returned);
            if (control_value[19:16] !== 4'b1000 || control_returned[8] !== 1'b0) begin
                $sformat(message, "abort %0d: MDIO_RESULT %05x and IRQ_STATUS %03x after the mem reset", step,
                         control_value[19:0], control_returned[10:0]);
                control_problem(message);
            end

            // the next command
            host.spi_write(MDIO_COMMAND, {5'd0, 1'b0, 5'd1, next_register, 16'h0});
            control_mdio_idle(20);
            changed = 0;
            strays  = 0;
            for (index = 0; index < 32; index = index + 1)
                if (phy.registers[index] !== control_phy_before[index]) begin
                    changed = changed + 1;
                    if (!write || index != register || phy.registers[index] !== data) begin
                        strays = strays + 1;
                        $display("CONTROL abort %0d: PHY register %0d changed from %04x to %04x", step, index,
                                 control_phy_before[index], phy.registers[index]);
                    end
                end
            $display("CONTROL abort %0d: %0s of register %0d cut %0d/1000 into bit %0d, read of register %0d gave MDIO_RESULT %05x (PHY %04x), %0d PHY registers changed, %0d PHY errors",
                     step, write ? "write" : "read", register, fraction, abort_bit, next_register,
                     control_value[19:0], phy.registers[next_register], changed, phy.errors - errors_before);
            if (control_value[19:16] !== 4'b0010 || control_value[15:0] !== phy.registers[next_register]
                    || phy.last_register !== next_register || phy.last_write !== 1'b0) begin
                $sformat(message, "abort %0d: the read of register %0d after it gave %05x, the PHY holds %04x",
                         step, next_register, control_value[19:0], phy.registers[next_register]);
                control_problem(message);
            end
            if (strays != 0) begin
                $sformat(message, "abort %0d: %0d PHY registers hold neither their old value nor the value sent",
                         step, strays);
                control_problem(message);
            end
            if (phy.errors != errors_before) begin
                $sformat(message, "abort %0d: the PHY saw %0d clause 22 errors", step, phy.errors - errors_before);
                control_problem(message);
            end
            host.spi_write(IRQ_STATUS, 32'h100);
        end
        phy.short_reset_ns = 0.0;
        $display("TB CONTROL %0d MDIO aborts, %0d frames completed by the PHY after a cut", control_steps,
                 phy.cut_frames);
    end
endtask

// Write frames that meet a PLL A loss, at the fastest legal SCK. Each
// register first gets an old value, so that a write of the next frame's
// zeros shows. The reference stops at a set point of the frame. The host
// reads IDENTITY until SPI answers, and every register of the list must
// then hold the value sent to it or its value before the frame.
reg [14:0] control_address  [0:7];
reg [31:0] control_data     [0:7];
reg [31:0] control_mask     [0:7];
reg [31:0] control_held     [0:7];
reg [31:0] control_original [0:7];
integer    control_stop_bit [0:7];
integer    control_stop_ns  [0:7];

task control_spi_loss;
    integer frame;
    integer index;
    integer tries;
    integer kept;
    reg [8*100-1:0] message;
    begin
        if (control_steps > 8)
            stop("more than eight frames in control_checks.txt");
        for (frame = 0; frame < control_steps; frame = frame + 1) begin
            if ($fscanf(control_handle, "%h %h %h %d %d %h\n", control_fields[0], control_fields[1],
                        control_fields[2], control_fields[3], control_fields[4], control_fields[5]) != 6)
                stop("unparsed step line in control_checks.txt");
            control_address[frame]  = control_fields[0];
            control_data[frame]     = control_fields[1];
            control_mask[frame]     = control_fields[2];
            control_stop_bit[frame] = control_fields[3];
            control_stop_ns[frame]  = control_fields[4];
            control_held[frame]     = control_fields[5];
            host.spi_read(control_address[frame], control_original[frame]);
            host.spi_write(control_address[frame], control_held[frame]);
            host.spi_read(control_address[frame], control_value);
            if ((control_value & control_mask[frame]) !== control_held[frame])
                stop("a register of the list does not take its old value");
        end
        host.spi_write(IRQ_ENABLE, 32'h0);
        control_fast_sck(1'b1);
        kept = 0;

        for (frame = 0; frame < control_steps; frame = frame + 1) begin
            fork
                host.spi_write(control_address[frame], control_data[frame]);
                begin
                    wait (spi_cs_n === 1'b0);
                    #((1.0 + control_stop_bit[frame] / 1000.0) * (CONTROL_SCK_LOW + CONTROL_SCK_HIGH));
                    ref_stop_start = $realtime;
                    ref_stop_end   = $realtime + control_stop_ns[frame];
                    #250.0;
                    if (host_irq_n !== 1'b0)
                        control_problem("host_irq_n not low 250 ns into a reference stop");
                end
            join

            // IDENTITY until SPI answers
            tries = 0;
            control_value = 32'd0;
            while (control_value !== 32'h5552_5838 && tries < 20) begin
                host.spi_read(CONTROL_IDENTITY, control_value);
                tries = tries + 1;
            end
            if (control_value !== 32'h5552_5838)
                stop("SPI did not answer within 20 reads after a PLL A loss");

            // the register sent to, and no other
            for (index = 0; index < control_steps; index = index + 1) begin
                host.spi_read(control_address[index], control_value);
                control_value = control_value & control_mask[index];
                if (index == frame) begin
                    $display("CONTROL frame %0d to %04x: reference stopped at bit %0d.%03d for %0d ns, %0d IDENTITY reads, reads %08x, sent %08x, %08x before",
                             frame, control_address[frame], control_stop_bit[frame] / 1000,
                             control_stop_bit[frame] % 1000, control_stop_ns[frame], tries, control_value,
                             control_data[frame] & control_mask[frame], control_held[frame]);
                    if (control_value === control_held[frame] && control_value !== (control_data[frame] & control_mask[frame]))
                        kept = kept + 1;
                    else if (control_value !== (control_data[frame] & control_mask[frame])) begin
                        $sformat(message, "frame %0d to %04x: reads %08x, sent %08x, %08x before", frame,
                                 control_address[frame], control_value, control_data[frame] & control_mask[frame],
                                 control_held[frame]);
                        control_problem(message);
                    end
                    control_held[frame] = control_value;
                end else if (control_value !== control_held[index]) begin
                    $sformat(message, "frame %0d: register %04x changed from %08x to %08x", frame,
                             control_address[index], control_held[index], control_value);
                    control_problem(message);
                    control_held[index] = control_value;
                end
            end
        end

        // the values from before the checks, for the configuration
        control_fast_sck(1'b0);
        for (frame = 0; frame < control_steps; frame = frame + 1)
            host.spi_write(control_address[frame], control_original[frame]);
        $display("TB CONTROL %0d write frames cut by a PLL A loss, %0d of them wrote nothing", control_steps, kept);
    end
endtask

task control_checks(input [8*400-1:0] file_name);
    reg [8*200-1:0] header;
    begin
        control_problems = 0;
        control_handle   = $fopen(file_name, "r");
        if (control_handle == 0)
            stop("cannot open control_checks.txt");
        if ($fgets(header, control_handle) == 0)
            stop("control_checks.txt is empty");
        if ($fscanf(control_handle, "%d %d\n", control_kind, control_steps) != 2)
            stop("unparsed first line in control_checks.txt");
        case (control_kind)
            1: control_irq_clear;
            2: control_mdio_abort;
            3: control_spi_loss;
            default: stop("unknown check in control_checks.txt");
        endcase
        if ($fscanf(control_handle, "%h %d %d %d %d %d\n", control_fields[0], control_fields[1], control_fields[2],
                    control_fields[3], control_fields[4], control_fields[5]) != 6 || control_fields[0] != 32'hffffffff)
            stop("no end line after the steps of control_checks.txt");
        $fclose(control_handle);
        $display("TB CONTROL checks done at %0.1f us, %0d problems", $realtime / 1000.0, control_problems);
        if (control_problems != 0)
            stop("ctrl or mem broke a host-interface rule, see the TB CONTROL lines");
    end
endtask
