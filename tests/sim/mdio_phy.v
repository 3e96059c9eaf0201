`timescale 1ns / 1ps
// Clause 22 management interface of a PHY, checking every frame bit by bit

// The model samples and times the line with blocking assignments in its
// edge processes, as a testbench model may.
/* verilator lint_off BLKSEQ */
module mdio_phy #(
    parameter [4:0] PHY_ADDRESS = 5'd1,
    parameter real  MIN_PERIOD  = 400.0,
    parameter real  MIN_PULSE   = 160.0,
    parameter real  MIN_SETUP   = 10.0,
    parameter real  MIN_HOLD    = 10.0,
    parameter real  READ_DELAY  = 100.0,
    // another PHY on the line may answer reads that are not ours
    parameter       SHARED_LINE = 0
) (
    input  mdc,
    inout  mdio,
    input  reset_n
);
    reg [15:0] registers [0:31];
    integer    resets;
    integer    resets_handled;
    reg        drive;
    reg        drive_value;
    // The line stays released from a reset until the next MDC edge clears
    // the frame, even if reset_n rises first.
    assign mdio = drive && reset_n === 1'b1 && resets == resets_handled ? drive_value : 1'bz;

    integer frames;
    integer reads;
    integer writes;
    integer errors;
    integer foreign;
    integer cut_frames;

    // read by the testbench only
    /* verilator lint_off UNUSEDSIGNAL */
    reg [4:0] last_register;
    reg       last_write;
    /* verilator lint_on UNUSEDSIGNAL */

    real rise_time;
    real fall_time;
    real data_time;

    // frame state
    localparam IDLE = 0, START = 1, HEADER = 2, TURNAROUND = 3, DATA = 4;
    integer    state;
    integer    ones;
    integer    count;
    reg [11:0] header;
    reg [15:0] data;
    reg        writing;
    reg        addressed;
    reg        cut;
    reg        hunting;

    integer index;
    initial begin
        drive       = 1'b0;
        drive_value = 1'b1;
        frames      = 0;
        reads       = 0;
        writes      = 0;
        errors      = 0;
        foreign     = 0;
        cut_frames  = 0;
        cut         = 1'b0;
        hunting     = 1'b0;
        rise_time   = -1.0;
        fall_time   = -1.0;
        data_time   = -1.0;
        state       = IDLE;
        ones        = 0;
        count       = 0;
        header      = 12'd0;
        data        = 16'd0;
        writing     = 1'b0;
        addressed   = 1'b0;
        for (index = 0; index < 32; index = index + 1)
            registers[index] = 16'h0000;
        registers[2] = 16'h0141;
        registers[3] = 16'h0dd1;
    end

    task error(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            $display("MDIO PHY ERROR at %0.1f us: %0s", $realtime / 1000.0, message);
        end
    endtask

    // MDC timing: period, pulse widths, and MDIO setup and hold around
    // every rising edge while the master drives
    always @(posedge mdc) begin
        if (rise_time >= 0.0 && $realtime - rise_time < MIN_PERIOD)
            error("MDC period below 400 ns");
        if (fall_time >= 0.0 && $realtime - fall_time < MIN_PULSE)
            error("MDC low time below 160 ns");
        if (!drive && $realtime - data_time < MIN_SETUP)
            error("MDIO setup before the rising MDC edge below 10 ns");
        rise_time = $realtime;
    end
    always @(negedge mdc) begin
        if (rise_time >= 0.0 && $realtime - rise_time < MIN_PULSE)
            error("MDC high time below 160 ns");
        fall_time = $realtime;
    end
    always @(mdio) begin
        if (!drive && rise_time >= 0.0 && $realtime - rise_time < MIN_HOLD)
            error("MDIO hold after the rising MDC edge below 10 ns");
        data_time = $realtime;
    end

    // A PHY reset ends any frame and releases the line at once, because a
    // mem reset holds phy_reset_n low with MDC stopped. The frame state is
    // cleared at the next MDC edge. The master may then finish a frame that
    // the reset cut, and the PHY ignores those bits as a real one does,
    // because they lack a whole preamble. They are counted in stray_bits.
    integer stray_bits;
    reg     after_reset;
    real    reset_fall;
    initial begin
        resets         = 0;
        resets_handled = 0;
        stray_bits     = 0;
        after_reset    = 1'b0;
        reset_fall     = 0.0;
    end
    always @(negedge reset_n) begin
        resets     = resets + 1;
        reset_fall = $realtime;
    end

    // Real PHYs need a reset pulse of milliseconds. A testbench that sets
    // short_reset_ns makes a shorter pulse leave the PHY as it was, so a
    // frame cut by a mem reset is completed by the next bits on the line.
    // Those bits are not checked, because the master may send anything there.
    real short_reset_ns = 0.0;
    always @(posedge reset_n) begin
        if (resets != resets_handled && $realtime - reset_fall < short_reset_ns) begin
            resets_handled = resets;
            if (state != IDLE) begin
                cut        = 1'b1;
                cut_frames = cut_frames + 1;
            end
        end
    end

    // Frame: at least 32 preamble ones, ST 01, OP 10 read or 01 write,
    // PHYAD, REGAD, TA (10 from the master on a write, Z then 0 from the PHY
    // on a read), 16 data bits, MSB first, sampled on the rising MDC edge.
    // The 32 bits from ST on are one frame whatever they hold. Start bits
    // after fewer ones are not a frame, and the preamble count starts again.
    // Such a hunt is an error once, at its first zero, unless it follows a
    // reset.
    always @(posedge mdc) begin
        if (resets != resets_handled) begin
            drive          = 1'b0;
            resets_handled = resets;
            state          = IDLE;
            ones           = 0;
            cut            = 1'b0;
            after_reset    = 1'b1;
        end
        if (reset_n !== 1'b1) begin
            state = IDLE;
            ones  = 0;
            cut   = 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (mdio === 1'b1)
                        ones = ones + 1;
                    else if (mdio === 1'b0) begin
                        if (ones >= 32) begin
                            state       = START;
                            hunting     = 1'b0;
                            after_reset = 1'b0;
                        end else if (after_reset) begin
                            stray_bits = stray_bits + ones + 1;
                        end else if (!hunting) begin
                            error("start bits after fewer than 32 preamble ones, no frame taken");
                            hunting = 1'b1;
                        end
                        ones = 0;
                    end else
                        error("MDIO unknown in the preamble");
                end
                START: begin
                    if (mdio !== 1'b1 && !cut)
                        error("second start bit is not 1");
                    state  = HEADER;
                    count  = 0;
                    header = 12'd0;
                end
                HEADER: begin
                    header = {header[10:0], mdio !== 1'b0};
                    if (mdio !== 1'b0 && mdio !== 1'b1 && !cut)
                        error("MDIO unknown in the header");
                    count = count + 1;
                    if (count == 12) begin
                        writing   = header[11:10] == 2'b01;
                        addressed = header[9:5] == PHY_ADDRESS;
                        if (header[11:10] != 2'b01 && header[11:10] != 2'b10 && !cut)
                            error("operation code is neither read nor write");
                        if (!addressed)
                            foreign = foreign + 1;
                        state = TURNAROUND;
                        count = 0;
                    end
                end
                TURNAROUND: begin
                    count = count + 1;
                    if (writing) begin
                        if (count == 1 && mdio !== 1'b1 && !cut)
                            error("first turnaround bit of a write is not 1");
                        if (count == 2 && mdio !== 1'b0 && !cut)
                            error("second turnaround bit of a write is not 0");
                    end else if (count == 1) begin
                        // the master has released the line, so the pull-up
                        // must be seen unless an addressed PHY drives it
                        if (mdio !== 1'b1 && !cut)
                            error("master still drives MDIO in the first turnaround bit of a read");
                        if (addressed) begin
                            drive_value <= #(READ_DELAY) 1'b0;
                            drive       <= #(READ_DELAY) 1'b1;
                        end
                    end else if (mdio !== (addressed ? 1'b0 : 1'b1) && (addressed || !SHARED_LINE) && !cut)
                        error("second turnaround bit of a read is wrong");
                    if (count == 2) begin
                        state = DATA;
                        count = 0;
                        data  = registers[header[4:0]];
                        if (!writing && addressed)
                            drive_value <= #(READ_DELAY) data[15];
                    end
                end
                DATA: begin
                    if (writing)
                        data = {data[14:0], mdio !== 1'b0};
                    else if (mdio !== (addressed ? data[15 - count] : 1'b1) && (addressed || !SHARED_LINE) && !cut)
                        error("read data bit on MDIO differs from the PHY register");
                    count = count + 1;
                    if (!writing && addressed && count < 16)
                        drive_value <= #(READ_DELAY) data[15 - count];
                    if (count == 16) begin
                        if (!writing && addressed)
                            drive <= #(READ_DELAY) 1'b0;
                        if (writing && addressed)
                            registers[header[4:0]] = data;
                        frames        = frames + 1;
                        reads         = reads + (writing ? 0 : 1);
                        writes        = writes + (writing ? 1 : 0);
                        last_register = header[4:0];
                        last_write    = writing;
                        state         = IDLE;
                        ones          = 0;
                        if (cut)
                            $display("MDIO PHY frame cut by a reset completed at %0.1f us: %0s of PHY %0d register %0d, data %04x",
                                     $realtime / 1000.0, writing ? "write" : "read", header[9:5], header[4:0], data);
                        cut = 1'b0;
                    end
                end
                default: state = IDLE;
            endcase
        end
    end
endmodule
