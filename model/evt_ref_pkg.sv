// Jarvis-EVT reference model

package evt_ref_pkg;

  localparam int PORTS = 8;
  localparam int SLOTS = 128;
  localparam int SIGNALS = 512;
  localparam int SENS_BANKS = 4;
  localparam int SENS_ENTRIES = 1024;
  localparam int MEMORY_WORDS = 512;
  localparam int NB_ENTRIES = 16;

  // Opcodes
  localparam bit [4:0] OP_BUF   = 5'h00;
  localparam bit [4:0] OP_NOT   = 5'h01;
  localparam bit [4:0] OP_AND   = 5'h02;
  localparam bit [4:0] OP_OR    = 5'h03;
  localparam bit [4:0] OP_XOR   = 5'h04;
  localparam bit [4:0] OP_RAND  = 5'h05;
  localparam bit [4:0] OP_ROR   = 5'h06;
  localparam bit [4:0] OP_RXOR  = 5'h07;
  localparam bit [4:0] OP_EQ    = 5'h08;
  localparam bit [4:0] OP_NE    = 5'h09;
  localparam bit [4:0] OP_CEQ   = 5'h0A;
  localparam bit [4:0] OP_LTU   = 5'h0B;
  localparam bit [4:0] OP_LTS   = 5'h0C;
  localparam bit [4:0] OP_ADD   = 5'h0D;
  localparam bit [4:0] OP_SUB   = 5'h0E;
  localparam bit [4:0] OP_MUL   = 5'h0F;
  localparam bit [4:0] OP_SHL   = 5'h10;
  localparam bit [4:0] OP_SHR   = 5'h11;
  localparam bit [4:0] OP_SRA   = 5'h12;
  localparam bit [4:0] OP_SLICE = 5'h13;
  localparam bit [4:0] OP_CAT   = 5'h14;
  localparam bit [4:0] OP_MUX   = 5'h15;
  localparam bit [4:0] OP_MERGE = 5'h16;
  localparam bit [4:0] OP_MRD   = 5'h17;
  localparam bit [4:0] OP_MWR   = 5'h18;
  localparam bit [4:0] OP_CASEZ = 5'h19;
  localparam bit [4:0] OP_CASEX = 5'h1A;
  localparam bit [4:0] OP_WEQ   = 5'h1B;
  localparam bit [4:0] OP_WNE   = 5'h1C;

  // Word helpers
  function automatic bit [63:0] width_mask(int width);
    if (width >= 64)
      return '1;
    return (64'd1 << width) - 64'd1;
  endfunction

  function automatic bit [127:0] make_word(bit [63:0] value, bit [63:0] unknown);
    return {unknown, value};
  endfunction

  function automatic bit [127:0] all_x(int width);
    bit [63:0] mask = width_mask(width);
    return {mask, mask};
  endfunction

  function automatic bit [127:0] one_bit(bit value, bit unknown);
    return {63'd0, unknown, 63'd0, value};
  endfunction

  function automatic string op_name(bit [4:0] opcode);
    case (opcode)
      OP_BUF:   return "BUF";
      OP_NOT:   return "NOT";
      OP_AND:   return "AND";
      OP_OR:    return "OR";
      OP_XOR:   return "XOR";
      OP_RAND:  return "RAND";
      OP_ROR:   return "ROR";
      OP_RXOR:  return "RXOR";
      OP_EQ:    return "EQ";
      OP_NE:    return "NE";
      OP_CEQ:   return "CEQ";
      OP_LTU:   return "LTU";
      OP_LTS:   return "LTS";
      OP_ADD:   return "ADD";
      OP_SUB:   return "SUB";
      OP_MUL:   return "MUL";
      OP_SHL:   return "SHL";
      OP_SHR:   return "SHR";
      OP_SRA:   return "SRA";
      OP_SLICE: return "SLICE";
      OP_CAT:   return "CAT";
      OP_MUX:   return "MUX";
      OP_MERGE: return "MERGE";
      OP_MRD:   return "MRD";
      OP_MWR:   return "MWR";
      OP_CASEZ: return "CASEZ";
      OP_CASEX: return "CASEX";
      OP_WEQ:   return "WEQ";
      OP_WNE:   return "WNE";
      default:  return "RESERVED";
    endcase
  endfunction

  // Sources read by an opcode: bit 0 A, bit 1 B, bit 2 C
  function automatic bit [2:0] op_reads(bit [4:0] opcode);
    case (opcode)
      OP_BUF, OP_NOT, OP_RAND, OP_ROR, OP_RXOR, OP_SLICE, OP_MRD: return 3'b001;
      OP_MUX: return 3'b111;
      OP_AND, OP_OR, OP_XOR, OP_EQ, OP_NE, OP_CEQ, OP_LTU, OP_LTS, OP_ADD, OP_SUB, OP_MUL,
      OP_SHL, OP_SHR, OP_SRA, OP_CAT, OP_MERGE, OP_MWR, OP_CASEZ, OP_CASEX, OP_WEQ,
      OP_WNE: return 3'b011;
      default: return 3'b000;
    endcase
  endfunction

  // Descriptor fields
  function automatic bit [63:0] descriptor(bit [4:0] opcode, int width, bit nb, int src_a, int src_b,
                                           int src_c, int dst, int sens, int imm);
    bit [63:0] word;
    word[4:0] = opcode;
    word[10:5] = 6'(width - 1);
    word[11] = nb;
    word[20:12] = 9'(src_a);
    word[29:21] = 9'(src_b);
    word[38:30] = 9'(src_c);
    word[47:39] = 9'(dst);
    word[57:48] = 10'(sens);
    word[63:58] = 6'(imm);
    return word;
  endfunction

  // Sensitivity targets and entries
  function automatic bit [10:0] wake_target(int port, int slot);
    return {1'b1, 3'(port), 7'(slot)};
  endfunction

  function automatic bit [12:0] copy_target(int port, int address);
    return {1'b1, 3'(port), 9'(address)};
  endfunction

  function automatic bit [63:0] wake_entry(bit last, bit [10:0] t0 = '0, bit [10:0] t1 = '0,
                                           bit [10:0] t2 = '0, bit [10:0] t3 = '0,
                                           bit [10:0] t4 = '0);
    return {last, 1'b0, 7'd0, t4, t3, t2, t1, t0};
  endfunction

  function automatic bit [63:0] copy_entry(bit last, bit [12:0] t0 = '0, bit [12:0] t1 = '0,
                                           bit [12:0] t2 = '0, bit [12:0] t3 = '0);
    return {last, 1'b1, 10'd0, t3, t2, t1, t0};
  endfunction

  // Four-state evaluation of one operation. MRD with a known address and MWR are completed
  // by the caller, because they need the modeled memory.
  function automatic bit [127:0] evaluate(bit [4:0] opcode, int width, int imm, bit [127:0] a_word,
                                          bit [127:0] b_word, bit [127:0] c_word);
    bit [63:0] mask;
    bit [63:0] av, au, bv, bu, cv, cu;
    bit [63:0] a_full_v, a_full_u, b_full_v, b_full_u;
    bit [63:0] a_zero, a_one, b_zero, b_one;
    bit [63:0] rv, ru, hit, unknown, same, care;
    bit [63:0] amount;
    bit sign_v, sign_u;
    bit any_unknown, known_differs;
    longint signed sa, sb;

    mask = width_mask(width);
    a_full_v = a_word[63:0];
    a_full_u = a_word[127:64];
    b_full_v = b_word[63:0];
    b_full_u = b_word[127:64];
    av = a_full_v & mask;
    au = a_full_u & mask;
    bv = b_full_v & mask;
    bu = b_full_u & mask;
    cv = c_word[63:0] & mask;
    cu = c_word[127:64] & mask;
    a_zero = ~av & ~au & mask;
    a_one = av & ~au;
    b_zero = ~bv & ~bu & mask;
    b_one = bv & ~bu;
    rv = '0;
    ru = '0;

    case (opcode)
      OP_BUF: begin
        rv = av;
        ru = au;
      end

      OP_NOT: begin
        rv = ~av | au;
        ru = au;
      end

      OP_AND: begin
        hit = a_one & b_one;
        unknown = ~(a_zero | b_zero) & ~hit;
        rv = hit | unknown;
        ru = unknown;
      end

      OP_OR: begin
        hit = a_one | b_one;
        unknown = ~(a_zero & b_zero) & ~hit;
        rv = hit | unknown;
        ru = unknown;
      end

      OP_XOR: begin
        unknown = au | bu;
        rv = (av ^ bv) | unknown;
        ru = unknown;
      end

      OP_RAND: begin
        if (a_zero != 0)
          return one_bit(1'b0, 1'b0);
        if (a_one == mask)
          return one_bit(1'b1, 1'b0);
        return one_bit(1'b1, 1'b1);
      end

      OP_ROR: begin
        if (a_one != 0)
          return one_bit(1'b1, 1'b0);
        if (a_zero == mask)
          return one_bit(1'b0, 1'b0);
        return one_bit(1'b1, 1'b1);
      end

      OP_RXOR: begin
        if (au != 0)
          return one_bit(1'b1, 1'b1);
        return one_bit(^av, 1'b0);
      end

      OP_EQ, OP_NE: begin
        known_differs = ((~au & ~bu & (av ^ bv)) != 0);
        any_unknown = ((au | bu) != 0);
        if (known_differs)
          return one_bit(opcode == OP_NE, 1'b0);
        if (any_unknown)
          return one_bit(1'b1, 1'b1);
        return one_bit(opcode == OP_EQ, 1'b0);
      end

      OP_CEQ: begin
        return one_bit(av == bv && au == bu, 1'b0);
      end

      OP_CASEZ: begin
        care = ~(au & ~av) & ~(bu & ~bv) & mask;
        return one_bit((((av ^ bv) | (au ^ bu)) & care) == 0, 1'b0);
      end

      OP_CASEX: begin
        care = ~au & ~bu & mask;
        return one_bit(((av ^ bv) & care) == 0, 1'b0);
      end

      // X and Z in b are wildcards, in a they make the result X
      OP_WEQ, OP_WNE: begin
        care = ~bu & mask;
        if ((~au & care & (av ^ bv)) != 0)
          return one_bit(opcode == OP_WNE, 1'b0);
        if ((au & care) != 0)
          return one_bit(1'b1, 1'b1);
        return one_bit(opcode == OP_WEQ, 1'b0);
      end

      OP_LTU: begin
        if ((au | bu) != 0)
          return one_bit(1'b1, 1'b1);
        return one_bit(av < bv, 1'b0);
      end

      OP_LTS: begin
        if ((au | bu) != 0)
          return one_bit(1'b1, 1'b1);
        sa = longint'(av);
        sb = longint'(bv);
        if (width < 64 && av[width - 1])
          sa = longint'(av | ~mask);
        if (width < 64 && bv[width - 1])
          sb = longint'(bv | ~mask);
        return one_bit(sa < sb, 1'b0);
      end

      OP_ADD, OP_SUB, OP_MUL: begin
        if ((au | bu) != 0)
          return all_x(width);
        if (opcode == OP_ADD)
          rv = av + bv;
        else if (opcode == OP_SUB)
          rv = av - bv;
        else
          rv = av * bv;
        ru = '0;
      end

      OP_SHL, OP_SHR, OP_SRA: begin
        if (b_full_u != 0)
          return all_x(width);
        amount = b_full_v;
        sign_v = av[width - 1];
        sign_u = au[width - 1];
        // SRA by w or more leaves a copy of the sign in every bit
        if (amount >= 64'(width)) begin
          rv = '0;
          ru = '0;
          if (opcode == OP_SRA) begin
            rv = sign_v ? mask : '0;
            ru = sign_u ? mask : '0;
          end
        end else if (opcode == OP_SHL) begin
          rv = av << amount;
          ru = au << amount;
        end else begin
          rv = av >> amount;
          ru = au >> amount;
          if (opcode == OP_SRA) begin
            hit = mask & ~(mask >> amount);
            if (sign_v)
              rv = rv | hit;
            if (sign_u)
              ru = ru | hit;
          end
        end
      end

      OP_SLICE: begin
        for (int i = 0; i < width; i++) begin
          if (imm + i <= 63) begin
            rv[i] = a_full_v[imm + i];
            ru[i] = a_full_u[imm + i];
          end else begin
            rv[i] = 1'b1;
            ru[i] = 1'b1;
          end
        end
      end

      OP_CAT: begin
        hit = width_mask(imm);
        rv = (av << imm) | (bv & hit);
        ru = (au << imm) | (bu & hit);
      end

      OP_MUX: begin
        if (av[0] && !au[0]) begin
          rv = bv;
          ru = bu;
        end else if (!av[0] && !au[0]) begin
          rv = cv;
          ru = cu;
        end else begin
          same = ~bu & ~cu & ~(bv ^ cv);
          rv = (bv & same) | ~same;
          ru = ~same;
        end
      end

      OP_MERGE: begin
        same = ~au & ~bu & ~(av ^ bv);
        rv = (av & same) | ~same;
        ru = ~same;
      end

      OP_MRD: begin
        // reached only for an address with an unknown bit
        return all_x(width);
      end

      // reserved codes 0x1D to 0x1F
      default: begin
        return all_x(width);
      end
    endcase

    return {ru & mask, rv & mask};
  endfunction

  // Time-step model of a loaded engine
  class evt_ref_model;
    bit [127:0] signal [PORTS][SIGNALS];
    bit signal_known [PORTS][SIGNALS];
    bit [63:0] queue [PORTS][SLOTS];
    bit queue_known [PORTS][SLOTS];
    bit [63:0] sens [SENS_ENTRIES];
    bit sens_known [SENS_ENTRIES];
    bit [127:0] memory [MEMORY_WORDS];
    bit memory_known [MEMORY_WORDS];
    bit ready [PORTS][SLOTS];

    int nb_count [PORTS];
    bit nb_memory [PORTS][NB_ENTRIES];
    int nb_key [PORTS][NB_ENTRIES];
    bit [127:0] nb_value [PORTS][NB_ENTRIES];
    bit nb_changed [PORTS][NB_ENTRIES];
    int nb_sens [PORTS][NB_ENTRIES];

    bit force_change [PORTS];
    bit port_enable [PORTS];
    bit overflow [PORTS];
    bit order_error [SENS_BANKS];

    // 0: lowest ready slot, ports in turn; 1: random port, lowest slot; 2: random port and slot
    int policy;
    bit [63:0] random_state;
    int next_port;
    longint evaluations;
    longint evaluation_limit;
    int steps;
    int regions;
    int errors;
    string first_error;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < SIGNALS; a++) begin
          signal[p][a] = '0;
          signal_known[p][a] = 1'b0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          queue[p][s] = '0;
          queue_known[p][s] = 1'b0;
        end
        force_change[p] = 1'b0;
        port_enable[p] = 1'b1;
      end
      for (int i = 0; i < SENS_ENTRIES; i++) begin
        sens[i] = '0;
        sens_known[i] = 1'b0;
      end
      for (int i = 0; i < MEMORY_WORDS; i++) begin
        memory[i] = '0;
        memory_known[i] = 1'b0;
      end
      policy = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      evaluation_limit = 4000000;
      errors = 0;
      first_error = "";
      main_reset();
    endfunction

    // Main reset: ready bits, buffers, step count and sticky errors clear, memories stay
    function void main_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLOTS; s++)
          ready[p][s] = 1'b0;
        nb_count[p] = 0;
        for (int i = 0; i < NB_ENTRIES; i++) begin
          nb_memory[p][i] = 1'b0;
          nb_key[p][i] = 0;
          nb_value[p][i] = '0;
          nb_changed[p][i] = 1'b0;
          nb_sens[p][i] = 0;
        end
        overflow[p] = 1'b0;
      end
      for (int k = 0; k < SENS_BANKS; k++)
        order_error[k] = 1'b0;
      next_port = 0;
      evaluations = 0;
      steps = 0;
      regions = 0;
    endfunction

    function void copy_from(evt_ref_model other);
      signal = other.signal;
      signal_known = other.signal_known;
      queue = other.queue;
      queue_known = other.queue_known;
      sens = other.sens;
      sens_known = other.sens_known;
      memory = other.memory;
      memory_known = other.memory_known;
      ready = other.ready;
      nb_count = other.nb_count;
      nb_memory = other.nb_memory;
      nb_key = other.nb_key;
      nb_value = other.nb_value;
      nb_changed = other.nb_changed;
      nb_sens = other.nb_sens;
      force_change = other.force_change;
      port_enable = other.port_enable;
      overflow = other.overflow;
      order_error = other.order_error;
      policy = other.policy;
      random_state = other.random_state;
      next_port = other.next_port;
      evaluations = other.evaluations;
      evaluation_limit = other.evaluation_limit;
      steps = other.steps;
      regions = other.regions;
      errors = other.errors;
      first_error = other.first_error;
    endfunction

    function void error(string message);
      if (errors == 0)
        first_error = message;
      errors++;
    endfunction

    function bit [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    // Loading
    function void set_signal(int port, int address, bit [127:0] word);
      signal[port][address] = word;
      signal_known[port][address] = 1'b1;
    endfunction

    function void set_queue(int port, int slot, bit [63:0] word);
      queue[port][slot] = word;
      queue_known[port][slot] = 1'b1;
    endfunction

    function void set_sens(int index, bit [63:0] word);
      sens[index] = word;
      sens_known[index] = 1'b1;
    endfunction

    function void set_memory(int address, bit [127:0] word);
      memory[address] = word;
      memory_known[address] = 1'b1;
    endfunction

    function void wake(int port, int slot);
      ready[port][slot] = 1'b1;
    endfunction

    function void clear_sticky();
      for (int p = 0; p < PORTS; p++)
        overflow[p] = 1'b0;
      for (int k = 0; k < SENS_BANKS; k++)
        order_error[k] = 1'b0;
    endfunction

    function bit [7:0] overflow_bits();
      bit [7:0] bits;
      for (int p = 0; p < PORTS; p++)
        bits[p] = overflow[p];
      return bits;
    endfunction

    function bit [3:0] order_error_bits();
      bit [3:0] bits;
      for (int k = 0; k < SENS_BANKS; k++)
        bits[k] = order_error[k];
      return bits;
    endfunction

    function int ready_count(bit enabled_only);
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        if (!enabled_only || port_enable[p])
          for (int s = 0; s < SLOTS; s++)
            count += int'(ready[p][s]);
      return count;
    endfunction

    function bit [127:0] read_signal(int port, int address, string what);
      if (!signal_known[port][address])
        error($sformatf("%s reads unloaded signal %0d:%03h", what, port, address));
      return signal[port][address];
    endfunction

    // Walk one list: copies write at once, wakes set ready bits
    function void walk(int pointer, bit [127:0] word);
      int bank = (pointer >> 8) & 3;
      int index = pointer & 255;
      bit woke = 1'b0;
      bit [63:0] entry;
      for (int count = 0; count < 256; count++) begin
        if (!sens_known[bank * 256 + index]) begin
          error($sformatf("walk reaches unloaded sensitivity entry %03h", bank * 256 + index));
          return;
        end
        entry = sens[bank * 256 + index];
        if (entry[62]) begin
          if (woke)
            order_error[bank] = 1'b1;
          for (int i = 0; i < 4; i++) begin
            bit [12:0] target = entry[13 * i +: 13];
            if (target[12]) begin
              signal[target[11:9]][target[8:0]] = word;
              signal_known[target[11:9]][target[8:0]] = 1'b1;
            end
          end
        end else begin
          woke = 1'b1;
          for (int i = 0; i < 5; i++) begin
            bit [10:0] target = entry[11 * i +: 11];
            if (target[10])
              ready[target[9:7]][target[6:0]] = 1'b1;
          end
        end
        if (entry[63])
          return;
        if (index == 255) begin
          error($sformatf("list in bank %0d runs past its end", bank));
          return;
        end
        index++;
      end
    endfunction

    // Hold a nonblocking update in the port's buffer
    function void buffer_update(int port, bit is_memory, int key, bit [127:0] value, bit changed,
                                int pointer);
      for (int i = 0; i < nb_count[port]; i++) begin
        if (nb_memory[port][i] == is_memory && nb_key[port][i] == key) begin
          nb_value[port][i] = value;
          nb_changed[port][i] = changed;
          nb_sens[port][i] = pointer;
          return;
        end
      end
      if (nb_count[port] == NB_ENTRIES) begin
        overflow[port] = 1'b1;
        return;
      end
      nb_memory[port][nb_count[port]] = is_memory;
      nb_key[port][nb_count[port]] = key;
      nb_value[port][nb_count[port]] = value;
      nb_changed[port][nb_count[port]] = changed;
      nb_sens[port][nb_count[port]] = pointer;
      nb_count[port]++;
    endfunction

    // Evaluate one issued operation and handle its result
    function void issue(int port, int slot);
      bit [63:0] d;
      bit [4:0] opcode;
      int width, imm, dst, pointer, address, src_a, src_b, src_c;
      bit nb;
      bit [2:0] reads;
      bit [127:0] a_word, b_word, c_word, old_word, result;
      bit changed;
      string what;

      ready[port][slot] = 1'b0;
      evaluations++;
      if (!queue_known[port][slot]) begin
        error($sformatf("port %0d issues unloaded slot %0d", port, slot));
        return;
      end
      d = queue[port][slot];
      opcode = d[4:0];
      width = int'(d[10:5]) + 1;
      nb = d[11];
      dst = int'(d[47:39]);
      pointer = int'(d[57:48]);
      imm = int'(d[63:58]);
      what = $sformatf("slot %0d:%0d (%s)", port, slot, op_name(opcode));
      reads = op_reads(opcode);
      // Read the addresses into variables first; a cast inside the call's argument was
      // evaluated as 0 by one simulator
      src_a = int'(d[20:12]);
      src_b = int'(d[29:21]);
      src_c = int'(d[38:30]);
      a_word = '0;
      b_word = '0;
      c_word = '0;
      if (reads[0])
        a_word = read_signal(port, src_a, what);
      if (reads[1])
        b_word = read_signal(port, src_b, what);
      if (reads[2])
        c_word = read_signal(port, src_c, what);
      old_word = read_signal(port, dst, what);

      // modeled-memory write, always nonblocking
      if (opcode == OP_MWR) begin
        bit [63:0] mask = width_mask(width);
        if ((a_word[72:64] & mask[8:0]) != 0)
          return;
        address = int'(a_word[8:0] & mask[8:0]);
        result = {b_word[127:64] & mask, b_word[63:0] & mask};
        buffer_update(port, 1'b1, address, result, 1'b1, pointer);
        return;
      end

      // modeled-memory read with a known address
      if (opcode == OP_MRD) begin
        bit [63:0] mask = width_mask(width);
        if (nb)
          error($sformatf("%s: the model has no nonblocking memory read", what));
        if ((a_word[72:64] & mask[8:0]) == 0) begin
          address = int'(a_word[8:0] & mask[8:0]);
          if (!memory_known[address])
            error($sformatf("%s reads unloaded memory word %03h", what, address));
          result = memory[address];
          signal[port][dst] = result;
          if (result != old_word)
            walk(pointer, result);
          return;
        end
      end

      result = evaluate(opcode, width, imm, a_word, b_word, c_word);
      changed = (result != old_word);
      if (nb) begin
        buffer_update(port, 1'b0, dst, result, changed, pointer);
        return;
      end
      if (changed || force_change[port]) begin
        signal[port][dst] = result;
        walk(pointer, result);
      end
    endfunction

    // Choose the next operation to issue
    function bit select(output int port, output int slot);
      int candidates [$];
      int slots [$];
      int choice;
      bit [63:0] draw;
      for (int i = 0; i < PORTS; i++) begin
        int p = (next_port + i) % PORTS;
        if (port_enable[p]) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (ready[p][s]) begin
              candidates.push_back(p);
              break;
            end
          end
        end
      end
      if (candidates.size() == 0)
        return 1'b0;
      port = candidates[0];
      if (policy != 0) begin
        draw = random64() % 64'(candidates.size());
        choice = int'(draw);
        port = candidates[choice];
      end
      for (int s = 0; s < SLOTS; s++)
        if (ready[port][s])
          slots.push_back(s);
      choice = 0;
      if (policy == 2) begin
        draw = random64() % 64'(slots.size());
        choice = int'(draw);
      end
      slot = slots[choice];
      next_port = (port + 1) % PORTS;
      return 1'b1;
    endfunction

    function bit updates_held();
      for (int p = 0; p < PORTS; p++)
        if (nb_count[p] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Update region: every buffer drains, oldest first
    function void release_updates();
      regions++;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < nb_count[p]; i++) begin
          if (nb_memory[p][i]) begin
            memory[nb_key[p][i]] = nb_value[p][i];
            memory_known[nb_key[p][i]] = 1'b1;
            walk(nb_sens[p][i], nb_value[p][i]);
          end else if (nb_changed[p][i] || force_change[p]) begin
            signal[p][nb_key[p][i]] = nb_value[p][i];
            signal_known[p][nb_key[p][i]] = 1'b1;
            walk(nb_sens[p][i], nb_value[p][i]);
          end
        end
        nb_count[p] = 0;
      end
    endfunction

    // One time step: active regions and update regions until nothing is left
    function void step();
      int port, slot;
      forever begin
        while (select(port, slot)) begin
          issue(port, slot);
          if (evaluations > evaluation_limit) begin
            error("the step does not end within the evaluation limit");
            return;
          end
        end
        if (!updates_held())
          break;
        release_updates();
      end
      steps++;
    endfunction

    // Compare the observable state with another model
    function int differences(evt_ref_model other, int report_limit);
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int a = 0; a < SIGNALS; a++)
          if (signal_known[p][a] != other.signal_known[p][a] ||
              (signal_known[p][a] && signal[p][a] != other.signal[p][a])) begin
            if (count < report_limit)
              $display("model difference at signal %0d:%03h: %032h / %032h", p, a, signal[p][a],
                       other.signal[p][a]);
            count++;
          end
      for (int a = 0; a < MEMORY_WORDS; a++)
        if (memory_known[a] != other.memory_known[a] ||
            (memory_known[a] && memory[a] != other.memory[a])) begin
          if (count < report_limit)
            $display("model difference at memory %03h", a);
          count++;
        end
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if (ready[p][s] != other.ready[p][s])
            count++;
      if (overflow_bits() != other.overflow_bits() || order_error_bits() != other.order_error_bits())
        count++;
      return count;
    endfunction
  endclass

endpackage
