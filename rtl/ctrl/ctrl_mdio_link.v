// MDIO command and result path between the registers and the mem domain
module ctrl_mdio_link (
    input             ctrl_clk,
    input             ctrl_rst,
    input             domain_active,
    input             command_valid,
    input      [26:0] command,
    output reg        busy,
    output reg        complete,
    output reg        rejected,
    output reg        aborted,
    output reg        done_pulse,
    output reg [15:0] rdata,

    input             mem_clk,
    input             mem_rst,
    output reg        mdio_cmd_valid,
    output            mdio_cmd_write,
    output     [4:0]  mdio_phy_addr,
    output     [4:0]  mdio_reg_addr,
    output     [15:0] mdio_wdata,
    input             mdio_busy,
    input      [15:0] mdio_rdata,
    input             mdio_done
);
    // Handshake outputs that we do not need are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    wire        command_arrived;
    wire [26:0] command_word;
    wire        result_valid;
    wire [15:0] result_word;

    // ctrl side
    wire accept = command_valid && domain_active && !busy;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            busy       <= 1'b0;
            complete   <= 1'b0;
            rejected   <= 1'b0;
            aborted    <= 1'b0;
            done_pulse <= 1'b0;
            rdata      <= 16'd0;
        end else begin
            done_pulse <= 1'b0;
            if (command_valid) begin
                rejected <= !accept;
                if (accept) begin
                    busy     <= 1'b1;
                    complete <= 1'b0;
                    aborted  <= 1'b0;
                end
            end else if (busy && !domain_active) begin
                busy    <= 1'b0;
                aborted <= 1'b1;
            end else if (busy && result_valid) begin
                busy       <= 1'b0;
                complete   <= 1'b1;
                done_pulse <= 1'b1;
                rdata      <= result_word;
            end
        end
    end

    cdc_handshake #(.WIDTH(27)) command_transfer (
        .src_clk  (ctrl_clk),
        .src_rst  (ctrl_rst || !domain_active),
        .src_start(accept),
        .src_data (command),
        .src_busy (),
        .src_done (),
        .dst_clk  (mem_clk),
        .dst_rst  (mem_rst),
        .dst_valid(command_arrived),
        .dst_data (command_word)
    );

    // mem side
    reg pending;
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            pending        <= 1'b0;
            mdio_cmd_valid <= 1'b0;
        end else begin
            mdio_cmd_valid <= 1'b0;
            if (command_arrived)
                pending <= 1'b1;
            else if (pending && !mdio_busy && !mdio_cmd_valid) begin
                pending        <= 1'b0;
                mdio_cmd_valid <= 1'b1;
            end
        end
    end

    assign mdio_cmd_write = command_word[26];
    assign mdio_phy_addr  = command_word[25:21];
    assign mdio_reg_addr  = command_word[20:16];
    assign mdio_wdata     = command_word[15:0];

    cdc_handshake #(.WIDTH(16)) result_transfer (
        .src_clk  (mem_clk),
        .src_rst  (mem_rst),
        .src_start(mdio_done),
        .src_data (mdio_rdata),
        .src_busy (),
        .src_done (),
        .dst_clk  (ctrl_clk),
        .dst_rst  (ctrl_rst || !domain_active),
        .dst_valid(result_valid),
        .dst_data (result_word)
    );
endmodule
