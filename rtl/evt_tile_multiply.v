// Tile multiplier and multiply queue

module evt_tile_multiply #(
    parameter MUL_WIDTH = 32,
    parameter QUEUE_DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [63:0]  a_value,
    input  wire [63:0]  b_value,
    input  wire [63:0]  old_value,
    input  wire [63:0]  old_unknown,
    input  wire [5:0]   width_m1,
    input  wire         nb,
    input  wire [8:0]   dst,
    input  wire [9:0]   sens,
    input  wire [6:0]   slot,
    output reg  [2:0]   used,
    output wire         done_valid,
    output wire [63:0]  done_value,
    output wire         done_changed,
    output reg          done_nb,
    output reg  [6:0]   done_slot,
    output reg  [8:0]   done_dst,
    output reg  [9:0]   done_sens
);

    localparam CHUNKS = (64 + MUL_WIDTH - 1) / MUL_WIDTH;
    localparam PADDED = CHUNKS * MUL_WIDTH;
    localparam PRODUCT_WIDTH = 2 * MUL_WIDTH;

    // Queue entries, each behind its own clock gate
    wire [63:0] entry_a [0:QUEUE_DEPTH-1];
    wire [63:0] entry_b [0:QUEUE_DEPTH-1];
    wire [63:0] entry_old [0:QUEUE_DEPTH-1];
    wire        entry_old_unknown [0:QUEUE_DEPTH-1];
    wire [5:0]  entry_width_m1 [0:QUEUE_DEPTH-1];
    wire        entry_nb [0:QUEUE_DEPTH-1];
    wire [8:0]  entry_dst [0:QUEUE_DEPTH-1];
    wire [9:0]  entry_sens [0:QUEUE_DEPTH-1];
    wire [6:0]  entry_slot [0:QUEUE_DEPTH-1];

    reg [2:0] write_ptr;
    reg [2:0] issue_ptr;
    reg [2:0] retire_ptr;
    reg [2:0] waiting;

    genvar e;
    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [63:0] a_held;
            reg [63:0] b_held;
            reg [63:0] old_held;
            reg old_unknown_held;
            reg [5:0] width_m1_held;
            reg nb_held;
            reg [8:0] dst_held;
            reg [9:0] sens_held;
            reg [6:0] slot_held;

            evt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (start && write_ptr == e),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                a_held <= a_value;
                b_held <= b_value;
                old_held <= old_value;
                old_unknown_held <= |old_unknown;
                width_m1_held <= width_m1;
                nb_held <= nb;
                dst_held <= dst;
                sens_held <= sens;
                slot_held <= slot;
            end

            assign entry_a[e] = a_held;
            assign entry_b[e] = b_held;
            assign entry_old[e] = old_held;
            assign entry_old_unknown[e] = old_unknown_held;
            assign entry_width_m1[e] = width_m1_held;
            assign entry_nb[e] = nb_held;
            assign entry_dst[e] = dst_held;
            assign entry_sens[e] = sens_held;
            assign entry_slot[e] = slot_held;
        end
    endgenerate

    function [2:0] next_index;
        input [2:0] index;
        begin
            next_index = (index == QUEUE_DEPTH - 1) ? 3'd0 : index + 3'd1;
        end
    endfunction

    // Sequence the passes of the oldest unissued multiply
    reg [2:0] pass_i;
    reg [2:0] pass_j;

    // Read the oldest unissued entry
    reg [63:0] issue_entry_a;
    reg [63:0] issue_entry_b;
    reg [5:0] issue_entry_width_m1;
    integer n;

    always @(*) begin
        issue_entry_a = 64'd0;
        issue_entry_b = 64'd0;
        issue_entry_width_m1 = 6'd0;
        for (n = 0; n < QUEUE_DEPTH; n = n + 1) begin
            if (issue_ptr == n[2:0]) begin
                issue_entry_a = entry_a[n];
                issue_entry_b = entry_b[n];
                issue_entry_width_m1 = entry_width_m1[n];
            end
        end
    end

    // Take the first pass straight from the operand stage when no multiply waits
    wire bypass = (waiting == 3'd0);
    wire pass_valid = ~bypass | start;
    wire [5:0] issue_width_m1 = bypass ? width_m1 : issue_entry_width_m1;
    reg [2:0] last_chunk;
    integer c;

    always @(*) begin
        last_chunk = 3'd0;
        for (c = 1; c < CHUNKS; c = c + 1) begin
            if ({26'd0, issue_width_m1} >= c * MUL_WIDTH) begin
                last_chunk = c[2:0];
            end
        end
    end
    wire last_pass = (pass_i == last_chunk);
    wire row_end = (pass_j == last_chunk - pass_i);
    wire issue_done = pass_valid & last_pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_i <= 3'd0;
            pass_j <= 3'd0;
        end else if (pass_valid) begin
            if (last_pass) begin
                pass_i <= 3'd0;
                pass_j <= 3'd0;
            end else if (row_end) begin
                pass_i <= pass_i + 3'd1;
                pass_j <= 3'd0;
            end else begin
                pass_j <= pass_j + 3'd1;
            end
        end
    end

    // Select the operand chunks
    wire [PADDED-1:0] issue_a = {{(PADDED-64){1'b0}}, bypass ? a_value : issue_entry_a};
    wire [PADDED-1:0] issue_b = {{(PADDED-64){1'b0}}, bypass ? b_value : issue_entry_b};
    reg [MUL_WIDTH-1:0] chunk_x;
    reg [MUL_WIDTH-1:0] chunk_y;

    always @(*) begin
        chunk_x = {MUL_WIDTH{1'b0}};
        chunk_y = {MUL_WIDTH{1'b0}};
        for (n = 0; n < CHUNKS; n = n + 1) begin
            if (pass_i == n[2:0]) begin
                chunk_x = issue_a[n*MUL_WIDTH +: MUL_WIDTH];
            end
            if (pass_j == n[2:0]) begin
                chunk_y = issue_b[n*MUL_WIDTH +: MUL_WIDTH];
            end
        end
    end

    // Register the chunks, one copy for each half of the partial products
    wire operand_clk;
    reg operand_valid;
    reg [MUL_WIDTH-1:0] operand_x_low;
    reg [MUL_WIDTH-1:0] operand_x_high;
    reg [MUL_WIDTH-1:0] operand_y_low;
    reg [MUL_WIDTH-1:0] operand_y_high;
    reg [2:0] operand_shift;
    reg operand_first;
    reg operand_last;

    evt_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (pass_valid),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_x_low <= chunk_x;
        operand_x_high <= chunk_x;
        operand_y_low <= chunk_y;
        operand_y_high <= chunk_y;
        operand_shift <= pass_i + pass_j;
        operand_first <= (pass_i == 3'd0) & (pass_j == 3'd0);
        operand_last <= last_pass;
    end

    // Form the partial products.
    // The low rows take one copy of X and the high rows the other, and the low and high bits of
    // a row take their own copy of Y, to cut the fan-out of each operand register to a quarter.
    localparam HALF = MUL_WIDTH / 2;

    wire [MUL_WIDTH*PRODUCT_WIDTH-1:0] partial_rows;

    genvar r;
    generate
        for (r = 0; r < MUL_WIDTH; r = r + 1) begin : g_partial
            wire [MUL_WIDTH-1:0] row_x = (r < HALF) ? operand_x_low : operand_x_high;
            wire [HALF-1:0] bits_low = row_x[HALF-1:0] & {HALF{operand_y_low[r]}};
            wire [MUL_WIDTH-HALF-1:0] bits_high = row_x[MUL_WIDTH-1:HALF] & {(MUL_WIDTH-HALF){operand_y_high[r]}};
            wire [PRODUCT_WIDTH-1:0] term = {{MUL_WIDTH{1'b0}}, bits_high, bits_low};
            assign partial_rows[r*PRODUCT_WIDTH +: PRODUCT_WIDTH] = term << r;
        end
    endgenerate

    // Compress the partial products to a sum row and a carry row
    wire [2*PRODUCT_WIDTH-1:0] split_rows;

    evt_tile_csa_tree #(
        .WIDTH    (PRODUCT_WIDTH),
        .ROWS_IN  (MUL_WIDTH),
        .ROWS_OUT (2)
    ) u_tree (
        .rows_in  (partial_rows),
        .rows_out (split_rows)
    );

    wire reduce_clk;
    reg reduce_valid;
    reg [2*PRODUCT_WIDTH-1:0] reduce_rows;
    reg [2:0] reduce_shift;
    reg reduce_first;
    reg reduce_last;

    evt_clock_gate u_reduce_gate (
        .clk       (clk),
        .enable    (operand_valid),
        .scan_en   (scan_en),
        .gated_clk (reduce_clk)
    );

    always @(posedge reduce_clk) begin
        reduce_rows <= split_rows;
        reduce_shift <= operand_shift;
        reduce_first <= operand_first;
        reduce_last <= operand_last;
    end

    // Add the two rows with a parallel-prefix (Kogge-Stone) carry network
    function [PRODUCT_WIDTH-1:0] prefix_sum;
        input [PRODUCT_WIDTH-1:0] first;
        input [PRODUCT_WIDTH-1:0] second;
        reg [PRODUCT_WIDTH-1:0] generate_bits;
        reg [PRODUCT_WIDTH-1:0] propagate_bits;
        integer span;
        begin
            generate_bits = first & second;
            propagate_bits = first ^ second;
            for (span = 1; span < PRODUCT_WIDTH; span = span * 2) begin
                generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
                propagate_bits = propagate_bits & (propagate_bits << span);
            end
            prefix_sum = first ^ second ^ (generate_bits << 1);
        end
    endfunction

    wire product_clk;
    reg product_valid;
    reg [PRODUCT_WIDTH-1:0] product;
    reg [2:0] product_shift;
    reg product_first;
    reg product_last;

    evt_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (reduce_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product <= prefix_sum(reduce_rows[PRODUCT_WIDTH-1:0], reduce_rows[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);
        product_shift <= reduce_shift;
        product_first <= reduce_first;
        product_last <= reduce_last;
    end

    // Add the product at the pass offset into the accumulator
    wire [63:0] product_wide = {{(64-PRODUCT_WIDTH){1'b0}}, product};
    wire [63:0] product_shifted = product_wide << (product_shift * MUL_WIDTH);

    wire accumulate_clk;
    reg [63:0] accumulator;
    reg accumulate_done;

    wire [63:0] accumulator_base = product_first ? 64'd0 : accumulator;

    evt_clock_gate u_accumulate_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        accumulator <= accumulator_base + product_shifted;
    end

    // Track the pipeline and queue
    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            reduce_valid <= 1'b0;
            product_valid <= 1'b0;
            accumulate_done <= 1'b0;
            write_ptr <= 3'd0;
            issue_ptr <= 3'd0;
            retire_ptr <= 3'd0;
            waiting <= 3'd0;
            used <= 3'd0;
        end else begin
            operand_valid <= pass_valid;
            reduce_valid <= operand_valid;
            product_valid <= reduce_valid;
            accumulate_done <= product_valid & product_last;
            if (start) begin
                write_ptr <= next_index(write_ptr);
            end
            if (issue_done) begin
                issue_ptr <= next_index(issue_ptr);
            end
            if (accumulate_done) begin
                retire_ptr <= next_index(retire_ptr);
            end
            waiting <= waiting + {2'd0, start} - {2'd0, issue_done};
            used <= used + {2'd0, start} - {2'd0, accumulate_done};
        end
    end

    // Retire the oldest multiply with its change flag
    reg [63:0] retire_old;
    reg retire_old_unknown;
    reg [5:0] retire_width_m1;

    always @(*) begin
        retire_old = 64'd0;
        retire_old_unknown = 1'b0;
        retire_width_m1 = 6'd0;
        done_nb = 1'b0;
        done_slot = 7'd0;
        done_dst = 9'd0;
        done_sens = 10'd0;
        for (n = 0; n < QUEUE_DEPTH; n = n + 1) begin
            if (retire_ptr == n[2:0]) begin
                retire_old = entry_old[n];
                retire_old_unknown = entry_old_unknown[n];
                retire_width_m1 = entry_width_m1[n];
                done_nb = entry_nb[n];
                done_slot = entry_slot[n];
                done_dst = entry_dst[n];
                done_sens = entry_sens[n];
            end
        end
    end

    wire [63:0] retire_mask = {64{1'b1}} >> (6'd63 - retire_width_m1);

    assign done_valid = accumulate_done;
    assign done_value = accumulator & retire_mask;
    assign done_changed = retire_old_unknown | (done_value != retire_old);

endmodule
