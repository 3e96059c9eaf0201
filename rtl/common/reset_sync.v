// reset synchronizer, asynchronous assertion and synchronous release
module reset_sync #(
    parameter STAGES = 3
) (
    input  clk,
    input  rst_in,
    output rst
);
    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    // configuration loads the chain asserted, so every domain starts in reset
    initial chain = {STAGES{1'b1}};

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst = chain[STAGES-1];
endmodule
