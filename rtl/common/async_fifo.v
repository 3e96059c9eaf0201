// dual-clock FIFO with Gray-coded pointers
// Read data appears one rd_clk cycle after rd_en, marked by rd_valid. The
// fill counts on each side lag the other side by the synchronizer and the
// decode register, about four cycles, and never over-report room or data. Each side clears its own
// pointer on its reset, so both resets must be held together to empty it.
module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 9
) (
    input                   wr_clk,
    input                   wr_rst,
    input                   wr_en,
    input  [WIDTH-1:0]      wr_data,
    output                  wr_full,
    output [ADDR_WIDTH:0]   wr_count,

    input                   rd_clk,
    input                   rd_rst,
    input                   rd_en,
    output [WIDTH-1:0]      rd_data,
    output reg              rd_valid,
    output                  rd_empty,
    output [ADDR_WIDTH:0]   rd_count
);
    function [ADDR_WIDTH:0] bin2gray(input [ADDR_WIDTH:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    function [ADDR_WIDTH:0] gray2bin(input [ADDR_WIDTH:0] g);
        integer i;
        begin
            gray2bin[ADDR_WIDTH] = g[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i+1] ^ g[i];
        end
    endfunction

    // write side
    reg  [ADDR_WIDTH:0] wr_bin;
    reg  [ADDR_WIDTH:0] wr_gray;
    wire [ADDR_WIDTH:0] rd_gray_sync;
    reg  [ADDR_WIDTH:0] rd_bin_at_wr;
    wire                wr_accept    = wr_en && !wr_full;

    assign wr_count = wr_bin - rd_bin_at_wr;
    assign wr_full  = wr_count[ADDR_WIDTH];

    // the decoded pointer is registered to keep the Gray decode off the
    // full path; it only makes the FIFO look fuller for one more cycle
    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_bin       <= {(ADDR_WIDTH+1){1'b0}};
            wr_gray      <= {(ADDR_WIDTH+1){1'b0}};
            rd_bin_at_wr <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            rd_bin_at_wr <= gray2bin(rd_gray_sync);
            if (wr_accept) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= bin2gray(wr_bin + 1'b1);
            end
        end
    end

    // read side
    reg  [ADDR_WIDTH:0] rd_bin;
    reg  [ADDR_WIDTH:0] rd_gray;
    wire [ADDR_WIDTH:0] wr_gray_sync;
    reg  [ADDR_WIDTH:0] wr_bin_at_rd;
    wire                rd_accept    = rd_en && !rd_empty;

    assign rd_count = wr_bin_at_rd - rd_bin;
    assign rd_empty = rd_count == {(ADDR_WIDTH+1){1'b0}};

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_bin       <= {(ADDR_WIDTH+1){1'b0}};
            rd_gray      <= {(ADDR_WIDTH+1){1'b0}};
            rd_valid     <= 1'b0;
            wr_bin_at_rd <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            wr_bin_at_rd <= gray2bin(wr_gray_sync);
            rd_valid     <= rd_accept;
            if (rd_accept) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= bin2gray(rd_bin + 1'b1);
            end
        end
    end

    // pointer crossings
    cdc_sync #(.WIDTH(ADDR_WIDTH+1)) rd_to_wr (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_sync));
    cdc_sync #(.WIDTH(ADDR_WIDTH+1)) wr_to_rd (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_sync));

    ram_dual_clock #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) storage (
        .wr_clk (wr_clk),
        .wr_en  (wr_accept),
        .wr_addr(wr_bin[ADDR_WIDTH-1:0]),
        .wr_data(wr_data),
        .rd_clk (rd_clk),
        .rd_en  (rd_accept),
        .rd_addr(rd_bin[ADDR_WIDTH-1:0]),
        .rd_data(rd_data)
    );
endmodule
