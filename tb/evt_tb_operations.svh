// Operation and modeled-memory tests

  // Shift amount operand for SHL, SHR and SRA
  function automatic bit [127:0] shift_amount(input int width, input int variant);
    bit [63:0] value;
    bit [63:0] unknown;
    unknown = '0;
    value = 64'(random_below(width + 3));
    if (variant == 0) begin
      case (random_below(6))
        0: value = '0;
        1: value = 64'(width - 1);
        2: value = 64'(width);
        3: value = 64'd1 << 40;
        4: unknown = 64'd1 << 60;
        default: value = 64'(random_below(width + 1));
      endcase
    end else if (variant == 1 && random_below(3) == 0) begin
      unknown = 64'd1 << random_below(64);
    end
    return {unknown, value};
  endfunction

  // Memory address operand; unknown bits only where the width reaches them
  function automatic bit [127:0] address_operand(input int address, input int width,
                                                 input bit unknown_address);
    bit [63:0] value;
    bit [63:0] unknown;
    int span;
    value = random64();
    value[8:0] = 9'(address);
    unknown = random64() & ~64'h1FF;
    span = width < 9 ? width : 9;
    if (unknown_address)
      unknown[random_below(span)] = 1'b1;
    return {unknown, value};
  endfunction

  // Build one operation with fresh operands and wake it
  function automatic void build_operation(input int port, input bit [4:0] opcode,
                                          input int width, input int variant);
    int kind;
    int bank_a, bank_c, bank_d;
    bit [127:0] a, b, c, old;
    int imm;
    int address;
    int src_a, src_b, src_c, dst, slot;
    int limit;
    bit unknown_address;

    kind = 0;
    if (variant == 0)
      kind = 3;
    else if (variant == 1)
      kind = random_below(3) == 0 ? 2 : 1;
    bank_a = random_below(2);
    bank_c = random_below(2);
    bank_d = random_below(2);
    a = random_word(kind);
    b = random_word(kind);
    c = random_word(kind);
    old = random_word(kind);
    imm = random_below(64);

    case (opcode)
      OP_EQ, OP_NE, OP_CEQ: begin
        if (random_below(2) == 0) begin
          b = a;
          if (random_below(2) == 0)
            b[64 + random_below(width)] = 1'b1;
        end
      end
      OP_SHL, OP_SHR, OP_SRA:
        b = shift_amount(width, variant);
      OP_SLICE, OP_CAT: begin
        if (variant == 0) begin
          case (random_below(4))
            0: imm = 0;
            1: imm = 63;
            2: imm = 64 - width;
            default: imm = 65 - width > 63 ? 63 : 65 - width;
          endcase
        end
      end
      OP_MUX: begin
        if (variant == 1 && random_below(2) == 0) begin
          a[0] = random_below(2);
          a[64] = 1'b1;
        end
        if (random_below(3) == 0)
          c = b ^ {64'd0, random64() & random64()};
      end
      OP_MRD: begin
        limit = width < 9 ? (1 << width) : MEMORY_WORDS;
        address = random_below(limit);
        if (!model.memory_known[address])
          set_memory(address, random_word(1));
        unknown_address = (variant == 1 && random_below(2) == 0);
        a = address_operand(address, width, unknown_address);
      end
      OP_MWR: begin
        limit = width < 9 ? (1 << width) : MEMORY_WORDS;
        address = claim_memory(limit);
        unknown_address = (address < 0) || (variant == 1 && random_below(3) == 0);
        if (address < 0)
          address = 0;
        a = address_operand(address, width, unknown_address);
      end
      default: ;
    endcase

    src_a = new_signal(port, bank_a, a);
    src_b = new_signal(port, 1 - bank_a, b);
    src_c = 0;
    if (opcode == OP_MUX)
      src_c = new_signal(port, bank_c, c);
    dst = new_signal(port, bank_d, old);
    slot = add_op(port, opcode, width, src_a, src_b, src_c, dst, empty_list(port / 2), 1'b0, imm);
    wake(port, slot);
  endfunction

  // A shift or part-select of a word with unknown bits by a known amount
  function automatic void build_unknown_shift(input int port, input bit [4:0] opcode,
                                              input int width, input int amount);
    int bank, src_a, src_b, dst, slot;
    bank = random_below(2);
    src_a = new_signal(port, bank, random_word(1 + random_below(2)));
    src_b = new_signal(port, 1 - bank, known_word(64'(amount)));
    dst = new_signal(port, random_below(2), random_word(0));
    slot = add_op(port, opcode, width, src_a, src_b, 0, dst, empty_list(port / 2), 1'b0, amount);
    wake(port, slot);
  endfunction

  task automatic test_operations();
    bit [4:0] opcodes [$];
    int widths [6];
    bit [4:0] shift_codes [5];
    int shift_widths [8];
    int shift_amounts [8];
    int mul_widths [10];
    int count;
    bit [127:0] perf;

    widths = '{1, 7, 32, 33, 63, 64};
    shift_codes = '{OP_SHL, OP_SHR, OP_SRA, OP_CAT, OP_SLICE};
    shift_widths = '{64, 64, 64, 64, 64, 48, 33, 63};
    shift_amounts = '{0, 1, 2, 5, 9, 3, 17, 31};
    mul_widths = '{64, 33, 64, 32, 40, 64, 28, 36, 64, 17};
    for (int code = 0; code <= 24; code++)
      opcodes.push_back(5'(code));
    opcodes.push_back(5'h19);
    opcodes.push_back(5'h1F);

    // Build every opcode at every width, spread over the ports
    count = 0;
    foreach (opcodes[o])
      foreach (widths[w])
        for (int variant = 0; variant < 3; variant++) begin
          build_operation((count * 3 + variant) % PORTS, opcodes[o], widths[w], variant);
          count++;
        end

    // Shift unknown planes both ways on every tile
    for (int port = 0; port < PORTS; port++)
      foreach (shift_codes[o])
        foreach (shift_amounts[i]) begin
          build_unknown_shift(port, shift_codes[o], shift_widths[i], shift_amounts[i]);
          count++;
        end

    // Queue multiplies of mixed widths back to back on every tile
    for (int port = 0; port < PORTS; port++)
      foreach (mul_widths[i]) begin
        int src_a, src_b, dst;
        src_a = new_signal(port, i % 2, random_word(i == 5 ? 1 : 0));
        src_b = new_signal(port, 1 - i % 2, random_word(0));
        dst = new_signal(port, (i / 2) % 2, random_word(0));
        wake(port, add_op(port, OP_MUL, mul_widths[i], src_a, src_b, 0, dst,
                          empty_list(port / 2)));
        count++;
      end
    $display("[%0t] built %0d operations", $realtime, count);

    load_program();
    run_step("operations", 20000, perf);
    if (perf[31:0] != 32'(count))
      check_failed($sformatf("operations started %0d, expected %0d", perf[31:0], count));
    check_state("operations");
  endtask

  task automatic test_memory();
    int loaded [$];
    int claimed [$];
    int address, width, src_a, src_b, dst, slot, copy, reader, pointer;
    int widths [4];
    bit [63:0] entries [$];
    bit [63:0] entry;
    bit [127:0] perf;
    bit [127:0] old;

    widths = '{64, 9, 33, 7};

    // Preload words in both memory banks
    for (int i = 0; i < 24; i++) begin
      set_memory(i, random_word(1));
      set_memory(256 + i, random_word(1));
      memory_claimed[i] = 1'b1;
      memory_claimed[256 + i] = 1'b1;
      loaded.push_back(i);
      loaded.push_back(256 + i);
    end

    // Back-to-back reads on port 0; a changed result is copied to port 1 and read there
    for (int i = 0; i < 24; i++) begin
      width = widths[i % 4];
      if (width < 9)
        address = random_below(24);
      else
        address = loaded[random_below(loaded.size())];
      src_a = new_signal(0, i % 2, address_operand(address, width, i % 8 == 5));
      old = random_word(1);
      if (i % 6 == 1)
        old = model.memory[address];
      dst = new_signal(0, (i / 2) % 2, old);
      copy = new_signal(1, i % 2, model.signal[0][dst]);
      reader = new_signal(1, 1 - i % 2, random_word(0));
      slot = add_op(1, OP_NOT, 64, copy, 0, 0, reader, empty_list(0));
      entries.delete();
      entry = copy_entry(1'b0, copy_target(1, copy));
      entries.push_back(entry);
      entries.push_back(wake_entry(1'b1, wake_target(1, slot)));
      pointer = new_list(0, entries);
      slot = add_op(0, OP_MRD, width, src_a, 0, 0, dst, pointer, 1'b0, 0, i);
      wake(0, slot);
    end

    // Writes on ports 2 to 5, each waking a read of its address on port 6 or 7
    for (int port = 2; port < 6; port++) begin
      for (int i = 0; i < 6; i++) begin
        width = widths[i % 4];
        address = claim_memory(width < 9 ? 128 : MEMORY_WORDS);
        if (address < 0)
          $fatal(1, "no free memory address");
        claimed.push_back(address);
        set_memory(address, random_word(1));

        // Reader of the written word
        src_a = new_signal(6 + port % 2, 0, address_operand(address, 64, 1'b0));
        dst = new_signal(6 + port % 2, 1, random_word(0));
        reader = add_op(6 + port % 2, OP_MRD, 64, src_a, 0, 0, dst, empty_list(3));

        // Writer, unknown address on the fifth of each port
        src_a = new_signal(port, 0, address_operand(address, width, i == 4));
        src_b = new_signal(port, 1, random_word(i % 3));
        dst = new_signal(port, i % 2, random_word(0));
        pointer = wake_one(port / 2, 6 + port % 2, reader);
        slot = add_op(port, OP_MWR, width, src_a, src_b, 0, dst, pointer);
        wake(port, slot);

        // A second write to the same address later in the port's queue wins
        if (i == 2) begin
          src_b = new_signal(port, 1, random_word(1));
          slot = add_op(port, OP_MWR, width, src_a, src_b, 0, dst, pointer);
          wake(port, slot);
        end
      end
    end

    load_program();
    run_step("memory", 20000, perf);
    check_state("memory");
  endtask
