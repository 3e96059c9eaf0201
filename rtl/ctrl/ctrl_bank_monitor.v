// Bank-free status of the two schedule and UE table banks.
// A bank is free when nothing claims it, it has been unclaimed for HOLDOFF
// cycles (so the last symbols of its final slot have been cut), and track has
// retired every descriptor that dsp issued with it. The counts are compared
// against a base that is taken again after every dsp or track reset, because
// the two counters restart independently.
module ctrl_bank_monitor #(
    parameter HOLDOFF = 30720
) (
    input            clk,
    input            rst,
    input            dsp_active,
    input            track_active,
    input      [1:0] claimed,
    input      [7:0] issued_count_bank0,
    input      [7:0] issued_count_bank1,
    input      [7:0] retired_count_bank0,
    input      [7:0] retired_count_bank1,
    output reg [1:0] free
);
    localparam COUNT_WIDTH = $clog2(HOLDOFF + 1);
    localparam [COUNT_WIDTH-1:0] HOLDOFF_END = HOLDOFF[COUNT_WIDTH-1:0];

    function [7:0] gray_to_binary(input [7:0] gray);
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // count synchronizers
    wire [7:0] issued_gray0, issued_gray1, retired_gray0, retired_gray1;
    cdc_sync #(.WIDTH(16)) issued_synchronizer (
        .clk(clk), .rst(rst),
        .d({issued_count_bank1, issued_count_bank0}),
        .q({issued_gray1, issued_gray0})
    );
    cdc_sync #(.WIDTH(16)) retired_synchronizer (
        .clk(clk), .rst(rst),
        .d({retired_count_bank1, retired_count_bank0}),
        .q({retired_gray1, retired_gray0})
    );

    // Both domains must be seen out of reset before a new base is taken.
    reg  rebase_needed;
    wire domains_up = dsp_active && track_active;
    wire rebase     = rebase_needed && domains_up;

    always @(posedge clk) begin
        if (rst)
            rebase_needed <= 1'b0;
        else if (!domains_up)
            rebase_needed <= 1'b1;
        else if (rebase)
            rebase_needed <= 1'b0;
    end

    wire [7:0] issued_binary  [0:1];
    wire [7:0] retired_binary [0:1];
    assign issued_binary[0]  = gray_to_binary(issued_gray0);
    assign issued_binary[1]  = gray_to_binary(issued_gray1);
    assign retired_binary[0] = gray_to_binary(retired_gray0);
    assign retired_binary[1] = gray_to_binary(retired_gray1);

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            reg  [7:0]             base;
            reg  [COUNT_WIDTH-1:0] unclaimed_time;
            wire [7:0]             difference  = issued_binary[b] - retired_binary[b];
            wire [7:0]             outstanding = difference - base;

            // A negative count can only come from a descriptor of the old
            // timeline retiring after the base was taken, so it is absorbed.
            always @(posedge clk) begin
                if (rst) begin
                    base           <= 8'd0;
                    unclaimed_time <= {COUNT_WIDTH{1'b0}};
                    free[b]        <= 1'b0;
                end else begin
                    if (rebase || outstanding[7])
                        base <= difference;

                    if (claimed[b] || rebase || !domains_up)
                        unclaimed_time <= {COUNT_WIDTH{1'b0}};
                    else if (unclaimed_time != HOLDOFF_END)
                        unclaimed_time <= unclaimed_time + 1'b1;

                    free[b] <= domains_up && !rebase_needed && !claimed[b]
                            && unclaimed_time == HOLDOFF_END
                            && (outstanding == 8'd0 || outstanding[7]);
                end
            end
        end
    endgenerate
endmodule
