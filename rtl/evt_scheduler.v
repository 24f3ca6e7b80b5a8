// Time step scheduler

module evt_scheduler (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [7:0] port_enable,
    input  wire [7:0] work_idle,
    input  wire [7:0] ready_any,
    input  wire [7:0] tile_idle,
    input  wire [3:0] walker_idle,
    input  wire       memory_idle,
    input  wire       copy_idle,
    input  wire       router_idle,
    output reg  [7:0] select_enable,
    output reg        upd_open_request,
    output reg        step_done
);

    reg       running;
    reg       update_region;
    reg       engine_idle;
    reg       ready_none;
    reg       tiles_idle;
    reg [1:0] quiet_count;

    // Register every flag on arrival, since each crosses the spine, then reduce
    reg [7:0] work_idle_q;
    reg [7:0] ready_any_q;
    reg [7:0] tile_idle_q;
    reg [3:0] walker_idle_q;
    reg       memory_idle_q;
    reg       copy_idle_q;
    reg       router_idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            work_idle_q   <= 8'd0;
            ready_any_q   <= 8'd0;
            tile_idle_q   <= 8'd0;
            walker_idle_q <= 4'd0;
            memory_idle_q <= 1'b0;
            copy_idle_q   <= 1'b0;
            router_idle_q <= 1'b0;
        end else begin
            work_idle_q   <= work_idle;
            ready_any_q   <= ready_any;
            tile_idle_q   <= tile_idle;
            walker_idle_q <= walker_idle;
            memory_idle_q <= memory_idle;
            copy_idle_q   <= copy_idle;
            router_idle_q <= router_idle;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_idle <= 1'b0;
            ready_none  <= 1'b0;
            tiles_idle  <= 1'b0;
        end else begin
            engine_idle <= (&work_idle_q) & (&walker_idle_q) & memory_idle_q & copy_idle_q & router_idle_q;
            ready_none  <= ~|(ready_any_q & port_enable);
            tiles_idle  <= &tile_idle_q;
        end
    end

    // Select the quiet test of the open region
    wire active_quiet = engine_idle & ready_none;
    wire update_quiet = engine_idle & tiles_idle;
    wire quiet = update_region ? update_quiet : active_quiet;
    wire decide = running & quiet & (quiet_count == 2'd3);
    wire end_step = decide & ~update_region & tiles_idle;
    wire open_update = decide & ~update_region & ~tiles_idle;
    wire close_update = decide & update_region;

    // Count consecutive quiet cycles of the open region
    always @(posedge clk) begin
        if (!rst_n) begin
            quiet_count <= 2'd0;
        end else if (decide | ~running | ~quiet) begin
            quiet_count <= 2'd0;
        end else begin
            quiet_count <= quiet_count + 2'd1;
        end
    end

    // Step regions
    always @(posedge clk) begin
        if (!rst_n) begin
            running          <= 1'b0;
            update_region    <= 1'b0;
            upd_open_request <= 1'b0;
            step_done        <= 1'b0;
        end else begin
            step_done <= end_step;
            if (start & ~running) begin
                running <= 1'b1;
            end else if (end_step) begin
                running <= 1'b0;
            end
            if (open_update) begin
                update_region    <= 1'b1;
                upd_open_request <= 1'b1;
            end else if (close_update) begin
                update_region    <= 1'b0;
                upd_open_request <= 1'b0;
            end
        end
    end

    // Enable select in the active region only. It falls with the rise of the
    // update request and rises an edge after its fall, once every port has
    // lowered its own registered upd_open.
    always @(posedge clk) begin
        if (!rst_n) begin
            select_enable <= 8'd0;
        end else if ((start & ~running) | (running & ~update_region & ~end_step & ~open_update)) begin
            select_enable <= port_enable;
        end else begin
            select_enable <= 8'd0;
        end
    end

endmodule
