// Sensitivity lists in another port pair's bank

  // A changed BUF whose one-entry list, in the given bank, wakes the target
  function automatic int remote_list_source(input int port, input int bank, input int target_port,
                                            input int target_slot);
    int src, dst;
    bit [63:0] entries [$];
    src = new_signal(port, 0, known_word(64'h5EB0_0000_0000_0000 + 64'(16 * port + bank)));
    dst = new_signal(port, 1, known_word(0));
    entries.push_back(wake_entry(1'b1, wake_target(target_port, target_slot)));
    return add_op(port, OP_BUF, 64, src, 0, 0, dst, new_list(bank, entries));
  endfunction

  // A two-source target with A and B in opposite banks
  function automatic int remote_list_target(input int port);
    int a, b, dst;
    a = new_signal(port, 0, random_word(0));
    b = new_signal(port, 1, random_word(0));
    dst = new_signal(port, 1, known_word(0));
    return add_op(port, OP_XOR, 64, a, b, 0, dst, empty_list(port / 2));
  endfunction

  task automatic test_remote_list();
    int source_port [2];
    int target_port [2];
    int other_bank [2];
    int own_slot [2];
    int own_target [2];
    int other_slot [2];
    int other_target [2];
    int own_cycles, other_cycles, tile;
    string own_name, other_name;

    // Edges from the result register to the woken beat 0, first entry, uncontended
    localparam int OWN_BANK_CYCLES = 9;
    localparam int CROSSING_CYCLES = 3;

    // Give each source port one list in its own pair's bank and one in another pair's bank
    source_port = '{0, 5};
    target_port = '{1, 4};
    other_bank = '{3, 0};
    for (int c = 0; c < 2; c++) begin
      own_target[c] = remote_list_target(target_port[c]);
      other_target[c] = remote_list_target(target_port[c]);
      own_slot[c] = remote_list_source(source_port[c], source_port[c] / 2, target_port[c],
                                       own_target[c]);
      other_slot[c] = remote_list_source(source_port[c], other_bank[c], target_port[c],
                                         other_target[c]);
    end
    load_program();

    // Probe each list alone, own bank first
    for (int c = 0; c < 2; c++) begin
      own_name = $sformatf("own_bank_from_port_%0d", source_port[c]);
      other_name = $sformatf("other_pair_bank_from_port_%0d", source_port[c]);
      probe_step(own_name, source_port[c], own_slot[c], target_port[c], own_target[c], tile,
                 own_cycles);
      probe_step(other_name, source_port[c], other_slot[c], target_port[c], other_target[c],
                 tile, other_cycles);
      $display("FIGURE wakeup_cycles_%s %0d", own_name, own_cycles);
      $display("FIGURE wakeup_cycles_%s %0d", other_name, other_cycles);
      $display("FIGURE wakeup_cycles_other_pair_extra_from_port_%0d %0d", source_port[c],
               other_cycles - own_cycles);
      if (own_cycles != OWN_BANK_CYCLES)
        check_failed($sformatf("%s: wake-up loop took %0d cycles, exactly %0d expected", own_name,
                               own_cycles, OWN_BANK_CYCLES));
      if (own_cycles < 0 || other_cycles < 0)
        check_failed($sformatf("port %0d: a probed target never issued", source_port[c]));
      else if (other_cycles - own_cycles != CROSSING_CYCLES)
        check_failed($sformatf("%s: list in bank %0d took %0d cycles more than in bank %0d, not %0d",
                               other_name, other_bank[c], other_cycles - own_cycles,
                               source_port[c] / 2, CROSSING_CYCLES));
    end

    check_state("remote list");
  endtask
