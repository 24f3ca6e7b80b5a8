// Program builder, loading and final-state checks

  evt_ref_model model;
  bit [63:0] random_state = 64'h1;

  int next_slot [PORTS];
  int next_signal [PORTS][2];
  int next_entry [SENS_BANKS];
  int empty_list_pointer [SENS_BANKS];
  bit memory_claimed [MEMORY_WORDS];

  bit signal_dirty [PORTS][SIGNALS];
  bit queue_dirty [PORTS][SLOTS];
  bit sens_dirty [SENS_ENTRIES];
  bit memory_dirty [MEMORY_WORDS];
  int pending_wake_port [$];
  int pending_wake_slot [$];

  function automatic void program_reset();
    for (int p = 0; p < PORTS; p++) begin
      next_slot[p] = 0;
      next_signal[p][0] = 0;
      next_signal[p][1] = 0;
      for (int a = 0; a < SIGNALS; a++)
        signal_dirty[p][a] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        queue_dirty[p][s] = 1'b0;
    end
    for (int k = 0; k < SENS_BANKS; k++) begin
      next_entry[k] = 0;
      empty_list_pointer[k] = -1;
    end
    for (int i = 0; i < SENS_ENTRIES; i++)
      sens_dirty[i] = 1'b0;
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      memory_claimed[i] = 1'b0;
      memory_dirty[i] = 1'b0;
    end
    pending_wake_port.delete();
    pending_wake_slot.delete();
  endfunction

  // Random numbers independent of the simulator's own generator
  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Operand words: 0 two-state, 1 sparse unknowns, 2 dense unknowns, 3 corner
  function automatic bit [127:0] random_word(input int kind);
    bit [63:0] value, unknown;
    int position;
    value = random64();
    unknown = '0;
    case (kind)
      1: unknown = random64() & random64() & random64();
      2: unknown = random64();
      3: begin
        position = random_below(64);
        case (random_below(12))
          0: value = '0;
          1: value = '1;
          2: begin value = '1; unknown = '1; end
          3: begin value = '0; unknown = '1; end
          4: value = 64'h5555_5555_5555_5555;
          5: value = 64'hAAAA_AAAA_AAAA_AAAA;
          6: value = 64'd1 << position;
          7: begin value = '0; unknown = 64'd1 << position; end
          8: begin value = '1; unknown = 64'd1 << position; end
          9: value = 64'h7FFF_FFFF_FFFF_FFFF >> position;
          10: value = ~(64'h7FFF_FFFF_FFFF_FFFF >> position);
          default: value = 64'(random_below(70));
        endcase
      end
      default: unknown = '0;
    endcase
    return {unknown, value};
  endfunction

  function automatic bit [127:0] known_word(input bit [63:0] value);
    return {64'd0, value};
  endfunction

  // Resources
  function automatic int new_slot(input int port);
    if (next_slot[port] >= SLOTS)
      $fatal(1, "port %0d has no free queue slot", port);
    return next_slot[port]++;
  endfunction

  function automatic int new_signal(input int port, input int bank, input bit [127:0] word);
    int address;
    if (next_signal[port][bank] >= 256)
      $fatal(1, "signal bank %0d of port %0d is full", bank, port);
    address = bank * 256 + next_signal[port][bank];
    next_signal[port][bank]++;
    set_signal(port, address, word);
    return address;
  endfunction

  function automatic void set_signal(input int port, input int address, input bit [127:0] word);
    model.set_signal(port, address, word);
    signal_dirty[port][address] = 1'b1;
  endfunction

  function automatic void set_memory(input int address, input bit [127:0] word);
    model.set_memory(address, word);
    memory_dirty[address] = 1'b1;
  endfunction

  function automatic int claim_memory(input int limit);
    int address;
    for (int tries = 0; tries < 4096; tries++) begin
      address = random_below(limit);
      if (!memory_claimed[address]) begin
        memory_claimed[address] = 1'b1;
        return address;
      end
    end
    return -1;
  endfunction

  // Sensitivity lists; bank k serves the signals produced on ports 2k and 2k+1
  function automatic int new_list(input int bank, input bit [63:0] entries [$]);
    int first;
    bit [63:0] entry;
    if (next_entry[bank] + entries.size() > 256)
      $fatal(1, "sensitivity bank %0d is full", bank);
    first = next_entry[bank];
    foreach (entries[i]) begin
      entry = entries[i];
      entry[63] = (i == entries.size() - 1);
      model.set_sens(bank * 256 + next_entry[bank], entry);
      sens_dirty[bank * 256 + next_entry[bank]] = 1'b1;
      next_entry[bank]++;
    end
    return bank * 256 + first;
  endfunction

  function automatic int empty_list(input int bank);
    bit [63:0] entries [$];
    if (empty_list_pointer[bank] < 0) begin
      entries.push_back(wake_entry(1'b1));
      empty_list_pointer[bank] = new_list(bank, entries);
    end
    return empty_list_pointer[bank];
  endfunction

  // A list of wake targets, five to an entry
  function automatic int wake_list(input int bank, input int ports [$], input int slots [$]);
    bit [63:0] entries [$];
    bit [63:0] entry;
    int used;
    if (ports.size() == 0)
      return empty_list(bank);
    entry = wake_entry(1'b0);
    used = 0;
    foreach (ports[i]) begin
      entry[11 * used +: 11] = wake_target(ports[i], slots[i]);
      used++;
      if (used == 5) begin
        entries.push_back(entry);
        entry = wake_entry(1'b0);
        used = 0;
      end
    end
    if (used != 0)
      entries.push_back(entry);
    return new_list(bank, entries);
  endfunction

  function automatic int wake_one(input int bank, input int port, input int slot);
    int ports [$];
    int slots [$];
    ports.push_back(port);
    slots.push_back(slot);
    return wake_list(bank, ports, slots);
  endfunction

  // Operations
  function automatic int add_op(input int port, input bit [4:0] opcode, input int width,
                                input int src_a, input int src_b, input int src_c, input int dst,
                                input int pointer, input bit nb = 1'b0, input int imm = 0,
                                input int slot = -1);
    if (slot < 0)
      slot = new_slot(port);
    model.set_queue(port, slot, descriptor(opcode, width, nb, src_a, src_b, src_c, dst, pointer,
                                           imm));
    queue_dirty[port][slot] = 1'b1;
    return slot;
  endfunction

  function automatic void wake(input int port, input int slot);
    model.wake(port, slot);
    pending_wake_port.push_back(port);
    pending_wake_slot.push_back(slot);
  endfunction

  // Write every new or changed word, then the wakes
  task automatic load_program();
    int words;
    words = 0;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        if (queue_dirty[p][s]) begin
          host_write(TARGET_QUEUE, p, s, {random64(), model.queue[p][s]});
          queue_dirty[p][s] = 1'b0;
          words++;
        end
    for (int p = 0; p < PORTS; p++)
      for (int a = 0; a < SIGNALS; a++)
        if (signal_dirty[p][a]) begin
          host_write(TARGET_SIGNAL, p, a, model.signal[p][a]);
          signal_dirty[p][a] = 1'b0;
          words++;
        end
    for (int i = 0; i < SENS_ENTRIES; i++)
      if (sens_dirty[i]) begin
        host_write(TARGET_SENS, 0, i, {random64(), model.sens[i]});
        sens_dirty[i] = 1'b0;
        words++;
      end
    for (int i = 0; i < MEMORY_WORDS; i++)
      if (memory_dirty[i]) begin
        host_write(TARGET_MEMORY, 0, i, model.memory[i]);
        memory_dirty[i] = 1'b0;
        words++;
      end
    foreach (pending_wake_port[i])
      host_wake(pending_wake_port[i], pending_wake_slot[i]);
    $display("[%0t] loaded %0d words and %0d wakes by cycle %0d", $realtime, words,
             pending_wake_port.size(), cycle);
    pending_wake_port.delete();
    pending_wake_slot.delete();
  endtask

  // Run the model's step, then the engine's, and read the performance word
  task automatic run_step(input string label, input longint limit, output bit [127:0] perf);
    bit [127:0] status;
    longint count_before;
    longint evaluations_before;
    host_status(status);
    count_before = longint'(status[63:32]);
    evaluations_before = model.evaluations;
    model.step();
    if (model.errors != 0)
      fail($sformatf("%s: reference model: %s", label, model.first_error));
    extend_watchdog(limit + 20000);
    host_start();
    wait_step_end(count_before, limit, status);
    host_perf(perf);
    $display("[%0t] %s: step ended, %0d operations in %0d cycles (model %0d evaluations)",
             $realtime, label, perf[31:0], perf[63:32], model.evaluations - evaluations_before);
  endtask

  // Sticky status bits against the model
  task automatic check_status(input string label);
    bit [127:0] status;
    host_status(status);
    if (status[9:2] !== model.overflow_bits())
      check_failed($sformatf("%s: overflow bits %02h, expected %02h", label, status[9:2],
                             model.overflow_bits()));
    if (status[13:10] !== model.order_error_bits())
      check_failed($sformatf("%s: order error bits %01h, expected %01h", label, status[13:10],
                             model.order_error_bits()));
    if (status[0] !== 1'b0)
      check_failed($sformatf("%s: status shows a running step", label));
  endtask

  // Dump every signal and memory word the model knows and compare
  task automatic check_state(input string label);
    int ports [$];
    int addresses [$];
    int memory_addresses [$];
    bit [127:0] word;
    int errors_before;
    errors_before = error_count;
    for (int p = 0; p < PORTS; p++)
      for (int a = 0; a < SIGNALS; a++)
        if (model.signal_known[p][a]) begin
          ports.push_back(p);
          addresses.push_back(a);
        end
    for (int i = 0; i < MEMORY_WORDS; i++)
      if (model.memory_known[i])
        memory_addresses.push_back(i);

    // Send every read, then take the responses in order
    foreach (ports[i])
      host_put(command(CMD_READ, TARGET_SIGNAL, ports[i], addresses[i]));
    foreach (memory_addresses[i])
      host_put(command(CMD_READ, TARGET_MEMORY, 0, memory_addresses[i]));
    foreach (ports[i]) begin
      host_get(word);
      if (word !== model.signal[ports[i]][addresses[i]] && error_count - errors_before < 12)
        check_failed($sformatf("%s: signal %0d:%03h is %032h, model %032h", label, ports[i],
                               addresses[i], word, model.signal[ports[i]][addresses[i]]));
      else if (word !== model.signal[ports[i]][addresses[i]])
        error_count++;
    end
    foreach (memory_addresses[i]) begin
      host_get(word);
      if (word !== model.memory[memory_addresses[i]])
        check_failed($sformatf("%s: memory %03h is %032h, model %032h", label,
                               memory_addresses[i], word, model.memory[memory_addresses[i]]));
    end
    check_status(label);
    $display("[%0t] %s: compared %0d signals and %0d memory words, %0d mismatches", $realtime,
             label, ports.size(), memory_addresses.size(), error_count - errors_before);
  endtask

  // Read back queue and sensitivity words as loaded
  task automatic check_tables(input string label);
    bit [127:0] word;
    int errors_before;
    int count;
    errors_before = error_count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        if (model.queue_known[p][s]) begin
          host_read(TARGET_QUEUE, p, s, word);
          expect_equal($sformatf("%s: queue %0d:%0d", label, p, s), word,
                       {64'd0, model.queue[p][s]});
          count++;
        end
    for (int i = 0; i < SENS_ENTRIES; i++)
      if (model.sens_known[i]) begin
        host_read(TARGET_SENS, 0, i, word);
        expect_equal($sformatf("%s: sensitivity entry %03h", label, i), word,
                     {64'd0, model.sens[i]});
        count++;
      end
    $display("[%0t] %s: compared %0d queue and sensitivity words, %0d mismatches", $realtime,
             label, count, error_count - errors_before);
  endtask

  // Probe fields of the performance word
  function automatic int probe_a_beat(input bit [127:0] perf);
    return int'(perf[79:64]);
  endfunction

  function automatic int probe_a_result(input bit [127:0] perf);
    return int'(perf[95:80]);
  endfunction

  function automatic int probe_b_beat(input bit [127:0] perf);
    return int'(perf[111:96]);
  endfunction
