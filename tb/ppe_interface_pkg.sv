// Glandon-PPE interface encodings

// The bench and the reference model take every encoding seen at the ports
// from the interface guide, typed in here, and never from the RTL's package,
// so that a wrong value in the RTL's package shows as a mismatch at egress.
package ppe_interface_pkg;

  // sizes
  localparam int STAGES_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int STAGES = TILES * STAGES_PER_TILE;
  localparam int SCAN_CHAINS = 8;

  // stream word
  localparam int WINDOW_BITS = 512;
  localparam int META_BITS = 64;
  localparam int WORD_BITS = 576;
  localparam int META_LSB = 512;

  // metadata fields
  localparam int KIND_LSB = 0;
  localparam int KIND_BITS = 2;
  localparam int PROFILE_LSB = 2;
  localparam int PROFILE_BITS = 3;
  localparam int TARGET_BIT = 5;
  localparam int STAGE_COUNT_LSB = 6;
  localparam int STAGE_COUNT_BITS = 5;
  localparam int TABLE_COUNT_LSB = 11;
  localparam int TABLE_COUNT_BITS = 4;
  localparam int WORD_INDEX_LSB = 15;
  localparam int WORD_INDEX_BITS = 3;
  localparam int BUCKET_LSB = 18;
  localparam int BUCKET_BITS = 8;
  localparam int ENTRY_BIT = 26;
  localparam int RESULT_WORD_LSB = 32;
  localparam int RESULT_WORD_BITS = 32;
  localparam int LOOKUP_RESULT_LSB = 32;
  localparam int LOOKUP_HIT_BIT = 52;

  // packet kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CONFIG_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // configuration targets
  localparam logic TARGET_MICROCODE = 1'b0;
  localparam logic TARGET_TABLE = 1'b1;

  // window areas of configuration packets
  localparam int MICROCODE_DATA_LSB = 0;
  localparam int BUCKET_DATA_LSB = 0;
  localparam int RESPONSE_LSB = 448;
  localparam int RESPONSE_BITS = 64;

  // instruction word
  localparam int INSTR_BITS = 64;
  localparam int WORDS_PER_STAGE = 8;
  localparam int OFFSET_BITS = 6;
  localparam int OFFSET_A_LSB = 0;
  localparam int OFFSET_B_LSB = 6;
  localparam int OFFSET_D_LSB = 12;
  localparam int ALU_OP_LSB = 18;
  localparam int ALU_OP_BITS = 4;
  localparam int OPERAND_LSB = 22;
  localparam int OPERAND_BITS = 2;
  localparam int WRITEBACK_LSB = 24;
  localparam int WRITEBACK_BITS = 2;
  localparam int NEXT_PROFILE_LSB = 26;
  localparam int IMMEDIATE_LSB = 32;
  localparam int FIELD_BITS = 32;

  // operation codes
  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_AND = 4'd2;
  localparam logic [3:0] ALU_OR = 4'd3;
  localparam logic [3:0] ALU_XOR = 4'd4;
  localparam logic [3:0] ALU_SHL = 4'd5;
  localparam logic [3:0] ALU_SHR = 4'd6;
  localparam logic [3:0] ALU_MOVE = 4'd7;
  localparam logic [3:0] ALU_PASS = 4'd8;
  localparam logic [3:0] ALU_MIN = 4'd9;
  localparam logic [3:0] ALU_MAX = 4'd10;
  localparam logic [3:0] ALU_EQ = 4'd11;
  localparam logic [3:0] ALU_LT = 4'd12;

  // second operand
  localparam logic [1:0] OPERAND_B = 2'd0;
  localparam logic [1:0] OPERAND_IMMEDIATE = 2'd1;
  localparam logic [1:0] OPERAND_LOOKUP = 2'd2;
  localparam logic [1:0] OPERAND_ZERO = 2'd3;

  // write-back
  localparam logic [1:0] WRITEBACK_NONE = 2'd0;
  localparam logic [1:0] WRITEBACK_FIELD = 2'd1;
  localparam logic [1:0] WRITEBACK_METADATA = 2'd2;

  // lookup table
  localparam int KEY_BITS = 44;
  localparam int TAG_BITS = 44;
  localparam int RESULT_BITS = 20;
  localparam int ENTRY_BITS = 64;
  localparam int BUCKET_WORD_BITS = 128;
  localparam int BUCKETS = 256;

  // bucket of a key
  function automatic logic [7:0] key_hash(input logic [KEY_BITS-1:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32] ^ {4'b0, key[43:40]};
  endfunction

endpackage
