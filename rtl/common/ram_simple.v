// single-clock simple dual-port RAM with registered read
module ram_simple #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 9
) (
    input                       clk,
    input                       wr_en,
    input      [ADDR_WIDTH-1:0] wr_addr,
    input      [WIDTH-1:0]      wr_data,
    input                       rd_en,
    input      [ADDR_WIDTH-1:0] rd_addr,
    output reg [WIDTH-1:0]      rd_data
);
    reg [WIDTH-1:0] mem [0:(1<<ADDR_WIDTH)-1];

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        if (rd_en)
            rd_data <= mem[rd_addr];
    end
endmodule
