// Evaluator tile

module evt_tile #(
    parameter MUL_WIDTH = 32
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         op_valid,
    output reg          op_ready,
    input  wire [255:0] op_data,
    input  wire [44:0]  op_ctl,
    output wire         res_valid,
    output wire [127:0] res_data,
    output wire [39:0]  res_ctl,
    input  wire         res_credit,
    input  wire         upd_open,
    output wire         upd_idle,
    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_update,
    output wire         ring_out,
    input  wire         scan_en,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]   scan_out
);

    // Operations held from beat 0 to their result, and multiplies queued
    localparam HOLD_LIMIT = 7;
    localparam MUL_QUEUE_DEPTH = 5;

    localparam [4:0] OP_MUL = 5'h0F;

    assign scan_out = 3'b000;

    // Synchronize the resets
    wire main_rst_n;
    wire ring_sync_rst_n;

    evt_reset_sync u_main_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (main_rst_n)
    );

    evt_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_sync_rst_n)
    );

    // Operand stage
    wire in_valid;
    wire in_beat0;
    wire in_multiply;
    wire accept;
    wire beat_error;
    wire room;
    wire [63:0] a_value;
    wire [63:0] a_unknown;
    wire [63:0] b_value;
    wire [63:0] b_unknown;
    wire [1:0] a_sign;
    wire b_sign;
    wire a_any_unknown;
    wire b_any_unknown;
    wire [4:0] opcode;
    wire [5:0] width_m1;
    wire nb;
    wire [8:0] dst;
    wire [9:0] sens;
    wire [5:0] imm;
    wire [6:0] slot;
    wire [63:0] width_mask;
    wire [63:0] c_value;
    wire [63:0] c_unknown;
    wire [63:0] old_value;
    wire [63:0] old_unknown;

    evt_tile_operand u_operand (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .op_valid      (op_valid),
        .op_data       (op_data),
        .op_ctl        (op_ctl),
        .room          (room),
        .in_valid      (in_valid),
        .in_beat0      (in_beat0),
        .in_multiply   (in_multiply),
        .accept        (accept),
        .beat_error    (beat_error),
        .a_value       (a_value),
        .a_unknown     (a_unknown),
        .b_value       (b_value),
        .b_unknown     (b_unknown),
        .a_sign        (a_sign),
        .b_sign        (b_sign),
        .a_any_unknown (a_any_unknown),
        .b_any_unknown (b_any_unknown),
        .opcode        (opcode),
        .width_m1      (width_m1),
        .nb            (nb),
        .dst           (dst),
        .sens          (sens),
        .imm           (imm),
        .slot          (slot),
        .width_mask    (width_mask),
        .c_value       (c_value),
        .c_unknown     (c_unknown),
        .old_value     (old_value),
        .old_unknown   (old_unknown)
    );

    // Send known multiplies to the multiplier, the rest to execute
    wire mul_start = accept & (opcode == OP_MUL) & ~a_any_unknown & ~b_any_unknown;
    wire exec_start = accept & ~mul_start;

    wire exec_valid;
    wire [127:0] exec_data;
    wire [127:0] exec_old;
    wire [1:0] exec_kind;
    wire exec_memory;
    wire exec_drop;
    wire [6:0] exec_slot;
    wire [8:0] exec_dst;
    wire [9:0] exec_sens;
    wire [8:0] exec_maddr;

    evt_tile_execute u_execute (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .start         (exec_start),
        .opcode        (opcode),
        .width_m1      (width_m1),
        .nb            (nb),
        .dst           (dst),
        .sens          (sens),
        .imm           (imm),
        .slot          (slot),
        .width_mask    (width_mask),
        .a_value       (a_value),
        .a_unknown     (a_unknown),
        .b_value       (b_value),
        .b_unknown     (b_unknown),
        .a_sign        (a_sign),
        .b_sign        (b_sign),
        .a_any_unknown (a_any_unknown),
        .b_any_unknown (b_any_unknown),
        .c_value       (c_value),
        .c_unknown     (c_unknown),
        .old_value     (old_value),
        .old_unknown   (old_unknown),
        .done_valid    (exec_valid),
        .done_data     (exec_data),
        .done_old      (exec_old),
        .done_kind     (exec_kind),
        .done_memory   (exec_memory),
        .done_drop     (exec_drop),
        .done_slot     (exec_slot),
        .done_dst      (exec_dst),
        .done_sens     (exec_sens),
        .done_maddr    (exec_maddr)
    );

    wire [2:0] mul_used;
    wire mul_valid;
    wire [63:0] mul_value;
    wire mul_changed;
    wire mul_nb;
    wire [6:0] mul_slot;
    wire [8:0] mul_dst;
    wire [9:0] mul_sens;

    evt_tile_multiply #(
        .MUL_WIDTH   (MUL_WIDTH),
        .QUEUE_DEPTH (MUL_QUEUE_DEPTH)
    ) u_multiply (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .start        (mul_start),
        .a_value      (a_value),
        .b_value      (b_value),
        .old_value    (old_value),
        .old_unknown  (old_unknown),
        .width_m1     (width_m1),
        .nb           (nb),
        .dst          (dst),
        .sens         (sens),
        .slot         (slot),
        .used         (mul_used),
        .done_valid   (mul_valid),
        .done_value   (mul_value),
        .done_changed (mul_changed),
        .done_nb      (mul_nb),
        .done_slot    (mul_slot),
        .done_dst     (mul_dst),
        .done_sens    (mul_sens)
    );

    // Result stage
    wire force_change;
    wire result_sent;
    wire overflow;
    reg [2:0] held;
    wire tile_empty = (held == 3'd0) & ~in_valid;

    evt_tile_result #(
        .QUEUE_DEPTH (HOLD_LIMIT)
    ) u_result (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .force_change (force_change),
        .res_credit   (res_credit),
        .upd_open     (upd_open),
        .tile_empty   (tile_empty),
        .exec_valid   (exec_valid),
        .exec_data    (exec_data),
        .exec_old     (exec_old),
        .exec_kind    (exec_kind),
        .exec_memory  (exec_memory),
        .exec_drop    (exec_drop),
        .exec_slot    (exec_slot),
        .exec_dst     (exec_dst),
        .exec_sens    (exec_sens),
        .exec_maddr   (exec_maddr),
        .mul_valid    (mul_valid),
        .mul_value    (mul_value),
        .mul_changed  (mul_changed),
        .mul_nb       (mul_nb),
        .mul_slot     (mul_slot),
        .mul_dst      (mul_dst),
        .mul_sens     (mul_sens),
        .result_sent  (result_sent),
        .overflow     (overflow),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ctl      (res_ctl),
        .upd_idle     (upd_idle)
    );

    // Count operations held and give advance notice on op_ready.
    // The beat 0 now in the input register is counted, since it is known before the edge.
    // The beat 0 that this edge brings in is not, so two places are kept in reserve.
    wire [2:0] held_next = held + {2'd0, accept} - {2'd0, result_sent};
    wire [2:0] mul_used_next = mul_used + {2'd0, mul_start} - {2'd0, mul_valid};

    assign room = (held < HOLD_LIMIT);

    always @(posedge clk) begin
        if (!main_rst_n) begin
            held <= 3'd0;
            op_ready <= 1'b0;
        end else begin
            held <= held_next;
            op_ready <= ({1'b0, held_next} + {3'd0, in_beat0} + 4'd2 <= HOLD_LIMIT) & ({1'b0, mul_used_next} + {3'd0, in_multiply} + 4'd2 <= MUL_QUEUE_DEPTH);
        end
    end

    // Keep the sticky errors for the ring
    reg sticky_overflow;
    reg sticky_beat_error;

    always @(posedge clk) begin
        if (!main_rst_n) begin
            sticky_overflow <= 1'b0;
            sticky_beat_error <= 1'b0;
        end else begin
            sticky_overflow <= sticky_overflow | overflow;
            sticky_beat_error <= sticky_beat_error | beat_error;
        end
    end

    evt_ring_segment #(
        .CONFIG_BITS    (1),
        .STATUS_BITS    (2),
        .CONFIG_DEFAULT (1'b0)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_sync_rst_n),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_out       (ring_out),
        .clk            (clk),
        .rst_n          (main_rst_n),
        .config_applied (force_change),
        .status         ({sticky_beat_error, sticky_overflow})
    );

endmodule
