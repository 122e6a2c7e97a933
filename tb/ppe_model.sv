// Glandon-PPE reference model

package ppe_model;

  import ppe_interface_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [WINDOW_BITS-1:0] window_t;
  typedef logic [META_BITS-1:0] meta_t;
  typedef logic [INSTR_BITS-1:0] instr_t;
  typedef logic [BUCKET_WORD_BITS-1:0] bucket_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  // read and write window fields
  function automatic logic [FIELD_BITS-1:0] window_field(window_t window, int offset);
    logic [2*WINDOW_BITS-1:0] doubled;
    doubled = {window, window};
    return doubled[8*(offset % 64) +: FIELD_BITS];
  endfunction

  function automatic window_t window_insert(window_t window, int offset, logic [FIELD_BITS-1:0] value);
    window_t result;
    result = window;
    for (int k = 0; k < 4; k++) begin
      result[8*((offset + k) % 64) +: 8] = value[8*k +: 8];
    end
    return result;
  endfunction

  function automatic logic [FIELD_BITS-1:0] alu(logic [3:0] operation, logic [31:0] a, logic [31:0] x);
    case (operation)
      ALU_ADD: return a + x;
      ALU_SUB: return a - x;
      ALU_AND: return a & x;
      ALU_OR: return a | x;
      ALU_XOR: return a ^ x;
      ALU_SHL: return a << x[4:0];
      ALU_SHR: return a >> x[4:0];
      ALU_MOVE: return x;
      ALU_MIN: return (a < x) ? a : x;
      ALU_MAX: return (a > x) ? a : x;
      ALU_EQ: return {31'b0, a == x};
      ALU_LT: return {31'b0, a < x};
      default: return a;
    endcase
  endfunction

  // tag that no key reading bucket b can match
  function automatic logic [TAG_BITS-1:0] empty_tag(int bucket);
    return {36'b0, 8'(bucket) ^ 8'h01};
  endfunction

  function automatic entry_t make_entry(logic [TAG_BITS-1:0] tag, logic [RESULT_BITS-1:0] result);
    return {result, tag};
  endfunction

  function automatic instr_t make_instruction(logic [3:0] operation, logic [1:0] operand, logic [1:0] writeback,
                                               int offset_a, int offset_b, int offset_d, int next_profile,
                                               logic [31:0] immediate, logic [2:0] reserved = 3'b0);
    instr_t word;
    word = '0;
    word[OFFSET_A_LSB +: OFFSET_BITS] = OFFSET_BITS'(offset_a);
    word[OFFSET_B_LSB +: OFFSET_BITS] = OFFSET_BITS'(offset_b);
    word[OFFSET_D_LSB +: OFFSET_BITS] = OFFSET_BITS'(offset_d);
    word[ALU_OP_LSB +: ALU_OP_BITS] = operation;
    word[OPERAND_LSB +: OPERAND_BITS] = operand;
    word[WRITEBACK_LSB +: WRITEBACK_BITS] = writeback;
    word[NEXT_PROFILE_LSB +: PROFILE_BITS] = PROFILE_BITS'(next_profile);
    word[31:29] = reserved;
    word[IMMEDIATE_LSB +: FIELD_BITS] = immediate;
    return word;
  endfunction

  // configuration header on top of a given word, which supplies the free bits
  function automatic word_t make_config(word_t base, logic [1:0] kind, logic target, int stage_count,
                                        int table_count, int word_index, int bucket, int entry);
    word_t header;
    header = base;
    header[META_LSB + KIND_LSB +: KIND_BITS] = kind;
    header[META_LSB + TARGET_BIT] = target;
    header[META_LSB + STAGE_COUNT_LSB +: STAGE_COUNT_BITS] = STAGE_COUNT_BITS'(stage_count);
    header[META_LSB + TABLE_COUNT_LSB +: TABLE_COUNT_BITS] = TABLE_COUNT_BITS'(table_count);
    header[META_LSB + WORD_INDEX_LSB +: WORD_INDEX_BITS] = WORD_INDEX_BITS'(word_index);
    header[META_LSB + BUCKET_LSB +: BUCKET_BITS] = BUCKET_BITS'(bucket);
    header[META_LSB + ENTRY_BIT] = 1'(entry);
    return header;
  endfunction

  function automatic word_t make_data(word_t base, int profile);
    word_t header;
    header = base;
    header[META_LSB + KIND_LSB +: KIND_BITS] = KIND_DATA;
    header[META_LSB + PROFILE_LSB +: PROFILE_BITS] = PROFILE_BITS'(profile);
    return header;
  endfunction

  // kind and protected fields of the metadata
  function automatic word_t protected_mask();
    word_t mask;
    mask = '0;
    mask[META_LSB + KIND_LSB +: KIND_BITS] = '1;
    mask[META_LSB + TARGET_BIT +: 27] = '1;
    return mask;
  endfunction

  class pipeline_model;

    instr_t microcode [STAGES][WORDS_PER_STAGE];
    bit microcode_known [STAGES][WORDS_PER_STAGE];
    bucket_t buckets [TILES][BUCKETS];
    bit bucket_known [TILES][BUCKETS];

    // statistics of the last data packet
    int lookups_hit;
    int lookups_known;

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int s = 0; s < STAGES; s++) begin
        for (int w = 0; w < WORDS_PER_STAGE; w++) begin
          microcode[s][w] = '0;
          microcode_known[s][w] = 0;
        end
      end
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          buckets[t][b] = '0;
          bucket_known[t][b] = 0;
        end
      end
    endfunction

    // Mark what a configuration write addresses as unknown, for a write lost in a reset.
    function void forget(word_t header);
      meta_t meta;
      int stage_count;
      int table_count;
      meta = header[META_LSB +: META_BITS];
      if (meta[KIND_LSB +: KIND_BITS] != KIND_CONFIG_WRITE) return;
      stage_count = int'(meta[STAGE_COUNT_LSB +: STAGE_COUNT_BITS]);
      table_count = int'(meta[TABLE_COUNT_LSB +: TABLE_COUNT_BITS]);
      if (meta[TARGET_BIT] == TARGET_MICROCODE) begin
        if (stage_count < STAGES) microcode_known[stage_count][int'(meta[WORD_INDEX_LSB +: WORD_INDEX_BITS])] = 0;
      end else begin
        if (table_count < TILES) bucket_known[table_count][int'(meta[BUCKET_LSB +: BUCKET_BITS])] = 0;
      end
    endfunction

    // Run one accepted header through every stage and lookup; returns the egress word and the mask of defined bits.
    function void process(word_t header, output word_t expected, output word_t defined);
      window_t window;
      meta_t meta;
      logic [1:0] kind;
      bit known;
      bit response_known;
      bit merge_known;
      bit result_known;
      logic [31:0] lookup_operand;
      logic lookup_hit;
      logic [RESULT_BITS-1:0] lookup_result;

      window = header[WINDOW_BITS-1:0];
      meta = header[META_LSB +: META_BITS];
      kind = meta[KIND_LSB +: KIND_BITS];
      known = 1;
      response_known = 1;
      merge_known = 1;
      result_known = 1;
      lookup_hit = 0;
      lookup_result = '0;
      lookups_hit = 0;
      lookups_known = 0;

      for (int s = 0; s < STAGES; s++) begin
        int tile;
        bit first;
        bit last;
        tile = s / STAGES_PER_TILE;
        first = (s % STAGES_PER_TILE) == 0;
        last = (s % STAGES_PER_TILE) == STAGES_PER_TILE - 1;

        if (kind == KIND_CONFIG_WRITE || kind == KIND_CONFIG_READ) begin
          int stage_count;
          int table_count;
          int word_index;
          int bucket;
          stage_count = int'(meta[STAGE_COUNT_LSB +: STAGE_COUNT_BITS]);
          word_index = int'(meta[WORD_INDEX_LSB +: WORD_INDEX_BITS]);
          bucket = int'(meta[BUCKET_LSB +: BUCKET_BITS]);

          // microcode access at this stage
          if (meta[TARGET_BIT] == TARGET_MICROCODE && stage_count == 0) begin
            if (kind == KIND_CONFIG_WRITE) begin
              microcode[s][word_index] = window[MICROCODE_DATA_LSB +: INSTR_BITS];
              microcode_known[s][word_index] = 1;
            end else begin
              window[RESPONSE_LSB +: RESPONSE_BITS] = microcode[s][word_index];
              response_known = microcode_known[s][word_index];
            end
          end
          meta[STAGE_COUNT_LSB +: STAGE_COUNT_BITS] = STAGE_COUNT_BITS'(stage_count - 1);

          // table access after the last stage of a tile
          if (last) begin
            table_count = int'(meta[TABLE_COUNT_LSB +: TABLE_COUNT_BITS]);
            if (meta[TARGET_BIT] == TARGET_TABLE && table_count == 0) begin
              if (kind == KIND_CONFIG_WRITE) begin
                buckets[tile][bucket] = window[BUCKET_DATA_LSB +: BUCKET_WORD_BITS];
                bucket_known[tile][bucket] = 1;
              end else begin
                window[RESPONSE_LSB +: RESPONSE_BITS] = buckets[tile][bucket][ENTRY_BITS*int'(meta[ENTRY_BIT]) +: ENTRY_BITS];
                response_known = bucket_known[tile][bucket];
              end
            end
            meta[TABLE_COUNT_LSB +: TABLE_COUNT_BITS] = TABLE_COUNT_BITS'(table_count - 1);
          end
        end

        if (kind == KIND_DATA && known) begin
          instr_t word;
          logic [31:0] field_a;
          logic [31:0] field_b;
          logic [31:0] operand_x;
          logic [31:0] result;
          int profile;

          profile = int'(meta[PROFILE_LSB +: PROFILE_BITS]);
          word = microcode[s][profile];
          if (!microcode_known[s][profile]) known = 0;
          field_a = window_field(window, int'(word[OFFSET_A_LSB +: OFFSET_BITS]));
          field_b = window_field(window, int'(word[OFFSET_B_LSB +: OFFSET_BITS]));

          // lookup operand from the previous tile's engine
          lookup_operand = '0;
          if (first && tile > 0) lookup_operand = {lookup_hit, 11'b0, lookup_result};
          case (word[OPERAND_LSB +: OPERAND_BITS])
            OPERAND_B: operand_x = field_b;
            OPERAND_IMMEDIATE: operand_x = word[IMMEDIATE_LSB +: FIELD_BITS];
            OPERAND_LOOKUP: begin
              operand_x = lookup_operand;
              if (first && tile > 0 && !result_known) known = 0;
            end
            default: operand_x = '0;
          endcase
          result = alu(word[ALU_OP_LSB +: ALU_OP_BITS], field_a, operand_x);

          // key of the lookup that follows the tile
          if (last) begin
            logic [KEY_BITS-1:0] key;
            logic [7:0] index;
            bucket_t contents;
            key = {field_b[11:0], field_a};
            index = key_hash(key);
            contents = buckets[tile][index];
            result_known = bucket_known[tile][index];
            if (contents[TAG_BITS-1:0] == key) begin
              lookup_hit = 1;
              lookup_result = contents[TAG_BITS +: RESULT_BITS];
            end else if (contents[ENTRY_BITS +: TAG_BITS] == key) begin
              lookup_hit = 1;
              lookup_result = contents[ENTRY_BITS + TAG_BITS +: RESULT_BITS];
            end else begin
              lookup_hit = 0;
              lookup_result = '0;
            end
            if (result_known) lookups_known++;
            if (result_known && lookup_hit) lookups_hit++;
          end

          // write-back
          case (word[WRITEBACK_LSB +: WRITEBACK_BITS])
            WRITEBACK_FIELD: window = window_insert(window, int'(word[OFFSET_D_LSB +: OFFSET_BITS]), result);
            WRITEBACK_METADATA: begin
              meta[RESULT_WORD_LSB +: RESULT_WORD_BITS] = result;
              meta[PROFILE_LSB +: PROFILE_BITS] = word[NEXT_PROFILE_LSB +: PROFILE_BITS];
            end
            default: ;
          endcase
        end
      end

      // egress merge of lookup 7
      if (kind == KIND_DATA) begin
        meta[LOOKUP_RESULT_LSB +: RESULT_BITS] = lookup_result;
        meta[LOOKUP_HIT_BIT] = lookup_hit;
        merge_known = known && result_known;
      end

      expected = {meta, window};
      defined = '1;
      if (kind == KIND_DATA && !known) begin
        defined = protected_mask();
      end else if (kind == KIND_DATA && !merge_known) begin
        defined[META_LSB + LOOKUP_RESULT_LSB +: RESULT_BITS + 1] = '0;
      end
      if (!response_known) defined[RESPONSE_LSB +: RESPONSE_BITS] = '0;
    endfunction

  endclass

endpackage
