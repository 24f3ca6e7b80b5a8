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
