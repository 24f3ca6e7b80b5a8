// Port result buffer and write-back

module evt_port_result (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Result link
    input  wire         res_valid,
    input  wire [127:0] res_data,
    input  wire [39:0]  res_ctl,
    output reg          res_credit,

    // Write-back into the write queues
    input  wire [1:0]   write_room,
    output wire         write_valid,
    output wire [8:0]   write_addr,
    output wire [127:0] write_data,

    // Router
    output wire         walk_valid,
    input  wire         walk_ready,
    output wire [9:0]   walk_sens,
    output wire [127:0] walk_data,
    output wire [7:0]   walk_tag,

    // Memory controller
    output wire         mem_valid,
    input  wire         mem_ready,
    output wire         mem_write,
    output wire [8:0]   mem_addr,
    output wire [127:0] mem_data,
    output wire [8:0]   mem_dst,
    output wire [9:0]   mem_sens,
    output wire [6:0]   mem_slot,

    // Slot and update accounting
    output wire         local_clear,
    output wire [6:0]   local_slot,
    output wire         update_start,

    // Events
    output reg          result_seen,
    output reg  [6:0]   result_slot,
    output reg          overflow,

    output wire         empty
);

    localparam KIND_RESULT   = 2'd0;
    localparam KIND_BUFFERED = 2'd1;
    localparam KIND_MEMORY   = 2'd2;
    localparam KIND_UPDATE   = 2'd3;

    // Entry 0 is the head; the overflow flag is taken on arrival and not kept
    wire [511:0] entry_data;
    wire [155:0] entry_ctl;
    reg  [2:0]   count;
    reg          written;

    wire [38:0] arrival_ctl = {res_ctl[39:5], res_ctl[3:0]};

    // Head fields
    wire [127:0] head_data    = entry_data[127:0];
    wire [38:0]  head_ctl     = entry_ctl[38:0];
    wire [1:0]   head_kind    = head_ctl[1:0];
    wire         head_changed = head_ctl[2];
    wire         head_memory  = head_ctl[3];
    wire [6:0]   head_slot    = head_ctl[10:4];
    wire [8:0]   head_dst     = head_ctl[19:11];
    wire [9:0]   head_sens    = head_ctl[29:20];
    wire [8:0]   head_maddr   = head_ctl[38:30];

    wire head_valid  = (count != 3'd0);
    wire is_result   = (head_kind == KIND_RESULT);
    wire is_update   = (head_kind == KIND_UPDATE);
    wire needs_walk  = (is_result | (is_update & ~head_memory)) & head_changed;
    wire to_memory   = (head_kind == KIND_MEMORY) | (is_update & head_memory);
    wire dst_room    = head_dst[8] ? write_room[1] : write_room[0];

    // Enter the write no later than the list is handed to the router
    assign write_valid = head_valid & needs_walk & ~written & dst_room;
    assign write_addr  = head_dst;
    assign write_data  = head_data;

    assign walk_valid = head_valid & needs_walk & (written | dst_room);
    assign walk_sens  = head_sens;
    assign walk_data  = head_data;
    assign walk_tag   = is_update ? 8'h80 : {1'b0, head_slot};

    assign mem_valid = head_valid & to_memory;
    assign mem_write = is_update;
    assign mem_addr  = head_maddr;
    assign mem_data  = head_data;
    assign mem_dst   = head_dst;
    assign mem_sens  = head_sens;
    assign mem_slot  = head_slot;

    // Free the head once its work is handed over
    wire pop = head_valid & (needs_walk ? (walk_valid & walk_ready) : (to_memory ? mem_ready : 1'b1));

    assign local_clear  = head_valid & ~needs_walk & ~to_memory & ~is_update;
    assign local_slot   = head_slot;
    assign update_start = pop & is_update & (head_memory | head_changed);

    always @(posedge clk) begin
        if (!rst_n) begin
            count      <= 3'd0;
            written    <= 1'b0;
            res_credit <= 1'b0;
        end else begin
            count      <= count + {2'd0, res_valid} - {2'd0, pop};
            written    <= ~pop & (written | write_valid);
            res_credit <= pop;
        end
    end

    // Shift on pop; the arrival lands behind the last entry that stays
    wire [2:0] arrival_index = count - {2'd0, pop};

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            wire take_next    = pop & (index + 1 < count);
            wire take_arrival = res_valid & (arrival_index == index);
            wire entry_clk;
            reg  [127:0] data_q;
            reg  [38:0]  ctl_q;

            evt_clock_gate u_gate (
                .clk       (clk),
                .enable    (take_next | take_arrival),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            if (index < 3) begin : g_shift
                always @(posedge entry_clk) begin
                    data_q <= take_next ? entry_data[128*index+128 +: 128] : res_data;
                    ctl_q  <= take_next ? entry_ctl[39*index+39 +: 39] : arrival_ctl;
                end
            end else begin : g_last
                always @(posedge entry_clk) begin
                    data_q <= res_data;
                    ctl_q  <= arrival_ctl;
                end
            end

            assign entry_data[128*index +: 128] = data_q;
            assign entry_ctl[39*index +: 39] = ctl_q;
        end
    endgenerate

    // Events as the result enters the buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            result_seen <= 1'b0;
            overflow    <= 1'b0;
        end else begin
            result_seen <= res_valid & (res_ctl[1:0] != KIND_UPDATE);
            overflow    <= res_valid & (res_ctl[1:0] == KIND_BUFFERED) & res_ctl[4];
        end
    end

    always @(posedge clk) begin
        result_slot <= res_ctl[11:5];
    end

    assign empty = ~head_valid;

endmodule
