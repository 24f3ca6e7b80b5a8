// Carry-save adder tree

module evt_tile_csa_tree #(
    parameter WIDTH = 64,
    parameter ROWS_IN = 32,
    parameter ROWS_OUT = 2
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    // Count rows left after each level of 3:2 compressors
    function integer rows_at;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = ROWS_IN;
            for (step = 0; step < level; step = step + 1) begin
                rows = (rows / 3) * 2 + (rows % 3);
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
                rows = (rows / 3) * 2 + (rows % 3);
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
                localparam GROUPS = IN_ROWS / 3;

                // Compress each group of three rows to two
                for (row = 0; row < GROUPS; row = row + 1) begin : g_group
                    wire [WIDTH-1:0] p = g_level[level-1].rows[3*row];
                    wire [WIDTH-1:0] q = g_level[level-1].rows[3*row+1];
                    wire [WIDTH-1:0] r = g_level[level-1].rows[3*row+2];
                    wire [WIDTH-2:0] majority = (p[WIDTH-2:0] & q[WIDTH-2:0]) | (p[WIDTH-2:0] & r[WIDTH-2:0]) | (q[WIDTH-2:0] & r[WIDTH-2:0]);
                    assign rows[2*row] = p ^ q ^ r;
                    assign rows[2*row+1] = {majority, 1'b0};
                end

                // Pass the leftover rows down
                for (row = 0; row < IN_ROWS % 3; row = row + 1) begin : g_pass
                    assign rows[2*GROUPS+row] = g_level[level-1].rows[3*GROUPS+row];
                end
            end
        end

        for (row = 0; row < ROWS_OUT; row = row + 1) begin : g_output
            assign rows_out[row*WIDTH +: WIDTH] = g_level[LEVELS].rows[row];
        end
    endgenerate

endmodule
