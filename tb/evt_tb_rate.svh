// Throughput, power-virus, latency and placement tests

  function automatic string ratio_text(input longint numerator, input longint denominator);
    real ratio;
    ratio = denominator == 0 ? 0.0 : real'(numerator) / real'(denominator);
    return $sformatf("%.3f", ratio);
  endfunction

  // Self-terminating shift loop: dst = dst SHL 1, waking its own slot while it changes
  function automatic int add_shift_loop(input int port, input int bank, input bit [63:0] start,
                                        input int one_address, input int extra_ports [$],
                                        input int extra_slots [$], output int x);
    int slot;
    int ports [$];
    int slots [$];
    slot = new_slot(port);
    x = new_signal(port, bank, known_word(start));
    ports.push_back(port);
    slots.push_back(slot);
    foreach (extra_ports[i]) begin
      ports.push_back(extra_ports[i]);
      slots.push_back(extra_slots[i]);
    end
    void'(add_op(port, OP_SHL, 64, x, one_address, 0, x, wake_list(port / 2, ports, slots),
                 1'b0, 0, slot));
    return slot;
  endfunction

  // Self-terminating part-select loop: x = x[imm+63:imm] with X shifted in, waking its own slot
  function automatic int add_slice_loop(input int port, input int bank, input bit [127:0] start,
                                        input int amount, output int x);
    int slot;
    slot = new_slot(port);
    x = new_signal(port, bank, start);
    void'(add_op(port, OP_SLICE, 64, x, 0, 0, x, wake_one(port / 2, port, slot), 1'b0, amount,
                 slot));
    return slot;
  endfunction

  task automatic test_workload();
    int source [2][4];
    int x, slot, bank, dst;
    bit [4:0] opcodes [8];
    bit [127:0] perf;
    longint evaluations_before;
    longint expected;

    opcodes = '{OP_ADD, OP_XOR, OP_AND, OP_OR, OP_SUB, OP_SHR, OP_LTU, OP_MERGE};
    for (int port = 0; port < PORTS; port++) begin
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 4; i++)
          source[b][i] = new_signal(port, b, random_word(i == 3));

      // One-source loops of 33 evaluations each, destinations alternating between banks.
      // Lowest-slot select runs them in groups of seven at a 13-cycle loop, or of eight at
      // a 15-cycle one, and 56 loops split evenly either way.
      for (int i = 0; i < 56; i++) begin
        slot = add_slice_loop(port, i % 2, random_word(0), 2, x);
        wake(port, slot);
      end

      // Independent operations fill any gap and the end of the step
      for (int i = 0; i < 72; i++) begin
        bank = i % 2;
        dst = new_signal(port, bank, random_word(0));
        slot = add_op(port, opcodes[i % 8], 64, source[bank][i % 4], source[1 - bank][(i / 4) % 4],
                      0, dst, empty_list(port / 2));
        wake(port, slot);
      end
    end

    load_program();
    evaluations_before = model.evaluations;
    run_step("workload", 12000, perf);
    expected = model.evaluations - evaluations_before;
    if (longint'(perf[31:0]) != expected)
      check_failed($sformatf("workload started %0d operations, model %0d", perf[31:0], expected));
    $display("FIGURE sustained_ops_per_cycle %s", ratio_text(perf[31:0], perf[63:32]));
    $display("FIGURE cycles %0d", perf[63:32]);
    extend_watchdog(40000);
    check_state("workload");
  endtask

  // Power virus. Rings that visit every port carry the step. Each ring
  // operation changes its own word and wakes the ring's next operation, and its
  // list also wakes nine leaves on other ports. Leaves are multiplies and shifts
  // whose results never change, so they cost no walker cycle and no bank write,
  // and a leaf woken again before it issues still ends the step in one state.
  localparam int VIRUS_RINGS = 16;
  localparam int VIRUS_RING_LENGTH = 16;
  localparam int VIRUS_LEAVES = 12;
  localparam int VIRUS_FAN = 9;

  task automatic test_virus();
    bit [63:0] words [2];
    int one [PORTS][2];
    int minus_two [PORTS][2];
    int pattern [PORTS][2][2];
    int product [PORTS][2];
    int shifted [PORTS][2];
    int ring_slot [PORTS][$];
    int leaf_slot [PORTS][VIRUS_LEAVES];
    int next_leaf [PORTS];
    int reader_port [2];
    int reader_slot [2];
    int ports [$];
    int slots [$];
    int port, next_port, index, next_index, bank, address, target, x;
    bit [127:0] perf;
    longint first, last;

    // Constant operands in both banks of every port
    words = '{64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA};
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < 2; b++) begin
        one[p][b] = new_signal(p, b, known_word(64'd1));
        minus_two[p][b] = new_signal(p, b, known_word(-64'sd2));
        for (int k = 0; k < 2; k++)
          pattern[p][b][k] = new_signal(p, b, known_word(words[k]));
        product[p][b] = new_signal(p, b, known_word(words[0] * words[1]));
        shifted[p][b] = new_signal(p, b, known_word(words[b]));
      end

    // Memory readers in the lowest slots of ports 0 and 7, one for each
    // modeled-memory bank. Each reads a word equal to its old value.
    reader_port = '{0, 7};
    for (int k = 0; k < 2; k++) begin
      port = reader_port[k];
      address = k == 0 ? 9'h0AA : 9'h155;
      set_memory(address, {64'd0, words[k] ^ 64'h0F0F_0000_0000_0000});
      reader_slot[k] = add_op(port, OP_MRD, 64, new_signal(port, k, known_word(64'(address))),
                              0, 0, new_signal(port, 1 - k, model.memory[address]),
                              empty_list(port / 2));
      wake(port, reader_slot[k]);
    end

    // Ring r's operation j lies on port (r + j) % PORTS. Slots go in order of
    // j, because a ring that held the lowest slots on every port would win
    // every tie and the rings would end far apart.
    for (int r = 0; r < VIRUS_RINGS; r++)
      for (int j = 0; j < VIRUS_RING_LENGTH; j++)
        ring_slot[(r + j) % PORTS].push_back(0);
    for (int j = 0; j < VIRUS_RING_LENGTH; j++)
      for (int r = 0; r < VIRUS_RINGS; r++) begin
        port = (r + j) % PORTS;
        ring_slot[port][(r * VIRUS_RING_LENGTH + j) / PORTS] = new_slot(port);
      end

    // Leaves, multiplies and shifts in turn, on operands 5555 and AAAA
    for (int p = 0; p < PORTS; p++) begin
      next_leaf[p] = 0;
      for (int i = 0; i < VIRUS_LEAVES; i++) begin
        bank = (i / 2) % 2;
        if (i % 2 == 0)
          leaf_slot[p][i] = add_op(p, OP_MUL, 64, pattern[p][bank][(i / 4) % 2],
                                   pattern[p][1 - bank][1 - (i / 4) % 2], 0, product[p][bank],
                                   empty_list(p / 2));
        else
          leaf_slot[p][i] = add_op(p, bank ? OP_SHR : OP_SHL, 64, pattern[p][bank][bank],
                                   one[p][1 - bank], 0, shifted[p][1 - bank], empty_list(p / 2));
        wake(p, leaf_slot[p][i]);
      end
    end

    // Ring operations, shifts at even positions and multiplies at odd ones.
    // Shifts move 5555 left in even rings and AAAA right in odd rings, so the
    // word flips between the two patterns, and multiplies take x * -2 from 1,
    // so its sign flips. Every word changes at exactly 64 laps and each ring
    // stops at its first unchanged result. The first list entry wakes the next
    // operation and leaves on ports +2 to +5, the second leaves on ports +1 to
    // +5. Operations on port 4 reach both reader ports and wake the readers
    // there in place of leaves.
    for (int r = 0; r < VIRUS_RINGS; r++)
      for (int j = 0; j < VIRUS_RING_LENGTH; j++) begin
        port = (r + j) % PORTS;
        next_port = (port + 1) % PORTS;
        index = (r * VIRUS_RING_LENGTH + j) / PORTS;
        next_index = (r * VIRUS_RING_LENGTH + (j + 1) % VIRUS_RING_LENGTH) / PORTS;
        bank = (r + j / PORTS) % 2;
        x = new_signal(port, bank, known_word(j % 2 ? 64'd1 : words[r % 2]));
        ports.delete();
        slots.delete();
        ports.push_back(next_port);
        slots.push_back(ring_slot[next_port][next_index]);
        for (int k = 0; k < VIRUS_FAN; k++) begin
          target = k < 4 ? (port + 2 + k) % PORTS : (port + 1 + (k - 4)) % PORTS;
          ports.push_back(target);
          if (port == 4 && target == reader_port[0]) begin
            slots.push_back(reader_slot[0]);
          end else if (port == 4 && target == reader_port[1]) begin
            slots.push_back(reader_slot[1]);
          end else begin
            slots.push_back(leaf_slot[target][next_leaf[target]]);
            next_leaf[target] = (next_leaf[target] + 1) % VIRUS_LEAVES;
          end
        end
        if (j % 2)
          void'(add_op(port, OP_MUL, 64, x, minus_two[port][1 - bank], 0, x,
                       wake_list(port / 2, ports, slots), 1'b0, 0, ring_slot[port][index]));
        else
          void'(add_op(port, r % 2 ? OP_SHR : OP_SHL, 64, x, one[port][1 - bank], 0, x,
                       wake_list(port / 2, ports, slots), 1'b0, 0, ring_slot[port][index]));
        if (j == 0)
          wake(port, ring_slot[port][index]);
      end

    // Let the host's settle count run out, so that the step starts two edges
    // after its start command
    load_program();
    wait_cycles(16);
    arm_sram_activity();
    run_step("virus", 40000, perf);
    first = step_first_edge();
    last = first + longint'(perf[63:32]);
    $display("FIGURE virus_ops_per_cycle %s", ratio_text(perf[31:0], perf[63:32]));
    $display("FIGURE virus_cycles %0d", perf[63:32]);
    $display("FIGURE virus_start_ns %.3f", edge_time(first));
    $display("FIGURE virus_end_ns %.3f", edge_time(last));
    report_sram_activity("virus", first, last);
    check_state("virus");
  endtask

  // Wake one operation with the probe armed on it and its target
  task automatic probe_step(input string label, input int a_port, input int a_slot,
                            input int b_port, input int b_slot, output int tile_cycles,
                            output int wakeup_cycles);
    bit [127:0] perf;
    host_probe(a_port, a_slot, b_port, b_slot);
    wake(a_port, a_slot);
    load_program();
    run_step(label, 4000, perf);
    tile_cycles = -1;
    wakeup_cycles = -1;
    if (probe_a_beat(perf) == 16'hFFFF || probe_a_result(perf) == 16'hFFFF) begin
      check_failed($sformatf("%s: probe saw no beat 0 or no result of A (%04h, %04h)", label,
                             probe_a_beat(perf), probe_a_result(perf)));
      return;
    end
    tile_cycles = probe_a_result(perf) - probe_a_beat(perf) - 2;
    if (probe_b_beat(perf) != 16'hFFFF)
      wakeup_cycles = probe_b_beat(perf) - probe_a_result(perf) + 2;
    $display("[%0t] %s: A beat 0 at %0d, result at %0d, B beat 0 at %0d: tile %0d, wake-up %0d",
             $realtime, label, probe_a_beat(perf), probe_a_result(perf), probe_b_beat(perf),
             tile_cycles, wakeup_cycles);
  endtask

  // A changed BUF on a_port whose list holds filler targets ahead of the probed one
  function automatic int latency_source(input int a_port, input int filler_ports [$],
                                        input int filler_slots [$], input int b_port,
                                        input int b_slot);
    int src, dst, slot;
    bit [63:0] entries [$];
    int pointer;
    src = new_signal(a_port, 0, known_word(64'hC0DE_0000_0000_0001 + 64'(a_port)));
    dst = new_signal(a_port, 1, known_word(0));
    foreach (filler_ports[i])
      entries.push_back(wake_entry(1'b0, wake_target(filler_ports[i], filler_slots[i])));
    entries.push_back(wake_entry(1'b1, wake_target(b_port, b_slot)));
    pointer = new_list(a_port / 2, entries);
    slot = add_op(a_port, OP_BUF, 64, src, 0, 0, dst, pointer);
    return slot;
  endfunction

  // A changed two-source operation, A and B in opposite banks or in one bank
  function automatic int latency_target(input int port, input bit shared_bank);
    int a, b, dst;
    a = new_signal(port, 0, random_word(0));
    b = new_signal(port, shared_bank ? 0 : 1, random_word(0));
    dst = new_signal(port, 1, known_word(0));
    return add_op(port, OP_XOR, 64, a, b, 0, dst, empty_list(port / 2));
  endfunction

  task automatic test_latency();
    int none [$];
    int fill_ports [$];
    int fill_slots [$];
    int a_slot [5];
    int b_slot [5];
    int a_port [5];
    int b_port [5];
    int filler [4];
    int mul_slot [2];
    int src_a, src_b, dst;
    int tile, wakeup;
    int tile_max;
    string names [5];
    int exact [5];
    bit [4:0] match_codes [5];
    int match_slot [5];
    int match_target [5];
    int eq_tile;

    names = '{"first_entry", "second_entry", "third_entry", "shared_bank",
              "shared_bank_second_entry"};

    // Edges from the result register to the woken beat 0, uncontended
    exact = '{9, 10, 11, 10, 11};

    // Fillers: changed operations on ports that no probed pair uses
    filler[0] = latency_target(4, 1'b0);
    filler[1] = latency_target(6, 1'b0);
    filler[2] = latency_target(6, 1'b0);
    filler[3] = latency_target(6, 1'b0);

    // Probed pairs
    a_port = '{0, 2, 5, 6, 7};
    b_port = '{1, 3, 4, 7, 0};
    b_slot[0] = latency_target(1, 1'b0);
    b_slot[1] = latency_target(3, 1'b0);
    b_slot[2] = latency_target(4, 1'b0);
    b_slot[3] = latency_target(7, 1'b1);
    b_slot[4] = latency_target(0, 1'b1);
    a_slot[0] = latency_source(0, none, none, 1, b_slot[0]);
    fill_ports = '{4};
    fill_slots = '{filler[0]};
    a_slot[1] = latency_source(2, fill_ports, fill_slots, 3, b_slot[1]);
    fill_ports = '{6, 6};
    fill_slots = '{filler[1], filler[2]};
    a_slot[2] = latency_source(5, fill_ports, fill_slots, 4, b_slot[2]);
    a_slot[3] = latency_source(6, none, none, 7, b_slot[3]);
    fill_ports = '{6};
    fill_slots = '{filler[3]};
    a_slot[4] = latency_source(7, fill_ports, fill_slots, 0, b_slot[4]);

    // EQ and the case-match codes on port 3, each changed and waking a target on port 2
    match_codes = '{OP_EQ, OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
    foreach (match_codes[i]) begin
      src_a = new_signal(3, 0, random_word(1));
      src_b = new_signal(3, 1, random_word(1));
      dst = new_signal(3, i % 2, known_word(64'hFFFF_0000_0000_0000));
      match_target[i] = latency_target(2, 1'b0);
      match_slot[i] = add_op(3, match_codes[i], 64, src_a, src_b, 0, dst,
                             wake_one(1, 2, match_target[i]));
    end

    // Multiplies of 64 and 32 bits, probed for the tile alone
    for (int i = 0; i < 2; i++) begin
      src_a = new_signal(1, 0, random_word(0));
      src_b = new_signal(1, 1, random_word(0));
      dst = new_signal(1, i, known_word(0));
      mul_slot[i] = add_op(1, OP_MUL, i == 0 ? 64 : 32, src_a, src_b, 0, dst, empty_list(0));
    end
    load_program();

    tile_max = 0;
    for (int c = 0; c < 5; c++) begin
      probe_step(names[c], a_port[c], a_slot[c], b_port[c], b_slot[c], tile, wakeup);
      if (tile > tile_max)
        tile_max = tile;
      if (tile > 6)
        check_failed($sformatf("%s: tile latency %0d cycles, bound 6", names[c], tile));
      if (wakeup != exact[c])
        check_failed($sformatf("%s: wake-up loop took %0d cycles, exactly %0d expected",
                               names[c], wakeup, exact[c]));
      if (wakeup < 0 || wakeup > 11)
        check_failed($sformatf("%s: wake-up loop took %0d cycles, bound 11", names[c], wakeup));
      $display("FIGURE wakeup_cycles_%s %0d", names[c], wakeup);
    end

    // Case-match codes take EQ's tile latency
    eq_tile = -1;
    foreach (match_codes[i]) begin
      probe_step(op_name(match_codes[i]).tolower(), 3, match_slot[i], 2, match_target[i],
                 tile, wakeup);
      if (i == 0)
        eq_tile = tile;
      else if (tile != eq_tile)
        check_failed($sformatf("%s: tile latency %0d cycles, EQ's %0d", op_name(match_codes[i]),
                               tile, eq_tile));
      if (tile > tile_max)
        tile_max = tile;
      if (tile > 6)
        check_failed($sformatf("%s: tile latency %0d cycles, bound 6", op_name(match_codes[i]),
                               tile));
      if (wakeup < 0 || wakeup > 11)
        check_failed($sformatf("%s: wake-up loop took %0d cycles, bound 11",
                               op_name(match_codes[i]), wakeup));
    end
    $display("FIGURE tile_cycles_case_match %0d", eq_tile);
    $display("FIGURE tile_cycles_max %0d", tile_max);

    probe_step("mul64", 1, mul_slot[0], 1, mul_slot[0], tile, wakeup);
    if (tile < 0 || tile > 5 + 3)
      check_failed($sformatf("64-bit multiply took %0d cycles in the tile, bound 8", tile));
    $display("FIGURE tile_cycles_mul64 %0d", tile);
    probe_step("mul32", 1, mul_slot[1], 1, mul_slot[1], tile, wakeup);
    if (tile < 0 || tile > 5 + 1)
      check_failed($sformatf("32-bit multiply took %0d cycles in the tile, bound 6", tile));
    $display("FIGURE tile_cycles_mul32 %0d", tile);

    check_state("latency");
  endtask

  // Independent two-source operations on one port, A and B in opposite banks or one bank
  function automatic void placement_stream(input int port, input int count,
                                           input bit shared_bank);
    int a, b, dst, slot, bank;
    for (int i = 0; i < count; i++) begin
      bank = i % 2;
      a = new_signal(port, bank, random_word(0));
      b = new_signal(port, shared_bank ? bank : 1 - bank, random_word(0));
      dst = new_signal(port, (i / 2) % 2, random_word(0));
      slot = add_op(port, OP_ADD, 64, a, b, 0, dst, empty_list(port / 2));
      wake(port, slot);
    end
  endfunction

  // The four case-match codes in turn, operands as in the operations test
  function automatic void case_match_stream(input int port, input int count,
                                            input bit shared_bank);
    bit [4:0] codes [4];
    bit [127:0] a, b;
    int bank, slot;
    codes = '{OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
    for (int i = 0; i < count; i++) begin
      bank = i % 2;
      a = random_word(i % 3 == 2 ? 1 : 0);
      b = random_word(0);
      match_operands(64, a, b);
      slot = add_op(port, codes[i % 4], 64, new_signal(port, bank, a),
                    new_signal(port, shared_bank ? bank : 1 - bank, b), 0,
                    new_signal(port, (i / 2) % 2, random_word(0)), empty_list(port / 2));
      wake(port, slot);
    end
  endfunction

  task automatic test_placement();
    bit [127:0] perf;
    longint opposite_cycles;
    longint shared_cycles;
    longint match_opposite_cycles;
    longint match_shared_cycles;
    int count;
    int a, b, dst, slot;
    bit [35:0] readback;

    // Same stream with A and B in opposite banks, then in one bank
    count = 40;
    placement_stream(0, count, 1'b0);
    load_program();
    run_step("opposite banks", 4000, perf);
    opposite_cycles = perf[63:32];
    placement_stream(0, count, 1'b1);
    load_program();
    run_step("one bank", 4000, perf);
    shared_cycles = perf[63:32];
    $display("FIGURE opposite_bank_cycles_per_issue %s", ratio_text(opposite_cycles, count));
    $display("FIGURE same_bank_cycles_per_issue %s", ratio_text(shared_cycles, count));
    if (shared_cycles - opposite_cycles < longint'(count) * 3 / 4 ||
        shared_cycles - opposite_cycles > longint'(count) * 5 / 4)
      check_failed($sformatf("A and B in one bank cost %0d cycles over %0d issues, not one an issue",
                             shared_cycles - opposite_cycles, count));
    check_state("placement banks");

    // Case-match codes back to back on port 2, at ADD's rate in opposite banks and one cycle
    // more an issue in one bank
    case_match_stream(2, count, 1'b0);
    load_program();
    run_step("case match, opposite banks", 4000, perf);
    match_opposite_cycles = perf[63:32];
    case_match_stream(2, count, 1'b1);
    load_program();
    run_step("case match, one bank", 4000, perf);
    match_shared_cycles = perf[63:32];
    $display("FIGURE case_match_opposite_bank_cycles_per_issue %s",
             ratio_text(match_opposite_cycles, count));
    $display("FIGURE case_match_same_bank_cycles_per_issue %s",
             ratio_text(match_shared_cycles, count));
    if (match_opposite_cycles - opposite_cycles >= longint'(count) / 4 ||
        opposite_cycles - match_opposite_cycles >= longint'(count) / 4)
      check_failed($sformatf("case-match stream took %0d cycles in opposite banks, ADD %0d",
                             match_opposite_cycles, opposite_cycles));
    if (match_shared_cycles - match_opposite_cycles < longint'(count) * 3 / 4 ||
        match_shared_cycles - match_opposite_cycles > longint'(count) * 5 / 4)
      check_failed($sformatf("case match: A and B in one bank cost %0d cycles over %0d issues, %s",
                             match_shared_cycles - match_opposite_cycles, count,
                             "not one an issue"));
    check_state("placement case match");

    // Streams of 64-bit multiplies on every port, paced by op_ready
    count = 36;
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < count; i++) begin
        a = new_signal(port, i % 2, random_word(i % 9 == 4 ? 1 : 0));
        b = new_signal(port, 1 - i % 2, random_word(0));
        dst = new_signal(port, (i / 2) % 2, random_word(0));
        slot = add_op(port, OP_MUL, 64, a, b, 0, dst, empty_list(port / 2));
        wake(port, slot);
      end
    load_program();
    run_step("multiply stream", 8000, perf);
    $display("FIGURE mul64_stream_cycles_per_operation %s", ratio_text(perf[63:32], count));
    check_state("multiply stream");

    // No tile saw a beat without room
    ring_read_status(8'hFF, 8'h00, readback);
    for (int t = 0; t < 8; t++)
      if (readback[ring_tile_bit(t, 2)] !== 1'b0)
        check_failed($sformatf("tile %0d reports a beat error on the ring", t));
  endtask
