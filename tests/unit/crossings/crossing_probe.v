// two clocks joined by one synchronizer, and optionally a planted direct path
module crossing_probe #(
    parameter PLANT = 0
) (
    input  dsp_clk,
    input  track_clk,
    input  d,
    output q
);
    reg launch;
    reg other;
    always @(posedge dsp_clk) begin
        launch <= d;
        other  <= ~other ^ d;
    end

    wire synced;
    cdc_sync #(.WIDTH(1)) sync (.clk(track_clk), .rst(1'b0), .d(launch), .q(synced));

    reg captured;
    always @(posedge track_clk) begin
        if (PLANT != 0)
            captured <= synced ^ (other & launch);
        else
            captured <= synced;
    end

    assign q = captured;
endmodule
