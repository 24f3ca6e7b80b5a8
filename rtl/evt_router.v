// Result router to the sensitivity walkers

module evt_router (
    input  wire          clk,
    input  wire          rst_n,

    // Requesters: ports 0 to 7, then the memory controller
    input  wire [8:0]    walk_valid,
    output reg  [8:0]    walk_ready,
    input  wire [89:0]   walk_sens,
    input  wire [1151:0] walk_data,
    input  wire [71:0]   walk_tag,
    input  wire [2:0]    memory_port,

    // List starts, one group a walker
    output reg  [3:0]    list_valid,
    input  wire [3:0]    list_ready,
    output reg  [31:0]   list_sens,
    output reg  [511:0]  list_data,
    output reg  [31:0]   list_tag,
    output reg  [11:0]   list_port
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

    reg  [35:0] after_last;
    reg  [35:0] grant;
    reg  [8:0]  request;
    reg  [2:0]  source_port;
    reg         hit;
    integer     w;
    integer     r;

    // Arbitrate at each walker and steer the granted list
    always @* begin
        grant = 36'b0;
        walk_ready = 9'b0;
        list_valid = 4'b0;
        list_sens = 32'b0;
        list_data = 512'b0;
        list_tag = 32'b0;
        list_port = 12'b0;
        for (w = 0; w < 4; w = w + 1) begin
            for (r = 0; r < 9; r = r + 1) begin
                request[r] = walk_valid[r] && (walk_sens[10*r+8 +: 2] == w[1:0]);
            end
            grant[9*w +: 9] = round_robin(request, after_last[9*w +: 9]);
            list_valid[w] = |request;
            for (r = 0; r < 9; r = r + 1) begin
                hit = grant[9*w+r];
                source_port = (r == 8) ? memory_port : r[2:0];
                walk_ready[r] = walk_ready[r] | (hit & list_ready[w]);
                list_sens[8*w +: 8] = list_sens[8*w +: 8] | ({8{hit}} & walk_sens[10*r +: 8]);
                list_data[128*w +: 128] = list_data[128*w +: 128] | ({128{hit}} & walk_data[128*r +: 128]);
                list_tag[8*w +: 8] = list_tag[8*w +: 8] | ({8{hit}} & walk_tag[8*r +: 8]);
                list_port[3*w +: 3] = list_port[3*w +: 3] | ({3{hit}} & source_port);
            end
        end
    end

    // Move each walker's priority past the requester it took
    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (!rst_n) begin
                after_last[9*w +: 9] <= 9'h1FF;
            end else if (list_valid[w] && list_ready[w]) begin
                for (r = 0; r < 9; r = r + 1) begin
                    after_last[9*w+r] <= |(grant[9*w +: 9] & ((9'd1 << r) - 9'd1));
                end
            end
        end
    end

endmodule
