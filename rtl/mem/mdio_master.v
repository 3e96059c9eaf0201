// Clause 22 MDIO master for the PHY management port.
// A command sends 32 preamble ones and a 32-bit frame. MDC is mem_clk / 64
// (1.95 MHz). We drive MDIO at the falling edge of MDC, and every bit, ours or
// the PHY's, is sampled at the rising edge in the middle of its bit period.
// A reset aborts the command without done, and a frame whose start bits the
// PHY has taken is finished on the wire afterwards to keep the PHY in step.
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

    // bit positions in a command
    localparam [6:0] START_BIT  = 7'd32;
    localparam [6:0] TURNAROUND = 7'd46;
    localparam [6:0] READ_DATA  = 7'd48;
    localparam [6:0] LAST_BIT   = 7'd63;

    // The reset can assert between clock edges, so it passes two flops
    // before any state sees it. busy covers those cycles.
    (* async_reg = "true" *) reg [1:0] reset_chain;
    initial reset_chain = 2'b11;
    always @(posedge clk)
        reset_chain <= {reset_chain[0], rst};
    wire reset_seen = reset_chain[1];

    wire mdio_in_sync;
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) mdio_synchronizer (
        .clk(clk), .rst(reset_seen), .d(mdio_in), .q(mdio_in_sync)
    );

    reg                   active;
    reg                   reporting;
    reg                   reading;
    reg [COUNT_WIDTH-1:0] divider;
    reg [6:0]             bit_index;
    reg [62:0]            frame;
    reg [15:0]            capture;

    // The reset leaves active set for a frame that the PHY has started, so
    // only configuration clears it.
    initial active = 1'b0;

    assign busy = active || mdc || reset_seen;

    wire half_tick  = divider == LAST_COUNT;
    wire phy_drives = reading && bit_index >= TURNAROUND;

    // The PHY has taken ST 0 once the rising edge of bit 32 has passed.
    wire start_taken = bit_index > START_BIT || (bit_index == START_BIT && mdc);

    always @(posedge clk) begin
        done <= 1'b0;

        // abort
        if (reset_seen) begin
            reporting <= 1'b0;
            capture   <= 16'd0;
            rdata     <= 16'd0;
            if (!start_taken)
                active <= 1'b0;
        end

        if (reset_seen || !active) begin
            // A high MDC keeps its full time and falls as usual, and MDIO
            // is released only with that edge to keep the hold time.
            if (mdc && !half_tick) begin
                divider <= divider + 1'b1;
            end else begin
                divider <= {COUNT_WIDTH{1'b0}};
                mdc     <= 1'b0;
                mdio_oe <= 1'b0;
                if (!active) begin
                    mdio_out <= 1'b1;
                end else if (mdc && bit_index == LAST_BIT) begin
                    active <= 1'b0;
                end else if (mdc) begin
                    bit_index <= bit_index + 7'd1;
                    frame     <= {frame[61:0], 1'b0};
                    mdio_out  <= frame[62];
                end
            end

            // command start
            if (!reset_seen && !active && !mdc && cmd_valid) begin
                active    <= 1'b1;
                reporting <= 1'b1;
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
                if (reading && bit_index >= READ_DATA)
                    capture <= {capture[14:0], mdio_in_sync};
            end else if (bit_index == LAST_BIT) begin
                // falling edge after the last bit
                active    <= 1'b0;
                reporting <= 1'b0;
                done      <= reporting;
                mdio_oe   <= 1'b0;
                if (reading && reporting)
                    rdata <= capture;
            end else begin
                // falling edge, next bit
                bit_index <= bit_index + 7'd1;
                frame     <= {frame[61:0], 1'b0};
                mdio_out  <= frame[62];
            end
        end else begin
            divider <= divider + 1'b1;

            // The line is driven one cycle after the falling edge, and again
            // after a reset when a cut frame resumes. A read leaves it to the
            // PHY from the turnaround on.
            if (!mdc)
                mdio_oe <= !phy_drives;
        end
    end
endmodule
