// Nonblocking update buffer

module evt_tile_nb_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write,
    input  wire [9:0]   write_key,
    input  wire [127:0] write_data,
    input  wire         write_changed,
    input  wire [9:0]   write_sens,
    input  wire         pop,
    output wire         overflow,
    output wire         empty,
    output wire [9:0]   head_key,
    output wire [127:0] head_data,
    output wire         head_changed,
    output wire [9:0]   head_sens
);

    localparam ENTRIES = 16;

    reg [ENTRIES-1:0] live;
    wire [9:0]   entry_key [0:ENTRIES-1];
    wire [127:0] entry_data [0:ENTRIES-1];
    wire         entry_changed [0:ENTRIES-1];
    wire [9:0]   entry_sens [0:ENTRIES-1];
    reg [3:0] head_ptr;
    reg [3:0] tail_ptr;
    reg [4:0] count;

    // Look up the key among live entries
    wire [ENTRIES-1:0] hit;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_match
            assign hit[e] = live[e] & (entry_key[e] == write_key);
        end
    endgenerate

    wire any_hit = |hit;
    wire full = count[4];
    wire allocate = write & ~any_hit & ~full;

    assign overflow = write & ~any_hit & full;

    // Replace a matching entry or take the tail.
    // The free tail entry is loaded on every write, hit or not, to keep the match out of its
    // clock gate enable; it only becomes live on an allocation.
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire entry_clk;
            wire load = write & (hit[e] | (~full & (tail_ptr == e)));

            evt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [9:0] key_held;
            reg [127:0] data_held;
            reg changed_held;
            reg [9:0] sens_held;

            always @(posedge entry_clk) begin
                key_held <= write_key;
                data_held <= write_data;
                changed_held <= write_changed;
                sens_held <= write_sens;
            end

            assign entry_key[e] = key_held;
            assign entry_data[e] = data_held;
            assign entry_changed[e] = changed_held;
            assign entry_sens[e] = sens_held;

            always @(posedge clk) begin
                if (!rst_n) begin
                    live[e] <= 1'b0;
                end else if (allocate & (tail_ptr == e)) begin
                    live[e] <= 1'b1;
                end else if (pop & (head_ptr == e)) begin
                    live[e] <= 1'b0;
                end
            end
        end
    endgenerate

    // Advance the pointers, oldest first
    always @(posedge clk) begin
        if (!rst_n) begin
            head_ptr <= 4'd0;
            tail_ptr <= 4'd0;
            count <= 5'd0;
        end else begin
            if (allocate) begin
                tail_ptr <= tail_ptr + 4'd1;
            end
            if (pop) begin
                head_ptr <= head_ptr + 4'd1;
            end
            count <= count + {4'd0, allocate} - {4'd0, pop};
        end
    end

    assign empty = (count == 5'd0);
    assign head_key = entry_key[head_ptr];
    assign head_data = entry_data[head_ptr];
    assign head_changed = entry_changed[head_ptr];
    assign head_sens = entry_sens[head_ptr];

endmodule
