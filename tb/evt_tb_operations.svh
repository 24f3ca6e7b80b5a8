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
      OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE: begin
        if (random_below(4) != 0)
          match_operands(width, a, b);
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

  // One bit of a word set to a state, given as {unknown, value}: 00 0, 01 1, 10 Z, 11 X
  function automatic bit [127:0] put_state(input bit [127:0] word, input int position,
                                           input bit [1:0] state);
    word[position] = state[0];
    word[64 + position] = state[1];
    return word;
  endfunction

  function automatic string state_text(input bit [127:0] word, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      case ({word[64 + i], word[i]})
        2'b00: text = {text, "0"};
        2'b01: text = {text, "1"};
        2'b10: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    return text;
  endfunction

  // Case-match operands: b a copy of a, then Z, X or a flipped bit at a few positions
  // in either, and fresh bits above the width in both
  function automatic void match_operands(input int width, inout bit [127:0] a,
                                         inout bit [127:0] b);
    bit [63:0] above;
    int position;
    b = a;
    repeat (random_below(4)) begin
      position = random_below(width);
      case (random_below(5))
        0: a = put_state(a, position, 2'b10);
        1: a = put_state(a, position, 2'b11);
        2: b = put_state(b, position, 2'b10);
        3: b = put_state(b, position, 2'b11);
        default: b[position] = ~b[position];
      endcase
    end
    above = ~width_mask(width);
    a = {(a[127:64] & ~above) | (random64() & above), (a[63:0] & ~above) | (random64() & above)};
    b = {(b[127:64] & ~above) | (random64() & above), (b[63:0] & ~above) | (random64() & above)};
  endfunction

  // A case-match operation on fixed operand signals. With copy set, its list copies the
  // result to the pair's other port, so the change flag shows in that port's bank.
  function automatic void build_match(input int port, input bit [4:0] opcode, input int width,
                                     input int src_a, input int src_b, input bit [127:0] old,
                                     input bit copy);
    bit [63:0] entries [$];
    int target, pointer;
    pointer = empty_list(port / 2);
    if (copy) begin
      target = new_signal(port ^ 1, random_below(2), {random64(), random64() | 64'h2});
      entries.push_back(copy_entry(1'b1, copy_target(port ^ 1, target)));
      pointer = new_list(port / 2, entries);
    end
    wake(port, add_op(port, opcode, width, src_a, src_b, 0, new_signal(port, random_below(2), old),
                      pointer));
  endfunction

  // Directed case-match operations, run as a step of their own
  function automatic int build_case_match();
    bit [4:0] codes [4];
    int widths [3];
    bit [127:0] a, b, result, old, expected;
    bit [127:0] examples [2][2];
    bit [1:0] example_results [2][4];
    int port, bank, src_a, src_b, count, pair;

    codes = '{OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
    count = 0;
    pair = 0;

    // Check the model against the examples a = 1z0x, b = 1001 at w = 4, and swapped
    examples[0][0] = {60'd0, 4'b0101, 60'd0, 4'b1001};
    examples[0][1] = {64'd0, 60'd0, 4'b1001};
    examples[1][0] = examples[0][1];
    examples[1][1] = examples[0][0];
    // Results as {unknown, value} for CASEZ, CASEX, WEQ and WNE
    example_results = '{'{2'b00, 2'b01, 2'b11, 2'b11}, '{2'b00, 2'b01, 2'b01, 2'b00}};
    for (int e = 0; e < 2; e++)
      foreach (codes[c]) begin
        result = evaluate(codes[c], 4, 0, examples[e][0], examples[e][1], '0);
        expected = one_bit(example_results[e][c][0], example_results[e][c][1]);
        if (result !== expected)
          check_failed($sformatf("reference model: %s of %s and %s gives %s, expected %s",
                                 op_name(codes[c]), state_text(examples[e][0], 4),
                                 state_text(examples[e][1], 4), state_text(result, 1),
                                 state_text(expected, 1)));
      end

    // Run the examples with old values equal, differing in the unknown plane, and above bit 0
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 3; k++) begin
        port = pair % PORTS;
        bank = random_below(2);
        src_a = new_signal(port, bank, examples[e][0]);
        src_b = new_signal(port, 1 - bank, examples[e][1]);
        foreach (codes[c]) begin
          old = evaluate(codes[c], 4, 0, examples[e][0], examples[e][1], '0);
          if (k == 1)
            old[64] = ~old[64];
          else if (k == 2)
            old[127] = 1'b1;
          build_match(port, codes[c], 4, src_a, src_b, old, 1'b1);
          count++;
        end
        pair++;
      end

    // Every pair of states at bit w-1, other bits equal and known, zeros above the width.
    // Pairs of equal states also copy their results.
    widths = '{1, 37, 64};
    foreach (widths[w])
      for (int state = 0; state < 16; state++) begin
        port = pair % PORTS;
        bank = random_below(2);
        a = {64'd0, random64() & width_mask(widths[w])};
        b = put_state(a, widths[w] - 1, 2'(state));
        a = put_state(a, widths[w] - 1, 2'(state >> 2));
        src_a = new_signal(port, bank, a);
        src_b = new_signal(port, 1 - bank, b);
        foreach (codes[c]) begin
          build_match(port, codes[c], widths[w], src_a, src_b, random_word(0), state % 5 == 0);
          count++;
        end
        pair++;
      end

    // Bits above the width that would change the results if they were read. The third set
    // repeats w = 1 with X at bit 0 in both.
    widths = '{1, 37, 1};
    foreach (widths[w])
      for (int pattern = 0; pattern < 5; pattern++) begin
        port = pair % PORTS;
        bank = random_below(2);
        a = {64'd0, random64() & width_mask(widths[w])};
        if (w == 2)
          a = put_state(a, 0, 2'b11);
        b = a;
        case (pattern)
          0: b = put_state(b, widths[w], 2'b01);
          1: a = put_state(put_state(a, widths[w], 2'b11), 63, 2'b01);
          2: begin
            a = put_state(a, widths[w], 2'b10);
            b = put_state(put_state(b, widths[w], 2'b01), 63, 2'b11);
          end
          3: begin
            a = put_state(put_state(a, 63, 2'b10), widths[w] + 1, 2'b00);
            b = put_state(put_state(b, 63, 2'b00), widths[w] + 1, 2'b11);
          end
          default: begin
            a = {random64() & ~width_mask(widths[w]), random64() & ~width_mask(widths[w])} | a;
            b = {random64() & ~width_mask(widths[w]), random64() & ~width_mask(widths[w])} | b;
          end
        endcase
        src_a = new_signal(port, bank, a);
        src_b = new_signal(port, 1 - bank, b);
        foreach (codes[c]) begin
          expected = evaluate(codes[c], widths[w], 0, a & {width_mask(widths[w]),
                              width_mask(widths[w])}, b & {width_mask(widths[w]),
                              width_mask(widths[w])}, '0);
          if (evaluate(codes[c], widths[w], 0, a, b, '0) !== expected)
            check_failed($sformatf("reference model: %s at w = %0d reads bits above the width",
                                   op_name(codes[c]), widths[w]));
          build_match(port, codes[c], widths[w], src_a, src_b, random_word(0), pattern == 0);
          count++;
        end
        pair++;
      end

    // X in a at bit 5 against a known difference at bit 40, against Z in b, and against X
    // in b with Z in a at bit 63
    for (int i = 0; i < 3; i++) begin
      port = pair % PORTS;
      bank = random_below(2);
      a = put_state({64'd0, random64()}, 5, 2'b11);
      b = a;
      case (i)
        0: b = put_state(put_state(b, 40, {1'b0, ~a[40]}), 5, 2'b01);
        1: b = put_state(b, 5, 2'b10);
        default: a = put_state(a, 63, 2'b10);
      endcase
      src_a = new_signal(port, bank, a);
      src_b = new_signal(port, 1 - bank, b);
      foreach (codes[c]) begin
        build_match(port, codes[c], 64, src_a, src_b, random_word(0), 1'b0);
        count++;
      end
      pair++;
    end
    return count;
  endfunction

  // CEQ at widths over 32 on every port, and so on every tile, since port p issues to tile p.
  // Each width has equal words, then words one value bit apart and one unknown bit apart at
  // bit 32, at a middle bit that moves with the port, or at bit 63.
  function automatic int build_case_equal();
    int widths [3];
    int positions [3];
    bit [63:0] mask;
    bit [127:0] a, b, result, expected;
    int bank, src_a, src_b, position, count;

    widths = '{33, 48, 64};
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      positions = '{32, 33 + 2 * port, 63};
      foreach (widths[w]) begin
        mask = width_mask(widths[w]);
        position = positions[w];
        bank = random_below(2);
        a = random_word(1);
        a = put_state(a, position, {1'b0, a[position]});
        src_a = new_signal(port, bank, a);
        for (int k = 0; k < 3; k++) begin
          // Copy a, with fresh bits above the width
          b = {(a[127:64] & mask) | (random64() & ~mask), (a[63:0] & mask) | (random64() & ~mask)};
          if (k == 1)
            b[position] = ~b[position];
          else if (k == 2)
            b[64 + position] = 1'b1;

          // Check the model, then queue the operation
          result = evaluate(OP_CEQ, widths[w], 0, a, b, '0);
          expected = one_bit(k == 0, 1'b0);
          if (result !== expected)
            check_failed($sformatf("reference model: CEQ of %s and %s gives %s, expected %s",
                                   state_text(a, widths[w]), state_text(b, widths[w]),
                                   state_text(result, 1), state_text(expected, 1)));
          src_b = new_signal(port, 1 - bank, b);
          wake(port, add_op(port, OP_CEQ, widths[w], src_a, src_b, 0,
                            new_signal(port, random_below(2), random_word(0)),
                            empty_list(port / 2)));
          count++;
        end
      end
    end
    return count;
  endfunction

  // Walking-bit compares on every port, and so on every tile. Each port walks a 1 up through
  // zeros and an X up through ones, one bit a pass, and compares each walking word with its
  // base under CEQ and the four case-match codes, so that the words differ at one bit in the
  // value plane alone or in the unknown plane alone, and are equal once bit 63 has left. Each
  // result word starts at the result for differing words. A change of it wakes a watcher that
  // merges the walking word into the base (OR into zeros, AND into ones), so a wrong result at
  // any bit leaves the base changed, and a wrong result for equal words stays in the result
  // word. A copy of the word, not the shift, wakes the shift, which then lands a whole result
  // after the compares and their watchers have read the word, bit 63 included. No random
  // number is drawn here.
  function automatic int build_walking_bit();
    bit [4:0] codes [5];
    bit [1:0] states [2];
    bit [1:0] results [5][3];
    bit [127:0] bases [2];
    bit [127:0] result, expected, walk;
    int base [2];
    int word [2];
    int copy [2];
    int watchers [2][5];
    int compares [2][5];
    int copy_slot [2];
    int shift_slot [2];
    int ports [$];
    int slots [$];
    int changes, count;

    // Results as {unknown, value} for the 1 against zeros, the X against ones, and equal words
    codes = '{OP_CEQ, OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
    results = '{'{2'b00, 2'b00, 2'b01}, '{2'b00, 2'b00, 2'b01}, '{2'b00, 2'b01, 2'b01},
                '{2'b00, 2'b11, 2'b01}, '{2'b01, 2'b11, 2'b00}};
    states = '{2'b01, 2'b11};
    bases = '{known_word('0), known_word('1)};

    // Check the model at every bit
    changes = 0;
    for (int w = 0; w < 2; w++)
      foreach (codes[c]) begin
        for (int position = 0; position <= 64; position++) begin
          walk = position < 64 ? put_state(bases[w], position, states[w]) : bases[w];
          result = evaluate(codes[c], 64, 0, walk, bases[w], '0);
          expected = position < 64 ? one_bit(results[c][w][0], results[c][w][1])
                                   : one_bit(results[c][2][0], results[c][2][1]);
          if (result !== expected)
            check_failed($sformatf("reference model: %s of %s and %s gives %s, expected %s",
                                   op_name(codes[c]), state_text(walk, 64),
                                   state_text(bases[w], 64), state_text(result, 1),
                                   state_text(expected, 1)));
        end
        changes += int'(results[c][w] != results[c][2]);
      end

    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      // Walking words in bank 0, bases and copies in bank 1
      for (int w = 0; w < 2; w++) begin
        base[w] = new_signal(port, 1, bases[w]);
        word[w] = new_signal(port, 0, put_state(bases[w], 0, states[w]));
        copy[w] = new_signal(port, 1, known_word('0));
      end

      // Watchers below the compares and shifts, so that they issue ahead of the next pass
      for (int w = 0; w < 2; w++)
        foreach (codes[c])
          watchers[w][c] = add_op(port, w == 0 ? OP_OR : OP_AND, 64, base[w], word[w], 0,
                                  base[w], empty_list(port / 2));

      // Compares, each with its own result word
      for (int w = 0; w < 2; w++)
        foreach (codes[c])
          compares[w][c] = add_op(port, codes[c], 64, word[w], base[w], 0,
                                  new_signal(port, c % 2, one_bit(results[c][w][0],
                                                                  results[c][w][1])),
                                  wake_one(port / 2, port, watchers[w][c]));

      // Copy and shift of each walking word; the shift wakes the compares, then the copy
      for (int w = 0; w < 2; w++) begin
        copy_slot[w] = new_slot(port);
        shift_slot[w] = new_slot(port);
        ports.delete();
        slots.delete();
        foreach (codes[c]) begin
          ports.push_back(port);
          slots.push_back(compares[w][c]);
        end
        ports.push_back(port);
        slots.push_back(copy_slot[w]);
        add_op(port, OP_BUF, 64, word[w], 0, 0, copy[w], wake_one(port / 2, port, shift_slot[w]),
               1'b0, 0, copy_slot[w]);
        add_op(port, OP_CAT, 64, word[w], base[w], 0, word[w], wake_list(port / 2, ports, slots),
               1'b0, 1, shift_slot[w]);
        foreach (slots[i])
          wake(port, slots[i]);
      end

      // Passes at bits 0 to 63 and with equal words, then the watchers of changed results
      count += 65 * 2 * ($size(codes) + 2) + changes;
    end
    return count;
  endfunction

  // LTS on every port, with a negative a whose bit 4 is clear. Over a width of 4, a wrong
  // sign fill at bit 4 shows only for b from a + 1 to a + 16, and at 4 or less only for b
  // from a - 16 to a, so random operands rarely find it. The low bits 101110 of a keep a
  // negative at widths 2, 3, 4, 6, 37 and 64 and leave b = a + 1 and a + 16 free of
  // carries, and at 4 or less b = a + 16 reads as a.
  function automatic int build_signed_compare();
    longint offsets [3];
    int widths [6];
    int steps [6];
    int sources [3];
    bit [63:0] base;
    bit [127:0] b, old, result, expected;
    longint signed a_signed, b_signed;
    int a_bank, bank, width, count;

    offsets = '{0, 1, 16};
    widths = '{64, 37, 6, 4, 3, 2};
    steps = '{2, 1, 2, 0, 1, 2};
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      // Vary the middle bits by port, and place a in one bank and the b words in the other
      base = 64'h9E37_79B9_7F4A_7C15 * 64'(port + 1);
      base = (base & ~64'h8000_0010_0000_003F) | 64'h8000_0010_0000_002E;
      a_bank = port % 2;
      sources[0] = new_signal(port, a_bank, known_word(base));
      for (int k = 1; k < 3; k++)
        sources[k] = new_signal(port, 1 - a_bank, known_word(base + 64'(offsets[k])));

      foreach (widths[i]) begin
        width = widths[i];
        b = known_word(base + 64'(offsets[steps[i]]));

        // Check the model against a sign extension by shifts
        a_signed = longint'(base << (64 - width)) >>> (64 - width);
        b_signed = longint'(b[63:0] << (64 - width)) >>> (64 - width);
        expected = one_bit(a_signed < b_signed, 1'b0);
        result = evaluate(OP_LTS, width, 0, known_word(base), b, '0);
        if (result !== expected)
          check_failed($sformatf("reference model: LTS of %s and %s gives %s, expected %s",
                                 state_text(known_word(base), width), state_text(b, width),
                                 state_text(result, 1), state_text(expected, 1)));

        // Queue it, the old value equal to the result on every second case, and the first
        // four results in a's bank, so the banks share the new words
        old = (i % 2 == 0) ? expected : one_bit(~expected[0], 1'b0);
        bank = (i < 4) ? a_bank : 1 - a_bank;
        wake(port, add_op(port, OP_LTS, width, sources[0], sources[steps[i]], 0,
                          new_signal(port, bank, old), empty_list(port / 2)));
        count++;
      end
    end
    return count;
  endfunction

  // RAND and ROR on every port, with one of four pairs of fixed words by port. Every pair
  // gives a RAND of 0 and a ROR of 1 on its port, and so on its tile, and the pairs together
  // give 0, 1 and X from each at widths 1, 64 and a middle width that moves with the port.
  // No random number is drawn here.
  function automatic int build_reduction();
    int sources [4][6];
    int sizes [4][6];
    bit [1:0] results [4][6];
    bit [4:0] codes [6];
    int widths [3];
    int addresses [2];
    bit [127:0] words [2];
    bit [127:0] result, expected, old;
    int pair, bank, width, count;

    // Source word (0 RAND word, 1 ROR word), width (0 one bit, 1 middle, 2 full) and result
    // as {unknown, value} of each operation of each pair
    codes = '{OP_RAND, OP_RAND, OP_RAND, OP_ROR, OP_ROR, OP_ROR};
    sources = '{'{0, 0, 0, 1, 1, 1}, '{0, 0, 1, 1, 1, 0}, '{0, 0, 1, 1, 1, 0}, '{0, 0, 0, 1, 1, 1}};
    sizes = '{'{0, 1, 2, 0, 1, 2}, '{1, 2, 2, 1, 2, 2}, '{0, 2, 1, 0, 2, 1}, '{0, 1, 2, 0, 1, 2}};
    results = '{'{2'b00, 2'b00, 2'b00, 2'b01, 2'b01, 2'b01},
                '{2'b01, 2'b11, 2'b00, 2'b00, 2'b11, 2'b01},
                '{2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b01},
                '{2'b11, 2'b11, 2'b00, 2'b11, 2'b11, 2'b01}};
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      pair = port % 4;
      widths = '{1, 33 + 2 * port, 64};

      // Pick the words: one known bit among X, one X or Z just above the middle width,
      // all ones and all zeros, or X or Z at bit 0 with the other value at bit 63
      case (pair)
        0: begin
          words[0] = put_state({128{1'b1}}, 0, 2'b00);
          words[1] = put_state({128{1'b1}}, 0, 2'b01);
        end
        1: begin
          words[0] = put_state(known_word('1), widths[1], 2'b11);
          words[1] = put_state(known_word('0), widths[1], 2'b10);
        end
        2: begin
          words[0] = known_word('1);
          words[1] = known_word('0);
        end
        default: begin
          words[0] = put_state(put_state(known_word('1), 0, 2'b11), 63, 2'b00);
          words[1] = put_state(put_state(known_word('0), 0, 2'b10), 63, 2'b01);
        end
      endcase
      bank = port % 2;
      addresses[0] = new_signal(port, bank, words[0]);
      addresses[1] = new_signal(port, 1 - bank, words[1]);

      foreach (codes[i]) begin
        width = widths[sizes[pair][i]];

        // Check the model against the table
        expected = one_bit(results[pair][i][0], results[pair][i][1]);
        result = evaluate(codes[i], width, 0, words[sources[pair][i]], '0, '0);
        if (result !== expected)
          check_failed($sformatf("reference model: %s of %s at w = %0d gives %s, expected %s",
                                 op_name(codes[i]), state_text(words[sources[pair][i]], width),
                                 width, state_text(result, 1), state_text(expected, 1)));

        // Queue it, the old value equal to the result on every second operation and
        // otherwise moved to another state at bit 0
        old = (i % 2 == 0) ? expected : expected ^ {63'd0, 1'b1, 63'd0, 1'b1};
        wake(port, add_op(port, codes[i], width, addresses[sources[pair][i]], 0, 0,
                          new_signal(port, i % 2, old), empty_list(port / 2)));
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_operations();
    bit [4:0] opcodes [$];
    int widths [6];
    bit [4:0] shift_codes [5];
    int shift_widths [8];
    int shift_amounts [8];
    int mul_widths [10];
    int count;
    int equal_count;
    int compare_count;
    int reduction_count;
    int walk_count;
    bit [63:0] saved_state;
    bit [127:0] perf;

    widths = '{1, 7, 32, 33, 63, 64};
    shift_codes = '{OP_SHL, OP_SHR, OP_SRA, OP_CAT, OP_SLICE};
    shift_widths = '{64, 64, 64, 64, 64, 48, 33, 63};
    shift_amounts = '{0, 1, 2, 5, 9, 3, 17, 31};
    mul_widths = '{64, 33, 64, 32, 40, 64, 28, 36, 64, 17};
    for (int code = 0; code <= 31; code++)
      opcodes.push_back(5'(code));

    // Run the directed case-match, CEQ, LTS, RAND and ROR operations and the walking-bit
    // compares first, then take their slots again
    count = build_case_match();
    $display("[%0t] built %0d case-match operations", $realtime, count);
    equal_count = build_case_equal();
    $display("[%0t] built %0d case-equality operations", $realtime, equal_count);
    count += equal_count;
    compare_count = build_signed_compare();
    $display("[%0t] built %0d signed-compare operations", $realtime, compare_count);
    count += compare_count;
    load_program();

    // Load the reductions and walking-bit compares on their own and restore the random state
    // after them. The load draws a filler for every queue and sensitivity word, and the main
    // step's operands must not move.
    reduction_count = build_reduction();
    $display("[%0t] built %0d reduction operations", $realtime, reduction_count);
    count += reduction_count;
    walk_count = build_walking_bit();
    $display("[%0t] built walking-bit compares for %0d operations", $realtime, walk_count);
    count += walk_count;
    saved_state = random_state;
    load_program();
    random_state = saved_state;
    run_step("case match", 16000, perf);
    if (perf[31:0] != 32'(count))
      check_failed($sformatf("case match started %0d operations, expected %0d", perf[31:0],
                             count));
    check_state("case match");

    // Reuse the signal words as well, all of them compared above, or the banks can fill
    for (int port = 0; port < PORTS; port++) begin
      next_slot[port] = 0;
      next_signal[port][0] = 0;
      next_signal[port][1] = 0;
    end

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
    extend_watchdog(60000);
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
