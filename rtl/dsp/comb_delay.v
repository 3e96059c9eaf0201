// fixed delay of DEPTH cycles, shift register or circular RAM
module comb_delay #(
    parameter WIDTH = 36,
    parameter DEPTH = 16,
    parameter STYLE = "block"
) (
    input              clk,
    input  [WIDTH-1:0] din,
    output [WIDTH-1:0] dout
);
    generate
        if (DEPTH <= 8) begin : shift
            reg [WIDTH*DEPTH-1:0] stages;
            always @(posedge clk)
                stages <= {stages[WIDTH*(DEPTH-1)-1:0], din};
            assign dout = stages[WIDTH*DEPTH-1 -: WIDTH];
        end else begin : circular
            localparam AW = $clog2(DEPTH);
            localparam integer  LEAD_FULL = (1 << AW) + 2 - DEPTH;
            localparam [AW-1:0] LEAD = LEAD_FULL[AW-1:0];

            // The read address leads the write address so that a word comes
            // out through the read and output registers exactly DEPTH cycles
            // after it went in. It never equals the write address, and it is
            // registered from the write address so that it needs no reset.
            reg  [AW-1:0]    wr_addr;
            reg  [AW-1:0]    rd_addr;
            reg  [WIDTH-1:0] word;
            reg  [WIDTH-1:0] out;

            initial wr_addr = {AW{1'b0}};

            // The two addresses never meet, so the read-during-write bypass
            // that synthesis would put after the block RAM is left out.
            if (STYLE == "block") begin : block
                (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] mem [0:(1<<AW)-1];
                always @(posedge clk) begin
                    mem[wr_addr] <= din;
                    word         <= mem[rd_addr];
                end
            end else begin : distributed
                (* ram_style = "distributed" *) reg [WIDTH-1:0] mem [0:(1<<AW)-1];
                always @(posedge clk) begin
                    mem[wr_addr] <= din;
                    word         <= mem[rd_addr];
                end
            end

            always @(posedge clk) begin
                out     <= word;
                wr_addr <= wr_addr + 1'b1;
                rd_addr <= wr_addr + LEAD + 1'b1;
            end
            assign dout = out;
        end
    endgenerate
endmodule
