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

    // Bus register, one copy for ports 0 to 3 and one for ports 4 to 7
    output reg  [1:0]   copy_valid,
    output reg  [5:0]   copy_port,
    output reg  [17:0]  copy_addr,
    output reg  [255:0] copy_data,
    output reg          idle
);

    reg  [4:0]   after_last;
    reg  [4:0]   held;
    reg  [4:0]   request;
    reg  [4:0]   pick;
    reg  [4:0]   pool;
    reg          found;
    reg  [2:0]   next_port;
    reg  [8:0]   next_addr;
    reg  [127:0] next_data;
    integer      r;

    // Take the lowest request above the last grant, else the lowest. The
    // grant is registered, so a requester still shows the copy it was
    // granted in the next cycle and is ignored then. The bus keeps its own
    // copy of the grant, since the one it sends is placed at the requesters.
    always @* begin
        request = copy_request & ~held;
        pool = |(request & after_last) ? (request & after_last) : request;
        pick = 5'b0;
        found = 1'b0;
        for (r = 0; r < 5; r = r + 1) begin
            if (pool[r] && !found) begin
                pick[r] = 1'b1;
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
            next_port = next_port | ({3{pick[r]}} & request_port[3*r +: 3]);
            next_addr = next_addr | ({9{pick[r]}} & request_addr[9*r +: 9]);
            next_data = next_data | ({128{pick[r]}} & request_data[128*r +: 128]);
        end
    end

    // Control state
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 2'b0;
            copy_grant <= 5'b0;
            held <= 5'b0;
            idle <= 1'b1;
            after_last <= 5'h1F;
        end else begin
            copy_valid <= {(|request) & next_port[2], (|request) & ~next_port[2]};
            copy_grant <= pick;
            held <= pick & {5{|request}};
            idle <= ~|copy_valid;
            if (|request) begin
                for (r = 0; r < 5; r = r + 1) begin
                    after_last[r] <= |(pick & ((5'd1 << r) - 5'd1));
                end
            end
        end
    end

    // Load the half of the bus that serves the target port
    always @(posedge clk) begin
        if ((|request) && !next_port[2]) begin
            copy_port[2:0] <= next_port;
            copy_addr[8:0] <= next_addr;
            copy_data[127:0] <= next_data;
        end
        if ((|request) && next_port[2]) begin
            copy_port[5:3] <= next_port;
            copy_addr[17:9] <= next_addr;
            copy_data[255:128] <= next_data;
        end
    end

endmodule
