diff -ru a/tb/ppe_interface_pkg.sv b/tb/ppe_interface_pkg.sv
--- a/tb/ppe_interface_pkg.sv
+++ b/tb/ppe_interface_pkg.sv
@@ -84,6 +84,9 @@
   localparam logic [3:0] ALU_MAX = 4'd10;
   localparam logic [3:0] ALU_EQ = 4'd11;
   localparam logic [3:0] ALU_LT = 4'd12;
+  localparam logic [3:0] ALU_NADD = 4'd13;
+  localparam logic [3:0] ALU_NSUB = 4'd14;
+  localparam logic [3:0] ALU_NLT = 4'd15;
 
   // second operand
   localparam logic [1:0] OPERAND_B = 2'd0;
diff -ru a/tb/ppe_model.sv b/tb/ppe_model.sv
--- a/tb/ppe_model.sv
+++ b/tb/ppe_model.sv
@@ -27,6 +27,31 @@
     return result;
   endfunction
 
+  // Codes 13 to 15 read and write fields in network order, byte o most
+  // significant (interface guide, section Instruction word).
+  function automatic bit network_order(logic [3:0] operation);
+    return operation == ALU_NADD || operation == ALU_NSUB || operation == ALU_NLT;
+  endfunction
+
+  // field at offset o with window byte o as bits 31:24 and byte o+3 as bits 7:0
+  function automatic logic [FIELD_BITS-1:0] window_field_network(window_t window, int offset);
+    logic [FIELD_BITS-1:0] value;
+    for (int k = 0; k < 4; k++) begin
+      value[8*(3-k) +: 8] = window[8*((offset + k) % 64) +: 8];
+    end
+    return value;
+  endfunction
+
+  // write-back in network order: byte D takes R[31:24], byte D+3 takes R[7:0]
+  function automatic window_t window_insert_network(window_t window, int offset, logic [FIELD_BITS-1:0] value);
+    window_t result;
+    result = window;
+    for (int k = 0; k < 4; k++) begin
+      result[8*((offset + k) % 64) +: 8] = value[8*(3-k) +: 8];
+    end
+    return result;
+  endfunction
+
   function automatic logic [FIELD_BITS-1:0] alu(logic [3:0] operation, logic [31:0] a, logic [31:0] x);
     case (operation)
       ALU_ADD: return a + x;
