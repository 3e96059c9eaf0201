// register slice for a valid and ready stream, with a registered ready
module skid_buffer #(
    parameter WIDTH = 32
) (
    input              clk,
    input              rst,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);
    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    assign in_ready  = !spare_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;

    always @(posedge clk) begin
        if (rst) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (!main_valid || out_ready) begin
                // main register empties or moves on
                if (spare_valid) begin
                    main_valid  <= 1'b1;
                    main_data   <= spare_data;
                    spare_valid <= 1'b0;
                end else begin
                    main_valid <= in_valid;
                    main_data  <= in_data;
                end
            end else if (in_valid && !spare_valid) begin
                // downstream stalled, park the word that was already accepted
                spare_valid <= 1'b1;
                spare_data  <= in_data;
            end
        end
    end
endmodule
