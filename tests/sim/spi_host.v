// testbench SPI master, mode 0, one register access per chip select
`timescale 1ns / 1ps
module spi_host #(
    parameter real SCK_PERIOD_NS = 160.0,
    parameter real CS_GAP_NS     = 200.0
) (
    output reg sck,
    output reg cs_n,
    output reg mosi,
    input      miso,
    input      miso_oe
);
    localparam integer FRAME_BITS = 56;

    integer miso_errors;

    // With hold_last set, a frame stops before its last rising SCK edge,
    // raises holding and goes on once the testbench sets release_last. The
    // write then commits at the moment the testbench chooses.
    reg hold_last;
    /* verilator lint_off UNUSEDSIGNAL */
    reg holding;  // read by the testbench only
    /* verilator lint_on UNUSEDSIGNAL */
    reg release_last;

    // SCK low and high times, which a testbench may change between frames
    real sck_low_ns;
    real sck_high_ns;

    initial begin
        sck_low_ns   = SCK_PERIOD_NS / 2.0;
        sck_high_ns  = SCK_PERIOD_NS / 2.0;
        sck          = 1'b0;
        cs_n         = 1'b1;
        mosi         = 1'b0;
        miso_errors  = 0;
        hold_last    = 1'b0;
        holding      = 1'b0;
        release_last = 1'b0;
    end

    // One full frame. The word sampled on MISO in the data bits is returned
    // for reads and writes alike.
    task spi_frame(input write, input [14:0] address, input [31:0] wdata, output [31:0] rdata);
        reg [55:0] out_bits;
        integer    i;
        begin
            out_bits = {write, address, 8'h00, write ? wdata : 32'h0000_0000};
            rdata    = 32'd0;
            cs_n     = 1'b0;
            #(sck_low_ns + sck_high_ns);
            for (i = FRAME_BITS - 1; i >= 0; i = i - 1) begin
                mosi = out_bits[i];
                #(sck_low_ns);
                if (i == 0 && hold_last) begin
                    holding = 1'b1;
                    wait (release_last);
                    holding = 1'b0;
                end
                sck = 1'b1;
                if (i < 32) begin
                    if (!miso_oe || miso === 1'bx || miso === 1'bz)
                        miso_errors = miso_errors + 1;
                    rdata = {rdata[30:0], miso};
                end
                #(sck_high_ns);
                sck = 1'b0;
            end
            #(sck_low_ns);
            cs_n = 1'b1;
            mosi = 1'b0;
            #(CS_GAP_NS);
        end
    endtask

    task spi_write(input [14:0] address, input [31:0] data);
        reg [31:0] ignored;
        begin
            spi_frame(1'b1, address, data, ignored);
        end
    endtask

    task spi_read(input [14:0] address, output [31:0] data);
        begin
            spi_frame(1'b0, address, 32'd0, data);
        end
    endtask
endmodule
