// Port result buffer and write-back

module evt_port_result #(
    parameter ROW = 0
) (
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

    // Walker of this row, with the grant registered at the router
    output wire         walk_valid,
    input  wire         walk_grant,
    output wire [9:0]   walk_sens,
    output wire [127:0] walk_data,
    output wire [7:0]   walk_tag,

    // Requests that cross the spine: lists in other rows' banks and the
    // memory controller, registered here and granted from a register there
    output reg          far_valid,
    output reg          mem_valid,
    input  wire         far_grant,
    input  wire         mem_grant,
    output reg          out_write,
    output reg  [8:0]   out_addr,
    output reg  [127:0] out_data,
    output reg  [8:0]   out_dst,
    output reg  [9:0]   out_sens,
    output reg  [6:0]   out_slot,
    output reg  [7:0]   out_tag,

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

    // The head has a register of its own, so that the words that leave the
    // port come straight from flops. Up to three entries wait behind it, in
    // place between the read and write pointers. The overflow flag is taken
    // on arrival and not kept.
    reg          head_valid;
    reg  [127:0] head_data;
    reg  [38:0]  head_ctl;
    wire [383:0] entry_data;
    wire [116:0] entry_ctl;
    reg  [1:0]   read_pointer;
    reg  [1:0]   write_pointer;
    reg  [1:0]   waiting;
    reg          written;

    wire [38:0] arrival_ctl = {res_ctl[39:5], res_ctl[3:0]};

    // Head fields
    wire [1:0]   head_kind    = head_ctl[1:0];
    wire         head_changed = head_ctl[2];
    wire         head_memory  = head_ctl[3];
    wire [6:0]   head_slot    = head_ctl[10:4];
    wire [8:0]   head_dst     = head_ctl[19:11];
    wire [9:0]   head_sens    = head_ctl[29:20];
    wire [8:0]   head_maddr   = head_ctl[38:30];

    wire is_result   = (head_kind == KIND_RESULT);
    wire is_update   = (head_kind == KIND_UPDATE);
    wire needs_walk  = (is_result | (is_update & ~head_memory)) & head_changed;
    wire to_memory   = (head_kind == KIND_MEMORY) | (is_update & head_memory);
    wire dst_room    = head_dst[8] ? write_room[1] : write_room[0];

    // Enter the write no later than the list is handed to the router
    assign write_valid = head_valid & needs_walk & ~written & dst_room;
    assign write_addr  = head_dst;
    assign write_data  = head_data;

    wire own_row    = (head_sens[9:8] == ROW[1:0]);
    wire walk_ready = written | dst_room;
    wire [7:0] head_tag = is_update ? 8'h80 : {1'b0, head_slot};

    assign walk_valid = head_valid & needs_walk & own_row & walk_ready;
    assign walk_sens  = head_sens;
    assign walk_data  = head_data;
    assign walk_tag   = head_tag;

    // Register the grant of a crossing request at this end
    reg far_grant_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            far_grant_q <= 1'b0;
        end else begin
            far_grant_q <= far_grant | mem_grant;
        end
    end

    // Free the head in the cycle after its grant reaches this end. The
    // arbiters ignore the head's request until then.
    wire pop = head_valid & (needs_walk ? (own_row ? walk_grant : far_grant_q) :
                                          (to_memory ? far_grant_q : 1'b1));

    // Mirror the head into the crossing request register
    always @(posedge clk) begin
        if (!rst_n) begin
            far_valid <= 1'b0;
            mem_valid <= 1'b0;
        end else begin
            far_valid <= head_valid & ~pop & needs_walk & ~own_row & walk_ready;
            mem_valid <= head_valid & ~pop & to_memory;
        end
    end

    always @(posedge clk) begin
        if (head_valid) begin
            out_write <= is_update;
            out_addr  <= head_maddr;
            out_data  <= head_data;
            out_dst   <= head_dst;
            out_sens  <= head_sens;
            out_slot  <= head_slot;
            out_tag   <= head_tag;
        end
    end

    assign local_clear  = head_valid & ~needs_walk & ~to_memory & ~is_update;
    assign local_slot   = head_slot;
    assign update_start = pop & is_update & (head_memory | head_changed);

    // Refill the head from the oldest waiting entry, or from the arrival
    wire head_load = ~head_valid | pop;
    wire from_entry = head_load & (waiting != 2'd0);
    wire from_arrival = head_load & (waiting == 2'd0) & res_valid;
    wire to_entry = res_valid & ~from_arrival;

    function [1:0] next_index;
        input [1:0] index;
        begin
            next_index = (index == 2'd2) ? 2'd0 : index + 2'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            waiting       <= 2'd0;
            written       <= 1'b0;
            res_credit    <= 1'b0;
        end else begin
            head_valid    <= (head_valid & ~pop) | from_entry | from_arrival;
            read_pointer  <= from_entry ? next_index(read_pointer) : read_pointer;
            write_pointer <= to_entry ? next_index(write_pointer) : write_pointer;
            waiting       <= waiting + {1'b0, to_entry} - {1'b0, from_entry};
            written       <= ~pop & (written | write_valid);
            res_credit    <= pop;
        end
    end

    // Head register
    wire head_clk;

    evt_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (from_entry | from_arrival),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= from_entry ? entry_data[128*read_pointer +: 128] : res_data;
        head_ctl  <= from_entry ? entry_ctl[39*read_pointer +: 39] : arrival_ctl;
    end

    // Take each arrival that finds the head busy at the write pointer
    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_entry
            wire take_arrival = to_entry & (write_pointer == index);
            wire entry_clk;
            reg  [127:0] data_q;
            reg  [38:0]  ctl_q;

            evt_clock_gate u_gate (
                .clk       (clk),
                .enable    (take_arrival),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= res_data;
                ctl_q  <= arrival_ctl;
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
