// Port ready, busy and select

module evt_port_select (
    input  wire         clk,
    input  wire         rst_n,

    // Wakes and dones from the spine, registered on entry
    input  wire [3:0]   wake_valid,
    input  wire [27:0]  wake_slot,
    input  wire [4:0]   done_valid,
    input  wire [39:0]  done_tag,

    // Host wake, only while the engine is stopped
    input  wire         host_wake,
    input  wire [6:0]   host_slot,

    // Select
    input  wire         select_enable,
    input  wire         issue_free,
    output wire         select_valid,
    output wire [6:0]   select_slot,

    // Result handling
    input  wire         local_clear,
    input  wire [6:0]   local_slot,
    input  wire         update_start,

    // Quiet state
    output wire         ready_nonzero,
    output wire         quiet
);

    // Entry registers
    reg  [3:0]   wake_valid_q;
    reg  [27:0]  wake_slot_q;
    reg  [4:0]   done_valid_q;
    reg  [39:0]  done_tag_q;

    // Merge the host wake into walker 0's register, which is idle while stopped
    wire       wake0_valid = wake_valid[0] | host_wake;
    wire [6:0] wake0_slot  = wake_valid[0] ? wake_slot[6:0] : host_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_valid_q <= 4'd0;
            done_valid_q <= 5'd0;
        end else begin
            wake_valid_q <= {wake_valid[3:1], wake0_valid};
            done_valid_q <= done_valid;
        end
    end

    always @(posedge clk) begin
        wake_slot_q <= {wake_slot[27:7], wake0_slot};
        done_tag_q  <= done_tag;
    end

    // Ready and busy vectors
    reg  [127:0] ready;
    reg  [127:0] busy;

    // Decode wakes and busy clears
    reg  [127:0] wake_hit;
    reg  [127:0] done_hit;
    reg  [127:0] clear_hit;
    integer slot;
    integer source;

    always @(*) begin
        for (slot = 0; slot < 128; slot = slot + 1) begin
            wake_hit[slot] = 1'b0;
            done_hit[slot] = 1'b0;
            for (source = 0; source < 4; source = source + 1) begin
                wake_hit[slot] = wake_hit[slot] | (wake_valid_q[source] & (wake_slot_q[7*source +: 7] == slot[6:0]));
            end
            for (source = 0; source < 5; source = source + 1) begin
                done_hit[slot] = done_hit[slot] | (done_valid_q[source] & ~done_tag_q[8*source+7] & (done_tag_q[8*source +: 7] == slot[6:0]));
            end
            clear_hit[slot] = done_hit[slot] | (local_clear & (local_slot == slot[6:0]));
        end
    end

    // Let a done in the entry register free its slot in this select, as a wake
    // there sets its ready bit, so that a slot that wakes itself loses no cycle
    wire [127:0] request = (ready | wake_hit) & ~(busy & ~done_hit);

    // Find the lowest slot that is ready and not busy with a binary tree;
    // node n has children 2n and 2n+1, and the slots are the leaves 128 to 255
    wire [255:1] node_valid;
    wire [7*255+6:7] node_index;

    genvar node;
    generate
        for (node = 128; node < 256; node = node + 1) begin : g_leaf
            assign node_valid[node] = request[node-128];
            assign node_index[7*node +: 7] = 7'd0;
        end
        for (node = 1; node < 128; node = node + 1) begin : g_node
            localparam integer BIT = 7 - $clog2(node + 1);
            wire low_valid = node_valid[2*node];
            wire [6:0] low_index = node_index[14*node +: 7];
            wire [6:0] high_index = node_index[14*node+7 +: 7];
            assign node_valid[node] = low_valid | node_valid[2*node+1];
            assign node_index[7*node +: 7] = low_valid ? low_index : (high_index | (7'd1 << BIT));
        end
    endgenerate

    assign select_valid = node_valid[1] & select_enable & issue_free;
    assign select_slot  = node_index[13:7];

    wire [127:0] select_hit = {127'd0, select_valid} << select_slot;

    // Update the vectors; a woken busy slot keeps its ready bit until the busy bit clears
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 128'd0;
            busy  <= 128'd0;
        end else begin
            ready <= (ready | wake_hit) & ~select_hit;
            busy  <= (busy & ~clear_hit) | select_hit;
        end
    end

    // Count released updates from hand-over until their lists are done
    reg  [4:0] update_count;
    reg  [2:0] update_done;

    always @(*) begin
        update_done = 3'd0;
        for (source = 0; source < 5; source = source + 1) begin
            update_done = update_done + {2'd0, done_valid_q[source] & done_tag_q[8*source+7]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            update_count <= 5'd0;
        end else begin
            update_count <= update_count + {4'd0, update_start} - {2'd0, update_done};
        end
    end

    assign ready_nonzero = |ready;
    assign quiet = ~|busy & (update_count == 5'd0) & ~|wake_valid_q & ~|done_valid_q;

endmodule
