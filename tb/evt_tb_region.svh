// Update-region and hazard tests

  // A blocking NOT of a fresh word, changed and read by nothing
  function automatic int filler_op(input int port, input int bank);
    int src, dst;
    src = new_signal(port, bank, random_word(0));
    dst = new_signal(port, 1 - bank, known_word(0));
    return add_op(port, OP_NOT, 64, src, 0, 0, dst, empty_list(port / 2));
  endfunction

  // Sixteen nonblocking destinations written twice, and a late read of two of them
  function automatic void fill_update_buffer(input int port);
    int dst [16];
    int first, second, link, prev, reader, bank;
    int chain [8];
    int ports [$];
    int slots [$];
    bank = port / 2;

    // Buffer updates from slots 0 to 31, where the second of each destination wins
    for (int i = 0; i < 16; i++)
      dst[i] = new_signal(port, i % 2, known_word(64'h0D57_0000 + 64'(i)));
    for (int i = 0; i < 32; i++) begin
      first = new_signal(port, 1 - (i % 2), random_word(i % 3));
      if (i >= 16 && i % 4 == 3)
        set_signal(port, first, model.signal[port][dst[i % 16]]);
      wake(port, add_op(port, OP_BUF, 64, first, 0, 0, dst[i % 16], empty_list(bank), 1'b1));
    end

    // Chain blocking links, which leave the tile idle between evaluations
    for (int i = 0; i < 8; i++)
      chain[i] = new_slot(port);
    reader = new_slot(port);
    second = new_slot(port);
    prev = new_signal(port, 0, known_word(64'h1));
    for (int i = 0; i < 8; i++) begin
      link = new_signal(port, (i + 1) % 2, known_word(0));
      ports.delete();
      slots.delete();
      if (i < 7) begin
        ports.push_back(port);
        slots.push_back(chain[i + 1]);
      end else begin
        ports.push_back(port);
        slots.push_back(reader);
        ports.push_back(port);
        slots.push_back(second);
      end
      void'(add_op(port, OP_NOT, 64, prev, 0, 0, link, wake_list(bank, ports, slots), 1'b0, 0,
                   chain[i]));
      prev = link;
    end
    wake(port, chain[0]);

    // Read two destinations late in the same active region, before any update lands
    void'(add_op(port, OP_BUF, 64, dst[0], 0, 0, new_signal(port, 1, known_word(0)),
                 empty_list(bank), 1'b0, 0, reader));
    void'(add_op(port, OP_BUF, 64, dst[15], 0, 0, new_signal(port, 0, known_word(0)),
                 empty_list(bank), 1'b0, 0, second));
  endfunction

  task automatic test_update_region();
    int k [4];
    int x, y, z1, z2, slot, pointer;
    int s, a, b, d, ks, slot_s, slot_a, slot_b;
    int u, u_copy, v, w, slot_u, slot_v, slot_w;
    int ports [$];
    int slots [$];
    bit [63:0] entries [$];
    bit [127:0] perf, word;

    // Port 0: two updates of one destination merge, the later evaluation wins
    k[0] = new_signal(0, 0, known_word(7));
    k[1] = new_signal(0, 0, known_word(9));
    k[2] = new_signal(0, 0, known_word(5));
    z1 = filler_op(0, 1);
    z2 = filler_op(0, 1);
    x = new_signal(0, 1, known_word(5));
    y = new_signal(0, 1, known_word(5));
    wake(0, add_op(0, OP_BUF, 64, k[0], 0, 0, x, wake_one(0, 0, z1), 1'b1));
    wake(0, add_op(0, OP_BUF, 64, k[1], 0, 0, x, wake_one(0, 0, z1), 1'b1));

    // The second update of y is unchanged, so y's list must not be walked
    pointer = wake_one(0, 0, z2);
    wake(0, add_op(0, OP_BUF, 64, k[0], 0, 0, y, pointer, 1'b1));
    wake(0, add_op(0, OP_BUF, 64, k[2], 0, 0, y, pointer, 1'b1));

    // Port 1: seventeen destinations overflow the buffer
    k[3] = new_signal(1, 0, known_word(64'hFACE));
    for (int i = 0; i < 17; i++) begin
      d = new_signal(1, 1, known_word(64'(i)));
      wake(1, add_op(1, OP_BUF, 64, k[3], 0, 0, d, empty_list(0), 1'b1));
    end

    // Port 2: released s wakes a <= d in slot 3 and b <= a in slot 90, fillers between
    next_slot[2] = 3;
    d = new_signal(2, 0, known_word(64'hD0D0));
    a = new_signal(2, 1, known_word(64'hA0A0));
    b = new_signal(2, 0, known_word(64'hB0B0));
    slot_a = add_op(2, OP_BUF, 64, d, 0, 0, a, empty_list(1), 1'b1);
    ports.push_back(2);
    slots.push_back(slot_a);
    for (int i = 0; i < 36; i++) begin
      ports.push_back(2);
      slots.push_back(filler_op(2, i % 2));
    end
    slot_b = add_op(2, OP_BUF, 64, a, 0, 0, b, empty_list(1), 1'b1, 0, 90);
    ports.push_back(2);
    slots.push_back(slot_b);
    ks = new_signal(2, 1, known_word(1));
    s = new_signal(2, 0, known_word(0));
    slot_s = add_op(2, OP_BUF, 64, ks, 0, 0, s, wake_list(1, ports, slots), 1'b1, 0, 100);
    wake(2, slot_s);

    // Ports 3 and 4: a chain through three active regions, with a copy of a released update
    ks = new_signal(3, 0, known_word(64'h1234));
    u = new_signal(3, 1, known_word(0));
    u_copy = new_signal(4, 0, known_word(0));
    v = new_signal(4, 1, known_word(0));
    w = new_signal(4, 0, known_word(0));
    slot_w = add_op(4, OP_BUF, 64, v, 0, 0, w, empty_list(2));
    slot_v = add_op(4, OP_NOT, 64, u_copy, 0, 0, v, wake_one(2, 4, slot_w), 1'b1);
    entries.push_back(copy_entry(1'b0, copy_target(4, u_copy)));
    entries.push_back(wake_entry(1'b1, wake_target(4, slot_v)));
    slot_u = add_op(3, OP_BUF, 64, ks, 0, 0, u, new_list(1, entries), 1'b1);
    wake(3, slot_u);

    load_program();
    run_step("update region", 6000, perf);
    check_state("update region");
    stop_on_errors("update region");

    // Port 0 again: new updates of the released x and y take fresh buffer entries
    wake(0, add_op(0, OP_BUF, 64, k[2], 0, 0, x, empty_list(0), 1'b1));
    wake(0, add_op(0, OP_BUF, 64, k[1], 0, 0, y, empty_list(0), 1'b1));
    load_program();
    run_step("updates of released destinations", 2000, perf);
    host_read(TARGET_SIGNAL, 0, x, word);
    expect_equal("x after its second update", word, model.signal[0][x]);
    host_read(TARGET_SIGNAL, 0, y, word);
    expect_equal("y after its second update", word, model.signal[0][y]);

    // Clear the sticky overflow
    host_clear();
    model.clear_sticky();
    check_status("after clear");

    // Fill every tile's buffer with replaced updates and hold them through idle cycles
    for (int port = 0; port < PORTS; port++) begin
      next_slot[port] = 0;
      fill_update_buffer(port);
    end
    load_program();
    run_step("full update buffers", 6000, perf);
    check_state("full update buffers");
  endtask

  // X = a AND b, where a rises and b falls after a chain of depth BUFs; Y reads X
  function automatic void reconvergent_same_port(input int port, input int depth);
    int k, s, a, b, x, y, prev;
    int slot_x, slot_y, slot_s, slot_a;
    int chain_slots [$];
    int ports [$];
    int slots [$];
    int bank;
    bank = port / 2;
    k = new_signal(port, 0, known_word(1));
    s = new_signal(port, 1, known_word(0));
    a = new_signal(port, 0, known_word(0));
    b = new_signal(port, 1, known_word(1));
    x = new_signal(port, 0, known_word(0));
    y = new_signal(port, 1, known_word(0));

    // Slots in rank order: X, Y, s, a, then the chain toward b
    slot_x = new_slot(port);
    slot_y = add_op(port, OP_BUF, 1, x, 0, 0, y, empty_list(bank));
    void'(add_op(port, OP_AND, 1, a, b, 0, x, wake_one(bank, port, slot_y), 1'b0, 0, slot_x));
    slot_s = new_slot(port);
    slot_a = add_op(port, OP_BUF, 1, s, 0, 0, a, wake_one(bank, port, slot_x));
    for (int i = 0; i <= depth; i++)
      chain_slots.push_back(new_slot(port));
    ports.push_back(port);
    slots.push_back(slot_a);
    ports.push_back(port);
    slots.push_back(chain_slots[0]);
    void'(add_op(port, OP_BUF, 1, k, 0, 0, s, wake_list(bank, ports, slots), 1'b0, 0, slot_s));

    // Chain s -> b1 -> ... -> b_depth, then b = NOT of the last
    prev = s;
    for (int i = 0; i < depth; i++) begin
      int link;
      link = new_signal(port, i % 2, known_word(0));
      void'(add_op(port, OP_BUF, 1, prev, 0, 0, link, wake_one(bank, port, chain_slots[i + 1]),
                   1'b0, 0, chain_slots[i]));
      prev = link;
    end
    void'(add_op(port, OP_NOT, 1, prev, 0, 0, b, wake_one(bank, port, slot_x), 1'b0, 0,
                 chain_slots[depth]));
    wake(port, slot_s);
  endfunction

  task automatic test_hazards();
    int k, s, s_copy, a, b, b_copy, x, x_copy, y, c, u5, u6, y5, m6, m7, z7, w, q, mval;
    int slot_s, slot_a, slot_b, slot_x, slot_y, slot_y5, slot_m6, slot_z7, slot_w, slot, prev;
    bit [63:0] entries [$];
    bit [127:0] perf;
    longint evaluations_before;

    // Reconvergent paths on ports 0 to 5, b delayed by 0 to 5 links
    for (int port = 0; port < 6; port++)
      reconvergent_same_port(port, port);

    // Across ports 6 and 7: s copied to 7, b copied back to 6, X copied to 7 and read there
    k = new_signal(6, 0, known_word(1));
    s = new_signal(6, 1, known_word(0));
    s_copy = new_signal(7, 0, known_word(0));
    a = new_signal(6, 0, known_word(0));
    b = new_signal(7, 1, known_word(1));
    b_copy = new_signal(6, 1, known_word(1));
    x = new_signal(6, 0, known_word(0));
    x_copy = new_signal(7, 1, known_word(0));
    y = new_signal(7, 0, known_word(0));
    slot_y = add_op(7, OP_BUF, 1, x_copy, 0, 0, y, empty_list(3));
    entries.delete();
    entries.push_back(copy_entry(1'b0, copy_target(7, x_copy)));
    entries.push_back(wake_entry(1'b1, wake_target(7, slot_y)));
    slot_x = add_op(6, OP_AND, 1, a, b_copy, 0, x, new_list(3, entries));
    slot_a = add_op(6, OP_BUF, 1, s, 0, 0, a, wake_one(3, 6, slot_x));
    entries.delete();
    entries.push_back(copy_entry(1'b0, copy_target(6, b_copy)));
    entries.push_back(wake_entry(1'b1, wake_target(6, slot_x)));
    slot_b = add_op(7, OP_NOT, 1, s_copy, 0, 0, b, new_list(3, entries));
    entries.delete();
    entries.push_back(copy_entry(1'b0, copy_target(7, s_copy)));
    entries.push_back(wake_entry(1'b1, wake_target(6, slot_a), wake_target(7, slot_b)));
    slot_s = add_op(6, OP_BUF, 1, k, 0, 0, s, new_list(3, entries));
    wake(6, slot_s);

    // Misordered list on port 2: a wake entry, then a copy entry
    c = new_signal(2, 0, known_word(64'h0BAD_0BAD));
    w = new_signal(2, 1, known_word(0));
    q = new_signal(3, 0, known_word(0));
    slot_w = filler_op(3, 1);
    entries.delete();
    entries.push_back(wake_entry(1'b0, wake_target(3, slot_w)));
    entries.push_back(copy_entry(1'b1, copy_target(3, q)));
    wake(2, add_op(2, OP_BUF, 64, c, 0, 0, w, new_list(1, entries)));

    load_program();
    run_step("reconvergent paths and misordered list", 6000, perf);
    check_state("reconvergent paths and misordered list");
    stop_on_errors("hazards");
    host_clear();
    model.clear_sticky();
    check_status("after clear");

    // Chain on port 1 ending in copies to ports 5 and 6, a read there and a memory read
    mval = 9'h123;
    set_memory(mval, random_word(1));
    k = new_signal(1, 0, known_word(64'(mval)));
    u5 = new_signal(5, 0, known_word(0));
    u6 = new_signal(6, 0, known_word(0));
    y5 = new_signal(5, 1, known_word(0));
    m6 = new_signal(6, 1, known_word(0));
    m7 = new_signal(7, 0, known_word(0));
    z7 = new_signal(7, 1, known_word(0));
    slot_z7 = add_op(7, OP_BUF, 64, m7, 0, 0, z7, empty_list(3));
    entries.delete();
    entries.push_back(copy_entry(1'b0, copy_target(7, m7)));
    entries.push_back(wake_entry(1'b1, wake_target(7, slot_z7)));
    slot_m6 = add_op(6, OP_MRD, 64, u6, 0, 0, m6, new_list(3, entries));
    slot_y5 = add_op(5, OP_BUF, 64, u5, 0, 0, y5, empty_list(2));
    entries.delete();
    entries.push_back(copy_entry(1'b0, copy_target(5, u5), copy_target(6, u6)));
    entries.push_back(wake_entry(1'b1, wake_target(5, slot_y5), wake_target(6, slot_m6)));
    prev = k;
    slot = -1;
    for (int i = 0; i < 6; i++) begin
      int link;
      link = new_signal(1, (i + 1) % 2, known_word(0));
      if (i == 5)
        slot = add_op(1, OP_BUF, 64, prev, 0, 0, link, new_list(0, entries), 1'b0, 0, 120 - i);
      else
        slot = add_op(1, OP_BUF, 64, prev, 0, 0, link, wake_one(0, 1, 120 - i - 1), 1'b0, 0,
                      120 - i);
      prev = link;
    end
    wake(1, 120);

    load_program();
    evaluations_before = model.evaluations;
    run_step("step end with work in flight", 4000, perf);
    if (longint'(perf[31:0]) != model.evaluations - evaluations_before)
      check_failed($sformatf("chain started %0d operations, model %0d", perf[31:0],
                             model.evaluations - evaluations_before));

    // Nothing may be left ready for the next step
    run_step("empty step", 2000, perf);
    if (perf[31:0] != 0)
      check_failed($sformatf("a step with no wakes started %0d operations", perf[31:0]));
    check_state("step end with work in flight");

    // Walk lists from every port at every walker
    walk_every_bank();
  endtask

  // Each walker in turn walks a list from every port. Together the lists wake the slots of even
  // parity on every port once, so that a wake decoded one slot bit off lands on a slot of odd
  // parity, and copy to eight ports. A slot of odd parity on each port holds its source.
  task automatic walk_every_bank();
    int toggle [PORTS][SLOTS];
    int source [PORTS];
    int source_slot [PORTS];
    int targets [$];
    int pointer [SENS_BANKS][PORTS];
    int copy_port, copy_address;
    bit [63:0] entries [$];
    bit [63:0] entry;
    int used;
    bit [127:0] perf;
    longint evaluations_before;

    // Pick the targets and a different source slot on each port
    used = 0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (^7'(s) == 1'b0)
        targets.push_front(s);
      else if (used < PORTS)
        source_slot[used++] = s;

    // Load a toggle into every other slot
    for (int p = 0; p < PORTS; p++) begin
      next_slot[p] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (s == source_slot[p])
          continue;
        toggle[p][s] = new_signal(p, s % 2, random_word(s % 3));
        void'(add_op(p, OP_NOT, 64, toggle[p][s], 0, 0, toggle[p][s], empty_list(p / 2), 1'b0,
                     0, s));
      end
      source[p] = new_signal(p, 1, random_word(0));
    end

    // Build port p's list in every bank: two copy entries, then wakes of every eighth target
    // on every port, five ports to an entry
    for (int k = 0; k < SENS_BANKS; k++)
      for (int p = 0; p < PORTS; p++) begin
        entries.delete();
        for (int e = 0; e < 2; e++) begin
          entry = copy_entry(1'b0);
          for (int i = 0; i < 4; i++) begin
            copy_port = (p + 1 + 4 * e + i) % PORTS;
            copy_address = new_signal(copy_port, (e + i) % 2, random_word(0));
            entry[13 * i +: 13] = copy_target(copy_port, copy_address);
          end
          entries.push_back(entry);
        end
        entry = wake_entry(1'b0);
        used = 0;
        for (int i = p; i < targets.size(); i += PORTS)
          for (int q = 0; q < PORTS; q++) begin
            entry[11 * used +: 11] = wake_target(q, targets[i]);
            used++;
            if (used == 5) begin
              entries.push_back(entry);
              entry = wake_entry(1'b0);
              used = 0;
            end
          end
        if (used != 0)
          entries.push_back(entry);
        pointer[k][p] = new_list(k, entries);
      end

    // Run one step a walker, with every source changed each time
    for (int k = 0; k < SENS_BANKS; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(add_op(p, OP_NOT, 64, source[p], 0, 0, source[p], pointer[k][p], 1'b0, 0,
                     source_slot[p]));
        wake(p, source_slot[p]);
      end
      load_program();
      evaluations_before = model.evaluations;
      run_step($sformatf("lists of every port at walker %0d", k), 4000, perf);
      if (longint'(perf[31:0]) != model.evaluations - evaluations_before)
        check_failed($sformatf("walker %0d: %0d operations started, model %0d", k, perf[31:0],
                               model.evaluations - evaluations_before));
    end
    check_state("lists of every port at every walker");
  endtask