@@ -41,6 +66,9 @@
       ALU_MAX: return (a > x) ? a : x;
       ALU_EQ: return {31'b0, a == x};
       ALU_LT: return {31'b0, a < x};
+      ALU_NADD: return a + x;
+      ALU_NSUB: return a - x;
+      ALU_NLT: return {31'b0, a < x};
       default: return a;
     endcase
   endfunction
@@ -114,8 +142,21 @@
     int lookups_hit;
     int lookups_known;
 
+    // instructions run on data packets with known microcode since new(), by
+    // code, by code and operand source, and by code and write-back
+    int executed [16];
+    int executed_operand [16][4];
+    int executed_writeback [16][4];
+
     function new();
       forget_all();
+      for (int c = 0; c < 16; c++) begin
+        executed[c] = 0;
+        for (int k = 0; k < 4; k++) begin
+          executed_operand[c][k] = 0;
+          executed_writeback[c][k] = 0;
+        end
+      end
     endfunction
 
     function void forget_all();
@@ -221,8 +262,12 @@
 
         if (kind == KIND_DATA && known) begin
           instr_t word;
+          logic [3:0] operation;
+          bit network;
           logic [31:0] field_a;
           logic [31:0] field_b;
+          logic [31:0] key_a;
+          logic [31:0] key_b;
           logic [31:0] operand_x;
           logic [31:0] result;
           int profile;
@@ -230,8 +275,19 @@
           profile = int'(meta[PROFILE_LSB +: PROFILE_BITS]);
           word = microcode[s][profile];
           if (!microcode_known[s][profile]) known = 0;
-          field_a = window_field(window, int'(word[OFFSET_A_LSB +: OFFSET_BITS]));
-          field_b = window_field(window, int'(word[OFFSET_B_LSB +: OFFSET_BITS]));
+          operation = word[ALU_OP_LSB +: ALU_OP_BITS];
+          network = network_order(operation);
+          // The key takes the fields as codes 0 to 12 read them, whatever the
+          // code (specification, section Network byte order).
+          key_a = window_field(window, int'(word[OFFSET_A_LSB +: OFFSET_BITS]));
+          key_b = window_field(window, int'(word[OFFSET_B_LSB +: OFFSET_BITS]));
+          if (network) begin
+            field_a = window_field_network(window, int'(word[OFFSET_A_LSB +: OFFSET_BITS]));
+            field_b = window_field_network(window, int'(word[OFFSET_B_LSB +: OFFSET_BITS]));
+          end else begin
+            field_a = key_a;
+            field_b = key_b;
+          end
 
           // lookup operand from the previous tile's engine
           lookup_operand = '0;
@@ -245,14 +301,19 @@
             end
             default: operand_x = '0;
           endcase
-          result = alu(word[ALU_OP_LSB +: ALU_OP_BITS], field_a, operand_x);
+          result = alu(operation, field_a, operand_x);
+          if (known) begin
+            executed[operation]++;
+            executed_operand[operation][word[OPERAND_LSB +: OPERAND_BITS]]++;
+            executed_writeback[operation][word[WRITEBACK_LSB +: WRITEBACK_BITS]]++;
+          end
 
           // key of the lookup that follows the tile
           if (last) begin
             logic [KEY_BITS-1:0] key;
             logic [7:0] index;
             bucket_t contents;
-            key = {field_b[11:0], field_a};
+            key = {key_b[11:0], key_a};
             index = key_hash(key);
             contents = buckets[tile][index];
             result_known = bucket_known[tile][index];
@@ -272,7 +333,11 @@
 
           // write-back
           case (word[WRITEBACK_LSB +: WRITEBACK_BITS])
-            WRITEBACK_FIELD: window = window_insert(window, int'(word[OFFSET_D_LSB +: OFFSET_BITS]), result);
+            WRITEBACK_FIELD: begin
+              if (network) window = window_insert_network(window, int'(word[OFFSET_D_LSB +: OFFSET_BITS]), result);
+              else window = window_insert(window, int'(word[OFFSET_D_LSB +: OFFSET_BITS]), result);
+            end
+            // R as a number with every code
             WRITEBACK_METADATA: begin
               meta[RESULT_WORD_LSB +: RESULT_WORD_BITS] = result;
               meta[PROFILE_LSB +: PROFILE_BITS] = word[NEXT_PROFILE_LSB +: PROFILE_BITS];
diff -ru a/tb/ppe_tb.sv b/tb/ppe_tb.sv
--- a/tb/ppe_tb.sv
+++ b/tb/ppe_tb.sv
@@ -59,6 +59,9 @@
     word_t header;
     word_t data;
     word_t mask;
+    word_t hand_data;
+    word_t hand_mask;
+    string name;
   } pending_t;
 
   pending_t pending[$];
@@ -71,6 +74,55 @@
   // program shape of the run
   int key_slot[TILES];
   int operation_turn[STAGES];
+  bit network_bias;
+  int network_turn[STAGES];
+
+  // directed network-order cases: four bytes in window order, q[k] is window
+  // byte o+k, so 32'h00_00_01_00 at o puts 8'h01 in byte o+2
+  typedef logic [0:3][7:0] quad_t;
+  typedef struct {
+    int stage;
+    instr_t word;
+  } case_word_t;
+  typedef enum {CASE_FIELD, CASE_META, CASE_NONE} case_kind_t;
+  typedef struct {
+    string name;
+    case_kind_t kind;
+    logic [3:0] operation;
+    logic [1:0] operand;
+    logic [1:0] writeback;
+    int offset_a;
+    quad_t a;
+    int offset_b;
+    quad_t b;
+    logic [31:0] immediate;
+    int offset_d;
+    quad_t d;
+    logic [31:0] result;
+    int stage;
+  } net_case_t;
+  typedef struct {
+    logic [31:0] low_bound;
+    logic [31:0] high_bound;
+    logic [15:0] value;
+    logic [15:0] after;
+    bit below_low;
+    bit below_high;
+  } range_case_t;
+  net_case_t net_list[$];
+  range_case_t range_list[$];
+  localparam int NET_PROFILE = 2;
+  localparam int NET_OTHER_PROFILE = 5;
+  localparam int NET_KEY_OFFSET_A = 20;
+  localparam int NET_KEY_OFFSET_B = 24;
+  word_t net_input;
+  word_t net_hand;
+  case_word_t net_words[$];
+  logic [RESULT_BITS-1:0] net_result[TILES];
+  int net_cases;
+  int hand_checked;
+  int net_round;
+  int net_turn;
 
   // egress figures of the sustained run
   bit measuring;
@@ -138,6 +190,15 @@
     if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");
     if (out_valid === 1'b1) begin
       if (pending.size() == 0) fail($sformatf("unexpected header %s", describe(out_data)));
+      if (((out_data ^ pending[0].hand_data) & pending[0].hand_mask) !== '0) begin
+        $display("  input    %s", describe(pending[0].header));
+        $display("  by hand  %s", describe(pending[0].hand_data));
+        $display("  seen     %s", describe(out_data));
+        $display("  differs  %s", describe((out_data ^ pending[0].hand_data) & pending[0].hand_mask));
+        fail($sformatf("header %0d (%s) accepted at edge %0d differs from the value computed by hand",
+                       pending[0].serial, pending[0].name, pending[0].due - LATENCY));
+      end
+      if (pending[0].hand_mask != '0) hand_checked++;
       if (pending[0].due != edge_count) begin
         fail($sformatf("header %0d due at edge %0d left at edge %0d: %s", pending[0].serial, pending[0].due,
                        edge_count, describe(out_data)));
@@ -169,12 +230,18 @@
   endtask
 
   // accept, ignore or forget an offered header by the reset rules
-  function automatic void offer(word_t header, longint sample_edge);
+  // A directed case also gives the egress word computed by hand: send_hand
+  // compares the model with it, and check_egress the design.
+  function automatic void offer(word_t header, longint sample_edge, word_t hand_data = '0, word_t hand_mask = '0,
+                                string name = "");
     pending_t entry;
     if (!in_reset && sample_edge >= accept_from) begin
       entry.due = sample_edge + LATENCY;
       entry.serial = accepted;
       entry.header = header;
+      entry.hand_data = hand_data;
+      entry.hand_mask = hand_mask;
+      entry.name = name;
       model.process(header, entry.data, entry.mask);
       if (header[META_LSB +: KIND_BITS] == KIND_DATA) begin
         lookups_hit += model.lookups_hit;
@@ -194,6 +261,21 @@
     offer(header, edge_count + 1);
   endtask
 
+  task automatic send_hand(word_t header, word_t hand_data, word_t hand_mask, string name);
+    @(negedge clk);
+    in_valid = 1'b1;
+    in_data = header;
+    offer(header, edge_count + 1, hand_data, hand_mask, name);
+    if (pending.size() == 0 || pending[$].name != name) fail($sformatf("%s was not accepted", name));
+    if ((pending[$].mask & hand_mask) != hand_mask || ((pending[$].data ^ hand_data) & hand_mask) != '0) begin
+      $display("  input    %s", describe(header));
+      $display("  by hand  %s", describe(hand_data));
+      $display("  model    %s", describe(pending[$].data));
+      $display("  defined  %s", describe(pending[$].mask));
+      fail($sformatf("header %0d (%s): the model differs from the value computed by hand", pending[$].serial, name));
+    end
+  endtask
+
   task automatic idle(int cycles = 1);
     repeat (cycles) begin
       @(negedge clk);
@@ -322,8 +404,14 @@
   endfunction
 
   // Step through every operation code of a stage in turn, from a random start.
+  // Under network_bias three words in four take codes 13 to 15 in turn.
   function automatic logic [3:0] next_operation(int stage);
     logic [3:0] operation;
+    if (network_bias && below(4) != 0) begin
+      operation = 4'(13 + network_turn[stage]);
+      network_turn[stage] = (network_turn[stage] + 1) % 3;
+      return operation;
+    end
     operation = 4'(operation_turn[stage]);
     operation_turn[stage] = (operation_turn[stage] + 1) % 16;
     return operation;
@@ -574,6 +662,8 @@
     end
     $display("[%0d] %0d headers delivered, %0d discarded by reset, %0d of %0d known lookups hit", edge_count,
              delivered, discarded, lookups_hit, lookups_known);
+    $display("[%0d] network-order instructions run: NADD %0d, NSUB %0d, NLT %0d; %0d headers checked by hand",
+             edge_count, model.executed[ALU_NADD], model.executed[ALU_NSUB], model.executed[ALU_NLT], hand_checked);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -930,6 +1020,635 @@
     if (measured != cycles || rate != 1.0) fail($sformatf("%0d headers left at %0.3f per cycle", measured, rate));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // network: codes 13 to 15, NADD, NSUB and NLT (interface guide, section
+  // Instruction word). Each case sets the bytes of its fields in window order,
+  // runs one word or a few in chosen stages while every other stage passes the
+  // header unchanged, and gives the egress bytes worked out by hand. The model
+  // must agree with them when the header is sent, and the design at egress.
+
+  function automatic word_t put_quad(word_t word, int offset, quad_t bytes);
+    word_t result;
+    result = word;
+    for (int k = 0; k < 4; k++) result[8*((offset + k) % 64) +: 8] = bytes[k];
+    return result;
+  endfunction
+
+  // Between cases every stage holds this word in every profile: no
+  // write-back, and fields A and B at the key bytes 20 to 27, which every
+  // header carries, so that every lookup reads a known bucket.
+  function automatic instr_t net_base_word(int profile);
+    return make_instruction(ALU_PASS, OPERAND_ZERO, WRITEBACK_NONE, NET_KEY_OFFSET_A, NET_KEY_OFFSET_B, 0, profile,
+                            32'h0);
+  endfunction
+
+  // the key {B[11:0], A} as codes 0 to 12 read bytes 20 to 27, and the key
+  // that the same bytes would give read in network order
+  localparam logic [KEY_BITS-1:0] NET_KEY = 44'h655_44332211;
+  localparam logic [KEY_BITS-1:0] NET_SWAPPED_KEY = 44'h708_11223344;
+
+  task automatic net_begin(int profile = NET_PROFILE);
+    net_input = make_data(random_word(), profile);
+    net_input = put_quad(net_input, NET_KEY_OFFSET_A, 32'h11_22_33_44);
+    net_input = put_quad(net_input, NET_KEY_OFFSET_B, 32'h55_06_07_08);
+    net_hand = net_input;
+    // egress merge: lookup 7 hits NET_KEY
+    net_hand[META_LSB + LOOKUP_HIT_BIT] = 1'b1;
+    net_hand[META_LSB + LOOKUP_RESULT_LSB +: RESULT_BITS] = net_result[TILES - 1];
+    net_words.delete();
+  endtask
+
+  task automatic net_put(int offset, quad_t bytes);
+    net_input = put_quad(net_input, offset, bytes);
+    net_hand = put_quad(net_hand, offset, bytes);
+  endtask
+
+  task automatic net_expect(int offset, quad_t bytes);
+    net_hand = put_quad(net_hand, offset, bytes);
+  endtask
+
+  // A metadata write-back leaves R[31:21] in M 63:53 after the egress merge.
+  task automatic net_expect_meta(logic [31:0] result, int profile);
+    net_hand[META_LSB + LOOKUP_HIT_BIT + 1 +: 11] = result[31:21];
+    net_hand[META_LSB + PROFILE_LSB +: PROFILE_BITS] = PROFILE_BITS'(profile);
+  endtask
+
+  task automatic net_word(int stage, instr_t word);
+    case_word_t entry;
+    entry.stage = stage;
+    entry.word = word;
+    net_words.push_back(entry);
+  endtask
+
+  // write the case's words, send its header in the next slot, restore the words
+  task automatic net_send(string name);
+    foreach (net_words[i]) send(microcode_write(net_words[i].stage, NET_PROFILE, net_words[i].word));
+    send_hand(net_input, net_hand, '1, name);
+    foreach (net_words[i]) send(microcode_write(net_words[i].stage, NET_PROFILE, net_base_word(NET_PROFILE)));
+    net_cases++;
+  endtask
+
+  // Round 0 runs a case in tile 0, stages 0 and 1 in turn; round 1 in
+  // stages 2 to 14 in turn. Stage 15 keeps lookup 7's key.
+  function automatic int net_stage();
+    int stage;
+    stage = (net_round == 0) ? net_turn % 2 : 2 + net_turn % 13;
+    net_turn++;
+    return stage;
+  endfunction
+
+  // Cases are collected in net_list and run from one place.
+  // A field write-back expects R at D in window order.
+  function automatic void net_field(string name, logic [3:0] operation, logic [1:0] operand, int offset_a, quad_t a,
+                                    int offset_b, quad_t b, logic [31:0] immediate, int offset_d, quad_t d,
+                                    int stage = -1);
+    net_case_t entry;
+    entry.name = name;
+    entry.kind = CASE_FIELD;
+    entry.operation = operation;
+    entry.operand = operand;
+    entry.writeback = WRITEBACK_FIELD;
+    entry.offset_a = offset_a;
+    entry.a = a;
+    entry.offset_b = offset_b;
+    entry.b = b;
+    entry.immediate = immediate;
+    entry.offset_d = offset_d;
+    entry.d = d;
+    entry.result = '0;
+    entry.stage = stage;
+    net_list.push_back(entry);
+  endfunction
+
+  // A metadata write-back expects R as a number, and the next profile.
+  function automatic void net_meta(string name, logic [3:0] operation, logic [1:0] operand, int offset_a, quad_t a,
+                                   int offset_b, quad_t b, logic [31:0] immediate, logic [31:0] result,
+                                   int stage = -1);
+    net_field(name, operation, operand, offset_a, a, offset_b, b, immediate, 44, '0, stage);
+    net_list[$].kind = CASE_META;
+    net_list[$].writeback = WRITEBACK_METADATA;
+    net_list[$].result = result;
+  endfunction
+
+  // Write-back 0 or 3: the header leaves as it came, its profile too.
+  function automatic void net_none(string name, logic [3:0] operation, logic [1:0] operand, logic [1:0] writeback);
+    net_field(name, operation, operand, 40, 32'h12_34_56_78, 48, 32'h00_00_01_02, 32'h0101_0101, 40, '0);
+    net_list[$].kind = CASE_NONE;
+    net_list[$].writeback = writeback;
+  endfunction
+
+  task automatic net_run_list();
+    foreach (net_list[i]) begin
+      net_case_t entry;
+      int stage;
+      entry = net_list[i];
+      stage = (entry.stage < 0) ? net_stage() : entry.stage;
+      net_begin();
+      net_put(entry.offset_a, entry.a);
+      if (entry.operand == OPERAND_B) net_put(entry.offset_b, entry.b);
+      net_word(stage, make_instruction(entry.operation, entry.operand, entry.writeback, entry.offset_a, entry.offset_b,
+                                       entry.offset_d, NET_OTHER_PROFILE, entry.immediate, 3'(below(8))));
+      case (entry.kind)
+        CASE_FIELD: net_expect(entry.offset_d, entry.d);
+        CASE_META: net_expect_meta(entry.result, NET_OTHER_PROFILE);
+        default: ;
+      endcase
+      net_send($sformatf("%s in stage %0d", entry.name, stage));
+    end
+    net_list.delete();
+  endtask
+
+  // NLT on the 16-bit field at offset 36 against lo << 16 in one stage and
+  // against (hi + 1) << 16 in another, whatever bytes 38 and 39 hold; the
+  // answers at 40 and 44 are given by hand
+  function automatic void net_range(logic [31:0] low_bound, logic [31:0] high_bound, logic [15:0] value,
+                                    logic [15:0] after, bit below_low, bit below_high);
+    range_case_t entry;
+    entry.low_bound = low_bound;
+    entry.high_bound = high_bound;
+    entry.value = value;
+    entry.after = after;
+    entry.below_low = below_low;
+    entry.below_high = below_high;
+    range_list.push_back(entry);
+  endfunction
+
+  task automatic net_run_ranges(int first, int second);
+    foreach (range_list[i]) begin
+      range_case_t entry;
+      entry = range_list[i];
+      net_begin();
+      net_put(36, {entry.value, entry.after});
+      net_word(first, make_instruction(ALU_NLT, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 36, 48, 40, NET_OTHER_PROFILE,
+                                       entry.low_bound));
+      net_word(second, make_instruction(ALU_NLT, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 36, 48, 44, NET_OTHER_PROFILE,
+                                        entry.high_bound));
+      net_expect(40, {31'h0, entry.below_low});
+      net_expect(44, {31'h0, entry.below_high});
+      net_send($sformatf("16-bit field %h with %h after it against %h and %h in stages %0d and %0d", entry.value,
+                         entry.after, entry.low_bound, entry.high_bound, first, second));
+    end
+  endtask
+
+  // checks of the model's own byte order, and of put_quad, against the guide
+  task automatic net_model_selftest();
+    window_t window;
+    word_t word;
+    window = '0;
+    window[8*61 +: 8] = 8'h01;
+    window[8*62 +: 8] = 8'h02;
+    window[8*63 +: 8] = 8'h03;
+    window[7:0] = 8'h04;
+    if (window_field_network(window, 61) !== 32'h01020304) fail("model reads a network-order field at 61 wrongly");
+    if (window_field(window, 61) !== 32'h04030201) fail("model reads a little-endian field at 61 wrongly");
+    window = window_insert_network('0, 62, 32'hA1B2C3D4);
+    if (window[8*62 +: 8] !== 8'hA1 || window[8*63 +: 8] !== 8'hB2 || window[7:0] !== 8'hC3 ||
+        window[15:8] !== 8'hD4 || window[495:16] !== '0) begin
+      fail("model writes a network-order field at 62 wrongly");
+    end
+    word = put_quad('0, 63, 32'h01_02_03_04);
+    if (word[511:504] !== 8'h01 || word[7:0] !== 8'h02 || word[15:8] !== 8'h03 || word[23:16] !== 8'h04) begin
+      fail("put_quad does not number window bytes as the guide does");
+    end
+    if (alu(ALU_NADD, 32'hFFFF_FFFF, 32'h1) !== 32'h0 || alu(ALU_NSUB, 32'h0, 32'h1) !== 32'hFFFF_FFFF ||
+        alu(ALU_NLT, 32'h1, 32'h2) !== 32'h1 || alu(ALU_NLT, 32'h2, 32'h2) !== 32'h0 ||
+        alu(ALU_NLT, 32'h8000_0000, 32'h7FFF_FFFF) !== 32'h0 || alu(ALU_PASS, 32'h1234, 32'h0) !== 32'h1234) begin
+      fail("model ALU gives a wrong result for codes 13 to 15");
+    end
+    if (!network_order(ALU_NADD) || !network_order(ALU_NSUB) || !network_order(ALU_NLT) ||
+        network_order(ALU_LT) || network_order(ALU_PASS)) begin
+      fail("model takes the wrong codes for network order");
+    end
+  endtask
+
+  task automatic net_program();
+    logic [7:0] bucket;
+    logic [7:0] swapped_bucket;
+    net_result = '{20'h00001, 20'hFFFFF, 20'h000FF, 20'h12345, 20'h00100, 20'hABCDE, 20'h0F0F0, 20'h5A5A5};
+    for (int s = 0; s < STAGES; s++) begin
+      for (int p = 0; p < WORDS_PER_STAGE; p++) send(microcode_write(s, p, net_base_word(p)));
+    end
+    bucket = key_hash(NET_KEY);
+    swapped_bucket = key_hash(NET_SWAPPED_KEY);
+    if (bucket == swapped_bucket) fail("the two keys share a bucket");
+    for (int t = 0; t < TILES; t++) begin
+      for (int b = 0; b < BUCKETS; b++) begin
+        if (8'(b) == bucket) begin
+          send(table_write(t, b, {make_entry(empty_tag(b), 20'(random32())), make_entry(NET_KEY, net_result[t])}));
+        end else if (8'(b) == swapped_bucket) begin
+          send(table_write(t, b, {make_entry(empty_tag(b), 20'(random32())),
+                                  make_entry(NET_SWAPPED_KEY, 20'h0BAD0 + 20'(t))}));
+        end else begin
+          send(table_write(t, b, {make_entry(empty_tag(b), 20'(random32())), make_entry(empty_tag(b),
+                                                                                        20'(random32()))}));
+        end
+      end
+    end
+  endtask
+
+  // cases that need no lookup, in the stages that net_stage picks
+  function automatic void net_generic_cases();
+    // each operand source with each code: A = 0x12345678
+    net_field("NADD field B", ALU_NADD, OPERAND_B, 40, 32'h12_34_56_78, 48, 32'h00_00_01_02, 32'h0, 56,
+              32'h12_34_57_7A);
+    net_field("NSUB field B", ALU_NSUB, OPERAND_B, 40, 32'h12_34_56_78, 48, 32'h00_00_01_02, 32'h0, 56,
+              32'h12_34_55_76);
+    net_field("NLT field B, below", ALU_NLT, OPERAND_B, 40, 32'h12_34_56_78, 48, 32'h13_00_00_00, 32'h0, 56,
+              32'h00_00_00_01);
+    net_field("NLT field B, above", ALU_NLT, OPERAND_B, 40, 32'h01_00_00_00, 48, 32'h00_FF_FF_FF, 32'h0, 56,
+              32'h00_00_00_00);
+    net_field("NLT field B, equal", ALU_NLT, OPERAND_B, 40, 32'h12_34_56_78, 48, 32'h12_34_56_78, 32'h0, 56,
+              32'h00_00_00_00);
+    net_field("NADD immediate", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0000_0102, 56,
+              32'h12_34_57_7A);
+    net_field("NSUB immediate", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0000_0102, 56,
+              32'h12_34_55_76);
+    net_field("NLT immediate, below", ALU_NLT, OPERAND_IMMEDIATE, 40, 32'h12_34_56_78, 48, 32'h0, 32'h1300_0000, 56,
+              32'h00_00_00_01);
+    net_field("NLT immediate, above", ALU_NLT, OPERAND_IMMEDIATE, 40, 32'h01_00_00_00, 48, 32'h0, 32'h00FF_FFFF, 56,
+              32'h00_00_00_00);
+    net_field("NADD zero", ALU_NADD, OPERAND_ZERO, 40, 32'h12_34_56_78, 48, 32'h0, 32'hFFFF_FFFF, 56,
+              32'h12_34_56_78);
+    net_field("NSUB zero", ALU_NSUB, OPERAND_ZERO, 40, 32'h87_65_43_21, 48, 32'h0, 32'h0000_0001, 56,
+              32'h87_65_43_21);
+    net_field("NLT zero", ALU_NLT, OPERAND_ZERO, 40, 32'h00_00_00_00, 48, 32'h0, 32'hFFFF_FFFF, 56,
+              32'h00_00_00_00);
+
+    // carries and borrows across every byte boundary, read and written in network order
+    net_field("NADD carry into byte 2", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h00_00_00_FF, 48, 32'h0, 32'h1, 40,
+              32'h00_00_01_00);
+    net_field("NADD carry into byte 1", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h00_00_FF_FF, 48, 32'h0, 32'h1, 40,
+              32'h00_01_00_00);
+    net_field("NADD carry into byte 0", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h00_FF_FF_FF, 48, 32'h0, 32'h1, 40,
+              32'h01_00_00_00);
+    net_field("NADD wrap", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'hFF_FF_FF_FF, 48, 32'h0, 32'h1, 40,
+              32'h00_00_00_00);
+    net_field("NADD B carry into byte 2", ALU_NADD, OPERAND_B, 40, 32'h00_00_00_FF, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_00_01_00);
+    net_field("NADD B carry into byte 1", ALU_NADD, OPERAND_B, 40, 32'h00_00_FF_FF, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_01_00_00);
+    net_field("NADD B carry into byte 0", ALU_NADD, OPERAND_B, 40, 32'h00_FF_FF_FF, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h01_00_00_00);
+    net_field("NADD B wrap", ALU_NADD, OPERAND_B, 40, 32'hFF_FF_FF_FF, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_00_00_00);
+    net_field("NSUB borrow from byte 2", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h00_00_01_00, 48, 32'h0, 32'h1, 40,
+              32'h00_00_00_FF);
+    net_field("NSUB borrow from byte 1", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h00_01_00_00, 48, 32'h0, 32'h1, 40,
+              32'h00_00_FF_FF);
+    net_field("NSUB borrow from byte 0", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h01_00_00_00, 48, 32'h0, 32'h1, 40,
+              32'h00_FF_FF_FF);
+    net_field("NSUB wrap", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h00_00_00_00, 48, 32'h0, 32'h1, 40,
+              32'hFF_FF_FF_FF);
+    net_field("NSUB B borrow from byte 2", ALU_NSUB, OPERAND_B, 40, 32'h00_00_01_00, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_00_00_FF);
+    net_field("NSUB B borrow from byte 1", ALU_NSUB, OPERAND_B, 40, 32'h00_01_00_00, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_00_FF_FF);
+    net_field("NSUB B borrow from byte 0", ALU_NSUB, OPERAND_B, 40, 32'h01_00_00_00, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h00_FF_FF_FF);
+    net_field("NSUB B wrap", ALU_NSUB, OPERAND_B, 40, 32'h00_00_00_00, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'hFF_FF_FF_FF);
+    net_field("NADD carry out of byte 0", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'hFF_00_00_00, 48, 32'h0,
+              32'h0100_0000, 40, 32'h00_00_00_00);
+    net_field("NADD B into bit 31", ALU_NADD, OPERAND_B, 40, 32'h7F_FF_FF_FF, 48, 32'h00_00_00_01, 32'h0, 40,
+              32'h80_00_00_00);
+    net_field("NSUB borrow through three bytes", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h00_00_00_FF, 48, 32'h0,
+              32'h0000_0100, 40, 32'hFF_FF_FF_FF);
+    net_field("NADD two carries", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h00_FF_FF_FF, 48, 32'h0, 32'h0001_0001, 40,
+              32'h01_01_00_00);
+    net_field("NSUB B borrow from byte 0 of 0x12", ALU_NSUB, OPERAND_B, 40, 32'h12_00_00_00, 48, 32'h00_00_00_01,
+              32'h0, 40, 32'h11_FF_FF_FF);
+
+    // fields that wrap at offsets 61 to 63, read as A, read as B, and written
+    net_field("NADD A at 61", ALU_NADD, OPERAND_IMMEDIATE, 61, 32'h00_00_00_FF, 48, 32'h0, 32'h1, 40,
+              32'h00_00_01_00);
+    net_field("NADD A at 62", ALU_NADD, OPERAND_IMMEDIATE, 62, 32'h00_00_FF_FF, 48, 32'h0, 32'h1, 40,
+              32'h00_01_00_00);
+    net_field("NADD A at 63", ALU_NADD, OPERAND_IMMEDIATE, 63, 32'h00_FF_FF_FF, 48, 32'h0, 32'h1, 40,
+              32'h01_00_00_00);
+    net_field("NSUB A at 61", ALU_NSUB, OPERAND_IMMEDIATE, 61, 32'h01_00_00_00, 48, 32'h0, 32'h1, 40,
+              32'h00_FF_FF_FF);
+    net_field("NLT A at 62", ALU_NLT, OPERAND_IMMEDIATE, 62, 32'h00_00_01_00, 48, 32'h0, 32'h0000_0101, 40,
+              32'h00_00_00_01);
+    net_field("NLT A at 63", ALU_NLT, OPERAND_IMMEDIATE, 63, 32'h00_01_00_00, 48, 32'h0, 32'h0000_FFFF, 40,
+              32'h00_00_00_00);
+    net_field("NADD B at 61", ALU_NADD, OPERAND_B, 40, 32'h00_00_00_01, 61, 32'h00_00_00_FF, 32'h0, 48,
+              32'h00_00_01_00);
+    net_field("NSUB B at 62", ALU_NSUB, OPERAND_B, 40, 32'h00_01_00_00, 62, 32'h00_00_00_01, 32'h0, 48,
+              32'h00_00_FF_FF);
+    net_field("NLT B at 63", ALU_NLT, OPERAND_B, 40, 32'h00_FF_FF_FF, 63, 32'h01_00_00_00, 32'h0, 48,
+              32'h00_00_00_01);
+    net_field("NADD B at 63", ALU_NADD, OPERAND_B, 40, 32'h10_20_30_40, 63, 32'h01_02_03_04, 32'h0, 48,
+              32'h11_22_33_44);
+    net_field("NADD D at 61", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h11_22_33_44, 48, 32'h0, 32'h0101_0101, 61,
+              32'h12_23_34_45);
+    net_field("NSUB D at 62", ALU_NSUB, OPERAND_IMMEDIATE, 40, 32'h11_22_33_44, 48, 32'h0, 32'h0101_0101, 62,
+              32'h10_21_32_43);
+    net_field("NLT D at 63", ALU_NLT, OPERAND_IMMEDIATE, 40, 32'h11_22_33_44, 48, 32'h0, 32'h1122_3345, 63,
+              32'h00_00_00_01);
+    net_field("NADD A and D at 62", ALU_NADD, OPERAND_IMMEDIATE, 62, 32'h00_00_FF_FF, 48, 32'h0, 32'h1, 62,
+              32'h00_01_00_00);
+    net_field("NSUB A at 63, D at 61", ALU_NSUB, OPERAND_IMMEDIATE, 63, 32'h10_00_00_00, 48, 32'h0, 32'h1, 61,
+              32'h0F_FF_FF_FF);
+    net_field("NADD zero, A at 61, D at 63", ALU_NADD, OPERAND_ZERO, 61, 32'hA1_B2_C3_D4, 48, 32'h0, 32'h0, 63,
+              32'hA1_B2_C3_D4);
+
+    // metadata write-back: R as a number with every code, and the next profile
+    net_meta("NADD immediate to metadata", ALU_NADD, OPERAND_IMMEDIATE, 40, 32'h12_34_56_78, 48, 32'h0,
+             32'h0100_0000, 32'h1334_5678);
+    net_meta("NSUB field B to metadata", ALU_NSUB, OPERAND_B, 40, 32'h80_00_00_00, 48, 32'h00_00_00_01, 32'h0,
+             32'h7FFF_FFFF);
+    net_meta("NSUB field B at 62 to metadata", ALU_NSUB, OPERAND_B, 40, 32'h80_00_00_00, 62, 32'h01_00_00_00, 32'h0,
+             32'h7F00_0000);
+    net_meta("NLT immediate to metadata, 1", ALU_NLT, OPERAND_IMMEDIATE, 40, 32'h12_34_56_78, 48, 32'h0,
+             32'h1300_0000, 32'h0000_0001);
+    net_meta("NLT field B to metadata, 0", ALU_NLT, OPERAND_B, 40, 32'h01_00_00_00, 48, 32'h00_FF_FF_FF, 32'h0,
+             32'h0000_0000);
+    net_meta("NADD zero to metadata", ALU_NADD, OPERAND_ZERO, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0, 32'h1234_5678);
+    net_meta("NSUB zero to metadata", ALU_NSUB, OPERAND_ZERO, 40, 32'h87_65_43_21, 48, 32'h0, 32'h0, 32'h8765_4321);
+    net_meta("NLT zero to metadata", ALU_NLT, OPERAND_ZERO, 40, 32'h00_00_00_00, 48, 32'h0, 32'h0, 32'h0000_0000);
+    net_meta("NADD A at 61 to metadata", ALU_NADD, OPERAND_IMMEDIATE, 61, 32'h00_FF_FF_FF, 48, 32'h0, 32'h1,
+             32'h0100_0000);
+    net_meta("NLT A at 63 to metadata", ALU_NLT, OPERAND_B, 63, 32'h00_00_00_FF, 48, 32'h00_00_01_00, 32'h0,
+             32'h0000_0001);
+
+    // write-back none (0 and 3) with each code: nothing changes, the profile neither
+    net_none("NADD immediate, write-back 0", ALU_NADD, OPERAND_IMMEDIATE, 2'd0);
+    net_none("NSUB field B, write-back 3", ALU_NSUB, OPERAND_B, 2'd3);
+    net_none("NLT immediate, write-back 3", ALU_NLT, OPERAND_IMMEDIATE, 2'd3);
+    net_none("NADD zero, write-back 3", ALU_NADD, OPERAND_ZERO, 2'd3);
+    net_none("NLT field B, write-back 0", ALU_NLT, OPERAND_B, 2'd0);
+
+    // codes 0 to 12 still read and write with byte o least significant
+    net_field("ADD immediate, little-endian", ALU_ADD, OPERAND_IMMEDIATE, 40, 32'hFF_00_00_00, 48, 32'h0, 32'h1, 40,
+              32'h00_01_00_00);
+    net_field("SUB immediate, little-endian", ALU_SUB, OPERAND_IMMEDIATE, 40, 32'h00_01_00_00, 48, 32'h0, 32'h1, 40,
+              32'hFF_00_00_00);
+    net_field("LT field B, little-endian", ALU_LT, OPERAND_B, 40, 32'h01_00_00_00, 48, 32'h00_00_00_01, 32'h0, 56,
+              32'h01_00_00_00);
+    net_field("MOVE immediate, little-endian", ALU_MOVE, OPERAND_IMMEDIATE, 40, 32'h0, 48, 32'h0, 32'h1234_5678, 61,
+              32'h78_56_34_12);
+    net_field("PASS at 61, little-endian", ALU_PASS, OPERAND_ZERO, 61, 32'hA1_B2_C3_D4, 48, 32'h0, 32'h0, 40,
+              32'hA1_B2_C3_D4);
+    net_meta("ADD zero to metadata, little-endian", ALU_ADD, OPERAND_ZERO, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0,
+             32'h7856_3412);
+
+    // a 16-bit network-order field: add and subtract k << 16 at D = o
+    net_field("16-bit NADD wraps", ALU_NADD, OPERAND_IMMEDIATE, 36, 32'hFF_FF_AB_CD, 48, 32'h0, 32'h0001_0000, 36,
+              32'h00_00_AB_CD);
+    net_field("16-bit NADD carries", ALU_NADD, OPERAND_IMMEDIATE, 36, 32'h00_FF_12_34, 48, 32'h0, 32'h0001_0000, 36,
+              32'h01_00_12_34);
+    net_field("16-bit NADD 256", ALU_NADD, OPERAND_IMMEDIATE, 36, 32'h12_34_FF_FF, 48, 32'h0, 32'h0100_0000, 36,
+              32'h13_34_FF_FF);
+    net_field("16-bit NSUB wraps", ALU_NSUB, OPERAND_IMMEDIATE, 36, 32'h00_00_AB_CD, 48, 32'h0, 32'h0001_0000, 36,
+              32'hFF_FF_AB_CD);
+    net_field("16-bit NSUB borrows", ALU_NSUB, OPERAND_IMMEDIATE, 36, 32'h01_00_FF_FF, 48, 32'h0, 32'h0001_0000, 36,
+              32'h00_FF_FF_FF);
+  endfunction
+
+  // a 16-bit field tested at both ends of two ranges
+  function automatic void net_ranges();
+    // lo = 1,024, hi = 49,151: NLT with 0x04000000 and with 0xC0000000
+    net_range(32'h0400_0000, 32'hC000_0000, 16'h0000, 16'hFFFF, 1, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'h03FF, 16'hFFFF, 1, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'h0400, 16'h0000, 0, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'h0401, 16'h0000, 0, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'hBFFE, 16'hFFFF, 0, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'hBFFF, 16'hFFFF, 0, 1);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'hC000, 16'h0000, 0, 0);
+    net_range(32'h0400_0000, 32'hC000_0000, 16'hFFFF, 16'h1234, 0, 0);
+    // lo = 1, hi = 65,534, the widest range: NLT with 0x00010000 and with 0xFFFF0000
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'h0000, 16'hFFFF, 1, 1);
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'h0001, 16'h0000, 0, 1);
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'h0002, 16'h8000, 0, 1);
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'hFFFD, 16'h0000, 0, 1);
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'hFFFE, 16'hFFFF, 0, 1);
+    net_range(32'h0001_0000, 32'hFFFF_0000, 16'hFFFF, 16'h0000, 0, 0);
+  endfunction
+
+  // Back to back in one stage: NADD in profile 2, ADD in profile 3 and NSUB to
+  // metadata in profile 4, so that each slot must take its own byte order.
+  task automatic net_burst(int stage);
+    int order[10] = '{2, 3, 4, 2, 2, 3, 4, 4, 3, 2};
+    send(microcode_write(stage, 2, make_instruction(ALU_NADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, 6,
+                                                    32'h1)));
+    send(microcode_write(stage, 3, make_instruction(ALU_ADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, 6,
+                                                    32'h1)));
+    send(microcode_write(stage, 4, make_instruction(ALU_NSUB, OPERAND_IMMEDIATE, WRITEBACK_METADATA, 40, 48, 40, 4,
+                                                    32'h1)));
+    foreach (order[i]) begin
+      net_begin(order[i]);
+      case (order[i])
+        2: begin
+          net_put(40, 32'h00_00_00_FF);
+          net_expect(40, 32'h00_00_01_00);
+        end
+        3: begin
+          net_put(40, 32'h00_00_00_FF);
+          net_expect(40, 32'h01_00_00_FF);
+        end
+        default: begin
+          net_put(40, 32'h80_00_00_00);
+          net_expect_meta(32'h7FFF_FFFF, 4);
+        end
+      endcase
+      send_hand(net_input, net_hand, '1, $sformatf("burst slot %0d in stage %0d", i, stage));
+      net_cases++;
+    end
+    for (int p = 2; p <= 4; p++) send(microcode_write(stage, p, net_base_word(p)));
+  endtask
+
+  // The lookup result {hit, 11'b0, result} as the second operand, in the
+  // first stage of each tile after tile 0; tile t - 1's lookup returns
+  // net_result[t - 1], so X is 0x80000001 in stage 2, 0x800FFFFF in stage 4,
+  // 0x800000FF in 6, 0x80012345 in 8, 0x80000100 in 10, 0x800ABCDE in 12 and
+  // 0x8000F0F0 in 14. In stage 0 and in a tile's last stage it is zero.
+  function automatic void net_lookup_cases();
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0, 56, 32'h92_34_56_79, 2);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0, 56, 32'h92_34_56_77, 2);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 2);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h00_00_00_01, 48, 32'h0, 32'h0, 56, 32'h80_10_00_00, 4);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h80_10_00_00, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 4);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_0F_FF_FE, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 4);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h80_00_01_00, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 6);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h7F_FF_FF_01, 48, 32'h0, 32'h0, 56, 32'h00_00_00_00, 6);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_00_01_00, 48, 32'h0, 32'h0, 56, 32'h00_00_00_00, 6);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_01_23_44, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 8);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h00_00_00_00, 48, 32'h0, 32'h0, 56, 32'h80_01_23_45, 8);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'hFF_FF_FF_FF, 48, 32'h0, 32'h0, 56, 32'h7F_FE_DC_BA, 8);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_00_01_00, 48, 32'h0, 32'h0, 56, 32'h00_00_00_00, 10);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h00_00_FF_00, 48, 32'h0, 32'h0, 56, 32'h80_01_00_00,
+              10);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h80_00_00_FF, 48, 32'h0, 32'h0, 56, 32'hFF_FF_FF_FF,
+              10);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h7F_F5_43_22, 48, 32'h0, 32'h0, 56, 32'h00_00_00_00,
+              12);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h80_0A_BC_DF, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01,
+              12);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_0A_BC_DD, 48, 32'h0, 32'h0, 56, 32'h00_00_00_01, 12);
+    net_field("NSUB lookup", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h00_00_00_00, 48, 32'h0, 32'h0, 56, 32'h7F_FF_0F_10,
+              14);
+    net_field("NADD lookup", ALU_NADD, OPERAND_LOOKUP, 40, 32'h00_00_0F_10, 48, 32'h0, 32'h0, 56, 32'h80_01_00_00,
+              14);
+    net_field("NLT lookup", ALU_NLT, OPERAND_LOOKUP, 40, 32'h80_00_F0_F1, 48, 32'h0, 32'h0, 56, 32'h00_00_00_00, 14);
+    net_meta("NADD lookup to metadata", ALU_NADD, OPERAND_LOOKUP, 40, 32'h00_00_00_00, 48, 32'h0, 32'h0,
+             32'h8000_0001, 2);
+    net_meta("NSUB lookup to metadata", ALU_NSUB, OPERAND_LOOKUP, 40, 32'hFF_FF_FF_FF, 48, 32'h0, 32'h0,
+             32'h7FF0_0000, 4);
+    net_meta("NLT lookup to metadata", ALU_NLT, OPERAND_LOOKUP, 40, 32'h00_00_00_00, 48, 32'h0, 32'h0,
+             32'h0000_0001, 6);
+    // no lookup result in tile 0 or in a tile's last stage
+    net_field("NADD lookup, none in tile 0", ALU_NADD, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0, 32'hFFFF_FFFF,
+              56, 32'h12_34_56_78, 0);
+    net_field("NSUB lookup, none in a last stage", ALU_NSUB, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0, 32'h1, 56,
+              32'h12_34_56_78, 3);
+    net_field("NLT lookup, none in a last stage", ALU_NLT, OPERAND_LOOKUP, 40, 32'h00_00_00_00, 48, 32'h0, 32'h1, 56,
+              32'h00_00_00_00, 1);
+    net_meta("NADD lookup to metadata, none in tile 0", ALU_NADD, OPERAND_LOOKUP, 40, 32'h12_34_56_78, 48, 32'h0,
+             32'h1, 32'h1234_5678, 0);
+  endfunction
+
+  // The last stage of tile t runs a network-order code on the key's own
+  // fields. The key is {B[11:0], A} read as codes 0 to 12 read them
+  // (specification, section Network byte order), so lookup t still hits
+  // NET_KEY and returns net_result[t], which the first stage of tile t + 1
+  // adds to a zero field. The bucket of the swapped key returns 0x0BAD0 + t.
+  task automatic net_key_case(int tile, logic [3:0] operation, logic [1:0] writeback, quad_t written,
+                              quad_t looked_up);
+    net_begin();
+    net_put(56, 32'h00_00_00_00);
+    net_word(2 * tile + 1, make_instruction(operation, OPERAND_B, writeback, NET_KEY_OFFSET_A, NET_KEY_OFFSET_B, 40,
+                                            NET_OTHER_PROFILE, 32'h0));
+    if (writeback == WRITEBACK_FIELD) net_expect(40, written);
+    if (tile < TILES - 1) begin
+      net_word(2 * tile + 2, make_instruction(ALU_NADD, OPERAND_LOOKUP, WRITEBACK_FIELD, 56, 48, 56,
+                                              NET_OTHER_PROFILE, 32'h0));
+      net_expect(56, looked_up);
+    end
+    net_send($sformatf("key of lookup %0d after code %0d", tile, operation));
+  endtask
+
+  task automatic net_key_cases();
+    // bytes 20 to 23 read in network order are 0x11223344, bytes 24 to 27 0x55060708
+    int tiles[7] = '{0, 0, 0, 0, 3, 5, 7};
+    logic [3:0] operations[7] = '{ALU_NADD, ALU_NSUB, ALU_NLT, ALU_NLT, ALU_NSUB, ALU_NLT, ALU_NADD};
+    logic [1:0] writebacks[7] = '{WRITEBACK_FIELD, WRITEBACK_FIELD, WRITEBACK_FIELD, WRITEBACK_NONE, WRITEBACK_FIELD,
+                                  WRITEBACK_NONE, WRITEBACK_FIELD};
+    quad_t written[7] = '{32'h66_28_3A_4C, 32'hBC_1C_2C_3C, 32'h00_00_00_01, 32'h0, 32'hBC_1C_2C_3C, 32'h0,
+                          32'h66_28_3A_4C};
+    quad_t looked_up[7] = '{32'h80_00_00_01, 32'h80_00_00_01, 32'h80_00_00_01, 32'h80_00_00_01, 32'h80_01_23_45,
+                            32'h80_0A_BC_DE, 32'h0};
+    foreach (tiles[i]) net_key_case(tiles[i], operations[i], writebacks[i], written[i], looked_up[i]);
+  endtask
+
+  // several words on one header, each reading what the one before wrote
+  task automatic net_chain_cases();
+    net_begin();
+    net_put(40, 32'h00_00_FF_FF);
+    net_put(48, 32'h00_00_FF_FF);
+    net_word(0, make_instruction(ALU_NADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE, 32'h1));
+    net_word(5, make_instruction(ALU_NADD, OPERAND_B, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE, 32'h0));
+    net_word(10, make_instruction(ALU_NSUB, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE,
+                                  32'h0001_0000));
+    net_word(13, make_instruction(ALU_NLT, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 44, NET_OTHER_PROFILE,
+                                  32'h0001_0000));
+    // 0x0000FFFF + 1 = 0x00010000, + 0x0000FFFF = 0x0001FFFF, - 0x00010000 = 0x0000FFFF, below 0x00010000
+    net_expect(40, 32'h00_00_FF_FF);
+    net_expect(44, 32'h00_00_00_01);
+    net_send("chain in stages 0, 5, 10 and 13");
+
+    net_begin();
+    net_put(40, 32'h00_00_00_00);
+    net_put(48, 32'h00_00_00_02);
+    net_word(0, make_instruction(ALU_NSUB, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE, 32'h1));
+    net_word(1, make_instruction(ALU_NADD, OPERAND_B, WRITEBACK_FIELD, 40, 48, 44, NET_OTHER_PROFILE, 32'h0));
+    net_expect(40, 32'hFF_FF_FF_FF);
+    net_expect(44, 32'h00_00_00_01);
+    net_send("chain in stages 0 and 1");
+
+    // little-endian then network order on the same bytes
+    net_begin();
+    net_put(40, 32'hFF_00_00_00);
+    net_word(0, make_instruction(ALU_ADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE, 32'h1));
+    net_word(1, make_instruction(ALU_NADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 40, 48, 40, NET_OTHER_PROFILE, 32'h1));
+    net_expect(40, 32'h00_01_00_01);
+    net_send("ADD then NADD in stages 0 and 1");
+  endtask
+
+  // random words of codes 13 to 15 on random headers in profile 7, checked by the model alone
+  task automatic net_random_words();
+    for (int s = 0; s < STAGES; s++) begin
+      send(microcode_write(s, 7, make_instruction(4'(13 + below(3)), 2'(below(4)), 2'(below(4)), random_offset(),
+                                                  random_offset(), random_offset(), 7, random32(), 3'(below(8)))));
+    end
+    for (int k = 0; k < 60; k++) send(data_header(7));
+  endtask
+
+  task automatic run_network();
+    int hand_sent;
+    net_model_selftest();
+    net_program();
+    $display("[%0d] network-order cases", edge_count);
+    net_ranges();
+    for (net_round = 0; net_round < 2; net_round++) begin
+      net_turn = 0;
+      net_generic_cases();
+      net_run_list();
+      net_run_ranges(net_round == 0 ? 0 : 6, net_round == 0 ? 1 : 11);
+      for (int k = 0; k < 2; k++) net_burst(net_round == 0 ? k : 9 + 4 * k);
+    end
+    net_lookup_cases();
+    net_run_list();
+    net_key_cases();
+    net_chain_cases();
+    $display("[%0d] %0d cases sent, random network-order words", edge_count, net_cases);
+    for (int k = 0; k < 4; k++) net_random_words();
+    drain();
+    if (hand_checked != net_cases) fail($sformatf("%0d cases sent, %0d checked by hand", net_cases, hand_checked));
+  endtask
+
+  // network_stream: back-to-back traffic under a busy program in which three
+  // words in four take codes 13 to 15, with every operand and both write-backs
+  task automatic run_network_stream();
+    int cycles;
+    int offered;
+    real rate;
+    cycles = 2000;
+    network_bias = 1;
+    program_microcode(1, 8);
+    program_tables();
+    drain();
+    $display("[%0d] %0d back-to-back headers", edge_count, cycles);
+    measuring = 1;
+    offered = 0;
+    while (offered < cycles) begin
+      if (offered % 250 == 249 && offered + 2 * STAGES < cycles) begin
+        refresh_free_words(1, 8);
+        offered += 2 * STAGES;
+      end
+      if (below(32) == 0) send(random_header(8, 1));
+      else send(data_header(below(8)));
+      offered++;
+    end
+    drain();
+    measuring = 0;
+    rate = real'(measured) / real'(last_egress - first_egress + 1);
+    $display("[%0d] network_stream: %0d headers at %0.3f per cycle", edge_count, measured, rate);
+    if (measured != cycles || rate != 1.0) fail($sformatf("%0d headers left at %0.3f per cycle", measured, rate));
+    for (int c = 13; c <= 15; c++) begin
+      $display("[%0d] code %0d: operand B %0d, immediate %0d, lookup %0d, zero %0d; field %0d, metadata %0d",
+               edge_count, c, model.executed_operand[c][0], model.executed_operand[c][1],
+               model.executed_operand[c][2], model.executed_operand[c][3], model.executed_writeback[c][1],
+               model.executed_writeback[c][2]);
+      for (int k = 0; k < 4; k++) begin
+        if (model.executed_operand[c][k] < 100) fail($sformatf("code %0d ran with operand %0d only %0d times", c, k,
+                                                                model.executed_operand[c][k]));
+      end
+      if (model.executed_writeback[c][1] < 100 || model.executed_writeback[c][2] < 100) begin
+        fail($sformatf("code %0d ran too few field or metadata write-backs", c));
+      end
+    end
+  endtask
+
   // test selection
   initial begin
     model = new();
@@ -944,11 +1663,15 @@
     lookups_known = 0;
     measuring = 0;
     measured = 0;
+    network_bias = 0;
+    net_cases = 0;
+    hand_checked = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0000_01b3);
     for (int t = 0; t < TILES; t++) key_slot[t] = below(64);
     for (int s = 0; s < STAGES; s++) operation_turn[s] = below(16);
+    for (int s = 0; s < STAGES; s++) network_turn[s] = s % 3;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
     $display("[0] test %s seed %0d period %0.3f ns latency %0d", test_name, seed, period_ns, LATENCY);
     power_up();
@@ -963,6 +1686,8 @@
       "random": run_random();
       "readback": run_readback();
       "workload": run_workload();
+      "network": run_network();
+      "network_stream": run_network_stream();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
