`timescale 1ns / 1ps
// mdio_master against a clause 22 PHY stand-in
module tb_mdio_master;
    // clk can stop, as mem_clk does when PLL B loses lock
    reg  clk_free = 1'b0;
    reg  clock_on = 1'b1;
    always #4.0 clk_free = ~clk_free;
    wire clk = clk_free & clock_on;

    reg  rst_in = 1'b1;
    wire rst;
    reset_sync reset (.clk(clk), .rst_in(rst_in), .rst(rst));

    reg         cmd_valid = 1'b0;
    reg         cmd_write = 1'b0;
    reg  [4:0]  phy_addr  = 5'd0;
    reg  [4:0]  reg_addr  = 5'd0;
    reg  [15:0] wdata     = 16'd0;
    wire        busy;
    wire [15:0] rdata;
    wire        done;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;

    // open-drain style line with the board pull-up
    reg  phy_drive = 1'b0;
    reg  phy_value = 1'b1;
    tri1 mdio_line;
    assign mdio_line = mdio_oe ? mdio_out : 1'bz;
    assign mdio_line = phy_drive ? phy_value : 1'bz;

    mdio_master dut (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .phy_addr(phy_addr), .reg_addr(reg_addr),
        .wdata(wdata), .busy(busy), .rdata(rdata), .done(done),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line)
    );

    // second PHY, the shared model at address 2, reset with the master as
    // phy_reset_n does at the top level
    mdio_phy #(.PHY_ADDRESS(5'd2), .SHARED_LINE(1)) model_phy (.mdc(mdc), .mdio(mdio_line), .reset_n(!rst));

    integer errors = 0;
    integer dones  = 0;
    always @(posedge clk)
        if (done)
            dones = dones + 1;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL mdio_master: %0s (at %0.1f ns)", message, $realtime);
            errors = errors + 1;
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // MDC limits: 2.5 MHz, 160 ns high and low
    // ------------------------------------------------------------------

    real t_rise = -1.0e9;
    real t_fall = -1.0e9;
    always @(posedge mdc) begin
        if ($realtime - t_rise < 400.0)
            fail("MDC period under 400 ns");
        if ($realtime - t_fall < 160.0)
            fail("MDC low under 160 ns");
        t_rise = $realtime;
    end
    always @(negedge mdc) begin
        if ($realtime - t_rise < 160.0)
            fail("MDC high under 160 ns");
        t_fall = $realtime;
    end

    // Data from the master must be stable 10 ns around the rising edge.
    real t_line = -1.0e9;
    always @(mdio_line) begin
        t_line = $realtime;
        if (mdio_oe && $realtime - t_rise < 10.0)
            fail("MDIO hold under 10 ns");
    end

    // ------------------------------------------------------------------
    // PHY at address 1, sampling on MDC rising
    // ------------------------------------------------------------------

    localparam [4:0] PHY = 5'd1;
    reg  [15:0] registers [0:31];
    integer     ones = 0;
    integer     position = -1;
    reg  [13:0] head;
    reg  [15:0] data;
    integer     writes_seen = 0;
    integer     k;
    event       phy_read;

    initial begin
        for (k = 0; k < 32; k = k + 1)
            registers[k] = 16'h1000 + k;
        registers[2] = 16'h0022;
    end

    always @(posedge mdc) begin
        if (mdio_oe && $realtime - t_line < 10.0)
            fail("MDIO setup under 10 ns");

        if (position < 0) begin
            if (mdio_line === 1'b1) begin
                ones = ones + 1;
            end else if (mdio_line === 1'b0) begin
                if (ones < 32)
                    fail("preamble shorter than 32 bits");
                ones     = 0;
                position = 1;
                head     = 14'd0;
            end else begin
                ones = 0;
            end
        end else begin
            if (position < 14) begin
                head = {head[12:0], mdio_line};
                if (position == 13) begin
                    // head is ST bit 1, OP, PHYAD, REGAD
                    if (head[12] !== 1'b1)
                        fail("start of frame is not 01");
                    if (head[11:10] === 2'b10 && head[9:5] == PHY) begin
                        data = registers[head[4:0]];
                        -> phy_read;
                    end
                end
            end else if (position == 14 && head[11:10] === 2'b01) begin
                if (mdio_line !== 1'b1)
                    fail("write turnaround is not 10");
            end else if (position == 15 && head[11:10] === 2'b01) begin
                if (mdio_line !== 1'b0)
                    fail("write turnaround is not 10");
                data = 16'd0;
            end else if (position >= 16 && head[11:10] === 2'b01) begin
                data = {data[14:0], mdio_line};
                if (position == 31) begin
                    if (head[9:5] == PHY)
                        registers[head[4:0]] = data;
                    writes_seen = writes_seen + 1;
                end
            end
            position = position == 31 ? -1 : position + 1;
        end
    end

    // The PHY drives the turnaround zero and the data 100 ns after each
    // rising edge, as a slow PHY may.
    integer bit_number;
    always @(phy_read) begin
        @(posedge mdc);
        #100;
        phy_drive = 1'b1;
        phy_value = 1'b0;
        for (bit_number = 15; bit_number >= 0; bit_number = bit_number - 1) begin
            @(posedge mdc);
            #100 phy_value = data[bit_number];
        end
        @(posedge mdc);
        #100 phy_drive = 1'b0;
    end

    // ------------------------------------------------------------------
    // master commands
    // ------------------------------------------------------------------

    task command;
        input        write;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] value;
        integer dones;
        begin
            while (busy)
                @(posedge clk);
            cmd_valid <= 1'b1;
            cmd_write <= write;
            phy_addr  <= phy;
            reg_addr  <= register;
            wdata     <= value;
            @(posedge clk);
            cmd_valid <= 1'b0;
            @(posedge clk);
            if (!busy)
                fail("busy not set");
            dones = 0;
            while (busy) begin
                @(posedge clk);
                if (done)
                    dones = dones + 1;
            end
            @(posedge clk);
            if (done)
                dones = dones + 1;
            if (dones != 1)
                fail("done is not a single pulse");
        end
    endtask

    // A command is cut after the given number of rising MDC edges and
    // delay clk cycles, by a reset of length cycles, optionally with the clock
    // stopped for 2 us around the start of the reset. The PHY must then hold
    // either its old registers or the whole command as sent, and the next
    // commands to both PHYs must work.
    integer cut, aborts = 0, landed = 0, unchanged = 0;
    reg [15:0] saved [0:31];
    reg [15:0] model_saved [0:31];
    task abort;
        input        write;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] value;
        input integer rises;
        input integer delay;
        input integer length;
        input        stop_clock;
        integer dones_before, index, waited;
        begin
            for (index = 0; index < 32; index = index + 1)
                saved[index] = registers[index];
            for (index = 0; index < 32; index = index + 1)
                model_saved[index] = model_phy.registers[index];
            while (busy)
                @(posedge clk);
            cmd_valid <= 1'b1;
            cmd_write <= write;
            phy_addr  <= phy;
            reg_addr  <= register;
            wdata     <= value;
            @(posedge clk);
            cmd_valid <= 1'b0;
            repeat (rises) @(posedge mdc);
            repeat (delay) @(posedge clk);
            dones_before = dones;
            if (stop_clock) begin
                @(negedge clk_free) clock_on = 1'b0;
                #50.0 rst_in = 1'b1;
                #1950.0;
                @(negedge clk_free) clock_on = 1'b1;
            end else begin
                #1.0 rst_in = 1'b1;
            end
            repeat (length) @(posedge clk);
            rst_in = 1'b0;
            waited = 0;
            while ((busy || rst) && waited < 40000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (busy)
                fail("master still busy long after an abort");
            if (dones != dones_before)
                fail("an aborted command pulsed done");
            aborts = aborts + 1;
            for (index = 0; index < 32; index = index + 1)
                if (registers[index] !== saved[index] && !(write && phy == PHY && index == register
                                                           && registers[index] === value))
                    fail("an aborted command left a register with a value that was never sent");
            if (write && phy == PHY && registers[register] !== saved[register])
                landed = landed + 1;
            else
                unchanged = unchanged + 1;
            for (index = 0; index < 32; index = index + 1)
                if (model_phy.registers[index] !== model_saved[index]
                        && !(write && phy == 5'd2 && index == register && model_phy.registers[index] === value))
                    fail("the model PHY holds a value that was never sent after an abort");
            command(1'b0, PHY, 5'd2, 16'd0);
            if (rdata != 16'h0022)
                fail("the first read after an abort did not return the register");
            command(1'b0, 5'd2, 5'd3, 16'd0);
            if (rdata != 16'h0dd1)
                fail("the model PHY did not answer after an abort");
        end
    endtask

    initial begin
        #100;
        rst_in = 1'b0;

        // first cycle after reset
        @(negedge rst);
        command(1'b1, PHY, 5'd4, 16'h01e1);
        if (registers[4] != 16'h01e1)
            fail("register write");
        command(1'b0, PHY, 5'd4, 16'd0);
        if (rdata != 16'h01e1)
            fail("register read back");
        command(1'b0, PHY, 5'd2, 16'd0);
        if (rdata != 16'h0022)
            fail("identifier read");
        command(1'b0, 5'd9, 5'd2, 16'd0);
        if (rdata != 16'hffff)
            fail("read of an absent PHY is not all ones");

        // reset in the preamble, then a clean command
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        reg_addr  <= 5'd0;
        phy_addr  <= PHY;
        wdata     <= 16'h8000;
        @(posedge clk);
        cmd_valid <= 1'b0;
        repeat (2000) @(posedge clk);
        rst_in = 1'b1;
        repeat (5) @(posedge clk);
        rst_in = 1'b0;
        repeat (40) @(posedge clk);
        if (mdio_oe || mdc || busy)
            fail("MDC or MDIO driven after a reset in the preamble");
        position = -1;
        ones     = 0;
        command(1'b1, PHY, 5'd9, 16'h0300);
        if (registers[9] != 16'h0300 || registers[0] != 16'h1000)
            fail("write after reset");

        // Resets that cut a command at every bit of the frame, with the
        // stand-in keeping its frame state and the model PHY reset. Some
        // resets come while the clock is stopped.
        for (cut = 30; cut <= 64; cut = cut + 1) begin
            abort(1'b1, PHY, 5'd5, 16'h0a50 + cut, cut, cut % 2 == 0 ? 7 : 40, 1 + (cut % 3) * 50,
                  cut % 5 == 0);
            abort(1'b0, PHY, 5'd6, 16'h0000, cut, cut % 2 == 0 ? 40 : 7, 3, cut % 7 == 0);
        end
        abort(1'b1, 5'd2, 5'd4, 16'h1234, 40, 7, 5, 1'b0);
        abort(1'b1, 5'd2, 5'd4, 16'h1234, 60, 40, 3000, 1'b0);
        abort(1'b0, 5'd2, 5'd3, 16'h0000, 50, 7, 5, 1'b1);
        if (model_phy.errors != 0)
            fail("the model PHY reported an error");
        $display("INFO mdio_master: %0d aborts, %0d writes landed whole, %0d left the register, model PHY %0d frames and %0d stray bits",
                 aborts, landed, unchanged, model_phy.frames, model_phy.stray_bits);

        if (errors == 0)
            $display("PASS mdio_master");
        $finish;
    end

    // cycle bound, about twice the 915,700 cycles of a passing run
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 2000000;
        repeat (cycle_bound) @(posedge clk);
        $display("FAIL mdio_master: more than %0d cycles simulated (cycle bound)", cycle_bound);
        errors = errors + 1;
        $finish;
    end
endmodule
