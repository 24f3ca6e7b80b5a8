// Tile result stage

module evt_tile_result #(
    parameter QUEUE_DEPTH = 7
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         force_change,
    input  wire         res_credit,
    input  wire         upd_open,
    input  wire         tile_empty,
    input  wire         exec_valid,
    input  wire [127:0] exec_data,
    input  wire [127:0] exec_old,
    input  wire [1:0]   exec_kind,
    input  wire         exec_memory,
    input  wire         exec_drop,
    input  wire [6:0]   exec_slot,
    input  wire [8:0]   exec_dst,
    input  wire [9:0]   exec_sens,
    input  wire [8:0]   exec_maddr,
    input  wire         mul_valid,
    input  wire [63:0]  mul_value,
    input  wire         mul_changed,
    input  wire         mul_nb,
    input  wire [6:0]   mul_slot,
    input  wire [8:0]   mul_dst,
    input  wire [9:0]   mul_sens,
    output wire         result_sent,
    output wire         overflow,
    output reg          res_valid,
    output reg  [127:0] res_data,
    output reg  [39:0]  res_ctl,
    output reg          upd_idle
);

    localparam [1:0] KIND_RESULT = 2'd0;
    localparam [1:0] KIND_BUFFERED = 2'd1;
    localparam [1:0] KIND_MEMORY_READ = 2'd2;
    localparam [1:0] KIND_UPDATE = 2'd3;

    // Record layout: data, changed, kind, memory, drop, slot, dst, sens, maddr
    localparam RECORD_WIDTH = 168;

    // Register the link inputs on entry
    reg credit_in;
    reg open_in;
    reg [2:0] credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            open_in <= 1'b0;
        end else begin
            credit_in <= res_credit;
            open_in <= upd_open;
        end
    end

    // Build the two candidate records
    wire exec_changed = (exec_kind != KIND_MEMORY_READ) & (exec_memory | (exec_data != exec_old));

    wire [RECORD_WIDTH-1:0] exec_record = {exec_maddr, exec_sens, exec_dst, exec_slot, exec_drop, exec_memory, exec_kind, exec_changed, exec_data};
    wire [RECORD_WIDTH-1:0] mul_record = {9'd0, mul_sens, mul_dst, mul_slot, 1'b0, 1'b0, mul_nb ? KIND_BUFFERED : KIND_RESULT, mul_changed, 64'd0, mul_value};

    // Hold results that find no credit, in order
    wire [RECORD_WIDTH-1:0] queue [0:QUEUE_DEPTH-1];
    reg [2:0] read_ptr;
    reg [2:0] write_ptr;
    reg [2:0] count;

    function [2:0] next_index;
        input [2:0] index;
        begin
            next_index = (index == QUEUE_DEPTH - 1) ? 3'd0 : index + 3'd1;
        end
    endfunction

    // Choose the record to send: queue head, then multiply, then execute, then a buffered update
    wire nb_empty;
    wire have_credit = (credits != 3'd0) | credit_in;
    wire queue_valid = (count != 3'd0);
    wire send_head = have_credit & queue_valid;
    wire send_mul = have_credit & ~queue_valid & mul_valid;
    wire send_exec = have_credit & ~queue_valid & ~mul_valid & exec_valid;
    wire send_update = have_credit & ~queue_valid & ~mul_valid & ~exec_valid & open_in & tile_empty & ~nb_empty;

    wire enqueue_mul = mul_valid & ~send_mul;
    wire enqueue_exec = exec_valid & ~send_exec;

    reg [RECORD_WIDTH-1:0] head;
    reg [RECORD_WIDTH-1:0] chosen;
    integer n;

    always @(*) begin
        head = {RECORD_WIDTH{1'b0}};
        for (n = 0; n < QUEUE_DEPTH; n = n + 1) begin
            if (read_ptr == n[2:0]) begin
                head = queue[n];
            end
        end
    end

    always @(*) begin
        if (send_head) begin
            chosen = head;
        end else if (send_mul) begin
            chosen = mul_record;
        end else begin
            chosen = exec_record;
        end
    end

    genvar e;
    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_queue
            wire entry_clk;
            wire take_mul = enqueue_mul & (write_ptr == e);
            wire take_exec = enqueue_exec & ((enqueue_mul ? next_index(write_ptr) : write_ptr) == e);

            evt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (take_mul | take_exec),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [RECORD_WIDTH-1:0] held;

            always @(posedge entry_clk) begin
                held <= take_mul ? mul_record : exec_record;
            end

            assign queue[e] = held;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 3'd0;
            write_ptr <= 3'd0;
            count <= 3'd0;
        end else begin
            if (send_head) begin
                read_ptr <= next_index(read_ptr);
            end
            if (enqueue_mul & enqueue_exec) begin
                write_ptr <= next_index(next_index(write_ptr));
            end else if (enqueue_mul | enqueue_exec) begin
                write_ptr <= next_index(write_ptr);
            end
            count <= count + {2'd0, enqueue_mul} + {2'd0, enqueue_exec} - {2'd0, send_head};
        end
    end

    // Unpack the chosen record
    wire [127:0] chosen_data = chosen[127:0];
    wire chosen_changed = chosen[128];
    wire [1:0] chosen_kind = chosen[130:129];
    wire chosen_memory = chosen[131];
    wire chosen_drop = chosen[132];
    wire [6:0] chosen_slot = chosen[139:133];
    wire [8:0] chosen_dst = chosen[148:140];
    wire [9:0] chosen_sens = chosen[158:149];
    wire [8:0] chosen_maddr = chosen[167:159];

    wire send_record = send_head | send_mul | send_exec;
    wire buffer_write = send_record & (chosen_kind == KIND_BUFFERED) & ~chosen_drop;

    // Buffer nonblocking updates and release them in the update region
    wire [9:0] head_key;
    wire [127:0] head_data;
    wire head_changed;
    wire [9:0] head_sens;
    wire buffer_overflow;

    evt_tile_nb_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (buffer_write),
        .write_key     ({chosen_memory, chosen_memory ? chosen_maddr : chosen_dst}),
        .write_data    (chosen_data),
        .write_changed (chosen_changed),
        .write_sens    (chosen_sens),
        .pop           (send_update),
        .overflow      (buffer_overflow),
        .empty         (nb_empty),
        .head_key      (head_key),
        .head_data     (head_data),
        .head_changed  (head_changed),
        .head_sens     (head_sens)
    );

    assign overflow = buffer_overflow;

    // Form the result control word
    reg [39:0] next_ctl;

    always @(*) begin
        if (send_update) begin
            next_ctl = {head_key[8:0], head_sens, head_key[8:0], 7'd0, 1'b0, head_key[9], head_changed | force_change, KIND_UPDATE};
        end else if (chosen_kind == KIND_BUFFERED) begin
            next_ctl = {chosen_maddr, chosen_sens, chosen_dst, chosen_slot, buffer_overflow, 1'b0, 1'b0, KIND_BUFFERED};
        end else if (chosen_kind == KIND_MEMORY_READ) begin
            next_ctl = {chosen_maddr, chosen_sens, chosen_dst, chosen_slot, 1'b0, 1'b0, 1'b0, KIND_MEMORY_READ};
        end else begin
            next_ctl = {chosen_maddr, chosen_sens, chosen_dst, chosen_slot, 1'b0, 1'b0, chosen_changed | force_change, KIND_RESULT};
        end
    end

    // Drive the result link from registers
    wire send_any = send_record | send_update;
    wire data_clk;

    evt_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send_any),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        res_data <= send_update ? head_data : chosen_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_ctl <= 40'd0;
            credits <= 3'd4;
            upd_idle <= 1'b0;
        end else begin
            res_valid <= send_any;
            if (send_any) begin
                res_ctl <= next_ctl;
            end
            credits <= credits - {2'd0, send_any} + {2'd0, credit_in};
            upd_idle <= tile_empty & nb_empty & (credits == 3'd4) & ~queue_valid;
        end
    end

    assign result_sent = send_record;

endmodule
