// SPI slave, mode 0, with the pins oversampled on ctrl_clk
// A frame is 16 header bits {write, address[14:0]}, 8 turnaround bits and 32
// data bits, MSB first. The addressed register is read once the header is in,
// its value leaves on MISO in the data bits, and a write frame commits the
// MOSI data after the last bit, so a write frame returns the old value.
// spi_sck and spi_mosi come from input registers on clk in the I/O cells of
// the top level, which are the first stage of their synchronizers. A loss of
// PLL A lock stops clk, so it drops the frame in progress, and no bit is taken
// until the host has deselected us once the clock is back.
module ctrl_spi (
    input             clk,
    input             rst,
    input             pll_locked,

    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_oe,

    output reg        header_valid,
    output reg        header_write,
    output reg [14:0] header_address,
    input             read_valid,
    input      [31:0] read_data,
    output reg        write_valid,
    output reg [31:0] write_data
);
    localparam [5:0] HEADER_BITS = 6'd16;
    localparam [5:0] DATA_START  = 6'd24;
    localparam [5:0] FRAME_BITS  = 6'd56;

    // PLL A loss
    // The lock falls while clk is stopped, so the chain takes it
    // asynchronously and still holds it for the first two edges after the
    // relock. By then cs_n carries fresh samples of the pin.
    wire lock_reset;
    reset_sync #(.STAGES(2)) lock_reset_sync (.clk(clk), .rst_in(!pll_locked), .rst(lock_reset));
    wire frame_reset = rst || lock_reset;

    // pin synchronizers
    // A full cdc_sync behind the I/O registers would add a clk cycle to the
    // SCK low time, which the 7 MHz limit cannot spare.
    wire cs_n;
    cdc_sync #(.WIDTH(1), .INIT(1'b1)) cs_synchronizer (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n));
    (* async_reg = "true" *) reg sck, mosi;
    always @(posedge clk)
        {sck, mosi} <= rst ? 2'b00 : {spi_sck, spi_mosi};

    reg        sck_last;
    reg [5:0]  bit_count;
    reg [30:0] shift_in;
    reg [31:0] response;
    reg        response_locked;
    reg        miso_bit;
    reg        armed;

    wire sck_rise = armed && !cs_n && sck && !sck_last;
    wire sck_fall = armed && !cs_n && !sck && sck_last;

    // The output enable follows the pin itself, so MISO is released as soon as
    // the host deselects us and never fights another device on the bus.
    assign spi_miso    = miso_bit;
    assign spi_miso_oe = !spi_cs_n;

    // The host may be inside a frame when the clock returns, so after a loss
    // of lock we wait for a deselect. The board reset counts as one.
    always @(posedge clk) begin
        if (rst)
            armed <= 1'b1;
        else if (lock_reset)
            armed <= 1'b0;
        else if (cs_n)
            armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (frame_reset) begin
            sck_last        <= 1'b0;
            bit_count       <= 6'd0;
            shift_in        <= 31'd0;
            response        <= 32'd0;
            response_locked <= 1'b0;
            miso_bit        <= 1'b0;
            header_valid    <= 1'b0;
            header_write    <= 1'b0;
            header_address  <= 15'd0;
            write_valid     <= 1'b0;
            write_data      <= 32'd0;
        end else begin
            sck_last     <= sck;
            header_valid <= 1'b0;
            write_valid  <= 1'b0;

            // receive
            if (cs_n) begin
                bit_count       <= 6'd0;
                miso_bit        <= 1'b0;
                response_locked <= 1'b0;
            end else if (sck_rise && bit_count != FRAME_BITS) begin
                shift_in  <= {shift_in[29:0], mosi};
                bit_count <= bit_count + 6'd1;
                if (bit_count == HEADER_BITS - 6'd1) begin
                    header_valid   <= 1'b1;
                    header_write   <= shift_in[14];
                    header_address <= {shift_in[13:0], mosi};
                end
                if (bit_count == FRAME_BITS - 6'd1 && header_write) begin
                    write_valid <= 1'b1;
                    write_data  <= {shift_in, mosi};
                end
            end

            // transmit
            // A read that has not finished when the first data bit leaves is
            // shut out, so the host sees all ones rather than a torn word.
            if (header_valid)
                response <= 32'hFFFF_FFFF;
            else if (read_valid && !response_locked)
                response <= read_data;
            if (!cs_n && sck_fall && bit_count >= DATA_START && bit_count != FRAME_BITS) begin
                miso_bit        <= response[31];
                response        <= {response[30:0], 1'b0};
                response_locked <= 1'b1;
            end
        end
    end
endmodule
