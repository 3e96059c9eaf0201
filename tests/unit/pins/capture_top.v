// LVDS capture cells of receiver_top under its port names, for the netlist rule of check_pins.py
module capture_top (
    input  [3:0]  lvds_clk,
    input  [3:0]  lvds_frame,
    input  [23:0] lvds_data,
    output        host_irq_n
);
    wire [3:0] parity;

    genvar port;
    genvar bit_index;
    generate
        for (port = 0; port < 4; port = port + 1) begin : capture
            wire [6:0] rise;
            wire [6:0] fall;

            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : pair
                wire pad = (bit_index == 6) ? lvds_frame[port] : lvds_data[6*port + bit_index];
                wire delayed;

                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(54)) capture_delay (.A(pad), .Z(delayed));
                IDDRX1F capture_register (.D(delayed), .SCLK(lvds_clk[port]), .RST(1'b0),
                                          .Q0(rise[bit_index]), .Q1(fall[bit_index]));
            end

            reg [13:0] port_word;
            always @(posedge lvds_clk[port])
                port_word <= {fall, rise};
            assign parity[port] = ^port_word;
        end
    endgenerate

    assign host_irq_n = ^parity;
endmodule
