// single-cycle pulse carried across clocks as a toggle
// Pulses closer together than about three cycles of the slower clock merge.
module cdc_pulse (
    input  src_clk,
    input  src_rst,
    input  src_pulse,
    input  dst_clk,
    input  dst_rst,
    output dst_pulse
);
    reg src_toggle;
    always @(posedge src_clk) begin
        if (src_rst)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;
    end

    wire toggle_sync;
    cdc_sync #(.WIDTH(1)) sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(toggle_sync));

    reg toggle_last;
    always @(posedge dst_clk) begin
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_sync;
    end

    assign dst_pulse = toggle_sync ^ toggle_last;
endmodule
