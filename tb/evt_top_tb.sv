// Jarvis-EVT top-level testbench

`timescale 1ns / 1ps

module evt_top_tb;

  import evt_ref_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.909;
  real clk_low_ns = 0.4545;
  real clk_high_ns = 0.4545;

  // Engine ports
  logic host_in_valid = 1'b0;
  wire host_in_ready;
  logic [127:0] host_in_data = '0;
  wire host_out_valid;
  logic host_out_ready = 1'b0;
  wire [127:0] host_out_data;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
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

  `include "evt_tb_host.svh"
  `include "evt_tb_program.svh"
  `include "evt_tb_operations.svh"
  `include "evt_tb_rate.svh"
  `include "evt_tb_memory_activity.svh"
  `include "evt_tb_region.svh"
  `include "evt_tb_control.svh"
  `include "evt_tb_remote_list.svh"

  // Checkers inside the engine, left out of runs that see only its ports, such as netlist runs
  `ifndef BENCH_PORTS_ONLY
  `include "evt_tb_quiet_window.svh"
  `endif

  // Main clock from +period_ns
  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Ring clock at 5 ns with an unrelated phase
  initial begin
    #(1.379);
    forever begin
      #(2.5) ring_clk = ~ring_clk;
    end
  end

  // Watchdog in main cycles
  initial begin
    wait (watchdog_armed);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit)
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                       watchdog_limit));
    end
  end

  // Control outputs must be known once the resets have acted
  always @(negedge clk) begin
    if (outputs_judged && rst_n === 1'b1) begin
      if ($isunknown(host_in_ready) || $isunknown(host_out_valid))
        fail("host handshake output is unknown after reset");
      if (host_out_valid === 1'b1 && $isunknown(host_out_data))
        fail("host response beat holds unknown bits");
    end
  end

  // Power-on reset of both domains
  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(12);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clk_fall();
    rst_n = 1'b1;
    wait_cycles(RESET_RELEASE_CYCLES + 4);
    outputs_judged = 1'b1;
    repeat (3) @(negedge ring_clk);
    clk_fall();
  endtask

  // Run the test named by +test
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "operations";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    model = new();
    program_reset();
    $display("[%0t] test %s, clk period %.3f ns, seed %0d", $realtime, test_name, period_ns, seed);

    power_on_reset();
    watchdog_limit = 60000;
    watchdog_armed = 1'b1;

    case (test_name)
      "operations":    test_operations();
      "workload":      test_workload();
      "virus":         test_virus();
      "main_reset":    test_main_reset();
      "ring_reset":    test_ring_reset();
      "update_region": test_update_region();
      "host":          test_host();
      "ring":          test_ring();
      "memory":        test_memory();
      "latency":       test_latency();
      "hazards":       test_hazards();
      "placement": begin
        test_placement();
        test_remote_list();
      end
      "remote_list":   test_remote_list();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count != 0)
      fail($sformatf("%0d checks failed, first: %s", error_count, first_failure));
    $display("[%0t] test %s done in %0d cycles", $realtime, test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
