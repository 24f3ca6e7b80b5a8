// Jarvis-EVT engine top

module evt_top (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    // Host port
    input  wire         host_in_valid,
    output wire         host_in_ready,
    input  wire [127:0] host_in_data,
    output wire         host_out_valid,
    input  wire         host_out_ready,
    output wire [127:0] host_out_data,

    // Configuration ring
    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_update,
    output wire         ring_out,

    // Scan. Chains 9 to 11 reach the top's own flops only once they are
    // stitched after placement, so their inputs have no load in the RTL.
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0]  scan_out
);

    // Synchronized resets of the top's own logic
    wire main_sync_reset_n;
    wire ring_sync_reset_n;

    evt_reset_sync u_reset_main (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (main_sync_reset_n)
    );

    evt_reset_sync u_reset_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_sync_reset_n)
    );

    // Tile links
    wire [7:0]    op_valid;
    wire [7:0]    op_ready;
    wire [2047:0] op_data;
    wire [359:0]  op_ctl;
    wire [7:0]    res_valid;
    wire [1023:0] res_data;
    wire [319:0]  res_ctl;
    wire [7:0]    res_credit;
    wire [7:0]    upd_open;
    wire [7:0]    upd_idle;

    // Scheduler and port state
    wire [7:0]    port_enable;
    wire [7:0]    select_enable;
    wire          upd_open_request;
    wire          step_done;
    wire          start;
    wire [7:0]    work_idle;
    wire [7:0]    ready_any;
    wire [7:0]    tile_idle;
    wire [7:0]    started;
    wire [55:0]   started_slot;
    wire [7:0]    result_seen;
    wire [55:0]   result_slot;
    wire [7:0]    overflow;

    // Lists of each port's own row
    wire [7:0]    walk_valid;
    wire [7:0]    walk_grant;
    wire [79:0]   walk_sens;
    wire [1023:0] walk_data;
    wire [63:0]   walk_tag;

    // Registered requests that cross the spine: ports 0 to 7, then the
    // memory controller's list
    wire [8:0]    far_valid;
    wire [8:0]    far_grant;
    wire [89:0]   far_sens;
    wire [1151:0] far_data;
    wire [71:0]   far_tag;
    wire [2:0]    memory_walk_port;
    wire          router_idle;

    // Memory controller requests
    wire [7:0]    mem_valid;
    wire [7:0]    mem_grant;
    wire [7:0]    mem_write;
    wire [71:0]   mem_addr;
    wire [71:0]   mem_dst;
    wire [55:0]   mem_slot;

    // List starts
    wire [3:0]    list_valid;
    wire [3:0]    list_ready;
    wire [31:0]   list_sens;
    wire [511:0]  list_data;
    wire [31:0]   list_tag;
    wire [11:0]   list_port;

    // Walker outputs
    wire [31:0]   walker_wake_valid;
    wire [223:0]  walker_wake_slot;
    wire [3:0]    walker_done_valid;
    wire [11:0]   walker_done_port;
    wire [31:0]   walker_done_tag;
    wire [3:0]    order_error;
    wire [3:0]    walker_idle;

    // Copy requests: walkers 0 to 3, then the memory controller
    wire [4:0]    copy_request;
    wire [4:0]    copy_grant;
    wire [14:0]   copy_request_port;
    wire [44:0]   copy_request_addr;
    wire [639:0]  copy_request_data;
    wire [1:0]    copy_valid;
    wire [5:0]    copy_port;
    wire [17:0]   copy_addr;
    wire [255:0]  copy_data;
    wire          copy_idle;

    // Memory controller done and state
    wire          memory_done_valid;
    wire [2:0]    memory_done_port;
    wire [7:0]    memory_done_tag;
    wire          memory_idle;

    // Host accesses
    wire [7:0]    port_access;
    wire [3:0]    walker_access;
    wire          memory_access;
    wire          access_target;
    wire          access_write;
    wire          access_wake;
    wire [9:0]    access_addr;
    wire [127:0]  access_wdata;
    wire [7:0]    port_rvalid;
    wire [1023:0] port_rdata;
    wire [3:0]    walker_rvalid;
    wire [255:0]  walker_rdata;
    wire          memory_rvalid;
    wire [127:0]  memory_rdata;
    wire          error_clear;
    wire [3:0]    host_order_error;

    // Ring and scan links
    wire [8:0]    ring_link;
    wire [23:0]   tile_scan_out;

    // Gather each port's wakes and dones, one field a source
    reg  [31:0]   port_wake_valid;
    reg  [223:0]  port_wake_slot;
    reg  [39:0]   port_done_valid;
    reg  [319:0]  port_done_tag;
    integer       p;
    integer       s;

    always @* begin
        for (p = 0; p < 8; p = p + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                port_wake_valid[4*p+s] = walker_wake_valid[8*s+p];
                port_wake_slot[28*p+7*s +: 7] = walker_wake_slot[56*s+7*p +: 7];
                port_done_valid[5*p+s] = walker_done_valid[s] & (walker_done_port[3*s +: 3] == p[2:0]);
                port_done_tag[40*p+8*s +: 8] = walker_done_tag[8*s +: 8];
            end
            port_done_valid[5*p+4] = memory_done_valid & (memory_done_port == p[2:0]);
            port_done_tag[40*p+32 +: 8] = memory_done_tag;
        end
    end

    // Main reset, registered again for each row of the spine
    reg  [3:0]    row_reset_n;

    always @(posedge clk) begin
        row_reset_n <= {4{main_sync_reset_n}};
    end

    // Host accesses, registered in the spine and again at each row. Row r
    // serves ports 2r and 2r+1 and walker r.
    reg  [7:0]    spine_port_access;
    reg  [3:0]    spine_walker_access;
    reg           spine_target;
    reg           spine_write;
    reg           spine_wake;
    reg  [9:0]    spine_addr;
    reg  [127:0]  spine_wdata;
    reg           spine_error_clear;
    reg  [7:0]    row_port_access;
    reg  [3:0]    row_walker_access;
    reg  [3:0]    row_target;
    reg  [3:0]    row_write;
    reg  [3:0]    row_wake;
    reg  [39:0]   row_addr;
    reg  [511:0]  row_wdata;
    reg  [3:0]    row_error_clear;
    integer       r;

    always @(posedge clk) begin
        if (!main_sync_reset_n) begin
            spine_port_access   <= 8'd0;
            spine_walker_access <= 4'd0;
            spine_error_clear   <= 1'b0;
        end else begin
            spine_port_access   <= port_access;
            spine_walker_access <= walker_access;
            spine_error_clear   <= error_clear;
        end
    end

    always @(posedge clk) begin
        if ((|port_access) | (|walker_access)) begin
            spine_target <= access_target;
            spine_write  <= access_write;
            spine_wake   <= access_wake;
            spine_addr   <= access_addr;
            spine_wdata  <= access_wdata;
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if (!row_reset_n[r]) begin
                row_port_access[2*r +: 2] <= 2'd0;
                row_walker_access[r]      <= 1'b0;
                row_error_clear[r]        <= 1'b0;
            end else begin
                row_port_access[2*r +: 2] <= spine_port_access[2*r +: 2];
                row_walker_access[r]      <= spine_walker_access[r];
                row_error_clear[r]        <= spine_error_clear;
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if ((|spine_port_access[2*r +: 2]) | spine_walker_access[r]) begin
                row_target[r]           <= spine_target;
                row_write[r]            <= spine_write;
                row_wake[r]             <= spine_wake;
                row_addr[10*r +: 10]    <= spine_addr;
                row_wdata[128*r +: 128] <= spine_wdata;
            end
        end
    end

    // Read data: ORed at each row, then for each half of the spine, since
    // only the target read answers
    reg  [3:0]    row_rvalid;
    reg  [511:0]  row_rdata;
    reg  [1:0]    half_rvalid;
    reg  [255:0]  half_rdata;

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if (!row_reset_n[r]) begin
                row_rvalid[r] <= 1'b0;
            end else begin
                row_rvalid[r] <= port_rvalid[2*r] | port_rvalid[2*r+1] | walker_rvalid[r];
            end
        end
        if (!main_sync_reset_n) begin
            half_rvalid <= 2'd0;
        end else begin
            half_rvalid <= {row_rvalid[3] | row_rvalid[2], row_rvalid[1] | row_rvalid[0]};
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            row_rdata[128*r +: 128] <= (port_rdata[256*r +: 128] & {128{port_rvalid[2*r]}}) |
                                       (port_rdata[256*r+128 +: 128] & {128{port_rvalid[2*r+1]}}) |
                                       {64'd0, walker_rdata[64*r +: 64] & {64{walker_rvalid[r]}}};
        end
        for (r = 0; r < 2; r = r + 1) begin
            half_rdata[128*r +: 128] <= (row_rdata[256*r +: 128] & {128{row_rvalid[2*r]}}) |
                                        (row_rdata[256*r+128 +: 128] & {128{row_rvalid[2*r+1]}});
        end
    end

    // Port events and list order errors, registered in the spine on their way to the host
    reg  [7:0]    spine_started;
    reg  [55:0]   spine_started_slot;
    reg  [7:0]    spine_result_seen;
    reg  [55:0]   spine_result_slot;
    reg  [7:0]    spine_overflow;
    reg  [3:0]    spine_order_error;

    always @(posedge clk) begin
        if (!main_sync_reset_n) begin
            spine_started     <= 8'd0;
            spine_result_seen <= 8'd0;
            spine_overflow    <= 8'd0;
            spine_order_error <= 4'd0;
        end else begin
            spine_started     <= started;
            spine_result_seen <= result_seen;
            spine_overflow    <= overflow;
            spine_order_error <= order_error;
        end
    end

    always @(posedge clk) begin
        spine_started_slot <= started_slot;
        spine_result_slot  <= result_slot;
    end

    // Ports

    evt_port #(
        .PORT (0)
    ) u_port_0 (
        .clk              (clk),
        .rst_n            (row_reset_n[0]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[0]),
        .op_ready         (op_ready[0]),
        .op_data          (op_data[255:0]),
        .op_ctl           (op_ctl[44:0]),
        .res_valid        (res_valid[0]),
        .res_data         (res_data[127:0]),
        .res_ctl          (res_ctl[39:0]),
        .res_credit       (res_credit[0]),
        .upd_open         (upd_open[0]),
        .upd_idle         (upd_idle[0]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[0]),
        .work_idle        (work_idle[0]),
        .ready_any        (ready_any[0]),
        .tile_idle        (tile_idle[0]),
        .started          (started[0]),
        .started_slot     (started_slot[6:0]),
        .result_seen      (result_seen[0]),
        .result_slot      (result_slot[6:0]),
        .overflow         (overflow[0]),
        .walk_valid       (walk_valid[0]),
        .walk_grant       (walk_grant[0]),
        .walk_sens        (walk_sens[9:0]),
        .walk_data        (walk_data[127:0]),
        .walk_tag         (walk_tag[7:0]),
        .far_valid        (far_valid[0]),
        .mem_valid        (mem_valid[0]),
        .far_grant        (far_grant[0]),
        .mem_grant        (mem_grant[0]),
        .out_write        (mem_write[0]),
        .out_addr         (mem_addr[8:0]),
        .out_data         (far_data[127:0]),
        .out_dst          (mem_dst[8:0]),
        .out_sens         (far_sens[9:0]),
        .out_slot         (mem_slot[6:0]),
        .out_tag          (far_tag[7:0]),
        .wake_valid       (port_wake_valid[3:0]),
        .wake_slot        (port_wake_slot[27:0]),
        .done_valid       (port_done_valid[4:0]),
        .done_tag         (port_done_tag[39:0]),
        .copy_valid       (copy_valid[0]),
        .copy_port        (copy_port[2:0]),
        .copy_addr        (copy_addr[8:0]),
        .copy_data        (copy_data[127:0]),
        .host_valid       (row_port_access[0]),
        .host_target      (row_target[0]),
        .host_write       (row_write[0]),
        .host_wake        (row_wake[0]),
        .host_addr        (row_addr[9:0]),
        .host_wdata       (row_wdata[127:0]),
        .host_rvalid      (port_rvalid[0]),
        .host_rdata       (port_rdata[127:0])
    );

    evt_port #(
        .PORT (1)
    ) u_port_1 (
        .clk              (clk),
        .rst_n            (row_reset_n[0]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[1]),
        .op_ready         (op_ready[1]),
        .op_data          (op_data[511:256]),
        .op_ctl           (op_ctl[89:45]),
        .res_valid        (res_valid[1]),
        .res_data         (res_data[255:128]),
        .res_ctl          (res_ctl[79:40]),
        .res_credit       (res_credit[1]),
        .upd_open         (upd_open[1]),
        .upd_idle         (upd_idle[1]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[1]),
        .work_idle        (work_idle[1]),
        .ready_any        (ready_any[1]),
        .tile_idle        (tile_idle[1]),
        .started          (started[1]),
        .started_slot     (started_slot[13:7]),
        .result_seen      (result_seen[1]),
        .result_slot      (result_slot[13:7]),
        .overflow         (overflow[1]),
        .walk_valid       (walk_valid[1]),
        .walk_grant       (walk_grant[1]),
        .walk_sens        (walk_sens[19:10]),
        .walk_data        (walk_data[255:128]),
        .walk_tag         (walk_tag[15:8]),
        .far_valid        (far_valid[1]),
        .mem_valid        (mem_valid[1]),
        .far_grant        (far_grant[1]),
        .mem_grant        (mem_grant[1]),
        .out_write        (mem_write[1]),
        .out_addr         (mem_addr[17:9]),
        .out_data         (far_data[255:128]),
        .out_dst          (mem_dst[17:9]),
        .out_sens         (far_sens[19:10]),
        .out_slot         (mem_slot[13:7]),
        .out_tag          (far_tag[15:8]),
        .wake_valid       (port_wake_valid[7:4]),
        .wake_slot        (port_wake_slot[55:28]),
        .done_valid       (port_done_valid[9:5]),
        .done_tag         (port_done_tag[79:40]),
        .copy_valid       (copy_valid[0]),
        .copy_port        (copy_port[2:0]),
        .copy_addr        (copy_addr[8:0]),
        .copy_data        (copy_data[127:0]),
        .host_valid       (row_port_access[1]),
        .host_target      (row_target[0]),
        .host_write       (row_write[0]),
        .host_wake        (row_wake[0]),
        .host_addr        (row_addr[9:0]),
        .host_wdata       (row_wdata[127:0]),
        .host_rvalid      (port_rvalid[1]),
        .host_rdata       (port_rdata[255:128])
    );

    evt_port #(
        .PORT (2)
    ) u_port_2 (
        .clk              (clk),
        .rst_n            (row_reset_n[1]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[2]),
        .op_ready         (op_ready[2]),
        .op_data          (op_data[767:512]),
        .op_ctl           (op_ctl[134:90]),
        .res_valid        (res_valid[2]),
        .res_data         (res_data[383:256]),
        .res_ctl          (res_ctl[119:80]),
        .res_credit       (res_credit[2]),
        .upd_open         (upd_open[2]),
        .upd_idle         (upd_idle[2]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[2]),
        .work_idle        (work_idle[2]),
        .ready_any        (ready_any[2]),
        .tile_idle        (tile_idle[2]),
        .started          (started[2]),
        .started_slot     (started_slot[20:14]),
        .result_seen      (result_seen[2]),
        .result_slot      (result_slot[20:14]),
        .overflow         (overflow[2]),
        .walk_valid       (walk_valid[2]),
        .walk_grant       (walk_grant[2]),
        .walk_sens        (walk_sens[29:20]),
        .walk_data        (walk_data[383:256]),
        .walk_tag         (walk_tag[23:16]),
        .far_valid        (far_valid[2]),
        .mem_valid        (mem_valid[2]),
        .far_grant        (far_grant[2]),
        .mem_grant        (mem_grant[2]),
        .out_write        (mem_write[2]),
        .out_addr         (mem_addr[26:18]),
        .out_data         (far_data[383:256]),
        .out_dst          (mem_dst[26:18]),
        .out_sens         (far_sens[29:20]),
        .out_slot         (mem_slot[20:14]),
        .out_tag          (far_tag[23:16]),
        .wake_valid       (port_wake_valid[11:8]),
        .wake_slot        (port_wake_slot[83:56]),
        .done_valid       (port_done_valid[14:10]),
        .done_tag         (port_done_tag[119:80]),
        .copy_valid       (copy_valid[0]),
        .copy_port        (copy_port[2:0]),
        .copy_addr        (copy_addr[8:0]),
        .copy_data        (copy_data[127:0]),
        .host_valid       (row_port_access[2]),
        .host_target      (row_target[1]),
        .host_write       (row_write[1]),
        .host_wake        (row_wake[1]),
        .host_addr        (row_addr[19:10]),
        .host_wdata       (row_wdata[255:128]),
        .host_rvalid      (port_rvalid[2]),
        .host_rdata       (port_rdata[383:256])
    );

    evt_port #(
        .PORT (3)
    ) u_port_3 (
        .clk              (clk),
        .rst_n            (row_reset_n[1]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[3]),
        .op_ready         (op_ready[3]),
        .op_data          (op_data[1023:768]),
        .op_ctl           (op_ctl[179:135]),
        .res_valid        (res_valid[3]),
        .res_data         (res_data[511:384]),
        .res_ctl          (res_ctl[159:120]),
        .res_credit       (res_credit[3]),
        .upd_open         (upd_open[3]),
        .upd_idle         (upd_idle[3]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[3]),
        .work_idle        (work_idle[3]),
        .ready_any        (ready_any[3]),
        .tile_idle        (tile_idle[3]),
        .started          (started[3]),
        .started_slot     (started_slot[27:21]),
        .result_seen      (result_seen[3]),
        .result_slot      (result_slot[27:21]),
        .overflow         (overflow[3]),
        .walk_valid       (walk_valid[3]),
        .walk_grant       (walk_grant[3]),
        .walk_sens        (walk_sens[39:30]),
        .walk_data        (walk_data[511:384]),
        .walk_tag         (walk_tag[31:24]),
        .far_valid        (far_valid[3]),
        .mem_valid        (mem_valid[3]),
        .far_grant        (far_grant[3]),
        .mem_grant        (mem_grant[3]),
        .out_write        (mem_write[3]),
        .out_addr         (mem_addr[35:27]),
        .out_data         (far_data[511:384]),
        .out_dst          (mem_dst[35:27]),
        .out_sens         (far_sens[39:30]),
        .out_slot         (mem_slot[27:21]),
        .out_tag          (far_tag[31:24]),
        .wake_valid       (port_wake_valid[15:12]),
        .wake_slot        (port_wake_slot[111:84]),
        .done_valid       (port_done_valid[19:15]),
        .done_tag         (port_done_tag[159:120]),
        .copy_valid       (copy_valid[0]),
        .copy_port        (copy_port[2:0]),
        .copy_addr        (copy_addr[8:0]),
        .copy_data        (copy_data[127:0]),
        .host_valid       (row_port_access[3]),
        .host_target      (row_target[1]),
        .host_write       (row_write[1]),
        .host_wake        (row_wake[1]),
        .host_addr        (row_addr[19:10]),
        .host_wdata       (row_wdata[255:128]),
        .host_rvalid      (port_rvalid[3]),
        .host_rdata       (port_rdata[511:384])
    );

    evt_port #(
        .PORT (4)
    ) u_port_4 (
        .clk              (clk),
        .rst_n            (row_reset_n[2]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[4]),
        .op_ready         (op_ready[4]),
        .op_data          (op_data[1279:1024]),
        .op_ctl           (op_ctl[224:180]),
        .res_valid        (res_valid[4]),
        .res_data         (res_data[639:512]),
        .res_ctl          (res_ctl[199:160]),
        .res_credit       (res_credit[4]),
        .upd_open         (upd_open[4]),
        .upd_idle         (upd_idle[4]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[4]),
        .work_idle        (work_idle[4]),
        .ready_any        (ready_any[4]),
        .tile_idle        (tile_idle[4]),
        .started          (started[4]),
        .started_slot     (started_slot[34:28]),
        .result_seen      (result_seen[4]),
        .result_slot      (result_slot[34:28]),
        .overflow         (overflow[4]),
        .walk_valid       (walk_valid[4]),
        .walk_grant       (walk_grant[4]),
        .walk_sens        (walk_sens[49:40]),
        .walk_data        (walk_data[639:512]),
        .walk_tag         (walk_tag[39:32]),
        .far_valid        (far_valid[4]),
        .mem_valid        (mem_valid[4]),
        .far_grant        (far_grant[4]),
        .mem_grant        (mem_grant[4]),
        .out_write        (mem_write[4]),
        .out_addr         (mem_addr[44:36]),
        .out_data         (far_data[639:512]),
        .out_dst          (mem_dst[44:36]),
        .out_sens         (far_sens[49:40]),
        .out_slot         (mem_slot[34:28]),
        .out_tag          (far_tag[39:32]),
        .wake_valid       (port_wake_valid[19:16]),
        .wake_slot        (port_wake_slot[139:112]),
        .done_valid       (port_done_valid[24:20]),
        .done_tag         (port_done_tag[199:160]),
        .copy_valid       (copy_valid[1]),
        .copy_port        (copy_port[5:3]),
        .copy_addr        (copy_addr[17:9]),
        .copy_data        (copy_data[255:128]),
        .host_valid       (row_port_access[4]),
        .host_target      (row_target[2]),
        .host_write       (row_write[2]),
        .host_wake        (row_wake[2]),
        .host_addr        (row_addr[29:20]),
        .host_wdata       (row_wdata[383:256]),
        .host_rvalid      (port_rvalid[4]),
        .host_rdata       (port_rdata[639:512])
    );

    evt_port #(
        .PORT (5)
    ) u_port_5 (
        .clk              (clk),
        .rst_n            (row_reset_n[2]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[5]),
        .op_ready         (op_ready[5]),
        .op_data          (op_data[1535:1280]),
        .op_ctl           (op_ctl[269:225]),
        .res_valid        (res_valid[5]),
        .res_data         (res_data[767:640]),
        .res_ctl          (res_ctl[239:200]),
        .res_credit       (res_credit[5]),
        .upd_open         (upd_open[5]),
        .upd_idle         (upd_idle[5]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[5]),
        .work_idle        (work_idle[5]),
        .ready_any        (ready_any[5]),
        .tile_idle        (tile_idle[5]),
        .started          (started[5]),
        .started_slot     (started_slot[41:35]),
        .result_seen      (result_seen[5]),
        .result_slot      (result_slot[41:35]),
        .overflow         (overflow[5]),
        .walk_valid       (walk_valid[5]),
        .walk_grant       (walk_grant[5]),
        .walk_sens        (walk_sens[59:50]),
        .walk_data        (walk_data[767:640]),
        .walk_tag         (walk_tag[47:40]),
        .far_valid        (far_valid[5]),
        .mem_valid        (mem_valid[5]),
        .far_grant        (far_grant[5]),
        .mem_grant        (mem_grant[5]),
        .out_write        (mem_write[5]),
        .out_addr         (mem_addr[53:45]),
        .out_data         (far_data[767:640]),
        .out_dst          (mem_dst[53:45]),
        .out_sens         (far_sens[59:50]),
        .out_slot         (mem_slot[41:35]),
        .out_tag          (far_tag[47:40]),
        .wake_valid       (port_wake_valid[23:20]),
        .wake_slot        (port_wake_slot[167:140]),
        .done_valid       (port_done_valid[29:25]),
        .done_tag         (port_done_tag[239:200]),
        .copy_valid       (copy_valid[1]),
        .copy_port        (copy_port[5:3]),
        .copy_addr        (copy_addr[17:9]),
        .copy_data        (copy_data[255:128]),
        .host_valid       (row_port_access[5]),
        .host_target      (row_target[2]),
        .host_write       (row_write[2]),
        .host_wake        (row_wake[2]),
        .host_addr        (row_addr[29:20]),
        .host_wdata       (row_wdata[383:256]),
        .host_rvalid      (port_rvalid[5]),
        .host_rdata       (port_rdata[767:640])
    );

    evt_port #(
        .PORT (6)
    ) u_port_6 (
        .clk              (clk),
        .rst_n            (row_reset_n[3]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[6]),
        .op_ready         (op_ready[6]),
        .op_data          (op_data[1791:1536]),
        .op_ctl           (op_ctl[314:270]),
        .res_valid        (res_valid[6]),
        .res_data         (res_data[895:768]),
        .res_ctl          (res_ctl[279:240]),
        .res_credit       (res_credit[6]),
        .upd_open         (upd_open[6]),
        .upd_idle         (upd_idle[6]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[6]),
        .work_idle        (work_idle[6]),
        .ready_any        (ready_any[6]),
        .tile_idle        (tile_idle[6]),
        .started          (started[6]),
        .started_slot     (started_slot[48:42]),
        .result_seen      (result_seen[6]),
        .result_slot      (result_slot[48:42]),
        .overflow         (overflow[6]),
        .walk_valid       (walk_valid[6]),
        .walk_grant       (walk_grant[6]),
        .walk_sens        (walk_sens[69:60]),
        .walk_data        (walk_data[895:768]),
        .walk_tag         (walk_tag[55:48]),
        .far_valid        (far_valid[6]),
        .mem_valid        (mem_valid[6]),
        .far_grant        (far_grant[6]),
        .mem_grant        (mem_grant[6]),
        .out_write        (mem_write[6]),
        .out_addr         (mem_addr[62:54]),
        .out_data         (far_data[895:768]),
        .out_dst          (mem_dst[62:54]),
        .out_sens         (far_sens[69:60]),
        .out_slot         (mem_slot[48:42]),
        .out_tag          (far_tag[55:48]),
        .wake_valid       (port_wake_valid[27:24]),
        .wake_slot        (port_wake_slot[195:168]),
        .done_valid       (port_done_valid[34:30]),
        .done_tag         (port_done_tag[279:240]),
        .copy_valid       (copy_valid[1]),
        .copy_port        (copy_port[5:3]),
        .copy_addr        (copy_addr[17:9]),
        .copy_data        (copy_data[255:128]),
        .host_valid       (row_port_access[6]),
        .host_target      (row_target[3]),
        .host_write       (row_write[3]),
        .host_wake        (row_wake[3]),
        .host_addr        (row_addr[39:30]),
        .host_wdata       (row_wdata[511:384]),
        .host_rvalid      (port_rvalid[6]),
        .host_rdata       (port_rdata[895:768])
    );

    evt_port #(
        .PORT (7)
    ) u_port_7 (
        .clk              (clk),
        .rst_n            (row_reset_n[3]),
        .scan_en          (scan_en),
        .op_valid         (op_valid[7]),
        .op_ready         (op_ready[7]),
        .op_data          (op_data[2047:1792]),
        .op_ctl           (op_ctl[359:315]),
        .res_valid        (res_valid[7]),
        .res_data         (res_data[1023:896]),
        .res_ctl          (res_ctl[319:280]),
        .res_credit       (res_credit[7]),
        .upd_open         (upd_open[7]),
        .upd_idle         (upd_idle[7]),
        .upd_open_request (upd_open_request),
        .select_enable    (select_enable[7]),
        .work_idle        (work_idle[7]),
        .ready_any        (ready_any[7]),
        .tile_idle        (tile_idle[7]),
        .started          (started[7]),
        .started_slot     (started_slot[55:49]),
        .result_seen      (result_seen[7]),
        .result_slot      (result_slot[55:49]),
        .overflow         (overflow[7]),
        .walk_valid       (walk_valid[7]),
        .walk_grant       (walk_grant[7]),
        .walk_sens        (walk_sens[79:70]),
        .walk_data        (walk_data[1023:896]),
        .walk_tag         (walk_tag[63:56]),
        .far_valid        (far_valid[7]),
        .mem_valid        (mem_valid[7]),
        .far_grant        (far_grant[7]),
        .mem_grant        (mem_grant[7]),
        .out_write        (mem_write[7]),
        .out_addr         (mem_addr[71:63]),
        .out_data         (far_data[1023:896]),
        .out_dst          (mem_dst[71:63]),
        .out_sens         (far_sens[79:70]),
        .out_slot         (mem_slot[55:49]),
        .out_tag          (far_tag[63:56]),
        .wake_valid       (port_wake_valid[31:28]),
        .wake_slot        (port_wake_slot[223:196]),
        .done_valid       (port_done_valid[39:35]),
        .done_tag         (port_done_tag[319:280]),
        .copy_valid       (copy_valid[1]),
        .copy_port        (copy_port[5:3]),
        .copy_addr        (copy_addr[17:9]),
        .copy_data        (copy_data[255:128]),
        .host_valid       (row_port_access[7]),
        .host_target      (row_target[3]),
        .host_write       (row_write[3]),
        .host_wake        (row_wake[3]),
        .host_addr        (row_addr[39:30]),
        .host_wdata       (row_wdata[511:384]),
        .host_rvalid      (port_rvalid[7]),
        .host_rdata       (port_rdata[1023:896])
    );

    // Result router
    evt_router u_router (
        .clk         (clk),
        .rst_n       (main_sync_reset_n),
        .walk_valid  (walk_valid),
        .walk_grant  (walk_grant),
        .walk_sens   (walk_sens),
        .walk_data   (walk_data),
        .walk_tag    (walk_tag),
        .far_valid   (far_valid),
        .far_grant   (far_grant),
        .far_sens    (far_sens),
        .far_data    (far_data),
        .far_tag     (far_tag),
        .memory_port (memory_walk_port),
        .list_valid  (list_valid),
        .list_ready  (list_ready),
        .list_sens   (list_sens),
        .list_data   (list_data),
        .list_tag    (list_tag),
        .list_port   (list_port),
        .idle        (router_idle)
    );

    // Sensitivity walkers

    evt_walker #(
        .BANK (0)
    ) u_walker_0 (
        .clk          (clk),
        .rst_n        (row_reset_n[0]),
        .scan_en      (scan_en),
        .list_valid   (list_valid[0]),
        .list_ready   (list_ready[0]),
        .list_sens    (list_sens[7:0]),
        .list_data    (list_data[127:0]),
        .list_tag     (list_tag[7:0]),
        .list_port    (list_port[2:0]),
        .wake_valid   (walker_wake_valid[7:0]),
        .wake_slot    (walker_wake_slot[55:0]),
        .done_valid   (walker_done_valid[0]),
        .done_port    (walker_done_port[2:0]),
        .done_tag     (walker_done_tag[7:0]),
        .copy_request (copy_request[0]),
        .copy_grant   (copy_grant[0]),
        .copy_port    (copy_request_port[2:0]),
        .copy_addr    (copy_request_addr[8:0]),
        .copy_data    (copy_request_data[127:0]),
        .error_clear  (row_error_clear[0]),
        .order_error  (order_error[0]),
        .idle         (walker_idle[0]),
        .host_valid   (row_walker_access[0]),
        .host_write   (row_write[0]),
        .host_addr    (row_addr[7:0]),
        .host_wdata   (row_wdata[63:0]),
        .host_rvalid  (walker_rvalid[0]),
        .host_rdata   (walker_rdata[63:0])
    );

    evt_walker #(
        .BANK (1)
    ) u_walker_1 (
        .clk          (clk),
        .rst_n        (row_reset_n[1]),
        .scan_en      (scan_en),
        .list_valid   (list_valid[1]),
        .list_ready   (list_ready[1]),
        .list_sens    (list_sens[15:8]),
        .list_data    (list_data[255:128]),
        .list_tag     (list_tag[15:8]),
        .list_port    (list_port[5:3]),
        .wake_valid   (walker_wake_valid[15:8]),
        .wake_slot    (walker_wake_slot[111:56]),
        .done_valid   (walker_done_valid[1]),
        .done_port    (walker_done_port[5:3]),
        .done_tag     (walker_done_tag[15:8]),
        .copy_request (copy_request[1]),
        .copy_grant   (copy_grant[1]),
        .copy_port    (copy_request_port[5:3]),
        .copy_addr    (copy_request_addr[17:9]),
        .copy_data    (copy_request_data[255:128]),
        .error_clear  (row_error_clear[1]),
        .order_error  (order_error[1]),
        .idle         (walker_idle[1]),
        .host_valid   (row_walker_access[1]),
        .host_write   (row_write[1]),
        .host_addr    (row_addr[17:10]),
        .host_wdata   (row_wdata[191:128]),
        .host_rvalid  (walker_rvalid[1]),
        .host_rdata   (walker_rdata[127:64])
    );

    evt_walker #(
        .BANK (2)
    ) u_walker_2 (
        .clk          (clk),
        .rst_n        (row_reset_n[2]),
        .scan_en      (scan_en),
        .list_valid   (list_valid[2]),
        .list_ready   (list_ready[2]),
        .list_sens    (list_sens[23:16]),
        .list_data    (list_data[383:256]),
        .list_tag     (list_tag[23:16]),
        .list_port    (list_port[8:6]),
        .wake_valid   (walker_wake_valid[23:16]),
        .wake_slot    (walker_wake_slot[167:112]),
        .done_valid   (walker_done_valid[2]),
        .done_port    (walker_done_port[8:6]),
        .done_tag     (walker_done_tag[23:16]),
        .copy_request (copy_request[2]),
        .copy_grant   (copy_grant[2]),
        .copy_port    (copy_request_port[8:6]),
        .copy_addr    (copy_request_addr[26:18]),
        .copy_data    (copy_request_data[383:256]),
        .error_clear  (row_error_clear[2]),
        .order_error  (order_error[2]),
        .idle         (walker_idle[2]),
        .host_valid   (row_walker_access[2]),
        .host_write   (row_write[2]),
        .host_addr    (row_addr[27:20]),
        .host_wdata   (row_wdata[319:256]),
        .host_rvalid  (walker_rvalid[2]),
        .host_rdata   (walker_rdata[191:128])
    );

    evt_walker #(
        .BANK (3)
    ) u_walker_3 (
        .clk          (clk),
        .rst_n        (row_reset_n[3]),
        .scan_en      (scan_en),
        .list_valid   (list_valid[3]),
        .list_ready   (list_ready[3]),
        .list_sens    (list_sens[31:24]),
        .list_data    (list_data[511:384]),
        .list_tag     (list_tag[31:24]),
        .list_port    (list_port[11:9]),
        .wake_valid   (walker_wake_valid[31:24]),
        .wake_slot    (walker_wake_slot[223:168]),
        .done_valid   (walker_done_valid[3]),
        .done_port    (walker_done_port[11:9]),
        .done_tag     (walker_done_tag[31:24]),
        .copy_request (copy_request[3]),
        .copy_grant   (copy_grant[3]),
        .copy_port    (copy_request_port[11:9]),
        .copy_addr    (copy_request_addr[35:27]),
        .copy_data    (copy_request_data[511:384]),
        .error_clear  (row_error_clear[3]),
        .order_error  (order_error[3]),
        .idle         (walker_idle[3]),
        .host_valid   (row_walker_access[3]),
        .host_write   (row_write[3]),
        .host_addr    (row_addr[37:30]),
        .host_wdata   (row_wdata[447:384]),
        .host_rvalid  (walker_rvalid[3]),
        .host_rdata   (walker_rdata[255:192])
    );

    // Copy bus
    evt_copy_bus u_copy (
        .clk          (clk),
        .rst_n        (main_sync_reset_n),
        .copy_request (copy_request),
        .copy_grant   (copy_grant),
        .request_port (copy_request_port),
        .request_addr (copy_request_addr),
        .request_data (copy_request_data),
        .copy_valid   (copy_valid),
        .copy_port    (copy_port),
        .copy_addr    (copy_addr),
        .copy_data    (copy_data),
        .idle         (copy_idle)
    );

    // Modeled-memory controller
    evt_memory u_memory (
        .clk          (clk),
        .rst_n        (main_sync_reset_n),
        .scan_en      (scan_en),
        .mem_valid    (mem_valid),
        .mem_grant    (mem_grant),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr),
        .mem_data     (far_data[1023:0]),
        .mem_dst      (mem_dst),
        .mem_sens     (far_sens[79:0]),
        .mem_slot     (mem_slot),
        .walk_valid   (far_valid[8]),
        .walk_grant   (far_grant[8]),
        .walk_sens    (far_sens[89:80]),
        .walk_data    (far_data[1151:1024]),
        .walk_tag     (far_tag[71:64]),
        .walk_port    (memory_walk_port),
        .copy_request (copy_request[4]),
        .copy_grant   (copy_grant[4]),
        .copy_port    (copy_request_port[14:12]),
        .copy_addr    (copy_request_addr[44:36]),
        .copy_data    (copy_request_data[639:512]),
        .done_valid   (memory_done_valid),
        .done_port    (memory_done_port),
        .done_tag     (memory_done_tag),
        .host_access  (memory_access),
        .host_access_write (access_write),
        .host_access_addr  (access_addr[8:0]),
        .host_access_wdata (access_wdata),
        .host_rvalid  (memory_rvalid),
        .host_rdata   (memory_rdata),
        .idle         (memory_idle)
    );

    // Scheduler
    evt_scheduler u_scheduler (
        .clk              (clk),
        .rst_n            (main_sync_reset_n),
        .start            (start),
        .port_enable      (port_enable),
        .work_idle        (work_idle),
        .ready_any        (ready_any),
        .tile_idle        (tile_idle),
        .walker_idle      (walker_idle),
        .memory_idle      (memory_idle),
        .copy_idle        (copy_idle),
        .router_idle      (router_idle),
        .select_enable    (select_enable),
        .upd_open_request (upd_open_request),
        .step_done        (step_done)
    );

    // Host port controller
    evt_host u_host (
        .clk                (clk),
        .rst_n              (main_sync_reset_n),
        .host_in_valid      (host_in_valid),
        .host_in_ready      (host_in_ready),
        .host_in_data       (host_in_data),
        .host_out_valid     (host_out_valid),
        .host_out_ready     (host_out_ready),
        .host_out_data      (host_out_data),
        .start              (start),
        .step_done          (step_done),
        .port_access        (port_access),
        .walker_access      (walker_access),
        .memory_access      (memory_access),
        .access_target      (access_target),
        .access_write       (access_write),
        .access_wake        (access_wake),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .half_rvalid        (half_rvalid),
        .half_rdata         (half_rdata),
        .memory_rvalid      (memory_rvalid),
        .memory_rdata       (memory_rdata),
        .port_started       (spine_started),
        .port_started_slot  (spine_started_slot),
        .port_result_seen   (spine_result_seen),
        .port_result_slot   (spine_result_slot),
        .port_overflow      (spine_overflow),
        .walker_order_error (spine_order_error),
        .port_enable        (port_enable),
        .error_clear        (error_clear),
        .order_error        (host_order_error)
    );

    // Top ring segment: port enables in, list order errors out
    evt_ring_segment #(
        .CONFIG_BITS    (8),
        .STATUS_BITS    (4),
        .CONFIG_DEFAULT (8'hFF)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_sync_reset_n),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_out       (ring_link[0]),
        .clk            (clk),
        .rst_n          (main_sync_reset_n),
        .config_applied (port_enable),
        .status         (host_order_error)
    );

    // Tiles, in ring order after the top segment. Each tile takes the raw
    // resets and synchronizes them itself.

    evt_tile u_tile_0 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[0]),
        .op_ready   (op_ready[0]),
        .op_data    (op_data[255:0]),
        .op_ctl     (op_ctl[44:0]),
        .res_valid  (res_valid[0]),
        .res_data   (res_data[127:0]),
        .res_ctl    (res_ctl[39:0]),
        .res_credit (res_credit[0]),
        .upd_open   (upd_open[0]),
        .upd_idle   (upd_idle[0]),
        .ring_in    (ring_link[0]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[1]),
        .scan_en    (scan_en),
        .scan_in    ({scan_in[8], tile_scan_out[0], scan_in[0]}),
        .scan_out   (tile_scan_out[2:0])
    );

    evt_tile u_tile_1 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[1]),
        .op_ready   (op_ready[1]),
        .op_data    (op_data[511:256]),
        .op_ctl     (op_ctl[89:45]),
        .res_valid  (res_valid[1]),
        .res_data   (res_data[255:128]),
        .res_ctl    (res_ctl[79:40]),
        .res_credit (res_credit[1]),
        .upd_open   (upd_open[1]),
        .upd_idle   (upd_idle[1]),
        .ring_in    (ring_link[1]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[2]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[2], tile_scan_out[3], scan_in[1]}),
        .scan_out   (tile_scan_out[5:3])
    );

    evt_tile u_tile_2 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[2]),
        .op_ready   (op_ready[2]),
        .op_data    (op_data[767:512]),
        .op_ctl     (op_ctl[134:90]),
        .res_valid  (res_valid[2]),
        .res_data   (res_data[383:256]),
        .res_ctl    (res_ctl[119:80]),
        .res_credit (res_credit[2]),
        .upd_open   (upd_open[2]),
        .upd_idle   (upd_idle[2]),
        .ring_in    (ring_link[2]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[3]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[5], tile_scan_out[6], scan_in[2]}),
        .scan_out   (tile_scan_out[8:6])
    );

    evt_tile u_tile_3 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[3]),
        .op_ready   (op_ready[3]),
        .op_data    (op_data[1023:768]),
        .op_ctl     (op_ctl[179:135]),
        .res_valid  (res_valid[3]),
        .res_data   (res_data[511:384]),
        .res_ctl    (res_ctl[159:120]),
        .res_credit (res_credit[3]),
        .upd_open   (upd_open[3]),
        .upd_idle   (upd_idle[3]),
        .ring_in    (ring_link[3]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[4]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[8], tile_scan_out[9], scan_in[3]}),
        .scan_out   (tile_scan_out[11:9])
    );

    evt_tile u_tile_4 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[4]),
        .op_ready   (op_ready[4]),
        .op_data    (op_data[1279:1024]),
        .op_ctl     (op_ctl[224:180]),
        .res_valid  (res_valid[4]),
        .res_data   (res_data[639:512]),
        .res_ctl    (res_ctl[199:160]),
        .res_credit (res_credit[4]),
        .upd_open   (upd_open[4]),
        .upd_idle   (upd_idle[4]),
        .ring_in    (ring_link[4]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[5]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[11], tile_scan_out[12], scan_in[4]}),
        .scan_out   (tile_scan_out[14:12])
    );

    evt_tile u_tile_5 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[5]),
        .op_ready   (op_ready[5]),
        .op_data    (op_data[1535:1280]),
        .op_ctl     (op_ctl[269:225]),
        .res_valid  (res_valid[5]),
        .res_data   (res_data[767:640]),
        .res_ctl    (res_ctl[239:200]),
        .res_credit (res_credit[5]),
        .upd_open   (upd_open[5]),
        .upd_idle   (upd_idle[5]),
        .ring_in    (ring_link[5]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[6]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[14], tile_scan_out[15], scan_in[5]}),
        .scan_out   (tile_scan_out[17:15])
    );

    evt_tile u_tile_6 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[6]),
        .op_ready   (op_ready[6]),
        .op_data    (op_data[1791:1536]),
        .op_ctl     (op_ctl[314:270]),
        .res_valid  (res_valid[6]),
        .res_data   (res_data[895:768]),
        .res_ctl    (res_ctl[279:240]),
        .res_credit (res_credit[6]),
        .upd_open   (upd_open[6]),
        .upd_idle   (upd_idle[6]),
        .ring_in    (ring_link[6]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[7]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[17], tile_scan_out[18], scan_in[6]}),
        .scan_out   (tile_scan_out[20:18])
    );

    evt_tile u_tile_7 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .op_valid   (op_valid[7]),
        .op_ready   (op_ready[7]),
        .op_data    (op_data[2047:1792]),
        .op_ctl     (op_ctl[359:315]),
        .res_valid  (res_valid[7]),
        .res_data   (res_data[1023:896]),
        .res_ctl    (res_ctl[319:280]),
        .res_credit (res_credit[7]),
        .upd_open   (upd_open[7]),
        .upd_idle   (upd_idle[7]),
        .ring_in    (ring_link[7]),
        .ring_shift (ring_shift),
        .ring_update (ring_update),
        .ring_out   (ring_link[8]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[20], tile_scan_out[21], scan_in[7]}),
        .scan_out   (tile_scan_out[23:21])
    );

    assign ring_out = ring_link[8];

    // Close chains 0 to 7 at each tile's second clk chain and chain 8 at tile
    // 7's ring chain. Chains 9 to 11 are tied off until they are stitched.
    assign scan_out[7:0] = {tile_scan_out[22], tile_scan_out[19], tile_scan_out[16], tile_scan_out[13],
                            tile_scan_out[10], tile_scan_out[7], tile_scan_out[4], tile_scan_out[1]};
    assign scan_out[8] = tile_scan_out[23];
    assign scan_out[11:9] = 3'b000;

endmodule
