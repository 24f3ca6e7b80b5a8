// Signal bank write queue and access port

module evt_port_write_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Write-back, entered first
    input  wire         write_valid,
    input  wire [7:0]   write_addr,
    input  wire [127:0] write_data,

    // Copy or host write, entered second
    input  wire         copy_valid,
    input  wire [7:0]   copy_addr,
    input  wire [127:0] copy_data,

    // Read of this cycle, never while urgent
    input  wire         read_valid,
    input  wire [7:0]   read_addr,

    // Queue state
    output wire         room,
    output wire         urgent,
    output wire         empty,

    // Bank
    output wire         bank_ce,
    output wire         bank_we,
    output wire [7:0]   bank_addr,
    output wire [127:0] bank_wdata,
    input  wire [127:0] bank_rdata,

    // Word of the last cycle's read
    output wire [127:0] read_word
);

    wire [31:0]  entry_addr;
    wire [511:0] entry_data;
    reg  [1:0]   head;
    reg  [2:0]   count;

    // Queue state from the count alone; at three or more the oldest write
    // goes ahead of reads, so a copy always finds room and a write-back
    // finds it at up to three entries
    assign room     = ~count[2];
    assign urgent   = count[2] | (count[1] & count[0]);
    assign empty    = (count == 3'd0);

    // Drain the oldest write in a cycle without a read
    wire drain = ~empty & ~read_valid;

    assign bank_ce    = read_valid | drain;
    assign bank_we    = drain;
    assign bank_addr  = read_valid ? read_addr : entry_addr[8*head +: 8];
    assign bank_wdata = entry_data[128*head +: 128];

    // Enter the write-back at the tail and the copy behind it
    wire [1:0] write_index = head + count[1:0];
    wire [1:0] copy_index  = write_index + {1'b0, write_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            head  <= 2'd0;
            count <= 3'd0;
        end else begin
            head  <= head + {1'b0, drain};
            count <= count + {2'd0, write_valid} + {2'd0, copy_valid} - {2'd0, drain};
        end
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            wire take_write = write_valid & (write_index == index);
            wire take_copy  = copy_valid & (copy_index == index);
            wire entry_clk;
            reg  [7:0]   addr_q;
            reg  [127:0] data_q;

            evt_clock_gate u_gate (
                .clk       (clk),
                .enable    (take_write | take_copy),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                addr_q <= take_write ? write_addr : copy_addr;
                data_q <= take_write ? write_data : copy_data;
            end

            assign entry_addr[8*index +: 8] = addr_q;
            assign entry_data[128*index +: 128] = data_q;
        end
    endgenerate

    // Find the newest pending write to the read address
    reg        forward_hit;
    reg  [1:0] forward_index;
    reg  [1:0] position;
    integer age;

    always @(*) begin
        forward_hit = 1'b0;
        forward_index = 2'd0;
        for (age = 0; age < 4; age = age + 1) begin
            position = head + age[1:0];
            if ((age < count) && (entry_addr[8*position +: 8] == read_addr)) begin
                forward_hit = 1'b1;
                forward_index = position;
            end
        end
    end

    reg       forward_hit_q;
    reg [1:0] forward_index_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            forward_hit_q <= 1'b0;
        end else begin
            forward_hit_q <= read_valid & forward_hit;
        end
    end

    always @(posedge clk) begin
        forward_index_q <= forward_index;
    end

    // Select the word a cycle after the lookup; the entry can't have left,
    // because a bank with a read drains nothing in that cycle
    assign read_word = forward_hit_q ? entry_data[128*forward_index_q +: 128] : bank_rdata;

endmodule
