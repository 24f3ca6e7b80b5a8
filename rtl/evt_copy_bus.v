// Copy bus register and its arbiter

module evt_copy_bus (
    input  wire         clk,
    input  wire         rst_n,

    // Requesters: walkers 0 to 3, then the memory controller
    input  wire [4:0]   copy_request,
    output reg  [4:0]   copy_grant,
    input  wire [14:0]  request_port,
    input  wire [44:0]  request_addr,
    input  wire [639:0] request_data,

    // Bus register, seen by every port
    output reg          copy_valid,
    output reg  [2:0]   copy_port,
    output reg  [8:0]   copy_addr,
    output reg  [127:0] copy_data,
    output reg          idle
);

    reg  [4:0]   after_last;
    reg  [4:0]   pool;
    reg          found;
    reg  [2:0]   next_port;
    reg  [8:0]   next_addr;
    reg  [127:0] next_data;
    integer      r;

    // Take the lowest request above the last grant, else the lowest
    always @* begin
        pool = |(copy_request & after_last) ? (copy_request & after_last) : copy_request;
        copy_grant = 5'b0;
        found = 1'b0;
        for (r = 0; r < 5; r = r + 1) begin
            if (pool[r] && !found) begin
                copy_grant[r] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // Select the granted copy
    always @* begin
        next_port = 3'b0;
        next_addr = 9'b0;
        next_data = 128'b0;
        for (r = 0; r < 5; r = r + 1) begin
            next_port = next_port | ({3{copy_grant[r]}} & request_port[3*r +: 3]);
            next_addr = next_addr | ({9{copy_grant[r]}} & request_addr[9*r +: 9]);
            next_data = next_data | ({128{copy_grant[r]}} & request_data[128*r +: 128]);
        end
    end

    // Control state
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            idle <= 1'b1;
            after_last <= 5'h1F;
        end else begin
            copy_valid <= |copy_request;
            idle <= ~copy_valid;
            if (|copy_request) begin
                for (r = 0; r < 5; r = r + 1) begin
                    after_last[r] <= |(copy_grant & ((5'd1 << r) - 5'd1));
                end
            end
        end
    end

    // Load the bus only on a grant
    always @(posedge clk) begin
        if (|copy_request) begin
            copy_port <= next_port;
            copy_addr <= next_addr;
            copy_data <= next_data;
        end
    end

endmodule
