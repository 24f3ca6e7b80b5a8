// Carry-save compressor tree

module evt_tile_csa_tree #(
    parameter WIDTH = 64,
    parameter ROWS_IN = 32,
    parameter ROWS_OUT = 2
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    // Count rows left after each level of 4:2 compressors
    function integer rows_after;
        input integer rows;
        begin
            rows_after = (rows / 4) * 2 + ((rows % 4 == 3) ? 2 : rows % 4);
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = ROWS_IN;
            for (step = 0; step < level; step = step + 1) begin
                rows = rows_after(rows);
            end
            rows_at = rows;
        end
    endfunction

    function integer level_count;
        input integer target;
        integer rows;
        integer levels;
        begin
            rows = ROWS_IN;
            levels = 0;
            while (rows > target) begin
                rows = rows_after(rows);
                levels = levels + 1;
            end
            level_count = levels;
        end
    endfunction

    localparam LEVELS = level_count(ROWS_OUT);

    genvar level;
    genvar row;

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam ROWS = rows_at(level);
            wire [WIDTH-1:0] rows [0:ROWS-1];

            if (level == 0) begin : g_input
                for (row = 0; row < ROWS; row = row + 1) begin : g_row
                    assign rows[row] = rows_in[row*WIDTH +: WIDTH];
                end
            end else begin : g_compress
                localparam IN_ROWS = rows_at(level - 1);
                localparam GROUPS = IN_ROWS / 4;
                localparam LEFT = IN_ROWS % 4;

                // Compress each group of four rows to two.
                // The carry out of a column depends on the first three rows alone, so it never ripples.
                for (row = 0; row < GROUPS; row = row + 1) begin : g_group
                    wire [WIDTH-1:0] w = g_level[level-1].rows[4*row];
                    wire [WIDTH-1:0] x = g_level[level-1].rows[4*row+1];
                    wire [WIDTH-1:0] y = g_level[level-1].rows[4*row+2];
                    wire [WIDTH-1:0] z = g_level[level-1].rows[4*row+3];
                    wire [WIDTH-1:0] pair_low = w ^ x;
                    wire [WIDTH-1:0] odd = pair_low ^ (y ^ z);
                    wire [WIDTH-2:0] carry_out = (pair_low[WIDTH-2:0] & y[WIDTH-2:0]) | (~pair_low[WIDTH-2:0] & w[WIDTH-2:0]);
                    wire [WIDTH-1:0] carry_in = {carry_out, 1'b0};
                    wire [WIDTH-2:0] carry = (odd[WIDTH-2:0] & carry_in[WIDTH-2:0]) | (~odd[WIDTH-2:0] & z[WIDTH-2:0]);
                    assign rows[2*row] = odd ^ carry_in;
                    assign rows[2*row+1] = {carry, 1'b0};
                end

                // Compress three leftover rows to two
                if (LEFT == 3) begin : g_full
                    wire [WIDTH-1:0] p = g_level[level-1].rows[4*GROUPS];
                    wire [WIDTH-1:0] q = g_level[level-1].rows[4*GROUPS+1];
                    wire [WIDTH-1:0] r = g_level[level-1].rows[4*GROUPS+2];
                    wire [WIDTH-2:0] majority = (p[WIDTH-2:0] & q[WIDTH-2:0]) | (p[WIDTH-2:0] & r[WIDTH-2:0]) | (q[WIDTH-2:0] & r[WIDTH-2:0]);
                    assign rows[2*GROUPS] = p ^ q ^ r;
                    assign rows[2*GROUPS+1] = {majority, 1'b0};
                end else begin : g_pass
                    // Pass one or two leftover rows down
                    for (row = 0; row < LEFT; row = row + 1) begin : g_row
                        assign rows[2*GROUPS+row] = g_level[level-1].rows[4*GROUPS+row];
                    end
                end
            end
        end

        for (row = 0; row < ROWS_OUT; row = row + 1) begin : g_output
            if (row < rows_at(LEVELS)) begin : g_row
                assign rows_out[row*WIDTH +: WIDTH] = g_level[LEVELS].rows[row];
            end else begin : g_empty
                assign rows_out[row*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

endmodule
