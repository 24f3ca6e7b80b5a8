// SRAM activity during a step

  localparam int SRAMS = 30;

  // Edge and time at which the last start command was taken at the host port.
  // The beat after a write command is its data, whatever its low bits hold.
  longint start_edge = -1;
  realtime start_edge_time = 0.0;
  bit data_beat_next = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      data_beat_next = 1'b0;
    end else if (host_in_valid && host_in_ready === 1'b1) begin
      if (data_beat_next) begin
        data_beat_next = 1'b0;
      end else if (host_in_data[3:0] == 4'(CMD_WRITE)) begin
        data_beat_next = 1'b1;
      end else if (host_in_data[3:0] == 4'(CMD_START)) begin
        start_edge = cycle + 1;
        start_edge_time = $realtime;
      end
    end
  end

  // A step that starts once the host has settled runs from two edges after its
  // start command is taken, for the cycles that the performance word counts.
  // Edges are numbered as the cycle counter numbers them.
  function automatic longint step_first_edge();
    return start_edge + 2;
  endfunction

  function automatic realtime edge_time(input longint edge_number);
    return start_edge_time + real'(edge_number - start_edge) * period_ns;
  endfunction

  function automatic string sram_name(input int index);
    if (index < 8)
      return $sformatf("port%0d_queue", index);
    if (index < 24)
      return $sformatf("port%0d_bank%0d", (index - 8) / 2, (index - 8) % 2);
    if (index < 28)
      return $sformatf("sens%0d", index - 24);
    return $sformatf("memory_bank%0d", index - 28);
  endfunction

  bit activity_armed = 1'b0;
  longint sram_accesses [SRAMS];
  longint sram_first [SRAMS];
  longint sram_last [SRAMS];
  longint sram_gap [SRAMS];

  function automatic void arm_sram_activity();
    for (int i = 0; i < SRAMS; i++) begin
      sram_accesses[i] = 0;
      sram_first[i] = -1;
      sram_last[i] = -1;
      sram_gap[i] = 0;
    end
    activity_armed = 1'b1;
  endfunction

  // Longest run of edges without an access within the edges (first, last]
  function automatic longint sram_idle(input int index, input longint first, input longint last);
    longint longest;
    if (sram_accesses[index] == 0)
      return last - first;
    longest = sram_gap[index];
    if (sram_first[index] - first - 1 > longest)
      longest = sram_first[index] - first - 1;
    if (last - sram_last[index] > longest)
      longest = last - sram_last[index];
    return longest;
  endfunction

`ifndef BENCH_PORTS_ONLY
  // Read or write enables at the wrappers' ports, one bit an SRAM in the order
  // of sram_name: queues, signal banks, sensitivity banks, modeled-memory banks
  wire [SRAMS-1:0] sram_enable = {
    dut.u_memory.u_bank_1.ce, dut.u_memory.u_bank_0.ce,
    dut.u_walker_3.u_sens.ce, dut.u_walker_2.u_sens.ce,
    dut.u_walker_1.u_sens.ce, dut.u_walker_0.u_sens.ce,
    dut.u_port_7.u_bank_1.ce, dut.u_port_7.u_bank_0.ce,
    dut.u_port_6.u_bank_1.ce, dut.u_port_6.u_bank_0.ce,
    dut.u_port_5.u_bank_1.ce, dut.u_port_5.u_bank_0.ce,
    dut.u_port_4.u_bank_1.ce, dut.u_port_4.u_bank_0.ce,
    dut.u_port_3.u_bank_1.ce, dut.u_port_3.u_bank_0.ce,
    dut.u_port_2.u_bank_1.ce, dut.u_port_2.u_bank_0.ce,
    dut.u_port_1.u_bank_1.ce, dut.u_port_1.u_bank_0.ce,
    dut.u_port_0.u_bank_1.ce, dut.u_port_0.u_bank_0.ce,
    dut.u_port_7.u_queue.ren | dut.u_port_7.u_queue.wen,
    dut.u_port_6.u_queue.ren | dut.u_port_6.u_queue.wen,
    dut.u_port_5.u_queue.ren | dut.u_port_5.u_queue.wen,
    dut.u_port_4.u_queue.ren | dut.u_port_4.u_queue.wen,
    dut.u_port_3.u_queue.ren | dut.u_port_3.u_queue.wen,
    dut.u_port_2.u_queue.ren | dut.u_port_2.u_queue.wen,
    dut.u_port_1.u_queue.ren | dut.u_port_1.u_queue.wen,
    dut.u_port_0.u_queue.ren | dut.u_port_0.u_queue.wen
  };

  // Edges at which the host's running flag last rose and fell
  longint running_rise = -1;
  longint running_fall = -1;

  always @(posedge clk) begin
    if (dut.u_host.running !== 1'b1 && dut.u_host.running_next === 1'b1)
      running_rise = cycle + 1;
    if (dut.u_host.running === 1'b1 && dut.u_host.running_next !== 1'b1)
      running_fall = cycle + 1;
    if (activity_armed) begin
      for (int i = 0; i < SRAMS; i++) begin
        if (sram_enable[i] === 1'b1) begin
          if (sram_last[i] < 0)
            sram_first[i] = cycle + 1;
          else if (cycle - sram_last[i] > sram_gap[i])
            sram_gap[i] = cycle - sram_last[i];
          sram_last[i] = cycle + 1;
          sram_accesses[i]++;
        end
      end
    end
  end
`endif

  // Print each SRAM's accesses per cycle and longest idle stretch over the
  // step's edges (first, last], and fail any SRAM idle for more than the limit
  task automatic report_sram_activity(input string label, input longint first,
                                      input longint last);
    longint cycles;
    longint idle;
    longint idle_max;
    int idle_limit;
    int least;
    activity_armed = 1'b0;
    cycles = last - first;
`ifdef BENCH_PORTS_ONLY
    $display("[%0t] %s: SRAM activity not measured in a run that sees only the engine's ports",
             $realtime, label);
`else
    if (!$value$plusargs("sram_idle_limit=%d", idle_limit))
      idle_limit = 64;

    // Check the step's edges against the host's own flag
    if (running_rise != first || running_fall != last)
      check_failed($sformatf("%s: step taken as edges %0d to %0d, host ran from %0d to %0d",
                             label, first, last, running_rise, running_fall));

    idle_max = 0;
    least = 0;
    for (int i = 0; i < SRAMS; i++) begin
      idle = sram_idle(i, first, last);
      $display("[%0t] %s: %s %0d accesses, longest idle %0d cycles", $realtime, label,
               sram_name(i), sram_accesses[i], idle);
      $display("FIGURE %s_sram_%s_per_cycle %s", label, sram_name(i),
               ratio_text(sram_accesses[i], cycles));
      if (sram_first[i] >= 0 && (sram_first[i] <= first || sram_last[i] > last))
        check_failed($sformatf("%s: %s accessed at edge %0d or %0d, outside the step", label,
                               sram_name(i), sram_first[i], sram_last[i]));
      if (idle > idle_limit)
        check_failed($sformatf("%s: %s idle for %0d consecutive cycles, limit %0d", label,
                               sram_name(i), idle, idle_limit));
      if (idle > idle_max)
        idle_max = idle;
      if (sram_accesses[i] < sram_accesses[least])
        least = i;
    end
    $display("[%0t] %s: least busy SRAM %s", $realtime, label, sram_name(least));
    $display("FIGURE %s_sram_idle_max %0d", label, idle_max);
    $display("FIGURE %s_sram_per_cycle_min %s", label, ratio_text(sram_accesses[least], cycles));
`endif
  endtask
