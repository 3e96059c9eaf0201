// request and acknowledge transfer of one data word
// The source holds the word in its own register from src_start until the
// acknowledge returns, so the destination samples a stable value.
module cdc_handshake #(
    parameter WIDTH = 32
) (
    input                  src_clk,
    input                  src_rst,
    input                  src_start,
    input      [WIDTH-1:0] src_data,
    output                 src_busy,
    output reg             src_done,

    input                  dst_clk,
    input                  dst_rst,
    output reg             dst_valid,
    output reg [WIDTH-1:0] dst_data
);
    reg             req;
    reg             ack;
    reg [WIDTH-1:0] hold;
    reg             ack_sync_last;
    wire            req_sync;
    wire            ack_sync;

    cdc_sync #(.WIDTH(1)) req_synchronizer (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_sync));
    cdc_sync #(.WIDTH(1)) ack_synchronizer (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_sync));

    assign src_busy = req ^ ack_sync;

    // source side
    always @(posedge src_clk) begin
        if (src_rst) begin
            req           <= 1'b0;
            hold          <= {WIDTH{1'b0}};
            ack_sync_last <= 1'b0;
            src_done      <= 1'b0;
        end else begin
            ack_sync_last <= ack_sync;
            src_done      <= ack_sync != ack_sync_last;
            if (src_start && !src_busy) begin
                req  <= ~req;
                hold <= src_data;
            end
        end
    end

    // destination side
    always @(posedge dst_clk) begin
        if (dst_rst) begin
            ack       <= 1'b0;
            dst_valid <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (req_sync != ack) begin
                ack       <= req_sync;
                dst_valid <= 1'b1;
                dst_data  <= hold;
            end
        end
    end
endmodule
