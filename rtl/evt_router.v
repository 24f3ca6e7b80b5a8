// Result router to the sensitivity walkers

module evt_router (
    input  wire          clk,
    input  wire          rst_n,

    // Lists of each port's own row, straight from its result buffer
    input  wire [7:0]    walk_valid,
    output reg  [7:0]    walk_grant,
    input  wire [79:0]   walk_sens,
    input  wire [1023:0] walk_data,
    input  wire [63:0]   walk_tag,

    // Lists for other rows: ports 0 to 7 from their request registers, then the memory controller
    input  wire [8:0]    far_valid,
    output wire [8:0]    far_grant,
    input  wire [89:0]   far_sens,
    input  wire [1151:0] far_data,
    input  wire [71:0]   far_tag,
    input  wire [2:0]    memory_port,

    // List starts, one group a walker
    output reg  [3:0]    list_valid,
    input  wire [3:0]    list_ready,
    output reg  [31:0]   list_sens,
    output reg  [511:0]  list_data,
    output reg  [31:0]   list_tag,
    output reg  [11:0]   list_port,

    output reg           idle
);

    // Pick the lowest request above the last grant, else the lowest
    function [8:0] round_robin;
        input [8:0] request;
        input [8:0] after_last;
        reg   [8:0] pool;
        reg         found;
        integer     k;
        begin
            pool = |(request & after_last) ? (request & after_last) : request;
            round_robin = 9'b0;
            found = 1'b0;
            for (k = 0; k < 9; k = k + 1) begin
                if (pool[k] && !found) begin
                    round_robin[k] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Landings in the spine centre and slots beside each walker
    reg  [3:0]   land_fresh;
    reg  [3:0]   land_credit;
    reg  [31:0]  land_sens;
    reg  [511:0] land_data;
    reg  [31:0]  land_tag;
    reg  [11:0]  land_port;
    reg  [3:0]   slot_valid;
    reg  [31:0]  slot_sens;
    reg  [511:0] slot_data;
    reg  [31:0]  slot_tag;
    reg  [11:0]  slot_port;
    reg  [3:0]   slot_free;

    reg  [11:0]  local_after;
    reg  [35:0]  far_after;
    reg  [35:0]  far_grant_q;
    reg  [35:0]  far_hold;

    reg  [2:0]   local_request;
    reg  [2:0]   pick;
    reg  [11:0]  local_pick;
    reg  [3:0]   slot_taken;
    reg  [8:0]   far_request;
    reg  [35:0]  far_pick;
    reg  [3:0]   land_load;
    reg  [2:0]   source_port;
    reg          hit;
    integer      w;
    integer      r;
    integer      even;

    // Start lists at each walker from its own row's ports or its slot
    always @* begin
        local_pick = 12'b0;
        list_valid = 4'b0;
        list_sens = 32'b0;
        list_data = 512'b0;
        list_tag = 32'b0;
        list_port = 12'b0;
        slot_taken = 4'b0;
        for (w = 0; w < 4; w = w + 1) begin
            even = 2 * w;
            local_request[0] = walk_valid[even] & (walk_sens[10*even+8 +: 2] == w[1:0]) & ~walk_grant[even];
            local_request[1] = walk_valid[even+1] & (walk_sens[10*even+18 +: 2] == w[1:0]) & ~walk_grant[even+1];
            local_request[2] = slot_valid[w];
            pick[0] = local_request[0] & (local_after[3*w] | ~|(local_request & local_after[3*w +: 3]));
            pick[1] = local_request[1] & ~pick[0] & (local_after[3*w+1] | ~|(local_request & local_after[3*w +: 3]));
            pick[2] = local_request[2] & ~pick[0] & ~pick[1];
            local_pick[3*w +: 3] = pick;
            list_valid[w] = |local_request;
            slot_taken[w] = pick[2] & list_ready[w];
            list_sens[8*w +: 8] = ({8{pick[0]}} & walk_sens[10*even +: 8]) |
                                  ({8{pick[1]}} & walk_sens[10*even+10 +: 8]) |
                                  ({8{pick[2]}} & slot_sens[8*w +: 8]);
            list_data[128*w +: 128] = ({128{pick[0]}} & walk_data[128*even +: 128]) |
                                      ({128{pick[1]}} & walk_data[128*even+128 +: 128]) |
                                      ({128{pick[2]}} & slot_data[128*w +: 128]);
            list_tag[8*w +: 8] = ({8{pick[0]}} & walk_tag[8*even +: 8]) |
                                 ({8{pick[1]}} & walk_tag[8*even+8 +: 8]) |
                                 ({8{pick[2]}} & slot_tag[8*w +: 8]);
            list_port[3*w +: 3] = ({3{pick[0]}} & even[2:0]) |
                                  ({3{pick[1]}} & (even[2:0] + 3'd1)) |
                                  ({3{pick[2]}} & slot_port[3*w +: 3]);
        end
    end

    // Register each local grant; the port pops in the next cycle and is ignored until then
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_grant <= 8'b0;
            local_after <= 12'hFFF;
        end else begin
            for (w = 0; w < 4; w = w + 1) begin
                walk_grant[2*w] <= local_pick[3*w] & list_ready[w];
                walk_grant[2*w+1] <= local_pick[3*w+1] & list_ready[w];
                if (list_valid[w] && list_ready[w]) begin
                    for (r = 0; r < 3; r = r + 1) begin
                        local_after[3*w+r] <= |(local_pick[3*w +: 3] & ((3'd1 << r) - 3'd1));
                    end
                end
            end
        end
    end

    // Fill each landing while its slot is known to be free. The requester
    // sees the registered grant and is ignored until its request falls.
    always @* begin
        far_pick = 36'b0;
        land_load = 4'b0;
        for (w = 0; w < 4; w = w + 1) begin
            for (r = 0; r < 9; r = r + 1) begin
                far_request[r] = far_valid[r] & (far_sens[10*r+8 +: 2] == w[1:0]) & ~far_hold[9*w+r] &
                                 ((r == 8) || (r / 2 != w));
            end
            far_pick[9*w +: 9] = round_robin(far_request, far_after[9*w +: 9]);
            land_load[w] = (|far_request) & land_credit[w];
        end
    end

    reg  [31:0]  next_sens;
    reg  [511:0] next_data;
    reg  [31:0]  next_tag;
    reg  [11:0]  next_port;

    always @* begin
        next_sens = 32'b0;
        next_data = 512'b0;
        next_tag = 32'b0;
        next_port = 12'b0;
        for (w = 0; w < 4; w = w + 1) begin
            for (r = 0; r < 9; r = r + 1) begin
                hit = far_pick[9*w+r];
                source_port = (r == 8) ? memory_port : r[2:0];
                next_sens[8*w +: 8] = next_sens[8*w +: 8] | ({8{hit}} & far_sens[10*r +: 8]);
                next_data[128*w +: 128] = next_data[128*w +: 128] | ({128{hit}} & far_data[128*r +: 128]);
                next_tag[8*w +: 8] = next_tag[8*w +: 8] | ({8{hit}} & far_tag[8*r +: 8]);
                next_port[3*w +: 3] = next_port[3*w +: 3] | ({3{hit}} & source_port);
            end
        end
    end

    // Landing and slot control. A landing holds its list for one cycle, and
    // the slot takes it at the next edge; the slot's credit returns through a
    // register at each end.
    always @(posedge clk) begin
        if (!rst_n) begin
            land_fresh <= 4'b0;
            land_credit <= 4'hF;
            slot_valid <= 4'b0;
            slot_free <= 4'b0;
            far_after <= 36'hF_FFFF_FFFF;
            far_grant_q <= 36'b0;
            far_hold <= 36'b0;
            idle <= 1'b1;
        end else begin
            for (w = 0; w < 4; w = w + 1) begin
                land_fresh[w] <= land_load[w];
                land_credit[w] <= (land_credit[w] & ~land_load[w]) | slot_free[w];
                slot_valid[w] <= land_fresh[w] | (slot_valid[w] & ~slot_taken[w]);
                slot_free[w] <= slot_taken[w];
                far_grant_q[9*w +: 9] <= far_pick[9*w +: 9] & {9{land_load[w]}};
                if (land_load[w]) begin
                    for (r = 0; r < 9; r = r + 1) begin
                        far_after[9*w+r] <= |(far_pick[9*w +: 9] & ((9'd1 << r) - 9'd1));
                    end
                end
            end
            far_hold <= far_grant_q | (far_pick & {{9{land_load[3]}}, {9{land_load[2]}}, {9{land_load[1]}}, {9{land_load[0]}}});
            idle <= ~|land_fresh & ~|slot_valid;
        end
    end

    // Landing and slot data
    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (land_load[w]) begin
                land_sens[8*w +: 8] <= next_sens[8*w +: 8];
                land_data[128*w +: 128] <= next_data[128*w +: 128];
                land_tag[8*w +: 8] <= next_tag[8*w +: 8];
                land_port[3*w +: 3] <= next_port[3*w +: 3];
            end
            if (land_fresh[w]) begin
                slot_sens[8*w +: 8] <= land_sens[8*w +: 8];
                slot_data[128*w +: 128] <= land_data[128*w +: 128];
                slot_tag[8*w +: 8] <= land_tag[8*w +: 8];
                slot_port[3*w +: 3] <= land_port[3*w +: 3];
            end
        end
    end

    // Grants to the far requesters, registered here and again at each requester
    assign far_grant = far_grant_q[8:0] | far_grant_q[17:9] | far_grant_q[26:18] | far_grant_q[35:27];

endmodule
