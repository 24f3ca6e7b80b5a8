// Four-state reset bench

`timescale 1ps / 1ps

module evt_reset_tb;

  localparam integer CLK_HALF_PS = 455;
  localparam integer RING_HALF_PS = 2500;
  localparam integer RING_OFFSET_PS = 1300;
  localparam integer MAIN_RESET_CYCLES = 24;
  localparam integer RING_RESET_CYCLES = 6;
  localparam integer RESET_ACTS_EDGES = 4;
  localparam integer RUN_CYCLES = 400;
  localparam integer REPORT_LIMIT = 10;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(RING_OFFSET_PS);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Idle controls, unknown data
  logic host_in_valid = 1'b0;
  logic [127:0] host_in_data = {128{1'bx}};
  logic host_out_ready = 1'b1;
  logic ring_in = 1'bx;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = {12{1'bx}};

  wire host_in_ready;
  wire host_out_valid;
  wire [127:0] host_out_data;
  wire ring_out;
  wire [11:0] scan_out;

  evt_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Gather the tiles' control ports, both directions
  wire [7:0] tile_op_ready = {dut.u_tile_7.op_ready, dut.u_tile_6.op_ready, dut.u_tile_5.op_ready, dut.u_tile_4.op_ready,
                              dut.u_tile_3.op_ready, dut.u_tile_2.op_ready, dut.u_tile_1.op_ready, dut.u_tile_0.op_ready};
  wire [7:0] tile_res_valid = {dut.u_tile_7.res_valid, dut.u_tile_6.res_valid, dut.u_tile_5.res_valid, dut.u_tile_4.res_valid,
                               dut.u_tile_3.res_valid, dut.u_tile_2.res_valid, dut.u_tile_1.res_valid, dut.u_tile_0.res_valid};
  wire [7:0] tile_upd_idle = {dut.u_tile_7.upd_idle, dut.u_tile_6.upd_idle, dut.u_tile_5.upd_idle, dut.u_tile_4.upd_idle,
                              dut.u_tile_3.upd_idle, dut.u_tile_2.upd_idle, dut.u_tile_1.upd_idle, dut.u_tile_0.upd_idle};
  wire [7:0] tile_ring_out = {dut.u_tile_7.ring_out, dut.u_tile_6.ring_out, dut.u_tile_5.ring_out, dut.u_tile_4.ring_out,
                              dut.u_tile_3.ring_out, dut.u_tile_2.ring_out, dut.u_tile_1.ring_out, dut.u_tile_0.ring_out};
  wire [7:0] tile_op_valid = {dut.u_tile_7.op_valid, dut.u_tile_6.op_valid, dut.u_tile_5.op_valid, dut.u_tile_4.op_valid,
                              dut.u_tile_3.op_valid, dut.u_tile_2.op_valid, dut.u_tile_1.op_valid, dut.u_tile_0.op_valid};
  wire [7:0] tile_res_credit = {dut.u_tile_7.res_credit, dut.u_tile_6.res_credit, dut.u_tile_5.res_credit, dut.u_tile_4.res_credit,
                                dut.u_tile_3.res_credit, dut.u_tile_2.res_credit, dut.u_tile_1.res_credit, dut.u_tile_0.res_credit};
  wire [7:0] tile_upd_open = {dut.u_tile_7.upd_open, dut.u_tile_6.upd_open, dut.u_tile_5.upd_open, dut.u_tile_4.upd_open,
                              dut.u_tile_3.upd_open, dut.u_tile_2.upd_open, dut.u_tile_1.upd_open, dut.u_tile_0.upd_open};

  // Count edges of both clocks
  integer clk_cycle = 0;
  integer ring_cycle = 0;
  integer unknown_samples = 0;
  integer held_samples = 0;
  integer checked_cycles = 0;
  integer first_failure_cycle = -1;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  wire main_acts = (clk_cycle >= RESET_ACTS_EDGES);
  wire ring_acts = (ring_cycle >= RESET_ACTS_EDGES);

  // Report a signal with any bit other than 0 or 1
  task automatic check_known(input string name, input logic [11:0] value, input integer width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ((value[bit_index] !== 1'b0) && (value[bit_index] !== 1'b1)) begin
        unknown_samples++;
        if (first_failure_cycle < 0)
          first_failure_cycle = clk_cycle;
        if (unknown_samples <= REPORT_LIMIT)
          $display("evt_reset_tb: FAIL %s[%0d] is %b at clk cycle %0d (%0t ps)", name, bit_index, value[bit_index],
                   clk_cycle, $time);
      end
    end
  endtask

  // Report a port that accepts while its reset is held
  task automatic check_low(input string name, input logic [11:0] value, input integer width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0) begin
        held_samples++;
        if (first_failure_cycle < 0)
          first_failure_cycle = clk_cycle;
        if (held_samples <= REPORT_LIMIT)
          $display("evt_reset_tb: FAIL %s[%0d] is %b while the main reset is held, clk cycle %0d (%0t ps)", name,
                   bit_index, value[bit_index], clk_cycle, $time);
      end
    end
  endtask

  // Sample the control outputs mid-cycle once each reset acts
  always @(negedge clk) begin
    if (main_acts) begin
      checked_cycles++;
      check_known("host_in_ready", {11'd0, host_in_ready}, 1);
      check_known("host_out_valid", {11'd0, host_out_valid}, 1);
      check_known("scan_out", scan_out, 12);
      check_known("u_tile_N.op_ready", {4'd0, tile_op_ready}, 8);
      check_known("u_tile_N.res_valid", {4'd0, tile_res_valid}, 8);
      check_known("u_tile_N.upd_idle", {4'd0, tile_upd_idle}, 8);
      check_known("u_tile_N.op_valid", {4'd0, tile_op_valid}, 8);
      check_known("u_tile_N.res_credit", {4'd0, tile_res_credit}, 8);
      check_known("u_tile_N.upd_open", {4'd0, tile_upd_open}, 8);
      if (!rst_n) begin
        check_low("host_in_ready", {11'd0, host_in_ready}, 1);
        check_low("u_tile_N.op_ready", {4'd0, tile_op_ready}, 8);
      end
    end
    if (ring_acts) begin
      check_known("ring_out", {11'd0, ring_out}, 1);
      check_known("u_tile_N.ring_out", {4'd0, tile_ring_out}, 8);
    end
  end

  // Hold both resets, release each on a falling edge of its clock, then run idle
  initial begin
    $display("evt_reset_tb: resets held, data inputs unknown");
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("evt_reset_tb: main reset released at clk cycle %0d", clk_cycle);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("evt_reset_tb: ring reset released at ring_clk cycle %0d (clk cycle %0d)", ring_cycle, clk_cycle);
      end
    join

    repeat (RUN_CYCLES) @(negedge clk);
    $display("evt_reset_tb: at the end host_in_ready %b, host_out_valid %b, ring_out %b, op_ready %b, upd_idle %b",
             host_in_ready, host_out_valid, ring_out, tile_op_ready, tile_upd_idle);
    $display("evt_reset_tb: %0d clk cycles checked from cycle %0d, %0d ring_clk cycles run", checked_cycles,
             RESET_ACTS_EDGES, ring_cycle);
    if (unknown_samples == 0 && held_samples == 0 && checked_cycles > 0) begin
      $display("evt_reset_tb: PASS");
    end else begin
      $display("evt_reset_tb: %0d unknown samples, %0d accepting in reset, first at clk cycle %0d", unknown_samples,
               held_samples, first_failure_cycle);
      $error("evt_reset_tb: FAIL");
    end
    $finish;
  end

endmodule
