// Scheduler quiet window checker

  `define EVT_PORTS_ANY(path) {|dut.u_port_7.path, |dut.u_port_6.path, |dut.u_port_5.path, \
      |dut.u_port_4.path, |dut.u_port_3.path, |dut.u_port_2.path, |dut.u_port_1.path, \
      |dut.u_port_0.path}
  `define EVT_WALKERS_ANY(path) {|dut.u_walker_3.path, |dut.u_walker_2.path, \
      |dut.u_walker_1.path, |dut.u_walker_0.path}

  // Flags pass three registers on their way to the scheduler's test
  localparam int QUIET_FLAG_REGISTERS = 3;
  int quiet_window = 4;

  // Work held in the engine, by unit
  wire [7:0] live_busy = `EVT_PORTS_ANY(u_select.busy);
  wire [7:0] live_ready = `EVT_PORTS_ANY(u_select.ready);
  wire [7:0] live_updates = `EVT_PORTS_ANY(u_select.update_count);
  wire [7:0] live_entries = `EVT_PORTS_ANY(u_select.wake_valid_q) |
                            `EVT_PORTS_ANY(u_select.done_valid_q);
  wire [7:0] live_results = `EVT_PORTS_ANY(u_result.head_valid) | `EVT_PORTS_ANY(u_result.waiting) |
                            `EVT_PORTS_ANY(u_result.far_valid) | `EVT_PORTS_ANY(u_result.mem_valid);
  wire [7:0] live_writes = `EVT_PORTS_ANY(u_write_queue_0.count) |
                           `EVT_PORTS_ANY(u_write_queue_1.count) | `EVT_PORTS_ANY(second_valid);
  wire [7:0] live_issue = ~`EVT_PORTS_ANY(u_issue.empty);
  wire [3:0] live_lists = `EVT_WALKERS_ANY(stream_on) | `EVT_WALKERS_ANY(read_valid) |
                          `EVT_WALKERS_ANY(entry_valid);
  wire [3:0] live_sends = `EVT_WALKERS_ANY(wake_valid) | `EVT_WALKERS_ANY(done_valid) |
                          `EVT_WALKERS_ANY(copy_request);
  wire live_router = |dut.u_router.land_fresh | |dut.u_router.slot_valid |
                     |dut.u_router.walk_grant | |dut.u_router.far_grant_q;
  wire live_copy = |dut.u_copy.copy_valid | |dut.u_copy.copy_grant;
  wire live_memory = (dut.u_memory.state != 3'd0) | dut.u_memory.loading | |dut.u_memory.mem_grant;
  wire live_host = |dut.spine_port_access | |dut.row_port_access | |dut.spine_walker_access |
                   |dut.row_walker_access;
  wire [7:0] live_tiles = ~dut.upd_idle | dut.res_valid | dut.res_credit;

  // Quiet flags still on their way to the scheduler
  wire [7:0] flag_work = ~`EVT_PORTS_ANY(work_idle) | ~dut.u_scheduler.work_idle_q;
  wire [7:0] flag_ready = (`EVT_PORTS_ANY(ready_any) | dut.u_scheduler.ready_any_q) &
                          dut.port_enable;
  wire [7:0] flag_tiles = ~`EVT_PORTS_ANY(tile_idle) | ~dut.u_scheduler.tile_idle_q;
  wire [3:0] flag_walkers = ~`EVT_WALKERS_ANY(idle) | ~dut.u_scheduler.walker_idle_q;
  wire flag_shared = ~dut.u_router.idle | ~dut.u_copy.idle | ~dut.u_memory.idle |
                     ~dut.u_scheduler.router_idle_q | ~dut.u_scheduler.copy_idle_q |
                     ~dut.u_scheduler.memory_idle_q;

  `undef EVT_PORTS_ANY
  `undef EVT_WALKERS_ANY

  wire live_engine = |{live_busy, live_updates, live_entries, live_results, live_writes, live_issue,
                       live_lists, live_sends, live_router, live_copy, live_memory, live_host};

  // Consecutive quiet cycles up to this one, for each region's test, and their values
  // QUIET_FLAG_REGISTERS cycles back, which is what the scheduler sees now
  int active_run = 0;
  int update_run = 0;
  int tiles_run = 0;
  int active_seen [QUIET_FLAG_REGISTERS];
  int update_seen [QUIET_FLAG_REGISTERS];
  int tiles_seen [QUIET_FLAG_REGISTERS];
  int region_age = 0;
  bit region_was_update = 1'b0;
  int region_ends = 0;
  int window_failures = 0;

  // Take another window from +quiet_window. Any other value than four fails every region end,
  // which shows the check at work.
  initial begin
    if ($value$plusargs("quiet_window=%d", quiet_window))
      $display("[%0t] quiet window checker expects %0d quiet cycles", $realtime, quiet_window);
  end

  function automatic string live_items(input bit active, input bit tiles);
    string text;
    text = "";
    if (|live_busy) text = {text, $sformatf(" busy slots on ports %02h,", live_busy)};
    if (active && |(live_ready & dut.port_enable))
      text = {text, $sformatf(" ready slots on ports %02h,", live_ready & dut.port_enable)};
    if (|live_updates) text = {text, $sformatf(" released updates on ports %02h,", live_updates)};
    if (|live_entries) text = {text, $sformatf(" wakes or dones at ports %02h,", live_entries)};
    if (|live_results) text = {text, $sformatf(" results at ports %02h,", live_results)};
    if (|live_writes) text = {text, $sformatf(" writes or copies at ports %02h,", live_writes)};
    if (|live_issue) text = {text, $sformatf(" issues on ports %02h,", live_issue)};
    if (|live_lists) text = {text, $sformatf(" lists in walkers %01h,", live_lists)};
    if (|live_sends) text = {text, $sformatf(" wakes, dones or copies from walkers %01h,", live_sends)};
    if (live_router) text = {text, " a list crossing the router,"};
    if (live_copy) text = {text, " a copy on the bus,"};
    if (live_memory) text = {text, " a memory access,"};
    if (live_host) text = {text, " a host access in the spine,"};
    if (tiles && |live_tiles) text = {text, $sformatf(" work in tiles %02h,", live_tiles)};
    if (|flag_work) text = {text, $sformatf(" port flags %02h,", flag_work)};
    if (active && |flag_ready) text = {text, $sformatf(" ready flags %02h,", flag_ready)};
    if (tiles && |flag_tiles) text = {text, $sformatf(" tile flags %02h,", flag_tiles)};
    if (|flag_walkers) text = {text, $sformatf(" walker flags %01h,", flag_walkers)};
    if (flag_shared) text = {text, " router, copy bus or memory flags,"};
    return text;
  endfunction

  function automatic void window_failed(input string message);
    window_failures++;
    if (window_failures <= 4)
      check_failed($sformatf("quiet window: %s", message));
    else
      error_count++;
  endfunction

  // Judge the scheduler's decision of every cycle
  always @(posedge clk) begin
    bit decide, update_region, expected, end_step, open_update;
    int run, seen, window;
    string kind, items;

    if (dut.main_sync_reset_n !== 1'b1) begin
      active_run = 0;
      update_run = 0;
      tiles_run = 0;
      for (int i = 0; i < QUIET_FLAG_REGISTERS; i++) begin
        active_seen[i] = 0;
        update_seen[i] = 0;
        tiles_seen[i] = 0;
      end
      region_age = 0;
    end else begin
      active_run = (!live_engine && !(|(live_ready & dut.port_enable))) ? active_run + 1 : 0;
      update_run = (!live_engine && !(|live_tiles)) ? update_run + 1 : 0;
      tiles_run = !(|live_tiles) ? tiles_run + 1 : 0;

      // Count the cycles of the open region from the one where the scheduler's count restarts
      update_region = dut.u_scheduler.update_region;
      if (dut.u_scheduler.running !== 1'b1)
        region_age = 0;
      else if (region_age == 0 || update_region != region_was_update)
        region_age = 1;
      else
        region_age++;
      region_was_update = update_region;

      decide = dut.u_scheduler.decide;
      end_step = dut.u_scheduler.end_step;
      open_update = dut.u_scheduler.open_update;
      seen = update_region ? update_seen[QUIET_FLAG_REGISTERS - 1] :
                             active_seen[QUIET_FLAG_REGISTERS - 1];
      run = update_region ? update_run : active_run;
      expected = region_age >= quiet_window && seen >= quiet_window;
      kind = update_region ? "update region close" :
             (end_step ? "step end" : (open_update ? "update region open" : "region end"));
      window = QUIET_FLAG_REGISTERS + quiet_window;

      if (decide) begin
        region_ends++;
        items = live_items(!update_region, update_region || end_step);
        if (items != "")
          window_failed($sformatf("%s at cycle %0d with%s", kind, cycle,
                                  items.substr(0, items.len() - 2)));
        if (!expected)
          window_failed($sformatf("%s at cycle %0d after %0d quiet cycles, %0d expected", kind,
                                  cycle, run, window));
        if (!update_region && end_step != (tiles_seen[QUIET_FLAG_REGISTERS - 1] > 0))
          window_failed($sformatf("%s at cycle %0d, but the tiles were %s %0d cycles before",
                                  kind, cycle, end_step ? "busy" : "idle", QUIET_FLAG_REGISTERS));
        if (end_step)
          $display("[%0t] quiet window: step end at cycle %0d after %0d quiet cycles (%0d checked)",
                   $realtime, cycle, run, region_ends);
      end else if (expected) begin
        window_failed($sformatf("%s not taken at cycle %0d after %0d quiet cycles", update_region ?
                                "update region close" : "active region end", cycle, run));
      end

      for (int i = QUIET_FLAG_REGISTERS - 1; i > 0; i--) begin
        active_seen[i] = active_seen[i - 1];
        update_seen[i] = update_seen[i - 1];
        tiles_seen[i] = tiles_seen[i - 1];
      end
      active_seen[0] = active_run;
      update_seen[0] = update_run;
      tiles_seen[0] = tiles_run;
    end
  end
