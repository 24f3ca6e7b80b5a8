diff --git a/model/evt_ref_pkg.sv b/model/evt_ref_pkg.sv
index 776d635..2b324d9 100644
--- a/model/evt_ref_pkg.sv
+++ b/model/evt_ref_pkg.sv
@@ -36,6 +36,10 @@ package evt_ref_pkg;
   localparam bit [4:0] OP_MERGE = 5'h16;
   localparam bit [4:0] OP_MRD   = 5'h17;
   localparam bit [4:0] OP_MWR   = 5'h18;
+  localparam bit [4:0] OP_CASEZ = 5'h19;
+  localparam bit [4:0] OP_CASEX = 5'h1A;
+  localparam bit [4:0] OP_WEQ   = 5'h1B;
+  localparam bit [4:0] OP_WNE   = 5'h1C;
 
   // Word helpers
   function automatic bit [63:0] width_mask(int width);
@@ -84,6 +88,10 @@ package evt_ref_pkg;
       OP_MERGE: return "MERGE";
       OP_MRD:   return "MRD";
       OP_MWR:   return "MWR";
+      OP_CASEZ: return "CASEZ";
+      OP_CASEX: return "CASEX";
+      OP_WEQ:   return "WEQ";
+      OP_WNE:   return "WNE";
       default:  return "RESERVED";
     endcase
   endfunction
@@ -94,7 +102,8 @@ package evt_ref_pkg;
       OP_BUF, OP_NOT, OP_RAND, OP_ROR, OP_RXOR, OP_SLICE, OP_MRD: return 3'b001;
       OP_MUX: return 3'b111;
       OP_AND, OP_OR, OP_XOR, OP_EQ, OP_NE, OP_CEQ, OP_LTU, OP_LTS, OP_ADD, OP_SUB, OP_MUL,
-      OP_SHL, OP_SHR, OP_SRA, OP_CAT, OP_MERGE, OP_MWR: return 3'b011;
+      OP_SHL, OP_SHR, OP_SRA, OP_CAT, OP_MERGE, OP_MWR, OP_CASEZ, OP_CASEX, OP_WEQ,
+      OP_WNE: return 3'b011;
       default: return 3'b000;
     endcase
   endfunction
@@ -143,7 +152,7 @@ package evt_ref_pkg;
     bit [63:0] av, au, bv, bu, cv, cu;
     bit [63:0] a_full_v, a_full_u, b_full_v, b_full_u;
     bit [63:0] a_zero, a_one, b_zero, b_one;
-    bit [63:0] rv, ru, hit, unknown, same;
+    bit [63:0] rv, ru, hit, unknown, same, care;
     bit [63:0] amount;
     bit sign_v, sign_u;
     bit any_unknown, known_differs;
