// Microcoded stage

module ppe_stage
  import ppe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [WORD_BITS-1:0]     in_header,

  input  logic                     res_valid,
  input  logic                     res_hit,
  input  logic [RES_DATA_BITS-1:0] res_data,

  output logic                     c2_valid,
  output logic [WORD_BITS-1:0]     c2_header,
  output logic [FIELD_BITS-1:0]    c2_field_a,
  output logic [FIELD_BITS-1:0]    c2_field_b,

  output logic                     out_valid,
  output logic [WORD_BITS-1:0]     out_header
);

  localparam int RESPONSE_MSB = RESPONSE_LSB + RESPONSE_BITS - 1;

  // r0: input register
  logic                 r0_valid;
  logic                 r0_clk;
  logic [WORD_BITS-1:0] r0_header;

  ppe_clock_gate u_gate_r0 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (r0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= in_valid;
    end
  end

  always_ff @(posedge r0_clk) begin
    r0_header <= in_header;
  end

  // c0: decode the packet and read the store
  logic [META_BITS-1:0]        r0_meta;
  logic [KIND_BITS-1:0]        r0_kind;
  logic                        r0_is_data;
  logic                        r0_is_config;
  logic                        r0_addressed;
  logic                        microcode_write;
  logic                        microcode_read;
  logic [WORD_INDEX_BITS-1:0]  word_index;
  logic [WORD_INDEX_BITS-1:0]  read_index;
  logic [INSTR_BITS-1:0]       instruction;
  logic [WORD_BITS-1:0]        c0_header;

  assign r0_meta = r0_header[META_LSB +: META_BITS];
  assign r0_kind = r0_meta[KIND_LSB +: KIND_BITS];
  assign r0_is_data = (r0_kind == KIND_DATA);
  assign r0_is_config = (r0_kind == KIND_CONFIG_WRITE) || (r0_kind == KIND_CONFIG_READ);
  assign r0_addressed = (r0_meta[TARGET_BIT] == TARGET_MICROCODE) && (r0_meta[STAGE_COUNT_LSB +: STAGE_COUNT_BITS] == '0);
  assign microcode_write = r0_valid && (r0_kind == KIND_CONFIG_WRITE) && r0_addressed;
  assign microcode_read = (r0_kind == KIND_CONFIG_READ) && r0_addressed;
  assign word_index = r0_meta[WORD_INDEX_LSB +: WORD_INDEX_BITS];

  // share one read port between the profile and a microcode read
  assign read_index = r0_is_data ? r0_meta[PROFILE_LSB +: PROFILE_BITS] : word_index;

  ppe_microcode_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(microcode_write),
    .write_index (word_index),
    .write_data  (r0_header[MICROCODE_DATA_LSB +: INSTR_BITS]),
    .read_index  (read_index),
    .read_data   (instruction)
  );

  // count down configuration packets and place a read response
  always_comb begin
    c0_header = r0_header;
    if (r0_is_config) begin
      c0_header[META_LSB+STAGE_COUNT_LSB +: STAGE_COUNT_BITS] = r0_meta[STAGE_COUNT_LSB +: STAGE_COUNT_BITS] - 1'b1;
    end
    if (microcode_read) begin
      c0_header[RESPONSE_MSB:RESPONSE_LSB] = instruction;
    end
  end

  // r1
  logic                      r1_valid;
  logic                      r1_clk;
  logic [WORD_BITS-1:0]      r1_header;
  logic [OFFSET_BITS-1:0]    r1_offset_a;
  logic [OFFSET_BITS-1:0]    r1_offset_b;
  logic [OFFSET_BITS-1:0]    r1_offset_d;
  logic [ALU_OP_BITS-1:0]    r1_operation;
  logic [OPERAND_BITS-1:0]   r1_operand;
  logic                      r1_write_field;
  logic                      r1_write_meta;
  logic [PROFILE_BITS-1:0]   r1_next_profile;
  logic [FIELD_BITS-1:0]     r1_immediate;

  ppe_clock_gate u_gate_r1 (
    .clk        (clk),
    .enable     (r0_valid),
    .test_enable(scan_en),
    .gated_clk  (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  // Qualify the write-back here so that configuration packets, whose store
  // word may be unwritten, can never change the header.
  always_ff @(posedge r1_clk) begin
    r1_header <= c0_header;
    r1_offset_a <= instruction[OFFSET_A_LSB +: OFFSET_BITS];
    r1_offset_b <= instruction[OFFSET_B_LSB +: OFFSET_BITS];
    r1_offset_d <= instruction[OFFSET_D_LSB +: OFFSET_BITS];
    r1_operation <= instruction[ALU_OP_LSB +: ALU_OP_BITS];
    r1_operand <= instruction[OPERAND_LSB +: OPERAND_BITS];
    r1_write_field <= r0_is_data && (instruction[WRITEBACK_LSB +: WRITEBACK_BITS] == WRITEBACK_FIELD);
    r1_write_meta <= r0_is_data && (instruction[WRITEBACK_LSB +: WRITEBACK_BITS] == WRITEBACK_METADATA);
    r1_next_profile <= instruction[NEXT_PROFILE_LSB +: PROFILE_BITS];
    r1_immediate <= instruction[IMMEDIATE_LSB +: FIELD_BITS];
  end

  // c1: extract fields A and B
  logic [FIELD_BITS-1:0] field_a;
  logic [FIELD_BITS-1:0] field_b;

  ppe_extract u_extract_a (
    .window(r1_header[WINDOW_BITS-1:0]),
    .offset(r1_offset_a),
    .field (field_a)
  );

  ppe_extract u_extract_b (
    .window(r1_header[WINDOW_BITS-1:0]),
    .offset(r1_offset_b),
    .field (field_b)
  );

  // r2
  logic                      r2_valid;
  logic                      r2_clk;
  logic [WORD_BITS-1:0]      r2_header;
  logic [FIELD_BITS-1:0]     r2_field_a;
  logic [FIELD_BITS-1:0]     r2_field_b;
  logic [OFFSET_BITS-1:0]    r2_offset_d;
  logic [ALU_OP_BITS-1:0]    r2_operation;
  logic [OPERAND_BITS-1:0]   r2_operand;
  logic                      r2_write_field;
  logic                      r2_write_meta;
  logic [PROFILE_BITS-1:0]   r2_next_profile;
  logic [FIELD_BITS-1:0]     r2_immediate;

  ppe_clock_gate u_gate_r2 (
    .clk        (clk),
    .enable     (r1_valid),
    .test_enable(scan_en),
    .gated_clk  (r2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_header <= r1_header;
    r2_field_a <= field_a;
    r2_field_b <= field_b;
    r2_offset_d <= r1_offset_d;
    r2_operation <= r1_operation;
    r2_operand <= r1_operand;
    r2_write_field <= r1_write_field;
    r2_write_meta <= r1_write_meta;
    r2_next_profile <= r1_next_profile;
    r2_immediate <= r1_immediate;
  end

  assign c2_valid = r2_valid;
  assign c2_header = r2_header;
  assign c2_field_a = r2_field_a;
  assign c2_field_b = r2_field_b;

  // c2: preselect the second operand
  // The lookup result arrives with r3, so only its final select is left to c3.
  logic [FIELD_BITS-1:0] operand_early;

  always_comb begin
    case (r2_operand)
      OPERAND_B: operand_early = r2_field_b;
      OPERAND_IMMEDIATE: operand_early = r2_immediate;
      default: operand_early = '0;
    endcase
  end

  // r3
  logic                      r3_valid;
  logic                      r3_clk;
  logic [WORD_BITS-1:0]      r3_header;
  logic [FIELD_BITS-1:0]     r3_field_a;
  logic [FIELD_BITS-1:0]     r3_operand_early;
  logic                      r3_use_lookup;
  logic [OFFSET_BITS-1:0]    r3_offset_d;
  logic [ALU_OP_BITS-1:0]    r3_operation;
  logic                      r3_write_field;
  logic                      r3_write_meta;
  logic [PROFILE_BITS-1:0]   r3_next_profile;

  ppe_clock_gate u_gate_r3 (
    .clk        (clk),
    .enable     (r2_valid),
    .test_enable(scan_en),
    .gated_clk  (r3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge r3_clk) begin
    r3_header <= r2_header;
    r3_field_a <= r2_field_a;
    r3_operand_early <= operand_early;
    r3_use_lookup <= (r2_operand == OPERAND_LOOKUP);
    r3_offset_d <= r2_offset_d;
    r3_operation <= r2_operation;
    r3_write_field <= r2_write_field;
    r3_write_meta <= r2_write_meta;
    r3_next_profile <= r2_next_profile;
  end

  // c3: ALU and table read response
  logic [META_BITS-1:0]  r3_meta;
  logic                  table_response;
  logic [FIELD_BITS-1:0] lookup_operand;
  logic [FIELD_BITS-1:0] operand_x;
  logic [FIELD_BITS-1:0] result;
  logic [WORD_BITS-1:0]  c3_header;

  assign lookup_operand = res_valid ? {res_hit, 11'b0, res_data[RESULT_BITS-1:0]} : '0;
  assign operand_x = r3_use_lookup ? lookup_operand : r3_operand_early;

  ppe_alu u_alu (
    .operation(r3_operation),
    .operand_a(r3_field_a),
    .operand_x(operand_x),
    .result   (result)
  );

  // A table read whose count has just passed zero was addressed to the
  // lookup in front of this stage, so the entry on res_data is its response.
  assign r3_meta = r3_header[META_LSB +: META_BITS];
  assign table_response = res_valid
                          && (r3_meta[KIND_LSB +: KIND_BITS] == KIND_CONFIG_READ)
                          && (r3_meta[TARGET_BIT] == TARGET_TABLE)
                          && (r3_meta[TABLE_COUNT_LSB +: TABLE_COUNT_BITS] == '1);

  always_comb begin
    c3_header = r3_header;
    if (table_response) begin
      c3_header[RESPONSE_MSB:RESPONSE_LSB] = res_data;
    end
  end

  // r4
  logic                      r4_valid;
  logic                      r4_clk;
  logic [WORD_BITS-1:0]      r4_header;
  logic [FIELD_BITS-1:0]     r4_result;
  logic [OFFSET_BITS-1:0]    r4_offset_d;
  logic                      r4_write_field;
  logic                      r4_write_meta;
  logic [PROFILE_BITS-1:0]   r4_next_profile;

  ppe_clock_gate u_gate_r4 (
    .clk        (clk),
    .enable     (r3_valid),
    .test_enable(scan_en),
    .gated_clk  (r4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge r4_clk) begin
    r4_header <= c3_header;
    r4_result <= result;
    r4_offset_d <= r3_offset_d;
    r4_write_field <= r3_write_field;
    r4_write_meta <= r3_write_meta;
    r4_next_profile <= r3_next_profile;
  end

  // c4: write back a field or the metadata
  logic [META_BITS-1:0]   r4_meta;
  logic [META_BITS-1:0]   c4_meta;
  logic [WINDOW_BITS-1:0] c4_window;

  assign r4_meta = r4_header[META_LSB +: META_BITS];

  ppe_insert u_insert (
    .window    (r4_header[WINDOW_BITS-1:0]),
    .field     (r4_result),
    .offset    (r4_offset_d),
    .enable    (r4_write_field),
    .window_out(c4_window)
  );

  always_comb begin
    c4_meta = r4_meta;
    if (r4_write_meta) begin
      c4_meta[RESULT_WORD_LSB +: RESULT_WORD_BITS] = r4_result;
      c4_meta[PROFILE_LSB +: PROFILE_BITS] = r4_next_profile;
    end
  end

  assign out_header = {c4_meta, c4_window};
  assign out_valid = r4_valid;

endmodule
