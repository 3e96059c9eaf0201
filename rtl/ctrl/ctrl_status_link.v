// Indirect status read from one domain.
// The address goes out with a two-bit tag, the domain samples its status word
// SAMPLE_DELAY cycles after the address changes and sends it back with the
// same tag.
// A read gets all ones at once when the domain is in reset or still holds the
// previous request, and after TIMEOUT cycles when the domain stays silent.
// The tag steps only when a request really leaves, so a late answer never
// matches the read that is waiting.
module ctrl_status_link #(
    parameter TIMEOUT      = 48,
    parameter SAMPLE_DELAY = 1
) (
    input             ctrl_clk,
    input             ctrl_rst,
    input             domain_active,
    input             start,
    input      [7:0]  address,
    output reg        done,
    output reg [31:0] data,
    output reg [1:0]  result,

    input             domain_clk,
    input             domain_rst,
    output     [7:0]  status_addr,
    input      [31:0] status_data
);
    // Handshake outputs that we do not need are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    localparam [1:0] RESULT_OK       = 2'd0;
    localparam [1:0] RESULT_IN_RESET = 2'd1;
    localparam [1:0] RESULT_TIMEOUT  = 2'd2;
    localparam       TIMER_WIDTH     = $clog2(TIMEOUT + 1);
    localparam [TIMER_WIDTH-1:0] TIMER_START = TIMEOUT[TIMER_WIDTH-1:0];

    wire        request_busy;
    wire        request_valid;
    wire [9:0]  request_word;
    wire        answer_valid;
    wire [33:0] answer_word;

    // ctrl side
    reg                   waiting;
    reg [1:0]             tag;
    reg [TIMER_WIDTH-1:0] timer;
    wire                  issue = start && domain_active && !request_busy;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            waiting <= 1'b0;
            tag     <= 2'd0;
            timer   <= {TIMER_WIDTH{1'b0}};
            done    <= 1'b0;
            data    <= 32'd0;
            result  <= RESULT_OK;
        end else begin
            done <= 1'b0;
            if (start) begin
                timer <= TIMER_START;
                if (issue) begin
                    tag     <= tag + 2'd1;
                    waiting <= 1'b1;
                end else begin
                    done   <= 1'b1;
                    data   <= 32'hFFFF_FFFF;
                    result <= domain_active ? RESULT_TIMEOUT : RESULT_IN_RESET;
                end
            end else if (waiting) begin
                if (answer_valid && answer_word[33:32] == tag) begin
                    waiting <= 1'b0;
                    done    <= 1'b1;
                    data    <= answer_word[31:0];
                    result  <= RESULT_OK;
                end else if (!domain_active) begin
                    waiting <= 1'b0;
                    done    <= 1'b1;
                    data    <= 32'hFFFF_FFFF;
                    result  <= RESULT_IN_RESET;
                end else if (timer == {TIMER_WIDTH{1'b0}}) begin
                    waiting <= 1'b0;
                    done    <= 1'b1;
                    data    <= 32'hFFFF_FFFF;
                    result  <= RESULT_TIMEOUT;
                end else begin
                    timer <= timer - 1'b1;
                end
            end
        end
    end

    cdc_handshake #(.WIDTH(10)) request (
        .src_clk  (ctrl_clk),
        .src_rst  (ctrl_rst || !domain_active),
        .src_start(issue),
        .src_data ({tag + 2'd1, address}),
        .src_busy (request_busy),
        .src_done (),
        .dst_clk  (domain_clk),
        .dst_rst  (domain_rst),
        .dst_valid(request_valid),
        .dst_data (request_word)
    );

    // domain side
    reg  [SAMPLE_DELAY-1:0] sample_delay;
    // the top bit only falls off the end
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SAMPLE_DELAY:0]   sample_next = {sample_delay, request_valid};
    /* verilator lint_on UNUSEDSIGNAL */
    wire                    sample      = sample_delay[SAMPLE_DELAY-1];
    always @(posedge domain_clk) begin
        if (domain_rst)
            sample_delay <= {SAMPLE_DELAY{1'b0}};
        else
            sample_delay <= sample_next[SAMPLE_DELAY-1:0];
    end

    assign status_addr = request_word[7:0];

    cdc_handshake #(.WIDTH(34)) answer (
        .src_clk  (domain_clk),
        .src_rst  (domain_rst),
        .src_start(sample),
        .src_data ({request_word[9:8], status_data}),
        .src_busy (),
        .src_done (),
        .dst_clk  (ctrl_clk),
        .dst_rst  (ctrl_rst || !domain_active),
        .dst_valid(answer_valid),
        .dst_data (answer_word)
    );
endmodule
