// two clocks joined by a synchronizer behind a block RAM, and optionally a short direct path
module crossing_paths_probe #(
    parameter PLANT = 0
) (
    input         dsp_clk,
    input         track_clk,
    output [17:0] synced,
    output        early
);
    reg [9:0] count;
    always @(posedge dsp_clk)
        count <= count + 1'b1;

    // The RAM read register launches with about 4 ns of clock-to-out, so the listed
    // crossing is the slowest path of the pair and a planted path hides behind it.
    reg [17:0] table_memory [0:511];
    reg [17:0] table_word;
    always @(posedge dsp_clk) begin
        if (count[9])
            table_memory[count[8:0]] <= {count[8:0], ~count[8:0]};
        table_word <= table_memory[count[8:0]];
    end

    cdc_sync #(.WIDTH(18)) sync (.clk(track_clk), .rst(1'b0), .d(table_word), .q(synced));

    reg flag;
    always @(posedge dsp_clk)
        flag <= count[9] ^ count[0];

    // named like a synchronizer, but built in this unit
    reg early_stage1;
    always @(posedge track_clk)
        early_stage1 <= PLANT != 0 ? flag : 1'b0;

    assign early = early_stage1;
endmodule
