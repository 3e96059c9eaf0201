// simple dual-port RAM, write on one clock and registered read on another
module ram_dual_clock #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 9
) (
    input                       wr_clk,
    input                       wr_en,
    input      [ADDR_WIDTH-1:0] wr_addr,
    input      [WIDTH-1:0]      wr_data,
    input                       rd_clk,
    input                       rd_en,
    input      [ADDR_WIDTH-1:0] rd_addr,
    output reg [WIDTH-1:0]      rd_data
);
    reg [WIDTH-1:0] mem [0:(1<<ADDR_WIDTH)-1];

    always @(posedge wr_clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= mem[rd_addr];
    end
endmodule
