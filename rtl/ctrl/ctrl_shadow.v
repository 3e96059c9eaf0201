// Shadow copy of one domain's configuration.
// ctrl sends a snapshot of the register fields through a handshake whenever
// the domain reports that it holds no copy (after its reset) or the host asks
// for an apply. The domain takes the first copy after its reset at once and
// raises loaded; later copies wait in the handshake register and are taken
// at the domain's apply point.
module ctrl_shadow #(
    parameter WIDTH = 32
) (
    input                  ctrl_clk,
    input                  ctrl_rst,
    input                  domain_active,
    input      [WIDTH-1:0] config_value,
    input                  apply_request,
    output                 apply_pending,
    output                 loaded_seen,
    output                 transfer_start,

    input                  domain_clk,
    input                  domain_rst,
    input                  apply_point,
    output reg [WIDTH-1:0] shadow,
    output reg             loaded
);
    // Handshake outputs that we do not need are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    wire             busy;
    wire             snapshot_valid;
    wire [WIDTH-1:0] snapshot;
    reg              waiting;
    wire             pending_seen;

    // ctrl side
    reg       request;
    reg [1:0] guard;

    // The guard holds off a new start for three cycles after the acknowledge,
    // because loaded and waiting come back through their own synchronizers
    // and may trail it by a cycle.
    assign transfer_start = domain_active && !busy && guard == 2'd0
                         && (request || !loaded_seen);
    assign apply_pending  = request || busy || guard != 2'd0 || pending_seen;

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            request <= 1'b0;
            guard   <= 2'd0;
        end else begin
            if (apply_request)
                request <= 1'b1;
            else if (transfer_start)
                request <= 1'b0;

            if (transfer_start || busy)
                guard <= 2'd3;
            else if (guard != 2'd0)
                guard <= guard - 2'd1;
        end
    end

    cdc_handshake #(.WIDTH(WIDTH)) transfer (
        .src_clk  (ctrl_clk),
        .src_rst  (ctrl_rst || !domain_active),
        .src_start(transfer_start),
        .src_data (config_value),
        .src_busy (busy),
        .src_done (),
        .dst_clk  (domain_clk),
        .dst_rst  (domain_rst),
        .dst_valid(snapshot_valid),
        .dst_data (snapshot)
    );

    cdc_sync #(.WIDTH(2)) state_synchronizer (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .d({loaded, waiting}),
        .q({loaded_seen, pending_seen})
    );

    // domain side
    wire take = snapshot_valid || waiting;

    always @(posedge domain_clk) begin
        if (domain_rst) begin
            shadow  <= {WIDTH{1'b0}};
            loaded  <= 1'b0;
            waiting <= 1'b0;
        end else if (!loaded) begin
            if (snapshot_valid) begin
                shadow <= snapshot;
                loaded <= 1'b1;
            end
        end else if (take && apply_point) begin
            shadow  <= snapshot;
            waiting <= 1'b0;
        end else if (snapshot_valid) begin
            waiting <= 1'b1;
        end
    end
endmodule
