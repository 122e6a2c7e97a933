// Glandon-PPE testbench

`timescale 1ns / 1ps

module ppe_tb;

  import ppe_interface_pkg::*;
  import ppe_model::*;

  localparam int LATENCY = TILES * (5 * STAGES_PER_TILE + 1) + 4;
  localparam int RESET_EFFECT_EDGES = 5;
  localparam int RESET_ACCEPT_EDGES = 6;
  localparam int KEY_SPACE = 16;
  localparam int OBSERVE_PROFILE = 6;
  localparam int WIDE_PROFILE = 2;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [WORD_BITS-1:0] in_data;
  logic out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ppe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns = 0.0;
  longint watchdog_edges = 20000;

  // bench state
  pipeline_model model;
  longint unsigned random_state;
  longint edge_count;
  longint check_from;
  longint accept_from;
  longint doomed_until;
  longint release_edge;
  bit in_reset;

  typedef struct {
    longint due;
    int serial;
    word_t header;
    word_t data;
    word_t mask;
  } pending_t;

  pending_t pending[$];
  int accepted;
  int discarded;
  int delivered;
  int lookups_hit;
  int lookups_known;

  // program shape of the run
  int key_slot[TILES];
  int operation_turn[STAGES];

  // egress figures of the sustained run
  bit measuring;
  int measured;
  longint first_egress;
  longint last_egress;
  realtime first_egress_ns;
  realtime last_egress_ns;

  // draw seeded random numbers
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int k = 0; k < WORD_BITS / 32; k++) begin
      word[32*k +: 32] = random32();
    end
    return word;
  endfunction

  // report a failure
  task automatic fail(string message);
    $display("BENCH FAIL test=%s edge=%0d time=%0t: %s", test_name, edge_count, $realtime, message);
    $fatal(1, "%s", message);
  endtask

  function automatic string describe(word_t word);
    return $sformatf("meta=%h window=%h", word[META_LSB +: META_BITS], word[WINDOW_BITS-1:0]);
  endfunction

  // clock, edge counter and watchdog
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count > watchdog_edges) fail("watchdog expired");
  end

  // check egress on the falling edge
  always @(negedge clk) begin
    if (edge_count >= check_from) check_egress();
  end

  task automatic check_egress();
    word_t difference;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");
    if (out_valid === 1'b1) begin
      if (pending.size() == 0) fail($sformatf("unexpected header %s", describe(out_data)));
      if (pending[0].due != edge_count) begin
        fail($sformatf("header %0d due at edge %0d left at edge %0d: %s", pending[0].serial, pending[0].due,
                       edge_count, describe(out_data)));
      end
      difference = (out_data ^ pending[0].data) & pending[0].mask;
      if (difference !== '0) begin
        $display("  input    %s", describe(pending[0].header));
        $display("  expected %s", describe(pending[0].data));
        $display("  seen     %s", describe(out_data));
        $display("  mask     %s", describe(pending[0].mask));
        $display("  differs  %s", describe(difference));
        fail($sformatf("header %0d accepted at edge %0d differs at egress", pending[0].serial,
                       pending[0].due - LATENCY));
      end
      void'(pending.pop_front());
      delivered++;
      if (measuring) begin
        if (measured == 0) begin
          first_egress = edge_count;
          first_egress_ns = $realtime;
        end
        last_egress = edge_count;
        last_egress_ns = $realtime;
        measured++;
      end
    end else if (pending.size() != 0 && pending[0].due <= edge_count) begin
      fail($sformatf("header %0d due at edge %0d is missing", pending[0].serial, pending[0].due));
    end
  endtask

  // accept, ignore or forget an offered header by the reset rules
  function automatic void offer(word_t header, longint sample_edge);
    pending_t entry;
    if (!in_reset && sample_edge >= accept_from) begin
      entry.due = sample_edge + LATENCY;
      entry.serial = accepted;
      entry.header = header;
      model.process(header, entry.data, entry.mask);
      if (header[META_LSB +: KIND_BITS] == KIND_DATA) begin
        lookups_hit += model.lookups_hit;
        lookups_known += model.lookups_known;
      end
      pending.push_back(entry);
      accepted++;
    end else if (sample_edge <= doomed_until) begin
      model.forget(header);
    end
  endfunction

  task automatic send(word_t header);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = header;
    offer(header, edge_count + 1);
  endtask

  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_data = random_word();
    end
  endtask

  task automatic drain();
    while (pending.size() != 0) idle();
    idle(4);
  endtask

  // reset control
  task automatic assert_reset(bit with_header = 0, word_t header = '0);
    longint fall;
    @(negedge clk);
    rst_n = 1'b0;
    fall = edge_count;
    in_reset = 1;
    accept_from = NEVER;
    doomed_until = fall + RESET_EFFECT_EDGES - 1;
    if (check_from > fall + RESET_EFFECT_EDGES) check_from = fall + RESET_EFFECT_EDGES;
    while (pending.size() != 0 && pending[$].due >= fall + RESET_EFFECT_EDGES) begin
      model.forget(pending[$].header);
      void'(pending.pop_back());
      discarded++;
    end
    in_valid = with_header;
    in_data = with_header ? header : random_word();
    if (with_header) offer(header, edge_count + 1);
    $display("[%0d] reset asserted, %0d headers still due", edge_count, pending.size());
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 0;
    doomed_until = -1;
    release_edge = edge_count + 1;
    accept_from = release_edge + RESET_ACCEPT_EDGES;
    in_valid = 1'b0;
    in_data = random_word();
    $display("[%0d] reset released, headers accepted from edge %0d", edge_count, accept_from);
  endtask

  // Offer one header on edge 5 after release and one on edge 6; only the second is accepted.
  // A task starts just after a falling edge, so its next header is sampled two edges on.
  task automatic probe_release(word_t early, word_t first);
    while (edge_count + 2 < accept_from - 1) idle();
    send(early);
    $display("[%0d] header offered on edge %0d after release", edge_count, edge_count + 1 - release_edge);
    send(first);
    $display("[%0d] header offered on edge %0d after release", edge_count, edge_count + 1 - release_edge);
  endtask

  task automatic power_up();
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    idle(2);
    assert_reset();
    idle(10);
    release_reset();
    while (edge_count + 2 < accept_from) idle();
  endtask

  // build configuration headers with random free bits
  function automatic word_t microcode_write(int stage, int word_index, instr_t value);
    word_t base;
    base = random_word();
    base[MICROCODE_DATA_LSB +: INSTR_BITS] = value;
    return make_config(base, KIND_CONFIG_WRITE, TARGET_MICROCODE, stage, below(16), word_index, below(256), below(2));
  endfunction

  function automatic word_t microcode_read(int stage, int word_index);
    return make_config(random_word(), KIND_CONFIG_READ, TARGET_MICROCODE, stage, below(16), word_index, below(256),
                       below(2));
  endfunction

  function automatic word_t table_write(int table_index, int bucket, bucket_t value);
    word_t base;
    base = random_word();
    base[BUCKET_DATA_LSB +: BUCKET_WORD_BITS] = value;
    return make_config(base, KIND_CONFIG_WRITE, TARGET_TABLE, below(32), table_index, below(8), bucket, below(2));
  endfunction

  function automatic word_t table_read(int table_index, int bucket, int entry);
    return make_config(random_word(), KIND_CONFIG_READ, TARGET_TABLE, below(32), table_index, below(8), bucket, entry);
  endfunction

  function automatic word_t data_header(int profile);
    return make_data(random_word(), profile);
  endfunction

  // Start a data header of the observing profile with a chosen key in window byte 60.
  function automatic word_t keyed_data(int key);
    word_t header;
    header = make_data(random_word(), OBSERVE_PROFILE);
    header[8*60 +: 8] = 8'(key);
    return header;
  endfunction

  // program generation
  function automatic int key_offset(int tile);
    return (8 * tile) % 64;
  endfunction

  // Profiles 1 and 5 run unconstrained words in every stage. The others carry
  // each tile's key in its slot, so that their lookups read known buckets.
  function automatic bit free_profile(int profile);
    return profile % 4 == 1;
  endfunction

  function automatic bit overlaps_key(int offset, int tile);
    int distance;
    distance = (offset - key_slot[tile] + 64) % 64;
    return distance < 4 || distance > 60;
  endfunction

  // Pick an offset, favouring the last bytes of the window where fields wrap.
  function automatic int random_offset();
    return (below(4) == 0) ? 56 + below(8) : below(64);
  endfunction

  // Step through every operation code of a stage in turn, from a random start.
  function automatic logic [3:0] next_operation(int stage);
    logic [3:0] operation;
    operation = 4'(operation_turn[stage]);
    operation_turn[stage] = (operation_turn[stage] + 1) % 16;
    return operation;
  endfunction

  // Keep the profile in its own group, apart from an occasional switch.
  function automatic int next_profile(int profile, int profile_limit);
    int choice;
    if (below(8) == 0) return below(profile_limit);
    do choice = below(profile_limit); while (free_profile(choice) != free_profile(profile));
    return choice;
  endfunction

  // Build a word that writes a key below KEY_SPACE at offset_d, whatever field A holds.
  function automatic instr_t key_word(int offset_a, int offset_b, int offset_d, int next, bit keep_step);
    logic [3:0] operation;
    logic [1:0] operand;
    logic [31:0] immediate;
    operand = OPERAND_IMMEDIATE;
    immediate = random32();
    case (keep_step ? 0 : 1 + below(6))
      0: begin
        operation = ALU_XOR;
        immediate = 32'(below(KEY_SPACE));
      end
      1, 2: begin
        operation = ALU_AND;
        immediate[31:4] = '0;
      end
      3: begin
        operation = ALU_MIN;
        immediate = 32'(below(KEY_SPACE));
      end
      4: begin
        operation = ALU_SHR;
        immediate[4:0] = 5'(28 + below(4));
      end
      5: begin
        operation = ALU_MOVE;
        immediate = 32'(below(KEY_SPACE));
      end
      default: begin
        operation = (below(2) == 0) ? ALU_EQ : ALU_LT;
        operand = 2'(below(4));
      end
    endcase
    return make_instruction(operation, operand, WRITEBACK_FIELD, offset_a, offset_b, offset_d, next, immediate,
                            3'(below(8)));
  endfunction

  // Build a word for one profile. Words of the keyed profiles read the key
  // from the tile's slot in the last stage, and the next slot is written by
  // the last stage before it (by stage 0 for tile 0) and avoided in between.
  function automatic instr_t keyed_word(int stage, int profile, bit busy, int profile_limit);
    int tile;
    int offset_b;
    int offset_d;
    logic [1:0] writeback;
    logic [1:0] operand;
    tile = stage / STAGES_PER_TILE;
    writeback = busy ? 2'(1 + below(2)) : 2'(below(4));
    if (free_profile(profile)) begin
      return make_instruction(next_operation(stage), 2'(below(4)), writeback, random_offset(), random_offset(),
                              random_offset(), next_profile(profile, profile_limit), random32(), 3'(below(8)));
    end
    if (stage % STAGES_PER_TILE == STAGES_PER_TILE - 1) begin
      offset_b = (key_slot[tile] + 1 + below(2)) % 64;
      if (tile == TILES - 1) begin
        return make_instruction(next_operation(stage), 2'(below(4)), writeback, key_slot[tile], offset_b,
                                random_offset(), next_profile(profile, profile_limit), random32(), 3'(below(8)));
      end
      return key_word(key_slot[tile], offset_b, key_slot[tile + 1], next_profile(profile, profile_limit),
                      below(2) == 0);
    end
    if (stage == 0) begin
      return key_word(random_offset(), random_offset(), key_slot[0], next_profile(profile, profile_limit), 1'b0);
    end
    do offset_d = random_offset(); while (overlaps_key(offset_d, tile));
    operand = (below(2) == 0) ? OPERAND_LOOKUP : 2'(below(4));
    return make_instruction(next_operation(stage), operand, writeback, random_offset(), random_offset(), offset_d,
                            next_profile(profile, profile_limit), random32(), 3'(below(8)));
  endfunction

  // Build the observing profile: each first stage copies the lookup operand to byte 8t+4.
  function automatic instr_t observe_word(int stage, logic [3:0] key_step);
    int tile;
    tile = stage / STAGES_PER_TILE;
    if (stage % STAGES_PER_TILE == STAGES_PER_TILE - 1) begin
      return make_instruction(ALU_XOR, OPERAND_IMMEDIATE, WRITEBACK_FIELD, key_offset(tile), key_offset(tile) + 1,
                              key_offset(tile + 1), OBSERVE_PROFILE, 32'(key_step));
    end
    if (stage == 0) begin
      return make_instruction(ALU_AND, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 60, 0, key_offset(0), OBSERVE_PROFILE,
                              32'(KEY_SPACE - 1));
    end
    if (stage % STAGES_PER_TILE == 0) begin
      return make_instruction(ALU_MOVE, OPERAND_LOOKUP, WRITEBACK_FIELD, 0, 0, key_offset(tile) + 4,
                              OBSERVE_PROFILE, 32'h0);
    end
    return make_instruction(ALU_PASS, OPERAND_ZERO, WRITEBACK_NONE, 0, 0, 0, OBSERVE_PROFILE, 32'h0);
  endfunction

  // Build the wide-key profile: the last stage of tile t forms its key from
  // window bytes 8t to 8t+5, and the first stage of tile t+1 writes the
  // lookup operand over bytes 8t to 8t+3.
  function automatic instr_t wide_key_word(int stage);
    int tile;
    tile = stage / STAGES_PER_TILE;
    if (stage % STAGES_PER_TILE == STAGES_PER_TILE - 1) begin
      return make_instruction(ALU_PASS, OPERAND_B, WRITEBACK_NONE, 8 * tile, 8 * tile + 4, 0, WIDE_PROFILE,
                              random32(), 3'(below(8)));
    end
    if (stage % STAGES_PER_TILE == 0 && tile > 0) begin
      return make_instruction(ALU_MOVE, OPERAND_LOOKUP, WRITEBACK_FIELD, 0, 0, 8 * (tile - 1), WIDE_PROFILE,
                              random32(), 3'(below(8)));
    end
    return make_instruction(ALU_PASS, OPERAND_ZERO, WRITEBACK_NONE, 0, 0, 0, WIDE_PROFILE, random32(), 3'(below(8)));
  endfunction

  function automatic logic [TAG_BITS-1:0] missing_tag(int bucket);
    logic [TAG_BITS-1:0] tag;
    if (below(2) == 0) return empty_tag(bucket);
    do tag = {12'(random32()), random32()}; while (key_hash(tag) == 8'(bucket));
    return tag;
  endfunction

  // Fill a bucket of the key space: most keys hit, some twice, some miss.
  function automatic bucket_t keyed_bucket(int bucket);
    entry_t hit_entry;
    entry_t other_entry;
    int choice;
    choice = below(8);
    hit_entry = make_entry(TAG_BITS'(bucket), 20'(random32()));
    other_entry = make_entry(missing_tag(bucket), 20'(random32()));
    case (choice)
      0, 1, 2: return {other_entry, hit_entry};
      3, 4: return {hit_entry, other_entry};
      5: return {make_entry(TAG_BITS'(bucket), 20'(random32())), hit_entry};
      default: return {make_entry(missing_tag(bucket), 20'(random32())), other_entry};
    endcase
  endfunction

  task automatic program_microcode(bit busy, int profile_limit, int skip_percent = 0);
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < WORDS_PER_STAGE; p++) begin
        if (below(100) >= skip_percent) send(microcode_write(s, p, keyed_word(s, p, busy, profile_limit)));
      end
    end
  endtask

  // Rewrite the free profiles' words so that every stage steps on to further operations.
  task automatic refresh_free_words(bit busy, int profile_limit);
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < profile_limit; p++) begin
        if (free_profile(p)) send(microcode_write(s, p, keyed_word(s, p, busy, profile_limit)));
      end
    end
  endtask

  // Step the write-back offset of every stage through the whole window in a
  // free profile, with fresh operations and extract offsets on each step.
  task automatic sweep_offsets(int profile);
    int base[STAGES];
    for (int s = 0; s < STAGES; s++) base[s] = below(64);
    $display("[%0d] write-back offsets swept in profile %0d", edge_count, profile);
    for (int step = 0; step < 64; step++) begin
      for (int s = 0; s < STAGES; s++) begin
        send(microcode_write(s, profile, make_instruction(next_operation(s), 2'(below(4)), WRITEBACK_FIELD,
                                                          random_offset(), random_offset(), (base[s] + step) % 64,
                                                          profile, random32(), 3'(below(8)))));
      end
      for (int k = 0; k < 4; k++) send(data_header(profile));
    end
  endtask

  // Compare a field with itself in every stage, so that each bit of both
  // compare operands decides the result, and keep each stage's answer in a
  // word of its own.
  task automatic compare_fields(int profile);
    int offset;
    $display("[%0d] equal fields compared in profile %0d", edge_count, profile);
    for (int s = 0; s < STAGES; s++) begin
      offset = below(64);
      send(microcode_write(s, profile, make_instruction(ALU_EQ, OPERAND_B, WRITEBACK_FIELD, offset, offset, 4 * s,
                                                        profile, random32(), 3'(below(8)))));
    end
    for (int k = 0; k < 8; k++) send(data_header(profile));
  endtask

  task automatic program_tables(int skip_percent = 0);
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (below(100) >= skip_percent) send(table_write(t, b, keyed_bucket(b)));
      end
    end
  endtask

  task automatic program_observer(logic [3:0] key_step[TILES]);
    for (int s = 0; s < STAGES; s++) begin
      send(microcode_write(s, OBSERVE_PROFILE, observe_word(s, key_step[s / STAGES_PER_TILE])));
    end
  endtask

  // Rewrite whatever a reset may have lost.
  task automatic repair(bit busy, int profile_limit);
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < WORDS_PER_STAGE; p++) begin
        if (!model.microcode_known[s][p]) send(microcode_write(s, p, keyed_word(s, p, busy, profile_limit)));
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (!model.bucket_known[t][b]) send(table_write(t, b, keyed_bucket(b)));
      end
    end
  endtask

  // pick one header of mixed traffic
  function automatic word_t random_header(int profile_limit, bit keep_state);
    int choice;
    int stage;
    int word_index;
    int table_index;
    int bucket;
    choice = below(100);
    stage = (below(8) == 0) ? 16 + below(16) : below(STAGES);
    word_index = below(WORDS_PER_STAGE);
    table_index = (below(8) == 0) ? 8 + below(8) : below(TILES);
    bucket = below(KEY_SPACE);
    if (choice < 70) return data_header(below(profile_limit));
    if (choice < 80) begin
      if (keep_state && stage < STAGES) return microcode_write(stage, word_index, model.microcode[stage][word_index]);
      return microcode_write(stage, word_index, keyed_word(stage % STAGES, word_index, 0, profile_limit));
    end
    if (choice < 86) begin
      if (keep_state && table_index < TILES) return table_write(table_index, bucket, model.buckets[table_index][bucket]);
      return table_write(table_index, bucket, keyed_bucket(bucket));
    end
    if (choice < 90) return microcode_read(stage, word_index);
    if (choice < 95) return table_read(table_index, (below(4) == 0) ? below(256) : bucket, below(2));
    return make_config(random_word(), KIND_RESERVED, 1'(below(2)), below(3), below(3), word_index, bucket, below(2));
  endfunction

  task automatic finish_run();
    drain();
    if (accepted != delivered + discarded) begin
      fail($sformatf("%0d headers accepted, %0d delivered, %0d discarded by reset", accepted, delivered, discarded));
    end
    $display("[%0d] %0d headers delivered, %0d discarded by reset, %0d of %0d known lookups hit", edge_count,
             delivered, discarded, lookups_hit, lookups_known);
    $display("BENCH PASS");
    $finish;
  endtask

  // smoke: program everything and pass a few headers
  task automatic run_smoke();
    program_microcode(0, 8);
    program_tables();
    $display("[%0d] program sent", edge_count);
    sweep_offsets(5);
    compare_fields(1);
    for (int k = 0; k < 40; k++) send(data_header(below(8)));
    send(microcode_read(3, 5));
    send(table_read(2, 7, 1));
    for (int k = 0; k < 10; k++) send(data_header(below(8)));
  endtask

  // Look up keys drawn from all 44 bits, so that every term of the hash
  // decides the bucket that each engine reads, with a hit in entry 0, in
  // entry 1, in both, or a miss.
  task automatic wide_key_lookups();
    for (int s = 0; s < STAGES; s++) send(microcode_write(s, WIDE_PROFILE, wide_key_word(s)));
    $display("[%0d] wide keys looked up in every table", edge_count);
    for (int k = 0; k < 64; k++) begin
      word_t header;
      header = data_header(WIDE_PROFILE);
      for (int t = 0; t < TILES; t++) begin
        logic [KEY_BITS-1:0] key;
        int bucket;
        entry_t own;
        entry_t other;
        key = {12'(random32()), random32()};
        bucket = int'(key_hash(key));
        header[64 * t +: 32] = key[31:0];
        header[64 * t + 32 +: 12] = key[43:32];
        own = make_entry(key, 20'(random32()));
        other = make_entry(missing_tag(bucket), 20'(random32()));
        case (below(4))
          0: send(table_write(t, bucket, {other, own}));
          1: send(table_write(t, bucket, {own, other}));
          2: send(table_write(t, bucket, {make_entry(key, 20'(random32())), own}));
          default: send(table_write(t, bucket, {other, make_entry(missing_tag(bucket), 20'(random32()))}));
        endcase
      end
      send(header);
    end
  endtask

  // config_all: every word and one bucket of every table, read back, then
  // lookups local to each table and lookups of wide keys
  task automatic run_config_all();
    logic [3:0] key_step[TILES];
    logic [3:0] keys[TILES];
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < WORDS_PER_STAGE; p++) send(microcode_write(s, p, random64()));
    end
    for (int t = 0; t < TILES; t++) send(table_write(t, 8'ha5, {random64(), random64()}));
    $display("[%0d] every word and bucket a5 of every table written", edge_count);
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < WORDS_PER_STAGE; p++) send(microcode_read(s, p));
    end
    for (int t = 0; t < TILES; t++) begin
      send(table_read(t, 8'ha5, 0));
      send(table_read(t, 8'ha5, 1));
    end
    $display("[%0d] read back sent", edge_count);

    // give table t the one key that tile t sends
    for (int t = 0; t < TILES; t++) keys[t] = 4'((5 * t + 3) % KEY_SPACE);
    for (int t = 0; t < TILES; t++) key_step[t] = keys[t] ^ keys[(t + 1) % TILES];
    program_observer(key_step);
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < KEY_SPACE; b++) begin
        entry_t own;
        own = make_entry((b == int'(keys[t])) ? TAG_BITS'(b) : empty_tag(b), 20'(16 * t + 1 + below(15)));
        send(table_write(t, b, {make_entry(empty_tag(b), 20'(random32())), own}));
      end
    end
    for (int k = 0; k < 24; k++) send(keyed_data((k % 3 == 0) ? below(KEY_SPACE) : keys[0]));
    $display("[%0d] local lookups sent", edge_count);
    wide_key_lookups();
  endtask

  // hazards: every case of requests that meet
  task automatic run_hazards();
    logic [3:0] key_step[TILES];
    int stage;
    bucket_t value;
    program_microcode(0, 6);
    program_tables();
    for (int t = 0; t < TILES; t++) key_step[t] = 4'h0;
    program_observer(key_step);
    stage = 2 * STAGES_PER_TILE;

    // write then use and read in the next slots
    $display("[%0d] microcode write then use", edge_count);
    send(keyed_data(5));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_MOVE, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 0, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(keyed_data(5));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_ADD, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 44, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_XOR, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 44, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(keyed_data(5));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_SUB, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 44, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(microcode_read(stage, OBSERVE_PROFILE));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_OR, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 44, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(microcode_write(stage, OBSERVE_PROFILE, make_instruction(ALU_MAX, OPERAND_IMMEDIATE, WRITEBACK_FIELD, 44, 0,
                                                                  4, OBSERVE_PROFILE, random32())));
    send(microcode_read(stage, OBSERVE_PROFILE));
    send(keyed_data(5));

    // table write then lookup and read in the next slots
    $display("[%0d] table write then lookup", edge_count);
    for (int t = 3; t < TILES; t += 4) begin
      send(table_write(t, 5, {make_entry(empty_tag(5), 20'h11111), make_entry(TAG_BITS'(5), 20'(random32()))}));
      send(keyed_data(5));
      send(table_read(t, 5, 0));
      send(table_write(t, 5, {make_entry(TAG_BITS'(5), 20'(random32())), make_entry(empty_tag(5), 20'h22222)}));
      send(table_read(t, 5, 1));
      send(keyed_data(5));
      send(table_write(t, 5, {random64(), random64()}));
      send(table_write(t, 5, {make_entry(TAG_BITS'(5), 20'(random32())), make_entry(TAG_BITS'(5), 20'(random32()))}));
      send(keyed_data(5));
      send(table_read(t, 5, 0));
      send(table_read(t, 5, 1));
    end

    // addresses past the last stage and table
    $display("[%0d] absent stages and tables", edge_count);
    send(microcode_write(16 + stage, OBSERVE_PROFILE, random64()));
    send(microcode_write(16, OBSERVE_PROFILE, random64()));
    send(microcode_write(31, OBSERVE_PROFILE, random64()));
    send(table_write(8 + 7, 5, {random64(), random64()}));
    send(table_write(8 + 3, 5, {random64(), random64()}));
    send(table_write(8, 5, {random64(), random64()}));
    send(microcode_read(16 + stage, OBSERVE_PROFILE));
    send(table_read(8 + 7, 5, 0));
    send(keyed_data(5));
    send(microcode_read(stage, OBSERVE_PROFILE));
    send(microcode_read(0, OBSERVE_PROFILE));
    send(table_read(7, 5, 0));
    send(table_read(3, 5, 1));
    send(table_read(0, 5, 1));

    // the count that the target does not select
    $display("[%0d] unused counts", edge_count);
    for (int t = 0; t < TILES; t++) send(table_write(t, 5, model.buckets[t][5]));
    send(make_config(microcode_write(stage, OBSERVE_PROFILE, random64()), KIND_CONFIG_WRITE, TARGET_MICROCODE, stage,
                     0, OBSERVE_PROFILE, 5, 0));
    send(make_config(microcode_write(stage, OBSERVE_PROFILE, random64()), KIND_CONFIG_WRITE, TARGET_MICROCODE, stage,
                     7, OBSERVE_PROFILE, 5, 0));
    send(make_config(table_write(7, 5, {random64(), random64()}), KIND_CONFIG_WRITE, TARGET_TABLE, 0, 7,
                     OBSERVE_PROFILE, 5, 0));
    send(make_config(table_write(3, 5, {random64(), random64()}), KIND_CONFIG_WRITE, TARGET_TABLE, stage, 3,
                     OBSERVE_PROFILE, 5, 0));
    send(make_config(microcode_read(20, OBSERVE_PROFILE), KIND_CONFIG_READ, TARGET_MICROCODE, 20, 0,
                     OBSERVE_PROFILE, 5, 0));
    send(make_config(table_read(9, 5, 0), KIND_CONFIG_READ, TARGET_TABLE, 0, 9, OBSERVE_PROFILE, 5, 0));
    send(keyed_data(5));
    for (int t = 0; t < TILES; t++) send(table_read(t, 5, t % 2));
    send(microcode_read(0, OBSERVE_PROFILE));
    send(microcode_read(stage, OBSERVE_PROFILE));

    // key 0 against empty tags, zeros, and a double match
    $display("[%0d] empty tags and double matches", edge_count);
    for (int t = 0; t < TILES; t++) begin
      send(table_write(t, 0, {make_entry(empty_tag(0), 20'h0), make_entry(empty_tag(0), 20'h0)}));
    end
    send(keyed_data(0));
    send(keyed_data(0));
    for (int t = 0; t < TILES; t++) send(table_write(t, 0, '0));
    send(keyed_data(0));
    for (int t = 0; t < TILES; t++) begin
      value = {make_entry(TAG_BITS'(0), 20'(random32())), make_entry(TAG_BITS'(0), 20'(random32()))};
      send(table_write(t, 0, value));
    end
    send(keyed_data(0));
    send(keyed_data(1));

    // reserved kind
    $display("[%0d] reserved kind", edge_count);
    send(make_config(microcode_write(0, OBSERVE_PROFILE, random64()), KIND_RESERVED, TARGET_MICROCODE, 0, 0,
                     OBSERVE_PROFILE, 0, 0));
    send(make_config(microcode_write(stage, OBSERVE_PROFILE, random64()), KIND_RESERVED, TARGET_MICROCODE, stage, 0,
                     OBSERVE_PROFILE, 0, 0));
    send(make_config(table_write(7, 0, {random64(), random64()}), KIND_RESERVED, TARGET_TABLE, 0, 7, 0, 0, 0));
    send(make_config(table_write(0, 0, {random64(), random64()}), KIND_RESERVED, TARGET_TABLE, 0, 0, 0, 0, 1));
    send(make_config(microcode_read(0, OBSERVE_PROFILE), KIND_RESERVED, TARGET_MICROCODE, 0, 0, OBSERVE_PROFILE, 0,
                     0));
    send(keyed_data(0));
    send(microcode_read(0, OBSERVE_PROFILE));
    send(microcode_read(stage, OBSERVE_PROFILE));
    send(table_read(7, 0, 0));
    send(table_read(0, 0, 1));
  endtask

  // gaps: idle cycles between headers
  task automatic run_gaps();
    int start_count;
    program_microcode(0, 8);
    program_tables();
    sweep_offsets(1);
    drain();
    start_count = delivered;
    $display("[%0d] traffic 1,0,0,0,1", edge_count);
    send(data_header(below(8)));
    idle(3);
    send(data_header(below(8)));
    drain();
    if (delivered - start_count != 2) fail($sformatf("expected two headers, saw %0d", delivered - start_count));
    $display("[%0d] random gaps", edge_count);
    for (int k = 0; k < 300; k++) begin
      send(random_header(8, 0));
      if (below(2) == 0) idle(1 + below(4));
    end
  endtask

  // reset_idle: reset alone, then the first accepted edge
  task automatic run_reset_idle();
    word_t early;
    $display("[%0d] first accepted edge after power-up", edge_count);
    assert_reset();
    idle(7);
    release_reset();
    probe_release(make_config(random_word(), KIND_RESERVED, 0, 0, 0, 0, 0, 0),
                  make_config(random_word(), KIND_RESERVED, 1, 0, 0, 0, 0, 0));
    program_microcode(0, 8);
    program_tables();
    for (int k = 0; k < 20; k++) send(data_header(below(8)));
    drain();

    $display("[%0d] reset alone", edge_count);
    assert_reset();
    idle(RESET_EFFECT_EDGES - 1);
    for (int k = 0; k < 5; k++) begin
      if (k % 2 == 0) send(microcode_write(below(STAGES), below(8), random64()));
      else send(data_header(below(8)));
    end
    release_reset();
    early = microcode_write(4, 1, random64());
    probe_release(early, data_header(1));
    send(microcode_read(4, 1));
    for (int k = 0; k < 30; k++) send(data_header(below(8)));
  endtask

  // reset_traffic: reset with headers in flight
  task automatic run_reset_traffic();
    program_microcode(0, 8);
    program_tables();
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] traffic before reset %0d", edge_count, round);
      for (int k = 0; k < 140; k++) send(random_header(8, 0));
      if (round == 0) begin
        assert_reset(1, random_header(8, 0));
        for (int k = 0; k < 11; k++) send(random_header(8, 0));
      end else begin
        assert_reset();
        idle(8);
      end
      release_reset();
      probe_release(microcode_write(below(STAGES), below(8), random64()), data_header(below(8)));
      $display("[%0d] rewrite what the reset may have lost", edge_count);
      repair(0, 8);
      for (int k = 0; k < 40; k++) send(random_header(8, 0));
    end
  endtask

  // random traffic
  task automatic run_random();
    program_microcode(0, 8, 10);
    program_tables(10);
    $display("[%0d] random traffic", edge_count);
    for (int k = 0; k < 1000; k++) begin
      send(random_header(8, 0));
      if (below(10) == 0) idle(1 + below(3));
    end
  endtask

  // readback: entries that differ in every bit and words with every kind and profile pattern
  task automatic run_readback();
    int tables[3] = '{0, 6, 7};
    program_microcode(0, 6);
    program_tables();
    $display("[%0d] words with every pattern", edge_count);
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 6; p < 8; p++) begin
        logic [63:0] value;
        logic [4:0] pattern;
        pattern = 5'(2 * s + p - 6);
        value = random64();
        value[4:0] = pattern;
        value[36:32] = pattern;
        send(microcode_write(s, p, value));
      end
    end
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 6; p < 8; p++) begin
        send(microcode_read(s, p));
        send(data_header(below(6)));
      end
    end
    $display("[%0d] entries that differ in every bit", edge_count);
    foreach (tables[i]) begin
      for (int b = 0; b < 3; b++) begin
        entry_t entry;
        int bucket;
        bucket = (b == 0) ? 8'h3c : (b == 1) ? 8'hc3 : 7;
        entry = (b == 2) ? make_entry(TAG_BITS'(7), 20'(random32())) : random64();
        send(table_write(tables[i], bucket, {~entry, entry}));
        send(data_header(below(6)));
        send(table_read(tables[i], bucket, 0));
        send(data_header(below(6)));
        send(table_read(tables[i], bucket, 1));
        send(data_header(below(6)));
      end
    end
  endtask

  // workload: sustained back-to-back traffic under a busy program
  task automatic run_workload();
    int cycles;
    int offered;
    real rate;
    cycles = 3000;
    program_microcode(1, 8);
    program_tables();
    drain();
    lookups_hit = 0;
    lookups_known = 0;
    $display("[%0d] %0d back-to-back headers", edge_count, cycles);
    measuring = 1;
    offered = 0;
    while (offered < cycles) begin
      if (offered % 250 == 249 && offered + 2 * STAGES < cycles) begin
        $display("[%0d] %0d headers offered, free profiles rewritten", edge_count, offered);
        refresh_free_words(1, 8);
        offered += 2 * STAGES;
      end
      if (below(32) == 0) send(random_header(8, 1));
      else send(data_header(below(8)));
      offered++;
    end
    drain();
    measuring = 0;
    rate = real'(measured) / real'(last_egress - first_egress + 1);
    $display("FIGURE headers_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0d", longint'(first_egress_ns));
    $display("FIGURE workload_end_ns %0d", longint'(last_egress_ns));
    $display("FIGURE cycles %0d", edge_count);
    if (measured != cycles || rate != 1.0) fail($sformatf("%0d headers left at %0.3f per cycle", measured, rate));
  endtask

  // test selection
  initial begin
    model = new();
    check_from = NEVER;
    accept_from = NEVER;
    doomed_until = -1;
    in_reset = 0;
    accepted = 0;
    discarded = 0;
    delivered = 0;
    lookups_hit = 0;
    lookups_known = 0;
    measuring = 0;
    measured = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0000_01b3);
    for (int t = 0; t < TILES; t++) key_slot[t] = below(64);
    for (int s = 0; s < STAGES; s++) operation_turn[s] = below(16);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    $display("[0] test %s seed %0d period %0.3f ns latency %0d", test_name, seed, period_ns, LATENCY);
    power_up();
    $display("[%0d] out of reset", edge_count);
    case (test_name)
      "smoke": run_smoke();
      "config_all": run_config_all();
      "hazards": run_hazards();
      "gaps": run_gaps();
      "reset_idle": run_reset_idle();
      "reset_traffic": run_reset_traffic();
      "random": run_random();
      "readback": run_readback();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
