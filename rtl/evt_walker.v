// Sensitivity list walker

module evt_walker #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // List start from the router
    input  wire         list_valid,
    output reg          list_ready,
    input  wire [7:0]   list_sens,
    input  wire [127:0] list_data,
    input  wire [7:0]   list_tag,
    input  wire [2:0]   list_port,

    // Wakes, one field a port
    output reg  [7:0]   wake_valid,
    output reg  [55:0]  wake_slot,

    // List done to the source port
    output wire         done_valid,
    output wire [2:0]   done_port,
    output wire [7:0]   done_tag,

    // Copy request to the copy bus
    output wire         copy_request,
    input  wire         copy_grant,
    output reg  [2:0]   copy_port,
    output reg  [8:0]   copy_addr,
    output wire [127:0] copy_data,

    // Status
    input  wire         error_clear,
    output reg          order_error,
    output reg          idle,

    // Host access to the bank
    input  wire         host_valid,
    input  wire         host_write,
    input  wire [7:0]   host_addr,
    input  wire [63:0]  host_wdata,
    output reg          host_rvalid,
    output wire [63:0]  host_rdata
);

    // Read stage state
    reg          stream_on;
    reg          read_valid;
    reg          read_first;
    reg  [7:0]   read_pointer;
    reg  [7:0]   stream_tag;
    reg  [2:0]   stream_port;
    reg  [127:0] stream_data;
    wire [63:0]  read_entry;

    // Entry stage state
    reg          entry_valid;
    reg  [63:0]  entry;
    reg  [4:0]   pending;
    reg  [7:0]   entry_tag;
    reg  [2:0]   entry_port;
    reg          wake_seen;
    reg          host_capture;

    wire read_last = read_entry[63];
    wire read_copy = read_entry[62];
    wire entry_last = entry[63];
    wire entry_copy = entry[62];

    // Hold back each target whose port an earlier pending target names
    reg  [4:0] held;
    reg  [4:0] send;
    integer    i;
    integer    j;
    integer    q;

    always @* begin
        held = 5'b0;
        for (i = 1; i < 5; i = i + 1) begin
            for (j = 0; j < i; j = j + 1) begin
                if (pending[j] && (entry[11*j+7 +: 3] == entry[11*i+7 +: 3])) begin
                    held[i] = 1'b1;
                end
            end
        end
        send = pending & ~held & {5{entry_valid & ~entry_copy}};
    end

    // Drive at most one wake a port
    always @* begin
        wake_valid = 8'b0;
        wake_slot = 56'b0;
        for (q = 0; q < 8; q = q + 1) begin
            for (i = 0; i < 5; i = i + 1) begin
                if (send[i] && (entry[11*i+7 +: 3] == q[2:0])) begin
                    wake_valid[q] = 1'b1;
                end
                wake_slot[7*q +: 7] = wake_slot[7*q +: 7] | ({7{send[i] && (entry[11*i+7 +: 3] == q[2:0])}} & entry[11*i +: 7]);
            end
        end
    end

    // Offer the lowest pending copy target
    reg  [3:0] copy_pick;

    always @* begin
        copy_pick = 4'b0;
        copy_port = 3'b0;
        copy_addr = 9'b0;
        for (i = 0; i < 4; i = i + 1) begin
            copy_pick[i] = pending[i] && !(|(pending[3:0] & ((4'd1 << i) - 4'd1)));
            copy_port = copy_port | ({3{copy_pick[i]}} & entry[13*i+9 +: 3]);
            copy_addr = copy_addr | ({9{copy_pick[i]}} & entry[13*i +: 9]);
        end
    end

    assign copy_request = entry_valid & entry_copy & (|pending[3:0]);
    assign copy_data = stream_data;

    wire [3:0] copy_taken = copy_pick & {4{copy_grant}};

    // Decide whether the entry finishes in this cycle. A list that ends with
    // copies holds its last entry one cycle past the last grant, so that the
    // done reaches the port no earlier than the copy does.
    wire wake_finish = ~|(pending & held);
    wire copy_finish = entry_last ? ~|pending[3:0] : ~|(pending[3:0] & ~copy_taken);
    wire entry_advance = entry_valid & (entry_copy ? copy_finish : wake_finish);
    wire entry_free = ~entry_valid | entry_advance;
    wire read_to_entry = read_valid & entry_free;
    wire stream_read = stream_on & read_to_entry & ~read_last;

    // Send the done with the list's last targets
    assign done_valid = entry_advance & entry_last;
    assign done_port = entry_port;
    assign done_tag = entry_tag;

    // Accept a list only if the bank is free and the entry stage empties
    // without a copy grant. The list word is held once, so no copy of the
    // older list may still be owed when it is replaced.
    wire entry_clears = ~entry_valid | (entry_copy ? ~|pending[3:0] : wake_finish);

    always @* begin
        if (read_valid) begin
            list_ready = read_last & ~read_copy & entry_clears;
        end else begin
            list_ready = ~stream_on & ~copy_request;
        end
    end

    wire start = list_valid & list_ready;

    // Drive the bank, host first
    wire       bank_ce = host_valid | start | stream_read;
    wire       bank_we = host_valid & host_write;
    wire [7:0] bank_addr = host_valid ? host_addr : (start ? list_sens : read_pointer);

    evt_sram_256x64 u_sens (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce),
        .we      (bank_we),
        .addr    (bank_addr),
        .wdata   (host_wdata),
        .rdata   (read_entry)
    );

    // Read stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_on <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (start) begin
                stream_on <= 1'b1;
            end else if (read_valid && read_last) begin
                stream_on <= 1'b0;
            end
            if (start || stream_read) begin
                read_valid <= 1'b1;
            end else if (read_to_entry) begin
                read_valid <= 1'b0;
            end
        end
    end

    // Read stage data
    always @(posedge clk) begin
        if (start || stream_read) begin
            read_pointer <= bank_addr + 8'd1;
            read_first <= start;
        end
        if (start) begin
            stream_tag <= list_tag;
            stream_port <= list_port;
            stream_data <= list_data;
        end
    end

    // Entry stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            pending <= 5'b0;
            order_error <= 1'b0;
        end else begin
            if (read_to_entry) begin
                entry_valid <= 1'b1;
            end else if (entry_advance) begin
                entry_valid <= 1'b0;
            end
            if (read_to_entry && read_copy) begin
                pending <= {1'b0, read_entry[51], read_entry[38], read_entry[25], read_entry[12]};
            end else if (read_to_entry) begin
                pending <= {read_entry[54], read_entry[43], read_entry[32], read_entry[21], read_entry[10]};
            end else if (entry_valid && entry_copy) begin
                pending <= {1'b0, pending[3:0] & ~copy_taken};
            end else if (entry_valid) begin
                pending <= pending & held;
            end
            if (read_to_entry && read_copy && !read_first && wake_seen) begin
                order_error <= 1'b1;
            end else if (error_clear) begin
                order_error <= 1'b0;
            end
        end
    end

    // Entry stage data, which also holds host reads
    always @(posedge clk) begin
        if (read_to_entry || host_capture) begin
            entry <= read_entry;
        end
        if (read_to_entry) begin
            entry_tag <= stream_tag;
            entry_port <= stream_port;
            wake_seen <= (wake_seen & ~read_first) | ~read_copy;
        end
    end

    assign host_rdata = entry;

    // Host read timing and the registered idle flag
    always @(posedge clk) begin
        if (!rst_n) begin
            host_capture <= 1'b0;
            host_rvalid <= 1'b0;
            idle <= 1'b1;
        end else begin
            host_capture <= host_valid & ~host_write;
            host_rvalid <= host_capture;
            idle <= ~(stream_on | read_valid | entry_valid);
        end
    end

    // Check the read stage and the host's use of the bank
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!stream_on || read_valid)
                else $error("walker %0d: list open with no entry read", BANK);
            assert (!host_valid || !(stream_on || read_valid || entry_valid))
                else $error("walker %0d: host access while a list is walked", BANK);
        end
    end

endmodule
