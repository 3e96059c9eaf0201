// the ctrl and port reset synchronizers, named as in receiver_top
module power_up_probe (
    input        ctrl_clk,
    input  [3:0] lvds_clk,
    input        board_reset_n,
    input  [3:0] soft_reset_port,
    output       ctrl_rst,
    output [3:0] port_rst
);
    wire board_reset = !board_reset_n;

    reset_sync #(.STAGES(4)) ctrl_reset (.clk(ctrl_clk), .rst_in(board_reset), .rst(ctrl_rst));

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : capture
            reset_sync #(.STAGES(4)) port_reset (
                .clk(lvds_clk[port]), .rst_in(board_reset | soft_reset_port[port]), .rst(port_rst[port]));
        end
    endgenerate
endmodule
