// Sample-accurate timeline of the dsp domain.
// The first port reader that holds a frame-pulse word asks for a start, and
// one cycle after its request the counters are loaded so that this port's
// release read comes RELEASE_LATENCY samples later. From then on the
// timeline free-runs at one sample per four dsp cycles until the next dsp
// reset; tl_gen counts starts and is cleared only by the board reset.
module timeline #(
    parameter RELEASE_LATENCY = 16,
    parameter SLOT_SAMPLES    = 15360,
    parameter SLOTS_PER_FRAME = 20
) (
    input             clk,
    input             rst,
    input             board_rst,

    input      [3:0]  start_request,
    input      [31:0] port_offset,
    input             active_bank,
    input      [1:0]  sf_phase,
    input             sf_phase_load,

    output reg        tl_run,
    output reg [1:0]  tl_phase,
    output reg [13:0] tl_sample,
    output reg [5:0]  tl_slot,
    output reg [18:0] tl_frame_sample,
    output reg [15:0] tl_sf_count,
    output reg [3:0]  tl_gen,
    output reg        tl_sf_valid,
    output reg        tl_bank,
    output reg        slot_start,

    // one registered copy of run, phase and frame sample per port reader,
    // so that each reader's compares start from registers placed beside it
    output     [3:0]  port_run,
    output     [7:0]  port_phase,
    output     [75:0] port_frame_sample
);
    localparam FRAME_SAMPLES = SLOT_SAMPLES * SLOTS_PER_FRAME;
    localparam SF_SLOTS      = 3 * SLOTS_PER_FRAME;

    // Every port's start position is kept in registers and the requests are
    // registered here, so a start only selects among registers placed beside
    // the timeline. ctrl changes the offsets only in a cycle after one with
    // no port holding, so the start positions are up to date before the
    // registered request of the next port to hold can arrive.
    reg  [3:0]  request;
    wire [3:0]  port_early;
    wire [55:0] port_sample;
    wire [75:0] port_start;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : positions
            // the release read of a port sits at frame sample offset-1,
            // phase 1, so the start is that point moved back by the release
            // latency; it lies in the first or the last slot of the frame
            wire signed [10:0] position = $signed({{3{port_offset[8*port+7]}}, port_offset[8*port +: 8]})
                                          - 11'sd1 - RELEASE_LATENCY;
            wire        [18:0] wide     = {{8{position[10]}}, position};
            reg                early;
            reg         [13:0] sample;
            reg         [18:0] frame_sample;
            always @(posedge clk) begin
                early        <= position < 0;
                sample       <= position < 0 ? SLOT_SAMPLES[13:0] + wide[13:0] : wide[13:0];
                frame_sample <= position < 0 ? FRAME_SAMPLES[18:0] + wide : wide;
            end
            assign port_early[port]           = early;
            assign port_sample[14*port +: 14] = sample;
            assign port_start[19*port +: 19]  = frame_sample;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            request <= 4'd0;
        else
            request <= start_request;
    end

    // starting port, lowest index wins
    reg [1:0] starter;
    always @(*) begin
        casez (request)
            4'b???1: starter = 2'd0;
            4'b??10: starter = 2'd1;
            4'b?100: starter = 2'd2;
            default: starter = 2'd3;
        endcase
    end

    wire        start_before_frame = port_early[starter];
    wire [13:0] start_sample       = port_sample[14*starter +: 14];
    wire [18:0] start_frame_sample = port_start[19*starter +: 19];

    wire start = !tl_run && (|request);

    // The sample counters move only after phase 3 or at a start with phase
    // 1, so their last-sample compares are registered and still current
    // when phase 3 reads them.
    reg sample_last;
    reg frame_last;
    always @(posedge clk) begin
        sample_last <= tl_sample == SLOT_SAMPLES - 1;
        frame_last  <= tl_frame_sample == FRAME_SAMPLES - 1;
    end

    // boundaries of the next step
    wire sample_end = tl_phase == 2'd3;
    wire slot_end   = sample_end && sample_last;
    wire frame_end  = sample_end && frame_last;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && tl_run && sample_end
            && (sample_last !== (tl_sample == SLOT_SAMPLES - 1)
                || frame_last !== (tl_frame_sample == FRAME_SAMPLES - 1))) begin
            $display("ERROR timeline: registered sample compare stale at %0t", $time);
            $finish(1);
        end
    end
