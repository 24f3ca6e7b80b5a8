// Host port, ring and reset tests

  // Shift loops on the given ports, all woken; returns the loop words
  function automatic void build_loops(input bit [7:0] ports, input int loops,
                                      input bit [63:0] start, ref int x_port [$],
                                      ref int x_address [$]);
    int one [2];
    int x, slot;
    int none [$];
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port])
        continue;
      one[0] = new_signal(port, 0, known_word(64'd1));
      one[1] = new_signal(port, 1, known_word(64'd1));
      for (int i = 0; i < loops; i++) begin
        slot = add_shift_loop(port, i % 2, start, one[1 - i % 2], none, none, x);
        x_port.push_back(port);
        x_address.push_back(x);
        wake(port, slot);
      end
    end
  endfunction

  // Fields of the status word after a main reset
  function automatic void check_reset_status(input string label, input bit [127:0] status);
    if (status[1:0] !== 2'b00)
      check_failed($sformatf("%s: running and done bits %02b after reset", label, status[1:0]));
    if (status[13:2] !== '0)
      check_failed($sformatf("%s: sticky errors %03h after reset", label, status[13:2]));
    if (status[63:32] !== '0)
      check_failed($sformatf("%s: step counter %0d after reset", label, status[63:32]));
  endfunction

  bit held_reads_sent = 1'b0;

  task automatic test_host();
    bit [127:0] status, perf, word;
    bit [127:0] expected [3];
    int ports [$];
    int addresses [$];
    int x_port [$];
    int x_address [$];
    int spare, address;
    longint start_cycle;
    longint count_before;

    // Status after reset
    host_status(status);
    check_reset_status("host", status);
    if (status[21:14] !== 8'hFF)
      check_failed($sformatf("port enables %02h after reset, defaults FF", status[21:14]));

    // Codes without a meaning give no response
    host_put(command(0));
    host_put(command(9, 1, 3, 17));
    host_put(command(15));
    wait_cycles(40);
    expect_no_response("reserved command codes");

    // Every memory kind at its first and last words and some others
    for (int p = 0; p < PORTS; p++) begin
      int slots [4];
      slots = '{0, 127, 1 + random_below(126), 1 + random_below(126)};
      foreach (slots[i]) begin
        model.set_queue(p, slots[i], random64());
        queue_dirty[p][slots[i]] = 1'b1;
      end
      set_signal(p, 0, random_word(2));
      set_signal(p, 255, random_word(1));
      set_signal(p, 256, random_word(2));
      set_signal(p, 511, random_word(1));
      set_signal(p, 1 + random_below(254), random_word(2));
      set_signal(p, 257 + random_below(254), random_word(2));
    end
    for (int k = 0; k < SENS_BANKS; k++) begin
      model.set_sens(k * 256, random64());
      model.set_sens(k * 256 + 255, random64());
      address = k * 256 + 1 + random_below(254);
      model.set_sens(address, random64());
      sens_dirty[k * 256] = 1'b1;
      sens_dirty[k * 256 + 255] = 1'b1;
      sens_dirty[address] = 1'b1;
    end
    set_memory(0, random_word(2));
    set_memory(255, random_word(2));
    set_memory(256, random_word(2));
    set_memory(511, random_word(2));
    set_memory(1 + random_below(254), random_word(1));
    set_memory(257 + random_below(254), random_word(1));
    load_program();
    check_tables("host load");
    check_state("host load");

    // Targets 4 to 7 drop writes and read zero
    for (int target = 4; target < 8; target++) begin
      host_write(target, 2, 255, random_word(0));
      host_read(TARGET_SIGNAL, 2, 255, word);
      expect_equal("signal word beside a write to no target", word, model.signal[2][255]);
      host_read(target, 2, 255, word);
      expect_equal($sformatf("read of target %0d", target), word, '0);
    end

    // Responses held back by host_out_ready come later and in order
    expected[0] = model.signal[2][255];
    expected[1] = model.memory[511];
    expected[2] = {64'd0, model.queue[7][127]};
    host_out_hold = 1'b1;
    held_reads_sent = 1'b0;
    fork
      begin
        host_put(command(CMD_READ, TARGET_SIGNAL, 2, 255));
        host_put(command(CMD_READ, TARGET_MEMORY, 0, 511));
        host_put(command(CMD_READ, TARGET_QUEUE, 7, 127));
        held_reads_sent = 1'b1;
      end
    join_none
    wait_cycles(60);
    if (host_responses.size() != 0)
      check_failed("a response was taken while host_out_ready was low");
    host_out_hold = 1'b0;
    while (!held_reads_sent)
      clk_fall();
    for (int i = 0; i < 3; i++) begin
      host_get(word);
      expect_equal($sformatf("held response %0d", i), word, expected[i]);
    end

    // A step of shift loops on port 0, with a probe on its third slot
    next_slot[0] = 0;
    next_signal[0][0] = 16;
    next_signal[0][1] = 16;
    build_loops(8'h01, 4, '1, x_port, x_address);
    spare = new_signal(0, 1, known_word(0));
    load_program();
    host_probe(0, 2, 0, 2);
    host_status(status);
    count_before = longint'(status[63:32]);
    model.step();
    host_start();
    start_cycle = cycle;

    // Status, perf, probe and clear act at once while the step runs
    wait_cycles(150);
    host_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      check_failed($sformatf("status bits %02b while a step runs", status[1:0]));
    host_perf(perf);
    if (perf[31:0] == 0 || perf[31:0] >= 260)
      check_failed($sformatf("perf while running shows %0d operations", perf[31:0]));
    if (probe_a_beat(perf) == 16'hFFFF || probe_a_result(perf) == 16'hFFFF)
      check_failed("probe of the running step shows no beat 0 or result of slot 2");
    host_clear();
    host_probe(0, 0, 0, 0);
    host_status(status);
    if (status[0] !== 1'b1)
      check_failed("the step ended before the test could queue its commands");

    // A read, a write, a wake and a start wait for the step to end
    host_put(command(CMD_READ, TARGET_SIGNAL, 0, x_address[0]));
    host_write(TARGET_SIGNAL, 0, spare, known_word(64'h5EED));
    host_wake(0, 0);
    host_start();
    host_get(word);
    expect_equal("loop word read while running", word, model.signal[0][x_address[0]]);
    $display("[%0t] read issued while running answered %0d cycles after start", $realtime,
             last_response_cycle - start_cycle);
    model.set_signal(0, spare, known_word(64'h5EED));
    model.wake(0, 0);
    model.step();

    // Wait for the second step to end
    forever begin
      host_status(status);
      if (status[0] == 1'b0 && longint'(status[63:32]) >= count_before + 2)
        break;
      if (cycle - start_cycle > 8000)
        fail("the queued start did not run a second step");
      wait_cycles(8);
    end
    if (longint'(status[63:32]) != count_before + 2 || status[1] !== 1'b1)
      check_failed($sformatf("status %016h after two steps", status[63:0]));
    host_perf(perf);
    if (perf[31:0] != 1)
      check_failed($sformatf("the step after a queued wake started %0d operations", perf[31:0]));
    if (probe_a_beat(perf) == 16'hFFFF)
      check_failed("probe armed while running did not time the next step");
    check_state("host");
    long_step();
  endtask

  // A step past the probe's range. A NOT loop on port 0 wakes itself until its port is disabled,
  // and port 1's operation issues only after the ring enables the port, past cycle 65535.
  task automatic long_step();
    bit [127:0] status, perf;
    int loop, toggle, late;
    longint count_before;

    loop = new_slot(0);
    toggle = new_signal(0, 0, known_word(0));
    void'(add_op(0, OP_NOT, 1, toggle, 0, 0, toggle, wake_one(0, 0, loop), 1'b0, 0, loop));
    late = filler_op(1, 0);
    wake(0, loop);
    wake(1, late);
    ring_apply(8'hFD, 8'h00);
    load_program();
    host_probe(1, late, 0, loop);
    host_status(status);
    count_before = longint'(status[63:32]);
    extend_watchdog(90000);
    host_start();

    // Nothing probed has happened by cycle 66000
    wait_cycles(66000);
    host_perf(perf);
    if (perf[63:32] < 65536)
      check_failed($sformatf("perf shows %0d cycles of a step running for 66000", perf[63:32]));
    if (perf[111:64] !== '1)
      check_failed($sformatf("probe fields %012h before the probed events", perf[111:64]));

    // Enable port 1, then stop the loop by disabling port 0
    ring_apply(8'hFF, 8'h00);
    ring_apply(8'hFE, 8'h00);
    wait_step_end(count_before, 4000, status);
    host_perf(perf);
    $display("[%0t] long step: %0d operations in %0d cycles, probe %04h %04h %04h", $realtime,
             perf[31:0], perf[63:32], perf[79:64], perf[95:80], perf[111:96]);
    if (perf[63:32] < 66000)
      check_failed($sformatf("long step took %0d cycles", perf[63:32]));
    if (probe_a_beat(perf) != 16'hFFFE || probe_a_result(perf) != 16'hFFFE ||
        probe_b_beat(perf) != 16'hFFFE)
      check_failed($sformatf("probe fields %012h past cycle 65535, expected fffefffefffe",
                             perf[111:64]));

    // The loop's ready bit stays set on the disabled port, and its word is left unchecked
    model.signal_known[0][toggle] = 1'b0;
    model.step();
    check_state("long step");
  endtask

  task automatic test_ring();
    bit [35:0] first, second, seen, readback;
    bit [127:0] status, perf;
    int k0, y0, z1, k2, y2, z3, k4, y4, z4, slot, src, dst, slot_p5, w, c;
    int lone_tile;
    bit [7:0] beat_errors;
    bit [63:0] entries [$];
    longint count_before;
    bit ended;

    // The shift register starts clear and is exactly 36 bits long. The second word has every
    // status bit set, so that a status load in an idle cycle would show.
    first = 36'(random64());
    second = 36'(random64()) | 36'hF_00DB_6DB6;
    @(negedge ring_clk);
    ring_exchange(first, seen);
    if (seen !== '0)
      check_failed($sformatf("ring after reset reads %09h, expected zeros", seen));
    ring_exchange(second, seen);
    if (seen !== first)
      check_failed($sformatf("ring returned %09h after 36 shifts, expected %09h", seen, first));
    host_status(status);
    if (status[21:14] !== 8'hFF)
      check_failed($sformatf("shifting without an update changed the enables to %02h",
                             status[21:14]));

    // Idle ring cycles hold every bit
    @(negedge ring_clk);
    ring_exchange(second, seen);
    if (seen !== second)
      check_failed($sformatf("ring returned %09h after idle cycles, expected %09h", seen, second));

    // Port 5 disabled, force_change on tile 2
    ring_apply(8'hDF, 8'h04);
    @(negedge ring_clk);
    ring_exchange(ring_config(8'hDF, 8'h04), readback);
    if (readback !== ring_config(8'hDF, 8'h04))
      check_failed($sformatf("ring read back %09h after the update, expected %09h", readback,
                             ring_config(8'hDF, 8'h04)));

    // Unchanged results on port 2 are walked, on port 4 they are not
    k2 = new_signal(2, 0, known_word(64'h22));
    y2 = new_signal(2, 1, known_word(64'h22));
    z3 = filler_op(3, 0);
    wake(2, add_op(2, OP_BUF, 64, k2, 0, 0, y2, wake_one(1, 3, z3)));
    k2 = new_signal(2, 0, known_word(64'h33));
    y2 = new_signal(2, 1, known_word(64'h33));
    z3 = filler_op(3, 0);
    wake(2, add_op(2, OP_BUF, 64, k2, 0, 0, y2, wake_one(1, 3, z3), 1'b1));
    k4 = new_signal(4, 0, known_word(64'h44));
    y4 = new_signal(4, 1, known_word(64'h44));
    z4 = filler_op(4, 0);
    wake(4, add_op(4, OP_BUF, 64, k4, 0, 0, y4, wake_one(2, 4, z4)));

    // An operation on the disabled port must not start
    slot_p5 = filler_op(5, 0);
    wake(5, slot_p5);
    load_program();
    host_probe(5, slot_p5, 5, slot_p5);
    host_status(status);
    count_before = longint'(status[63:32]);
    model.step();
    host_start();
    ended = 1'b0;
    for (int polls = 0; polls < 100 && !ended; polls++) begin
      wait_cycles(20);
      host_status(status);
      ended = (status[0] == 1'b0 && longint'(status[63:32]) > count_before);
    end
    host_perf(perf);
    if (probe_a_beat(perf) != 16'hFFFF)
      check_failed("an operation started on a disabled port");
    if (ended) begin
      $display("[%0t] step ended with the disabled port's ready bit set", $realtime);
      check_state("force_change and port enable");
      ring_apply(8'hFF, 8'h04);
      run_step("re-enabled port", 2000, perf);
    end else begin
      $display("[%0t] NOTE step waits for the disabled port's ready bit; enabling it", $realtime);
      ring_apply(8'hFF, 8'h04);
      model.step();
      wait_step_end(count_before, 2000, status);
    end
    check_state("re-enabled port");

    // Overflow on port 6 and an order error at walker 1, read back on the ring
    c = new_signal(6, 0, known_word(64'hFACE));
    for (int i = 0; i < 17; i++) begin
      dst = new_signal(6, 1, known_word(64'(i)));
      wake(6, add_op(6, OP_BUF, 64, c, 0, 0, dst, empty_list(3), 1'b1));
    end
    c = new_signal(3, 0, known_word(64'h0BAD));
    dst = new_signal(3, 1, known_word(0));
    w = new_signal(2, 1, known_word(0));
    slot = filler_op(2, 0);
    entries.push_back(wake_entry(1'b0, wake_target(2, slot)));
    entries.push_back(copy_entry(1'b1, copy_target(2, w)));
    wake(3, add_op(3, OP_BUF, 64, c, 0, 0, dst, new_list(1, entries)));
    load_program();
    run_step("sticky errors", 2000, perf);
    check_state("sticky errors");
    ring_read_status(8'hFF, 8'h04, readback);
    for (int k = 0; k < 4; k++)
      if (readback[ring_top_bit(8 + k)] !== (k == 1))
        check_failed($sformatf("ring order error bit of walker %0d reads %b", k,
                               readback[ring_top_bit(8 + k)]));
    for (int t = 0; t < 8; t++) begin
      if (readback[ring_tile_bit(t, 1)] !== (t == 6))
        check_failed($sformatf("ring overflow bit of tile %0d reads %b", t,
                               readback[ring_tile_bit(t, 1)]));
      if (readback[ring_tile_bit(t, 2)] !== 1'b0)
        check_failed($sformatf("ring beat error bit of tile %0d is set", t));
      if (readback[ring_tile_bit(t, 0)] !== (t == 2))
        check_failed($sformatf("ring force_change bit of tile %0d reads back %b", t,
                               readback[ring_tile_bit(t, 0)]));
    end

    // Lone beat 0 at tile 5 between steps
    lone_tile = -1;
`ifndef BENCH_PORTS_ONLY
    // Force the tile's link inputs for one rising edge, so that no beat 1 follows. The port
    // sends nothing here, so no slot waits for the dropped operation. Runs that see only the
    // engine's ports skip this and expect every beat error bit clear.
    lone_tile = 5;
    clk_fall();
    if (dut.u_port_5.u_issue.op_valid !== 1'b0)
      check_failed("port 5 sends a beat in the cycle of the lone beat 0");
    force dut.u_tile_5.op_valid = 1'b1;
    force dut.u_tile_5.op_ctl = '0;
    clk_fall();

    // Force op_valid low for the next edge rather than release it now, because a released
    // net can keep its forced value until the next edge in Verilator
    force dut.u_tile_5.op_valid = 1'b0;
    if (dut.u_port_5.u_issue.op_valid !== 1'b0)
      check_failed("port 5 sends a beat in the cycle after the lone beat 0");
    clk_fall();
    release dut.u_tile_5.op_valid;
    release dut.u_tile_5.op_ctl;
    clk_fall();
    $display("[%0t] lone beat 0 driven at tile %0d by cycle %0d", $realtime, lone_tile, cycle);
`endif

    // Overflow every other tile too, so that each tile's status crosses to the ring
    for (int port = 0; port < PORTS; port++) begin
      if (port == 6)
        continue;
      c = new_signal(port, 0, known_word(64'hF00D + 64'(port)));
      for (int i = 0; i < 17; i++) begin
        dst = new_signal(port, 1, known_word(64'(i)));
        wake(port, add_op(port, OP_BUF, 64, c, 0, 0, dst, empty_list(port / 2), 1'b1));
      end
    end
    load_program();
    run_step("overflow on every tile", 4000, perf);
    check_state("overflow on every tile");
    ring_read_status(8'hFF, 8'h04, readback);
    for (int t = 0; t < 8; t++) begin
      if (readback[ring_tile_bit(t, 1)] !== 1'b1)
        check_failed($sformatf("ring overflow bit of tile %0d reads %b after its overflow", t,
                               readback[ring_tile_bit(t, 1)]));
      beat_errors[t] = readback[ring_tile_bit(t, 2)];
      if (t == lone_tile && beat_errors[t] !== 1'b1)
        check_failed($sformatf("ring beat error bit of tile %0d reads %b after a lone beat 0", t,
                               beat_errors[t]));
      if (t != lone_tile && beat_errors[t] !== 1'b0)
        check_failed($sformatf("ring beat error bit of tile %0d is set", t));
    end
    $display("[%0t] ring beat error bits %08b after the overflow step", $realtime, beat_errors);

    host_clear();
    model.clear_sticky();
    check_status("after clear");

    // force_change on tile 0 from a later update walks an unchanged result on port 0
    ring_apply(8'hFF, 8'h05);
    k0 = new_signal(0, 0, known_word(64'h11));
    y0 = new_signal(0, 1, known_word(64'h11));
    z1 = filler_op(1, 0);
    wake(0, add_op(0, OP_BUF, 64, k0, 0, 0, y0, wake_one(0, 1, z1)));
    load_program();
    run_step("force_change on tile 0", 2000, perf);
    check_state("force_change on tile 0");
  endtask

  task automatic test_main_reset();
    int x_port [$];
    int x_address [$];
    int product_address [$];
    int product_slot [$];
    int two, slot, x;
    bit [127:0] status, perf;
    bit taken;
    int wait_release;

    // Port 7 disabled, so the applied configuration differs from the defaults
    ring_apply(8'h7F, 8'h00);
    for (int i = 0; i < 16; i++)
      set_memory(i * 32, random_word(1));
    build_loops(8'h7F, 12, '1, x_port, x_address);

    // Multiply loops x = x * 2 on port 0, so that its multiply queue is busy at the reset
    two = new_signal(0, 1, known_word(64'd2));
    for (int i = 0; i < 6; i++) begin
      slot = new_slot(0);
      x = new_signal(0, 0, known_word('1));
      void'(add_op(0, OP_MUL, 64, x, two, 0, x, wake_one(0, 0, slot), 1'b0, 0, slot));
      product_address.push_back(x);
      product_slot.push_back(slot);
      wake(0, slot);
    end
    load_program();
    host_status(status);
    host_start();
    wait_cycles(300);
    host_status(status);
    if (status[0] !== 1'b1)
      fail("the step ended before the main reset");

    // Main reset alone, mid-step; no beat may be taken while it is held
    $display("[%0t] main reset asserted at cycle %0d", $realtime, cycle);
    rst_n = 1'b0;
    wait_cycles(3);
    host_in_data = command(CMD_STATUS);
    host_in_valid = 1'b1;
    for (int i = 0; i < 20; i++) begin
      if (host_in_ready !== 1'b0)
        check_failed($sformatf("host_in_ready is %b during the main reset", host_in_ready));
      clk_fall();
    end
    rst_n = 1'b1;

    // The command waiting at release is taken in the first cycle after the reset ends
    wait_release = 0;
    forever begin
      taken = (host_in_ready === 1'b1);
      clk_fall();
      wait_release++;
      if (taken)
        break;
      if (wait_release > 50)
        fail("host_in_ready did not rise after the main reset");
    end
    host_in_valid = 1'b0;
    $display("[%0t] first host beat taken %0d cycles after the reset was released", $realtime,
             wait_release);
    if (wait_release > RESET_RELEASE_CYCLES + 2)
      check_failed($sformatf("host port took its first beat %0d cycles after reset", wait_release));
    host_get(status);
    check_reset_status("first access after main reset", status);

    // Configuration comes back from the ring's shadows
    wait_cycles(40);
    host_status(status);
    if (status[21:14] !== 8'h7F)
      check_failed($sformatf("port enables %02h after main reset, applied 7F", status[21:14]));

    // Every SRAM word outside the interrupted loops is kept
    model.main_reset();
    foreach (x_port[i])
      model.signal_known[x_port[i]][x_address[i]] = 1'b0;
    foreach (product_address[i])
      model.signal_known[0][product_address[i]] = 1'b0;
    check_state("contents after main reset");
    check_tables("tables after main reset");

    // One-cycle main resets at six offsets while the multiply loops run, since a reset that
    // short leaves no second reset cycle to clear a multiply finishing in the first
    for (int offset = 0; offset < 6; offset++) begin
      foreach (product_slot[i])
        wake(0, product_slot[i]);
      load_program();
      host_start();
      wait_cycles(60 + offset);
      rst_n = 1'b0;
      clk_fall();
      rst_n = 1'b1;
      wait_cycles(RESET_RELEASE_CYCLES + 4);
      model.main_reset();
    end
    $display("[%0t] six one-cycle main resets done", $realtime);

    // A fresh step from reloaded loop words
    foreach (x_port[i]) begin
      set_signal(x_port[i], x_address[i], known_word(64'hFFFF_0000_FFFF_0000));
      wake(x_port[i], i % 12);
    end
    foreach (product_address[i]) begin
      set_signal(0, product_address[i], known_word(64'hFFFF_0000_FFFF_0000));
      wake(0, product_slot[i]);
    end
    load_program();
    run_step("fresh step after main reset", 6000, perf);
    check_state("fresh step after main reset");
    reset_in_memory_writes();
  endtask

  // Main reset inside an update region of modeled-memory writes. A write that the reset cuts off
  // is made or not, so every word holds its old or its new value. The memory controller takes a
  // write every five cycles, so the reset is moved one cycle a trial over ten cycles in the middle
  // of the writes, and lands at least once in each cycle of a write.
  task automatic reset_in_memory_writes();
    int addresses [$];
    int ports [$];
    int slots [$];
    bit [127:0] old_words [$];
    bit [127:0] new_words [$];
    int address, src_a, src_b;
    bit [127:0] perf, status, word;
    int length, landed;

    // Four writes on each of ports 0 to 5, to words in both memory banks
    for (int port = 0; port < 6; port++)
      for (int i = 0; i < 4; i++) begin
        address = claim_memory(MEMORY_WORDS);
        old_words.push_back(random_word(1));
        new_words.push_back(random_word(1));
        set_memory(address, old_words[$]);
        src_a = new_signal(port, 0, known_word(64'(address)));
        src_b = new_signal(port, 1, new_words[$]);
        ports.push_back(port);
        addresses.push_back(address);
        slots.push_back(add_op(port, OP_MWR, 64, src_a, src_b, 0,
                               new_signal(port, i % 2, random_word(0)), empty_list(port / 2)));
        wake(port, slots[$]);
      end
    load_program();
    run_step("memory writes", 4000, perf);
    check_state("memory writes");
    length = int'(perf[63:32]);

    for (int back = 30; back < 40; back++) begin
      // Restore the old words and run the writes again
      foreach (addresses[i]) begin
        set_memory(addresses[i], old_words[i]);
        wake(ports[i], slots[i]);
      end
      load_program();
      host_status(status);
      host_start();
      extend_watchdog(4000);
      wait_cycles(length - back);
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      model.main_reset();

      // Wait for the applied configuration to return
      for (int polls = 0; polls < 20; polls++) begin
        wait_cycles(10);
        host_status(status);
        if (status[21:14] == 8'h7F)
          break;
      end
      if (status[21:14] !== 8'h7F)
        check_failed($sformatf("port enables %02h after a main reset, applied 7F", status[21:14]));

      // Read every word back
      foreach (addresses[i])
        host_put(command(CMD_READ, TARGET_MEMORY, 0, addresses[i]));
      landed = 0;
      foreach (addresses[i]) begin
        host_get(word);
        if (word === new_words[i])
          landed++;
        else if (word !== old_words[i])
          check_failed($sformatf("memory %03h cut by a main reset: %032h, expected %032h or %032h",
                                 addresses[i], word, old_words[i], new_words[i]));
      end
      $display("[%0t] main reset %0d cycles before the step end: %0d of %0d writes made",
               $realtime, back, landed, addresses.size());
      if (landed == 0 || landed == addresses.size())
        check_failed($sformatf("main reset %0d cycles before the step end missed the writes",
                               back));
    end

    // Leave the old words in place
    foreach (addresses[i])
      set_memory(addresses[i], old_words[i]);
    load_program();
    check_state("memory after main resets in its writes");
  endtask

  task automatic test_ring_reset();
    int x_port [$];
    int x_address [$];
    bit [127:0] status, perf;
    bit [35:0] pattern, seen, unused;
    longint count_before;

    ring_apply(8'h7F, 8'h00);
    build_loops(8'h7F, 16, '1, x_port, x_address);
    load_program();
    host_status(status);
    count_before = longint'(status[63:32]);
    model.step();
    host_start();
    wait_cycles(100);

    // Fill every segment with ones, then reset the ring alone, long after the last update,
    // with the transfer request still high
    @(negedge ring_clk);
    ring_exchange('1, unused);
    $display("[%0t] ring reset asserted at cycle %0d", $realtime, cycle);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    clk_fall();
    host_status(status);
    if (status[21:14] !== 8'h7F)
      check_failed($sformatf("port enables %02h after a ring reset, applied 7F", status[21:14]));

    // Read every segment back as zeros
    @(negedge ring_clk);
    ring_exchange('0, seen);
    if (seen !== '0)
      check_failed($sformatf("ring filled with ones reads %09h after a ring reset, expected zeros",
                             seen));

    // An update followed at once by a ring reset
    @(negedge ring_clk);
    ring_exchange(ring_config(8'h7F, 8'h00), unused);
    ring_update_pulse();
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Shift from the first ring cycle after the reset ends
    repeat (RESET_RELEASE_CYCLES) @(negedge ring_clk);
    pattern = 36'(random64());
    ring_exchange(pattern, seen);
    if (seen !== '0)
      check_failed($sformatf("ring after a ring reset reads %09h, expected zeros", seen));
    ring_exchange(ring_config(8'h7F, 8'h00), seen);
    if (seen !== pattern)
      check_failed($sformatf("ring shifted from the first cycle after reset returned %09h, expected %09h",
                             seen, pattern));
    clk_fall();
    host_status(status);
    if (status[0] !== 1'b1)
      fail("the step ended before the ring resets were done");
    if (status[21:14] !== 8'h7F)
      check_failed($sformatf("port enables %02h after update and ring reset, applied 7F",
                             status[21:14]));

    // Results are those of an undisturbed step
    wait_step_end(count_before, 8000, status);
    host_perf(perf);
    $display("[%0t] step under ring resets: %0d operations in %0d cycles", $realtime, perf[31:0],
             perf[63:32]);
    if (perf[31:0] != 32'(x_port.size() * 65))
      check_failed($sformatf("%0d operations under ring resets, expected %0d", perf[31:0],
                             x_port.size() * 65));
    check_state("ring reset");

    // The ring still applies a configuration
    ring_apply(8'hFF, 8'h00);
  endtask
