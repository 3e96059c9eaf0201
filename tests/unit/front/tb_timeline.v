// timeline start position, generation, superframe phase, bank and slot strobe
`timescale 1ns/1ps

module tb_timeline;
    localparam SLOT  = 160;
    localparam SLOTS = 4;
    localparam FRAME = SLOT * SLOTS;

    reg clk = 1'b0;
    always #4.069 clk = ~clk;

    reg        rst = 1'b1;
    reg        board_rst = 1'b1;
    reg [3:0]  start_request = 4'd0;
    reg [31:0] port_offset = {-8'sd128, 8'sd5, -8'sd40, 8'sd127};
    reg        active_bank = 1'b0;
    reg [1:0]  sf_phase = 2'd0;
    reg        sf_phase_load = 1'b0;

    wire        tl_run, tl_sf_valid, tl_bank, slot_start;
    wire [1:0]  tl_phase;
    wire [13:0] tl_sample;
    wire [5:0]  tl_slot;
    wire [18:0] tl_frame_sample;
    wire [15:0] tl_sf_count;
    wire [3:0]  tl_gen;

    timeline #(.SLOT_SAMPLES(SLOT), .SLOTS_PER_FRAME(SLOTS)) dut (
        .clk(clk), .rst(rst), .board_rst(board_rst),
        .start_request(start_request), .port_offset(port_offset),
        .active_bank(active_bank), .sf_phase(sf_phase), .sf_phase_load(sf_phase_load),
        .tl_run(tl_run), .tl_phase(tl_phase), .tl_sample(tl_sample), .tl_slot(tl_slot),
        .tl_frame_sample(tl_frame_sample), .tl_sf_count(tl_sf_count), .tl_gen(tl_gen),
        .tl_sf_valid(tl_sf_valid), .tl_bank(tl_bank), .slot_start(slot_start)
    );

    integer errors = 0;

    task check_that(input condition, input [8*64-1:0] what);
        begin
            if (!condition) begin
                $display("  %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    // every slot_start must sit at phase 0 of sample 0
    always @(posedge clk)
        if (slot_start && (tl_sample != 0 || tl_phase != 0)) begin
            $display("  slot_start at sample %0d phase %0d", tl_sample, tl_phase);
            errors = errors + 1;
        end

    // the slot and frame counters must agree
    always @(posedge clk)
        if (tl_run && tl_frame_sample != (tl_slot % SLOTS) * SLOT + tl_sample) begin
            if (errors < 5)
                $display("  frame sample %0d, slot %0d, sample %0d", tl_frame_sample, tl_slot, tl_sample);
            errors = errors + 1;
        end

    // the timeline registers a request and starts a cycle later
    task start_from(input [3:0] ports);
        begin
            #1 start_request = ports;
            @(posedge clk);
            #1 start_request = 4'd0;
            @(posedge clk);
            #1;
        end
    endtask

    task run_samples(input integer count);
        begin
            repeat (4 * count) @(posedge clk);
            #1;
        end
    endtask

    integer position, gen_before;

    initial begin
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        board_rst = 1'b0;

        // a start in the first cycle after reset, ports 1 and 2 together:
        // port 1 wins with offset -40, so the release read of port 1
        // (frame sample -41, phase 1) comes 16 samples later
        start_from(4'b0110);
        check_that(tl_run && tl_gen == 1, "first start");
        check_that(tl_phase == 1 && tl_frame_sample == FRAME - 57, "start position of offset -40");
        check_that(tl_slot == SLOTS - 1 && tl_sample == SLOT - 57, "start slot and sample");
        run_samples(16);
        check_that(tl_frame_sample == FRAME - 41 && tl_phase == 1, "release point of port 1");

        // requests while running are ignored
        start_from(4'b0001);
        check_that(tl_gen == 1, "start while running");

        // superframe phase 2 at the next frame boundary, not at a slot boundary
        wait (tl_frame_sample == 10);
        #1 sf_phase = 2'd2;
        sf_phase_load = 1'b1;
        @(posedge clk);
        #1 sf_phase_load = 1'b0;
        wait (tl_frame_sample == SLOT);
        @(posedge clk);
        #1;
        check_that(!tl_sf_valid, "superframe phase loaded at a slot boundary");
        wait (tl_frame_sample == 0);
        @(posedge clk);
        #1;
        check_that(tl_sf_valid && tl_slot == 2 * SLOTS, "superframe phase loaded");

        // bank taken at the next slot boundary only
        active_bank = 1'b1;
        run_samples(3);
        check_that(!tl_bank || tl_sample < 3, "bank changed inside the slot");
        wait (slot_start);
        @(posedge clk);
        #1;
        check_that(tl_bank, "bank not taken at the slot boundary");

        // superframe count after the last slot of the superframe
        wait (tl_slot == 3 * SLOTS - 1);
        wait (tl_slot == 0);
        #1;
        check_that(tl_sf_count == 1, "superframe count");

        // dsp reset keeps the generation and clears the phase
        @(posedge clk);
        #1 rst = 1'b1;
        @(posedge clk);
        #1 rst = 1'b0;
        check_that(!tl_run && !tl_sf_valid && tl_gen == 1, "dsp reset");
        // offset 127 of port 0 starts in slot 0
        start_from(4'b1001);
        check_that(tl_gen == 2 && tl_frame_sample == 127 - 17 && tl_slot == 0, "start from port 0");
        check_that(!tl_sf_valid, "sf_valid after a restart");

        // an offset that changes in the cycle before a request is in the start
        @(posedge clk);
        #1 rst = 1'b1;
        @(posedge clk);
        #1 rst = 1'b0;
        port_offset[7:0] = 8'sd100;
        @(posedge clk);
        start_from(4'b0001);
        check_that(tl_gen == 3 && tl_frame_sample == 100 - 17, "offset changed before the request");

        // a load before a start is dropped
        @(posedge clk);
        #1 rst = 1'b1;
        sf_phase_load = 1'b1;
        @(posedge clk);
        #1 rst = 1'b0;
        sf_phase_load = 1'b1;
        @(posedge clk);
        #1 sf_phase_load = 1'b0;
        // offset -128 of port 3 wraps to slot 19 of the frame
        start_from(4'b1000);
        check_that(tl_frame_sample == FRAME - 145 && tl_gen == 4, "start from port 3");
        wait (tl_frame_sample == 0);
        @(posedge clk);
        #1;
        check_that(!tl_sf_valid, "load before the start was kept");

        // board reset clears the generation
        #1 board_rst = 1'b1;
        rst = 1'b1;
        @(posedge clk);
        #1 board_rst = 1'b0;
        rst = 1'b0;
        check_that(tl_gen == 0, "board reset");

        if (errors == 0)
            $display("PASS timeline");
        else begin
            $display("FAIL timeline: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

    // cycle bound, twice the longest run (11700 cycles with the planted
    // superframe phase fault, 5940 when passing)
    integer cycle_bound;
    initial begin
        if (!$value$plusargs("cycle_bound=%d", cycle_bound))
            cycle_bound = 24000;
        repeat (cycle_bound) @(posedge clk);
        $display("FAIL timeline: more than %0d cycles simulated (cycle bound)", cycle_bound);
        $fatal(1);
    end
endmodule
