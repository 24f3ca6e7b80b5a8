// Configuration ring segment

module evt_ring_segment #(
    parameter CONFIG_BITS = 1,
    parameter STATUS_BITS = 2,
    parameter [CONFIG_BITS-1:0] CONFIG_DEFAULT = 0
) (
    input  wire                   ring_clk,
    input  wire                   ring_rst_n,
    input  wire                   ring_in,
    input  wire                   ring_shift,
    input  wire                   ring_update,
    output wire                   ring_out,
    input  wire                   clk,
    input  wire                   rst_n,
    output reg  [CONFIG_BITS-1:0] config_applied,
    input  wire [STATUS_BITS-1:0] status
);

    localparam SEGMENT_BITS = CONFIG_BITS + STATUS_BITS;

    reg [SEGMENT_BITS-1:0] segment;
    reg [CONFIG_BITS-1:0]  staged;
    reg [CONFIG_BITS-1:0]  shadow;
    reg                    update_pending;
    reg                    config_request;
    reg                    status_request;
    reg [STATUS_BITS-1:0]  status_ring;

    reg                    config_ack;
    reg                    status_ack;
    reg [STATUS_BITS-1:0]  status_hold;

    wire config_ack_ring;
    wire status_ack_ring;
    wire config_request_main;
    wire status_request_main;

    // Synchronize each handshake line into the other domain
    evt_sync #(.WIDTH(1)) u_config_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (config_ack),
        .q     (config_ack_ring)
    );

    evt_sync #(.WIDTH(1)) u_status_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_ack),
        .q     (status_ack_ring)
    );

    evt_sync #(.WIDTH(1)) u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_main)
    );

    evt_sync #(.WIDTH(1)) u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_request),
        .q     (status_request_main)
    );

    // Shift, or apply and capture on an update
    wire update = ring_update & ~ring_shift;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            segment <= {SEGMENT_BITS{1'b0}};
        end else if (ring_shift) begin
            segment <= {ring_in, segment[SEGMENT_BITS-1:1]};
        end else if (update) begin
            segment[SEGMENT_BITS-1:CONFIG_BITS] <= status_ring;
        end
    end

    assign ring_out = segment[0];

    // Offer the configuration in four phases
    // A ring reset keeps the shadow, because a request that is still crossing may be applied after it.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            staged <= {CONFIG_BITS{1'b0}};
            update_pending <= 1'b0;
            config_request <= 1'b0;
        end else begin
            if (update) begin
                staged <= segment[CONFIG_BITS-1:0];
                update_pending <= 1'b1;
            end else if (update_pending & ~config_request & ~config_ack_ring) begin
                update_pending <= 1'b0;
            end
            if (update_pending & ~update & ~config_request & ~config_ack_ring) begin
                shadow <= staged;
                config_request <= 1'b1;
            end else if ((update | update_pending) & config_request & config_ack_ring) begin
                config_request <= 1'b0;
            end
        end
    end

    // Apply on the rise of the request, acknowledge until it falls
    always @(posedge clk) begin
        if (!rst_n) begin
            config_applied <= CONFIG_DEFAULT;
            config_ack <= 1'b0;
        end else if (config_request_main & ~config_ack) begin
            config_applied <= shadow;
            config_ack <= 1'b1;
        end else if (~config_request_main & config_ack) begin
            config_ack <= 1'b0;
        end
    end

    // Request a status capture whenever the last one is answered
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_request <= 1'b0;
            status_ring <= {STATUS_BITS{1'b0}};
        end else if (~status_request & ~status_ack_ring) begin
            status_request <= 1'b1;
        end else if (status_request & status_ack_ring) begin
            status_ring <= status_hold;
            status_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status_hold <= {STATUS_BITS{1'b0}};
            status_ack <= 1'b0;
        end else if (status_request_main & ~status_ack) begin
            status_hold <= status;
            status_ack <= 1'b1;
        end else if (~status_request_main & status_ack) begin
            status_ack <= 1'b0;
        end
    end

endmodule
