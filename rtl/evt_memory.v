// Modeled-memory controller

module evt_memory (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Requests from the ports
    input  wire [7:0]    mem_valid,
    output reg  [7:0]    mem_grant,
    input  wire [7:0]    mem_write,
    input  wire [71:0]   mem_addr,
    input  wire [1023:0] mem_data,
    input  wire [71:0]   mem_dst,
    input  wire [79:0]   mem_sens,
    input  wire [55:0]   mem_slot,

    // Copy of a read word to its destination
    output wire          copy_request,
    input  wire          copy_grant,
    output wire [2:0]    copy_port,
    output wire [8:0]    copy_addr,
    output wire [127:0]  copy_data,

    // List walk request to the router
    output wire          walk_valid,
    input  wire          walk_grant,
    output wire [9:0]    walk_sens,
    output wire [127:0]  walk_data,
    output wire [7:0]    walk_tag,
    output wire [2:0]    walk_port,

    // Done for a read whose word is unchanged
    output wire          done_valid,
    output wire [2:0]    done_port,
    output wire [7:0]    done_tag,

    // Host access to the banks
    input  wire          host_access,
    input  wire          host_access_write,
    input  wire [8:0]    host_access_addr,
    input  wire [127:0]  host_access_wdata,
    output reg           host_rvalid,
    output wire [127:0]  host_rdata,

    output reg           idle
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] READ    = 3'd1;
    localparam [2:0] COMPARE = 3'd2;
    localparam [2:0] COPY    = 3'd3;
    localparam [2:0] WALK    = 3'd4;
    localparam [2:0] DONE    = 3'd5;
    localparam [2:0] WRITE   = 3'd6;
    localparam [2:0] FETCH   = 3'd7;

    reg  [2:0]   state;
    reg  [7:0]   after_last;
    reg          host_capture;
    reg          host_fetched;
    reg          host_bank;

    // Request register
    reg          request_write;
    reg  [8:0]   request_addr;
    reg  [127:0] request_data;
    reg  [8:0]   request_dst;
    reg  [9:0]   request_sens;
    reg  [6:0]   request_slot;
    reg  [2:0]   request_port;

    // Register the host's access on arrival
    reg          host_valid;
    reg          host_write;
    reg  [8:0]   host_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
        end else begin
            host_valid <= host_access;
        end
    end

    always @(posedge clk) begin
        if (host_access) begin
            host_write <= host_access_write;
            host_addr <= host_access_addr;
        end
    end

    // Take a port round robin when idle or finishing an unchanged read. The
    // grant is registered, and the port's request is ignored until it has
    // seen the grant and freed its entry.
    wire accept = (state == IDLE) | (state == DONE);
    reg  [7:0] hold;
    reg        loading;
    reg  [7:0] request;
    reg  [7:0] pool;
    reg  [7:0] grant;
    reg        found;
    integer    p;

    always @* begin
        request = mem_valid & ~hold;
        pool = |(request & after_last) ? (request & after_last) : request;
        grant = 8'b0;
        found = 1'b0;
        for (p = 0; p < 8; p = p + 1) begin
            if (pool[p] && !found) begin
                grant[p] = 1'b1;
                found = 1'b1;
            end
        end
    end

    wire taken = accept & (|request);

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_grant <= 8'b0;
            hold <= 8'b0;
            loading <= 1'b0;
        end else begin
            mem_grant <= grant & {8{accept}};
            hold <= mem_grant | (grant & {8{accept}});
            loading <= taken;
        end
    end

    // Take the request's word a cycle after the grant, selected by the
    // registered grant. The port holds its request register until it has
    // seen the grant.
    reg  [127:0] taken_data;

    always @* begin
        taken_data = 128'b0;
        for (p = 0; p < 8; p = p + 1) begin
            taken_data = taken_data | ({128{mem_grant[p]}} & mem_data[128*p +: 128]);
        end
    end

    // Register the router's grant of the walk at this end
    reg walk_grant_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_grant_q <= 1'b0;
        end else begin
            walk_grant_q <= walk_grant;
        end
    end

    // Select the granted request
    reg          next_write;
    reg  [8:0]   next_addr;
    reg  [8:0]   next_dst;
    reg  [9:0]   next_sens;
    reg  [6:0]   next_slot;
    reg  [2:0]   next_port;

    always @* begin
        next_write = 1'b0;
        next_addr = 9'b0;
        next_dst = 9'b0;
        next_sens = 10'b0;
        next_slot = 7'b0;
        next_port = 3'b0;
        for (p = 0; p < 8; p = p + 1) begin
            next_write = next_write | (grant[p] & mem_write[p]);
            next_addr = next_addr | ({9{grant[p]}} & mem_addr[9*p +: 9]);
            next_dst = next_dst | ({9{grant[p]}} & mem_dst[9*p +: 9]);
            next_sens = next_sens | ({10{grant[p]}} & mem_sens[10*p +: 10]);
            next_slot = next_slot | ({7{grant[p]}} & mem_slot[7*p +: 7]);
            next_port = next_port | ({3{grant[p]}} & p[2:0]);
        end
    end

    // Hold the word to write in a register beside each bank
    reg  [127:0] write_0;
    reg  [127:0] write_1;

    always @(posedge clk) begin
        if (host_access && !host_access_addr[8]) begin
            write_0 <= host_access_wdata;
        end else if (loading && request_write && !request_addr[8]) begin
            write_0 <= taken_data;
        end
        if (host_access && host_access_addr[8]) begin
            write_1 <= host_access_wdata;
        end else if (loading && request_write && request_addr[8]) begin
            write_1 <= taken_data;
        end
    end

    // Drive the banks, host first
    wire         engine_access = ((state == READ) | (state == WRITE)) & ~loading;
    wire         access_bank = host_valid ? host_addr[8] : request_addr[8];
    wire         bank_ce = host_valid | engine_access;
    wire         bank_we = host_valid ? host_write : (state == WRITE);
    wire [7:0]   bank_addr = host_valid ? host_addr[7:0] : request_addr[7:0];
    wire [127:0] bank_0_rdata;
    wire [127:0] bank_1_rdata;

    evt_sram_256x128 u_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce & ~access_bank),
        .we      (bank_we),
        .addr    (bank_addr),
        .wdata   (write_0),
        .rdata   (bank_0_rdata)
    );

    evt_sram_256x128 u_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce & access_bank),
        .we      (bank_we),
        .addr    (bank_addr),
        .wdata   (write_1),
        .rdata   (bank_1_rdata)
    );

    // Register each bank's word beside it, then compare it with the old value
    reg  [127:0] fetch_0;
    reg  [127:0] fetch_1;
    wire         fetch = (state == FETCH) | host_capture;

    always @(posedge clk) begin
        if (fetch) begin
            fetch_0 <= bank_0_rdata;
            fetch_1 <= bank_1_rdata;
        end
    end

    wire         read_bank = host_fetched ? host_bank : request_addr[8];
    wire [127:0] read_word = read_bank ? fetch_1 : fetch_0;
    // Take the comparison over three cycles: the bitwise difference, its
    // reduction, then the decision
    reg  [1:0]   compared;
    reg  [127:0] difference;
    reg          differs_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            compared <= 2'd0;
        end else if (state == COMPARE) begin
            compared <= compared + 2'd1;
        end else begin
            compared <= 2'd0;
        end
    end

    always @(posedge clk) begin
        difference <= read_word ^ request_data;
        differs_q <= |difference;
    end

    // Control state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            after_last <= 8'hFF;
            host_capture <= 1'b0;
            host_fetched <= 1'b0;
            host_rvalid <= 1'b0;
            idle <= 1'b1;
        end else begin
            case (state)
                READ:
                    state <= loading ? READ : FETCH;
                FETCH:
                    state <= COMPARE;
                COMPARE:
                    state <= (compared != 2'd2) ? COMPARE : (differs_q ? COPY : DONE);
                COPY:
                    state <= copy_grant ? WALK : COPY;
                WALK:
                    state <= walk_grant_q ? IDLE : WALK;
                WRITE:
                    state <= loading ? WRITE : WALK;
                default:
                    state <= IDLE;
            endcase
            if (taken) begin
                state <= next_write ? WRITE : READ;
                for (p = 0; p < 8; p = p + 1) begin
                    after_last[p] <= |(grant & ((8'd1 << p) - 8'd1));
                end
            end
            host_capture <= host_valid & ~host_write;
            host_fetched <= host_capture;
            host_rvalid <= host_fetched;
            idle <= (state == IDLE);
        end
    end

    // Load the request, then a read's word over the old value once compared
    always @(posedge clk) begin
        if (taken) begin
            request_write <= next_write;
            request_addr <= next_addr;
            request_dst <= next_dst;
            request_sens <= next_sens;
            request_slot <= next_slot;
            request_port <= next_port;
        end
        if (loading) begin
            request_data <= taken_data;
        end else if (((state == COMPARE) && (compared == 2'd2)) || host_fetched) begin
            request_data <= read_word;
        end
        if (host_valid) begin
            host_bank <= host_addr[8];
        end
    end

    assign host_rdata = request_data;

    // Copy the read word to the destination ahead of the walk
    assign copy_request = (state == COPY);
    assign copy_port = request_port;
    assign copy_addr = request_dst;
    assign copy_data = request_data;

    // Walk a read's list with its slot, a write's list as an update
    assign walk_valid = ((state == WALK) | (state == WRITE)) & ~loading;
    assign walk_sens = request_sens;
    assign walk_data = request_data;
    assign walk_tag = request_write ? 8'h80 : {1'b0, request_slot};
    assign walk_port = request_port;

    // Free the slot of a read whose word is unchanged
    assign done_valid = (state == DONE);
    assign done_port = request_port;
    assign done_tag = {1'b0, request_slot};

endmodule