`endif

    reg       phase_armed;
    reg [1:0] phase_stored;

    // The copies follow the same rules as tl_run, tl_phase and
    // tl_frame_sample from the same start, so they hold the same values in
    // every cycle; the simulation check below compares them.
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : copies
            (* keep *) reg        run;
            (* keep *) reg [1:0]  phase;
            (* keep *) reg [18:0] frame_sample;
            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    run          <= 1'b0;
                    phase        <= 2'd0;
                    frame_sample <= 19'd0;
                end else if (start) begin
                    run          <= 1'b1;
                    phase        <= 2'd1;
                    frame_sample <= start_frame_sample;
                end else if (run) begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3)
                        frame_sample <= frame_sample == FRAME_SAMPLES - 1 ? 19'd0 : frame_sample + 19'd1;
                end
            end
            assign port_run[copy]                  = run;
            assign port_phase[2*copy +: 2]         = phase;
            assign port_frame_sample[19*copy +: 19] = frame_sample;
`ifndef SYNTHESIS
            always @(posedge clk) begin
                if (run !== tl_run || phase !== tl_phase || frame_sample !== tl_frame_sample) begin
                    $display("ERROR timeline: copy %0d differs from the timeline at %0t", copy, $time);
                    $finish(1);
                end
            end
`endif
        end
    endgenerate

    always @(posedge clk) begin
        if (board_rst)
            tl_gen <= 4'd0;
        else if (start && !rst)
            tl_gen <= tl_gen + 4'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            tl_run          <= 1'b0;
            tl_phase        <= 2'd0;
            tl_sample       <= 14'd0;
            tl_slot         <= 6'd0;
            tl_frame_sample <= 19'd0;
            tl_sf_count     <= 16'd0;
            tl_sf_valid     <= 1'b0;
            tl_bank         <= 1'b0;
            slot_start      <= 1'b0;
            phase_armed     <= 1'b0;
            phase_stored    <= 2'd0;
        end else begin
            slot_start <= 1'b0;

            // superframe phase request
            if (sf_phase_load) begin
                phase_armed  <= 1'b1;
                phase_stored <= sf_phase;
            end

            if (start) begin
                tl_run      <= 1'b1;
                tl_phase    <= 2'd1;
                tl_sf_count <= 16'd0;
                tl_sf_valid <= 1'b0;
                tl_bank     <= active_bank;
                phase_armed <= 1'b0;
                tl_frame_sample <= start_frame_sample;
                tl_sample       <= start_sample;
                tl_slot         <= start_before_frame ? SLOTS_PER_FRAME[5:0] - 6'd1 : 6'd0;
            end else if (tl_run) begin
                tl_phase <= tl_phase + 2'd1;

                if (sample_end) begin
                    tl_sample       <= slot_end ? 14'd0 : tl_sample + 14'd1;
                    tl_frame_sample <= frame_end ? 19'd0 : tl_frame_sample + 19'd1;
                end

                // slot and superframe
                if (slot_end) begin
                    slot_start <= 1'b1;
                    tl_bank    <= active_bank;
                    if (frame_end && phase_armed) begin
                        tl_slot     <= phase_stored == 2'd0 ? 6'd0
                                     : phase_stored == 2'd1 ? SLOTS_PER_FRAME[5:0]
                                     : 2 * SLOTS_PER_FRAME[5:0];
                        tl_sf_valid <= 1'b1;
                        phase_armed <= 1'b0;
                    end else if (tl_slot == SF_SLOTS - 1) begin
                        tl_slot     <= 6'd0;
                        tl_sf_count <= tl_sf_count + 16'd1;
                    end else begin
                        tl_slot <= tl_slot + 6'd1;
                    end
                end
            end
        end
    end
endmodule