@@ -234,6 +243,26 @@ package evt_ref_pkg;
         return one_bit(av == bv && au == bu, 1'b0);
       end
 
+      OP_CASEZ: begin
+        care = ~(au & ~av) & ~(bu & ~bv) & mask;
+        return one_bit((((av ^ bv) | (au ^ bu)) & care) == 0, 1'b0);
+      end
+
+      OP_CASEX: begin
+        care = ~au & ~bu & mask;
+        return one_bit(((av ^ bv) & care) == 0, 1'b0);
+      end
+
+      // X and Z in b are wildcards, in a they make the result X
+      OP_WEQ, OP_WNE: begin
+        care = ~bu & mask;
+        if ((~au & care & (av ^ bv)) != 0)
+          return one_bit(opcode == OP_WNE, 1'b0);
+        if ((au & care) != 0)
+          return one_bit(1'b1, 1'b1);
+        return one_bit(opcode == OP_WEQ, 1'b0);
+      end
+
       OP_LTU: begin
         if ((au | bu) != 0)
           return one_bit(1'b1, 1'b1);
@@ -337,6 +366,7 @@ package evt_ref_pkg;
         return all_x(width);
       end
 
+      // reserved codes 0x1D to 0x1F
       default: begin
         return all_x(width);
       end
diff --git a/rtl/evt_port_issue.v b/rtl/evt_port_issue.v
index ce11934..b4dbab9 100644
--- a/rtl/evt_port_issue.v
+++ b/rtl/evt_port_issue.v
@@ -50,6 +50,8 @@ module evt_port_issue (
 );
 
     localparam OP_MUX = 5'h15;
+    localparam OP_CASEZ = 5'h19;
+    localparam OP_WNE = 5'h1C;
 
     // Host requests as registered on entry
     reg        host_read_q;
@@ -146,7 +148,8 @@ module evt_port_issue (
     wire load_reads_b = (load_opcode >= 5'h02 && load_opcode <= 5'h04) |
                         (load_opcode >= 5'h08 && load_opcode <= 5'h12) |
                         (load_opcode >= 5'h14 && load_opcode <= 5'h16) |
-                        (load_opcode == 5'h18);
+                        (load_opcode == 5'h18) |
+                        (load_opcode >= OP_CASEZ && load_opcode <= OP_WNE);
 
     // Descriptor fields
     wire [8:0] src_a = desc[20:12];
diff --git a/rtl/evt_tile_execute.v b/rtl/evt_tile_execute.v
index 934a19a..6e357bd 100644
--- a/rtl/evt_tile_execute.v
+++ b/rtl/evt_tile_execute.v
@@ -50,6 +50,8 @@ module evt_tile_execute (
     localparam [4:0] OP_MERGE = 5'h16;
     localparam [4:0] OP_MRD = 5'h17;
     localparam [4:0] OP_MWR = 5'h18;
+    localparam [4:0] OP_CASEZ = 5'h19;
+    localparam [4:0] OP_WNE = 5'h1C;
 
     localparam [1:0] KIND_RESULT = 2'd0;
     localparam [1:0] KIND_BUFFERED = 2'd1;
@@ -57,11 +59,12 @@ module evt_tile_execute (
 
     // Decode operation groups
     wire is_shift = (opcode >= OP_SHL) & (opcode <= OP_CAT);
+    wire is_case_match = (opcode >= OP_CASEZ) & (opcode <= OP_WNE);
     wire is_one_bit = (opcode >= OP_RAND) & (opcode <= OP_LTS);
     wire is_compare = (opcode == OP_LTU) | (opcode == OP_LTS);
     wire is_arith = (opcode == OP_ADD) | (opcode == OP_SUB) | (opcode == OP_MUL);
     wire is_merge = (opcode == OP_MUX) | (opcode == OP_MERGE);
-    wire reserved = (opcode > OP_MWR);
+    wire reserved = (opcode > OP_WNE);
     wire any_unknown = a_any_unknown | b_any_unknown;
     wire address_unknown = |a_unknown[8:0];
     wire shift_amount_unknown = b_any_unknown & is_shift & (opcode <= OP_SRA);
@@ -214,13 +217,17 @@ module evt_tile_execute (
         end
     end
 
+    // The case-match codes take bit 0 from the logic unit's one-bit result
+    // and leave the word's upper bits as they were, since the second stage
+    // masks the result to one bit. Release 1.1 is made as an ECO on the
+    // routed first stage, which then keeps its upper bits' logic.
     always @(posedge first_clk) begin
-        first_value <= unit_value;
-        first_unknown <= unit_unknown;
+        first_value <= {unit_value[63:1], is_case_match ? logic_bit[0] : unit_value[0]};
+        first_unknown <= {unit_unknown[63:1], is_case_match ? logic_bit[1] : unit_unknown[0]};
         first_old <= {old_unknown, old_value};
         first_all_x <= reserved | shift_amount_unknown | ((opcode == OP_MRD) & address_unknown) | (is_arith & any_unknown);
         first_shift <= is_shift;
-        first_one_bit <= is_one_bit;
+        first_one_bit <= is_one_bit | is_case_match;
         first_width_m1 <= width_m1;
         first_kind <= kind;
         first_memory <= (opcode == OP_MWR);
diff --git a/rtl/evt_tile_logic.v b/rtl/evt_tile_logic.v
index 16beb07..c178a5a 100644
--- a/rtl/evt_tile_logic.v
+++ b/rtl/evt_tile_logic.v
@@ -24,6 +24,10 @@ module evt_tile_logic (
     localparam [4:0] OP_EQ = 5'h08;
     localparam [4:0] OP_NE = 5'h09;
     localparam [4:0] OP_CEQ = 5'h0A;
+    localparam [4:0] OP_CASEZ = 5'h19;
+    localparam [4:0] OP_CASEX = 5'h1A;
+    localparam [4:0] OP_WEQ = 5'h1B;
+    localparam [4:0] OP_WNE = 5'h1C;
 
     // Classify each bit
     wire [63:0] a_zero = ~a_value & ~a_unknown;
@@ -75,6 +79,12 @@ module evt_tile_logic (
     wire known_differ = |(~a_unknown & ~b_unknown & (a_value ^ b_value));
     wire case_equal = ~|((a_value ^ b_value) | (a_unknown ^ b_unknown));
 
+    // Match with wildcards
+    wire [63:0] a_high_z = a_unknown & ~a_value;
+    wire [63:0] b_high_z = b_unknown & ~b_value;
+    wire casez_equal = ~|(~a_high_z & ~b_high_z & ((a_value ^ b_value) | (a_unknown ^ b_unknown)));
+    wire wild_unknown = |(a_unknown & ~b_unknown);
+
     // Encode one-bit results as {unknown, value}
     always @(*) begin
         case (opcode)
@@ -84,6 +94,10 @@ module evt_tile_logic (
             OP_EQ: bit_result = known_differ ? 2'b00 : (any_unknown ? 2'b11 : 2'b01);
             OP_NE: bit_result = known_differ ? 2'b01 : (any_unknown ? 2'b11 : 2'b00);
             OP_CEQ: bit_result = {1'b0, case_equal};
+            OP_CASEZ: bit_result = {1'b0, casez_equal};
+            OP_CASEX: bit_result = {1'b0, ~known_differ};
+            OP_WEQ: bit_result = known_differ ? 2'b00 : (wild_unknown ? 2'b11 : 2'b01);
+            OP_WNE: bit_result = known_differ ? 2'b01 : (wild_unknown ? 2'b11 : 2'b00);
             default: bit_result = 2'b00;
         endcase
     end
diff --git a/tb/evt_tb_operations.svh b/tb/evt_tb_operations.svh
index 147d06c..71554c3 100644
--- a/tb/evt_tb_operations.svh
+++ b/tb/evt_tb_operations.svh
@@ -70,6 +70,10 @@
             b[64 + random_below(width)] = 1'b1;
         end
       end
+      OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE: begin
+        if (random_below(4) != 0)
+          match_operands(width, a, b);
+      end
       OP_SHL, OP_SHR, OP_SRA:
         b = shift_amount(width, variant);
       OP_SLICE, OP_CAT: begin
@@ -131,6 +135,376 @@
     wake(port, slot);
   endfunction
 
+  // One bit of a word set to a state, given as {unknown, value}: 00 0, 01 1, 10 Z, 11 X
+  function automatic bit [127:0] put_state(input bit [127:0] word, input int position,
+                                           input bit [1:0] state);
+    word[position] = state[0];
+    word[64 + position] = state[1];
+    return word;
+  endfunction
+
+  function automatic string state_text(input bit [127:0] word, input int width);
+    string text;
+    text = "";
+    for (int i = width - 1; i >= 0; i--)
+      case ({word[64 + i], word[i]})
+        2'b00: text = {text, "0"};
+        2'b01: text = {text, "1"};
+        2'b10: text = {text, "z"};
+        default: text = {text, "x"};
+      endcase
+    return text;
+  endfunction
+
+  // Case-match operands: b a copy of a, then Z, X or a flipped bit at a few positions
+  // in either, and fresh bits above the width in both
+  function automatic void match_operands(input int width, inout bit [127:0] a,
+                                         inout bit [127:0] b);
+    bit [63:0] above;
+    int position;
+    b = a;
+    repeat (random_below(4)) begin
+      position = random_below(width);
+      case (random_below(5))
+        0: a = put_state(a, position, 2'b10);
+        1: a = put_state(a, position, 2'b11);
+        2: b = put_state(b, position, 2'b10);
+        3: b = put_state(b, position, 2'b11);
+        default: b[position] = ~b[position];
+      endcase
+    end
+    above = ~width_mask(width);
+    a = {(a[127:64] & ~above) | (random64() & above), (a[63:0] & ~above) | (random64() & above)};
+    b = {(b[127:64] & ~above) | (random64() & above), (b[63:0] & ~above) | (random64() & above)};
+  endfunction
+
+  // A case-match operation on fixed operand signals. With copy set, its list copies the
+  // result to the pair's other port, so the change flag shows in that port's bank.
+  function automatic void build_match(input int port, input bit [4:0] opcode, input int width,
+                                     input int src_a, input int src_b, input bit [127:0] old,
+                                     input bit copy);
+    bit [63:0] entries [$];
+    int target, pointer;
+    pointer = empty_list(port / 2);
+    if (copy) begin
+      target = new_signal(port ^ 1, random_below(2), {random64(), random64() | 64'h2});
+      entries.push_back(copy_entry(1'b1, copy_target(port ^ 1, target)));
+      pointer = new_list(port / 2, entries);
+    end
+    wake(port, add_op(port, opcode, width, src_a, src_b, 0, new_signal(port, random_below(2), old),
+                      pointer));
+  endfunction
+
+  // Directed case-match operations, run as a step of their own
+  function automatic int build_case_match();
+    bit [4:0] codes [4];
+    int widths [3];
+    bit [127:0] a, b, result, old, expected;
+    bit [127:0] examples [2][2];
+    bit [1:0] example_results [2][4];
+    int port, bank, src_a, src_b, count, pair;
+
+    codes = '{OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
+    count = 0;
+    pair = 0;
+
+    // Check the model against the examples a = 1z0x, b = 1001 at w = 4, and swapped
+    examples[0][0] = {60'd0, 4'b0101, 60'd0, 4'b1001};
+    examples[0][1] = {64'd0, 60'd0, 4'b1001};
+    examples[1][0] = examples[0][1];
+    examples[1][1] = examples[0][0];
+    // Results as {unknown, value} for CASEZ, CASEX, WEQ and WNE
+    example_results = '{'{2'b00, 2'b01, 2'b11, 2'b11}, '{2'b00, 2'b01, 2'b01, 2'b00}};
+    for (int e = 0; e < 2; e++)
+      foreach (codes[c]) begin
+        result = evaluate(codes[c], 4, 0, examples[e][0], examples[e][1], '0);
+        expected = one_bit(example_results[e][c][0], example_results[e][c][1]);
+        if (result !== expected)
+          check_failed($sformatf("reference model: %s of %s and %s gives %s, expected %s",
+                                 op_name(codes[c]), state_text(examples[e][0], 4),
+                                 state_text(examples[e][1], 4), state_text(result, 1),
+                                 state_text(expected, 1)));
+      end
+
+    // Run the examples with old values equal, differing in the unknown plane, and above bit 0
+    for (int e = 0; e < 2; e++)
+      for (int k = 0; k < 3; k++) begin
+        port = pair % PORTS;
+        bank = random_below(2);
+        src_a = new_signal(port, bank, examples[e][0]);
+        src_b = new_signal(port, 1 - bank, examples[e][1]);
+        foreach (codes[c]) begin
+          old = evaluate(codes[c], 4, 0, examples[e][0], examples[e][1], '0);
+          if (k == 1)
+            old[64] = ~old[64];
+          else if (k == 2)
+            old[127] = 1'b1;
+          build_match(port, codes[c], 4, src_a, src_b, old, 1'b1);
+          count++;
+        end
+        pair++;
+      end
+
+    // Every pair of states at bit w-1, other bits equal and known, zeros above the width.
+    // Pairs of equal states also copy their results.
+    widths = '{1, 37, 64};
+    foreach (widths[w])
+      for (int state = 0; state < 16; state++) begin
+        port = pair % PORTS;
+        bank = random_below(2);
+        a = {64'd0, random64() & width_mask(widths[w])};
+        b = put_state(a, widths[w] - 1, 2'(state));
+        a = put_state(a, widths[w] - 1, 2'(state >> 2));
+        src_a = new_signal(port, bank, a);
+        src_b = new_signal(port, 1 - bank, b);
+        foreach (codes[c]) begin
+          build_match(port, codes[c], widths[w], src_a, src_b, random_word(0), state % 5 == 0);
+          count++;
+        end
+        pair++;
+      end
+
+    // Bits above the width that would change the results if they were read. The third set
+    // repeats w = 1 with X at bit 0 in both.
+    widths = '{1, 37, 1};
+    foreach (widths[w])
+      for (int pattern = 0; pattern < 5; pattern++) begin
+        port = pair % PORTS;
+        bank = random_below(2);
+        a = {64'd0, random64() & width_mask(widths[w])};
+        if (w == 2)
+          a = put_state(a, 0, 2'b11);
+        b = a;
+        case (pattern)
+          0: b = put_state(b, widths[w], 2'b01);
+          1: a = put_state(put_state(a, widths[w], 2'b11), 63, 2'b01);
+          2: begin
+            a = put_state(a, widths[w], 2'b10);
+            b = put_state(put_state(b, widths[w], 2'b01), 63, 2'b11);
+          end
+          3: begin
+            a = put_state(put_state(a, 63, 2'b10), widths[w] + 1, 2'b00);
+            b = put_state(put_state(b, 63, 2'b00), widths[w] + 1, 2'b11);
+          end
+          default: begin
+            a = {random64() & ~width_mask(widths[w]), random64() & ~width_mask(widths[w])} | a;
+            b = {random64() & ~width_mask(widths[w]), random64() & ~width_mask(widths[w])} | b;
+          end
+        endcase
+        src_a = new_signal(port, bank, a);
+        src_b = new_signal(port, 1 - bank, b);
+        foreach (codes[c]) begin
+          expected = evaluate(codes[c], widths[w], 0, a & {width_mask(widths[w]),
+                              width_mask(widths[w])}, b & {width_mask(widths[w]),
+                              width_mask(widths[w])}, '0);
+          if (evaluate(codes[c], widths[w], 0, a, b, '0) !== expected)
+            check_failed($sformatf("reference model: %s at w = %0d reads bits above the width",
+                                   op_name(codes[c]), widths[w]));
+          build_match(port, codes[c], widths[w], src_a, src_b, random_word(0), pattern == 0);
+          count++;
+        end
+        pair++;
+      end
+
+    // X in a at bit 5 against a known difference at bit 40, against Z in b, and against X
+    // in b with Z in a at bit 63
+    for (int i = 0; i < 3; i++) begin
+      port = pair % PORTS;
+      bank = random_below(2);
+      a = put_state({64'd0, random64()}, 5, 2'b11);
+      b = a;
+      case (i)
+        0: b = put_state(put_state(b, 40, {1'b0, ~a[40]}), 5, 2'b01);
+        1: b = put_state(b, 5, 2'b10);
+        default: a = put_state(a, 63, 2'b10);
+      endcase
+      src_a = new_signal(port, bank, a);
+      src_b = new_signal(port, 1 - bank, b);
+      foreach (codes[c]) begin
+        build_match(port, codes[c], 64, src_a, src_b, random_word(0), 1'b0);
+        count++;
+      end
+      pair++;
+    end
+    return count;
+  endfunction
+
+  // CEQ at widths over 32 on every port, and so on every tile, since port p issues to tile p.
+  // Each width has equal words, then words one value bit apart and one unknown bit apart at
+  // bit 32, at a middle bit that moves with the port, or at bit 63.
+  function automatic int build_case_equal();
+    int widths [3];
+    int positions [3];
+    bit [63:0] mask;
+    bit [127:0] a, b, result, expected;
+    int bank, src_a, src_b, position, count;
+
+    widths = '{33, 48, 64};
+    count = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      positions = '{32, 33 + 2 * port, 63};
+      foreach (widths[w]) begin
+        mask = width_mask(widths[w]);
+        position = positions[w];
+        bank = random_below(2);
+        a = random_word(1);
+        a = put_state(a, position, {1'b0, a[position]});
+        src_a = new_signal(port, bank, a);
+        for (int k = 0; k < 3; k++) begin
+          // Copy a, with fresh bits above the width
+          b = {(a[127:64] & mask) | (random64() & ~mask), (a[63:0] & mask) | (random64() & ~mask)};
+          if (k == 1)
+            b[position] = ~b[position];
+          else if (k == 2)
+            b[64 + position] = 1'b1;
+
+          // Check the model, then queue the operation
+          result = evaluate(OP_CEQ, widths[w], 0, a, b, '0);
+          expected = one_bit(k == 0, 1'b0);
+          if (result !== expected)
+            check_failed($sformatf("reference model: CEQ of %s and %s gives %s, expected %s",
+                                   state_text(a, widths[w]), state_text(b, widths[w]),
+                                   state_text(result, 1), state_text(expected, 1)));
+          src_b = new_signal(port, 1 - bank, b);
+          wake(port, add_op(port, OP_CEQ, widths[w], src_a, src_b, 0,
+                            new_signal(port, random_below(2), random_word(0)),
+                            empty_list(port / 2)));
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  // LTS on every port, with a negative a whose bit 4 is clear. Over a width of 4, a wrong
+  // sign fill at bit 4 shows only for b from a + 1 to a + 16, and at 4 or less only for b
+  // from a - 16 to a, so random operands rarely find it. The low bits 101110 of a keep a
+  // negative at widths 2, 3, 4, 6, 37 and 64 and leave b = a + 1 and a + 16 free of
+  // carries, and at 4 or less b = a + 16 reads as a.
+  function automatic int build_signed_compare();
+    longint offsets [3];
+    int widths [6];
+    int steps [6];
+    int sources [3];
+    bit [63:0] base;
+    bit [127:0] b, old, result, expected;
+    longint signed a_signed, b_signed;
+    int a_bank, bank, width, count;
+
+    offsets = '{0, 1, 16};
+    widths = '{64, 37, 6, 4, 3, 2};
+    steps = '{2, 1, 2, 0, 1, 2};
+    count = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      // Vary the middle bits by port, and place a in one bank and the b words in the other
+      base = 64'h9E37_79B9_7F4A_7C15 * 64'(port + 1);
+      base = (base & ~64'h8000_0010_0000_003F) | 64'h8000_0010_0000_002E;
+      a_bank = port % 2;
+      sources[0] = new_signal(port, a_bank, known_word(base));
+      for (int k = 1; k < 3; k++)
+        sources[k] = new_signal(port, 1 - a_bank, known_word(base + 64'(offsets[k])));
+
+      foreach (widths[i]) begin
+        width = widths[i];
+        b = known_word(base + 64'(offsets[steps[i]]));
+
+        // Check the model against a sign extension by shifts
+        a_signed = longint'(base << (64 - width)) >>> (64 - width);
+        b_signed = longint'(b[63:0] << (64 - width)) >>> (64 - width);
+        expected = one_bit(a_signed < b_signed, 1'b0);
+        result = evaluate(OP_LTS, width, 0, known_word(base), b, '0);
+        if (result !== expected)
+          check_failed($sformatf("reference model: LTS of %s and %s gives %s, expected %s",
+                                 state_text(known_word(base), width), state_text(b, width),
+                                 state_text(result, 1), state_text(expected, 1)));
+
+        // Queue it, the old value equal to the result on every second case, and the first
+        // four results in a's bank, so the banks share the new words
+        old = (i % 2 == 0) ? expected : one_bit(~expected[0], 1'b0);
+        bank = (i < 4) ? a_bank : 1 - a_bank;
+        wake(port, add_op(port, OP_LTS, width, sources[0], sources[steps[i]], 0,
+                          new_signal(port, bank, old), empty_list(port / 2)));
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // RAND and ROR on every port, with one of four pairs of fixed words by port. Every pair
+  // gives a RAND of 0 and a ROR of 1 on its port, and so on its tile, and the pairs together
+  // give 0, 1 and X from each at widths 1, 64 and a middle width that moves with the port.
+  // No random number is drawn here.
+  function automatic int build_reduction();
+    int sources [4][6];
+    int sizes [4][6];
+    bit [1:0] results [4][6];
+    bit [4:0] codes [6];
+    int widths [3];
+    int addresses [2];
+    bit [127:0] words [2];
+    bit [127:0] result, expected, old;
+    int pair, bank, width, count;
+
+    // Source word (0 RAND word, 1 ROR word), width (0 one bit, 1 middle, 2 full) and result
+    // as {unknown, value} of each operation of each pair
+    codes = '{OP_RAND, OP_RAND, OP_RAND, OP_ROR, OP_ROR, OP_ROR};
+    sources = '{'{0, 0, 0, 1, 1, 1}, '{0, 0, 1, 1, 1, 0}, '{0, 0, 1, 1, 1, 0}, '{0, 0, 0, 1, 1, 1}};
+    sizes = '{'{0, 1, 2, 0, 1, 2}, '{1, 2, 2, 1, 2, 2}, '{0, 2, 1, 0, 2, 1}, '{0, 1, 2, 0, 1, 2}};
+    results = '{'{2'b00, 2'b00, 2'b00, 2'b01, 2'b01, 2'b01},
+                '{2'b01, 2'b11, 2'b00, 2'b00, 2'b11, 2'b01},
+                '{2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b01},
+                '{2'b11, 2'b11, 2'b00, 2'b11, 2'b11, 2'b01}};
+    count = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      pair = port % 4;
+      widths = '{1, 33 + 2 * port, 64};
+
+      // Pick the words: one known bit among X, one X or Z just above the middle width,
+      // all ones and all zeros, or X or Z at bit 0 with the other value at bit 63
+      case (pair)
+        0: begin
+          words[0] = put_state({128{1'b1}}, 0, 2'b00);
+          words[1] = put_state({128{1'b1}}, 0, 2'b01);
+        end
+        1: begin
+          words[0] = put_state(known_word('1), widths[1], 2'b11);
+          words[1] = put_state(known_word('0), widths[1], 2'b10);
+        end
+        2: begin
+          words[0] = known_word('1);
+          words[1] = known_word('0);
+        end
+        default: begin
+          words[0] = put_state(put_state(known_word('1), 0, 2'b11), 63, 2'b00);
+          words[1] = put_state(put_state(known_word('0), 0, 2'b10), 63, 2'b01);
+        end
+      endcase
+      bank = port % 2;
+      addresses[0] = new_signal(port, bank, words[0]);
+      addresses[1] = new_signal(port, 1 - bank, words[1]);
+
+      foreach (codes[i]) begin
+        width = widths[sizes[pair][i]];
+
+        // Check the model against the table
+        expected = one_bit(results[pair][i][0], results[pair][i][1]);
+        result = evaluate(codes[i], width, 0, words[sources[pair][i]], '0, '0);
+        if (result !== expected)
+          check_failed($sformatf("reference model: %s of %s at w = %0d gives %s, expected %s",
+                                 op_name(codes[i]), state_text(words[sources[pair][i]], width),
+                                 width, state_text(result, 1), state_text(expected, 1)));
+
+        // Queue it, the old value equal to the result on every second operation and
+        // otherwise moved to another state at bit 0
+        old = (i % 2 == 0) ? expected : expected ^ {63'd0, 1'b1, 63'd0, 1'b1};
+        wake(port, add_op(port, codes[i], width, addresses[sources[pair][i]], 0, 0,
+                          new_signal(port, i % 2, old), empty_list(port / 2)));
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   task automatic test_operations();
     bit [4:0] opcodes [$];
     int widths [6];
@@ -139,6 +513,10 @@
     int shift_amounts [8];
     int mul_widths [10];
     int count;
+    int equal_count;
+    int compare_count;
+    int reduction_count;
+    bit [63:0] saved_state;
     bit [127:0] perf;
 
     widths = '{1, 7, 32, 33, 63, 64};
@@ -146,10 +524,41 @@
     shift_widths = '{64, 64, 64, 64, 64, 48, 33, 63};
     shift_amounts = '{0, 1, 2, 5, 9, 3, 17, 31};
     mul_widths = '{64, 33, 64, 32, 40, 64, 28, 36, 64, 17};
-    for (int code = 0; code <= 24; code++)
+    for (int code = 0; code <= 31; code++)
       opcodes.push_back(5'(code));
-    opcodes.push_back(5'h19);
-    opcodes.push_back(5'h1F);
+
+    // Run the directed case-match, CEQ, LTS, RAND and ROR operations first, then take their
+    // slots again
+    count = build_case_match();
+    $display("[%0t] built %0d case-match operations", $realtime, count);
+    equal_count = build_case_equal();
+    $display("[%0t] built %0d case-equality operations", $realtime, equal_count);
+    count += equal_count;
+    compare_count = build_signed_compare();
+    $display("[%0t] built %0d signed-compare operations", $realtime, compare_count);
+    count += compare_count;
+    load_program();
+
+    // Load the reductions on their own and restore the random state after them. The load
+    // draws a filler for every queue word, and the main step's operands must not move.
+    reduction_count = build_reduction();
+    $display("[%0t] built %0d reduction operations", $realtime, reduction_count);
+    count += reduction_count;
+    saved_state = random_state;
+    load_program();
+    random_state = saved_state;
+    run_step("case match", 8000, perf);
+    if (perf[31:0] != 32'(count))
+      check_failed($sformatf("case match started %0d operations, expected %0d", perf[31:0],
+                             count));
+    check_state("case match");
+
+    // Reuse the signal words as well, all of them compared above, or the banks can fill
+    for (int port = 0; port < PORTS; port++) begin
+      next_slot[port] = 0;
+      next_signal[port][0] = 0;
+      next_signal[port][1] = 0;
+    end
 
     // Build every opcode at every width, spread over the ports
     count = 0;
@@ -185,6 +594,7 @@
     run_step("operations", 20000, perf);
     if (perf[31:0] != 32'(count))
       check_failed($sformatf("operations started %0d, expected %0d", perf[31:0], count));
+    extend_watchdog(60000);
     check_state("operations");
   endtask
 
diff --git a/tb/evt_tb_rate.svh b/tb/evt_tb_rate.svh
index 50c20e4..37b8cfa 100644
--- a/tb/evt_tb_rate.svh
+++ b/tb/evt_tb_rate.svh
@@ -285,6 +285,10 @@
     int tile_max;
     string names [5];
     int exact [5];
+    bit [4:0] match_codes [5];
+    int match_slot [5];
+    int match_target [5];
+    int eq_tile;
 
     names = '{"first_entry", "second_entry", "third_entry", "shared_bank",
               "shared_bank_second_entry"};
@@ -318,6 +322,17 @@
     fill_slots = '{filler[3]};
     a_slot[4] = latency_source(7, fill_ports, fill_slots, 0, b_slot[4]);
 
+    // EQ and the case-match codes on port 3, each changed and waking a target on port 2
+    match_codes = '{OP_EQ, OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
+    foreach (match_codes[i]) begin
+      src_a = new_signal(3, 0, random_word(1));
+      src_b = new_signal(3, 1, random_word(1));
+      dst = new_signal(3, i % 2, known_word(64'hFFFF_0000_0000_0000));
+      match_target[i] = latency_target(2, 1'b0);
+      match_slot[i] = add_op(3, match_codes[i], 64, src_a, src_b, 0, dst,
+                             wake_one(1, 2, match_target[i]));
+    end
+
     // Multiplies of 64 and 32 bits, probed for the tile alone
     for (int i = 0; i < 2; i++) begin
       src_a = new_signal(1, 0, random_word(0));
@@ -341,6 +356,27 @@
         check_failed($sformatf("%s: wake-up loop took %0d cycles, bound 11", names[c], wakeup));
       $display("FIGURE wakeup_cycles_%s %0d", names[c], wakeup);
     end
+
+    // Case-match codes take EQ's tile latency
+    eq_tile = -1;
+    foreach (match_codes[i]) begin
+      probe_step(op_name(match_codes[i]).tolower(), 3, match_slot[i], 2, match_target[i],
+                 tile, wakeup);
+      if (i == 0)
+        eq_tile = tile;
+      else if (tile != eq_tile)
+        check_failed($sformatf("%s: tile latency %0d cycles, EQ's %0d", op_name(match_codes[i]),
+                               tile, eq_tile));
+      if (tile > tile_max)
+        tile_max = tile;
+      if (tile > 6)
+        check_failed($sformatf("%s: tile latency %0d cycles, bound 6", op_name(match_codes[i]),
+                               tile));
+      if (wakeup < 0 || wakeup > 11)
+        check_failed($sformatf("%s: wake-up loop took %0d cycles, bound 11",
+                               op_name(match_codes[i]), wakeup));
+    end
+    $display("FIGURE tile_cycles_case_match %0d", eq_tile);
     $display("FIGURE tile_cycles_max %0d", tile_max);
 
     probe_step("mul64", 1, mul_slot[0], 1, mul_slot[0], tile, wakeup);
@@ -369,10 +405,31 @@
     end
   endfunction
 
+  // The four case-match codes in turn, operands as in the operations test
+  function automatic void case_match_stream(input int port, input int count,
+                                            input bit shared_bank);
+    bit [4:0] codes [4];
+    bit [127:0] a, b;
+    int bank, slot;
+    codes = '{OP_CASEZ, OP_CASEX, OP_WEQ, OP_WNE};
+    for (int i = 0; i < count; i++) begin
+      bank = i % 2;
+      a = random_word(i % 3 == 2 ? 1 : 0);
+      b = random_word(0);
+      match_operands(64, a, b);
+      slot = add_op(port, codes[i % 4], 64, new_signal(port, bank, a),
+                    new_signal(port, shared_bank ? bank : 1 - bank, b), 0,
+                    new_signal(port, (i / 2) % 2, random_word(0)), empty_list(port / 2));
+      wake(port, slot);
+    end
+  endfunction
+
   task automatic test_placement();
     bit [127:0] perf;
     longint opposite_cycles;
     longint shared_cycles;
+    longint match_opposite_cycles;
+    longint match_shared_cycles;
     int count;
     int a, b, dst, slot;
     bit [35:0] readback;
@@ -395,6 +452,31 @@
                              shared_cycles - opposite_cycles, count));
     check_state("placement banks");
 
+    // Case-match codes back to back on port 2, at ADD's rate in opposite banks and one cycle
+    // more an issue in one bank
+    case_match_stream(2, count, 1'b0);
+    load_program();
+    run_step("case match, opposite banks", 4000, perf);
+    match_opposite_cycles = perf[63:32];
+    case_match_stream(2, count, 1'b1);
+    load_program();
+    run_step("case match, one bank", 4000, perf);
+    match_shared_cycles = perf[63:32];
+    $display("FIGURE case_match_opposite_bank_cycles_per_issue %s",
+             ratio_text(match_opposite_cycles, count));
+    $display("FIGURE case_match_same_bank_cycles_per_issue %s",
+             ratio_text(match_shared_cycles, count));
+    if (match_opposite_cycles - opposite_cycles >= longint'(count) / 4 ||
+        opposite_cycles - match_opposite_cycles >= longint'(count) / 4)
+      check_failed($sformatf("case-match stream took %0d cycles in opposite banks, ADD %0d",
+                             match_opposite_cycles, opposite_cycles));
+    if (match_shared_cycles - match_opposite_cycles < longint'(count) * 3 / 4 ||
+        match_shared_cycles - match_opposite_cycles > longint'(count) * 5 / 4)
+      check_failed($sformatf("case match: A and B in one bank cost %0d cycles over %0d issues, %s",
+                             match_shared_cycles - match_opposite_cycles, count,
+                             "not one an issue"));
+    check_state("placement case match");
+
     // Streams of 64-bit multiplies on every port, paced by op_ready
     count = 36;
     for (int port = 0; port < PORTS; port++)
diff --git a/tb/evt_top_tb.sv b/tb/evt_top_tb.sv
index 08d58c6..a1d6b2d 100644
--- a/tb/evt_top_tb.sv
+++ b/tb/evt_top_tb.sv
@@ -50,18 +50,18 @@ module evt_top_tb;
     .scan_out       (scan_out)
   );
 
-  `include "tb/evt_tb_host.svh"
-  `include "tb/evt_tb_program.svh"
-  `include "tb/evt_tb_operations.svh"
-  `include "tb/evt_tb_rate.svh"
-  `include "tb/evt_tb_memory_activity.svh"
-  `include "tb/evt_tb_region.svh"
-  `include "tb/evt_tb_control.svh"
-  `include "tb/evt_tb_remote_list.svh"
+  `include "evt_tb_host.svh"
+  `include "evt_tb_program.svh"
+  `include "evt_tb_operations.svh"
+  `include "evt_tb_rate.svh"
+  `include "evt_tb_memory_activity.svh"
+  `include "evt_tb_region.svh"
+  `include "evt_tb_control.svh"
+  `include "evt_tb_remote_list.svh"
 
   // Checkers inside the engine, left out of runs that see only its ports, such as netlist runs
   `ifndef BENCH_PORTS_ONLY
-  `include "tb/evt_tb_quiet_window.svh"
+  `include "evt_tb_quiet_window.svh"
   `endif
 
   // Main clock from +period_ns
