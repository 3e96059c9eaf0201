// Clause 22 MDIO master for the PHY management port.
// A command sends 32 preamble ones and a 32-bit frame. MDC is mem_clk / 64
// (1.95 MHz). We drive MDIO at the falling edge of MDC, and every bit, ours or
// the PHY's, is sampled at the rising edge in the middle of its bit period.
module mdio_master #(
    parameter HALF_PERIOD = 32
) (
    input             clk,
    input             rst,

    input             cmd_valid,
    input             cmd_write,
    input      [4:0]  phy_addr,
    input      [4:0]  reg_addr,
    input      [15:0] wdata,
    output            busy,
    output reg [15:0] rdata,
    output reg        done,

    output reg        mdc,
    output reg        mdio_out,
    output reg        mdio_oe,
    input             mdio_in
);
    localparam COUNT_WIDTH = $clog2(HALF_PERIOD);
    localparam [COUNT_WIDTH-1:0] LAST_COUNT = HALF_PERIOD[COUNT_WIDTH-1:0] - 1'b1;

    wire mdio_in_sync;
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) mdio_synchronizer (
        .clk(clk), .rst(rst), .d(mdio_in), .q(mdio_in_sync)
    );

    reg                   active;
    reg                   reading;
    reg [COUNT_WIDTH-1:0] divider;
    reg [6:0]             bit_index;
    reg [62:0]            frame;
    reg [15:0]            capture;

    assign busy = active;

    // half-period strobe
    wire half_tick = divider == LAST_COUNT;

    always @(posedge clk) begin
        if (rst) begin
            active    <= 1'b0;
            reading   <= 1'b0;
            divider   <= {COUNT_WIDTH{1'b0}};
            bit_index <= 7'd0;
            frame     <= 63'd0;
            capture   <= 16'd0;
            rdata     <= 16'd0;
            done      <= 1'b0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
        end else begin
            done <= 1'b0;

            if (!active) begin
                mdc     <= 1'b0;
                divider <= {COUNT_WIDTH{1'b0}};
                if (cmd_valid) begin
                    active    <= 1'b1;
                    reading   <= !cmd_write;
                    bit_index <= 7'd0;
                    // the first preamble bit goes out now, the rest from here
                    frame     <= {31'h7fff_ffff, 2'b01, cmd_write ? 2'b01 : 2'b10,
                                  phy_addr, reg_addr, 2'b10, cmd_write ? wdata : 16'd0};
                    mdio_out  <= 1'b1;
                    mdio_oe   <= 1'b1;
                end
            end else if (half_tick) begin
                divider <= {COUNT_WIDTH{1'b0}};
                mdc     <= ~mdc;

                if (!mdc) begin
                    // rising edge, mid-bit
                    if (reading && bit_index >= 7'd48)
                        capture <= {capture[14:0], mdio_in_sync};
                end else begin
                    // falling edge, next bit
                    if (bit_index == 7'd63) begin
                        active  <= 1'b0;
                        done    <= 1'b1;
                        mdio_oe <= 1'b0;
                        if (reading)
                            rdata <= capture;
                    end else begin
                        bit_index <= bit_index + 7'd1;
                        frame     <= {frame[61:0], 1'b0};
                        mdio_out  <= frame[62];
                        // release the line for the turnaround of a read
                        if (reading && bit_index == 7'd45)
                            mdio_oe <= 1'b0;
                    end
                end
            end else begin
                divider <= divider + 1'b1;
            end
        end
    end
endmodule
