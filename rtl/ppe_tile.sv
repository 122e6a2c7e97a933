// Processing tile

module ppe_tile
  import ppe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      hdr_in_valid,
  input  logic [WORD_BITS-1:0]      hdr_in_data,
  output logic                      hdr_out_valid,
  output logic [WORD_BITS-1:0]      hdr_out_data,

  output logic [1:0]                key_op,
  output logic [BUCKET_BITS-1:0]    key_index,
  output logic [KEY_DATA_BITS-1:0]  key_data,

  input  logic                      res_valid,
  input  logic                      res_hit,
  input  logic [RES_DATA_BITS-1:0]  res_data,

  // scan flops are inserted and stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int LAST = STAGES_PER_TILE - 1;

  assign scan_out = '0;

  // register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register the lookup result
  logic                     result_valid;
  logic                     result_hit;
  logic [RES_DATA_BITS-1:0] result_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= res_hit;
    result_data <= res_data;
  end

  // chain the stages
  logic                  stage_in_valid  [STAGES_PER_TILE];
  logic [WORD_BITS-1:0]  stage_in_header [STAGES_PER_TILE];
  logic                  stage_out_valid [STAGES_PER_TILE];
  logic [WORD_BITS-1:0]  stage_out_header[STAGES_PER_TILE];
  logic                        key_valid;
  logic [META_BITS-1:0]        key_meta;
  logic [BUCKET_WORD_BITS-1:0] key_bucket;
  logic [FIELD_BITS-1:0]       key_field_a;
  logic [KEY_BITS-FIELD_BITS-1:0] key_field_b;

  for (genvar s = 0; s < STAGES_PER_TILE; s++) begin : g_stage
    logic                     stage_res_valid;
    logic                     stage_res_hit;
    logic [RES_DATA_BITS-1:0] stage_res_data;
    // only the last stage's key side is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic                     c2_valid;
    logic [WORD_BITS-1:0]     c2_header;
    logic [FIELD_BITS-1:0]    c2_field_a;
    logic [FIELD_BITS-1:0]    c2_field_b;
    /* verilator lint_on UNUSEDSIGNAL */

    // feed the lookup result to the first stage only
    if (s == 0) begin : g_first
      assign stage_in_valid[s] = hdr_in_valid;
      assign stage_in_header[s] = hdr_in_data;
      assign stage_res_valid = result_valid;
      assign stage_res_hit = result_hit;
      assign stage_res_data = result_data;
    end else begin : g_later
      assign stage_in_valid[s] = stage_out_valid[s-1];
      assign stage_in_header[s] = stage_out_header[s-1];
      assign stage_res_valid = 1'b0;
      assign stage_res_hit = 1'b0;
      assign stage_res_data = '0;
    end

    ppe_stage u_stage (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (stage_in_valid[s]),
      .in_header (stage_in_header[s]),
      .res_valid (stage_res_valid),
      .res_hit   (stage_res_hit),
      .res_data  (stage_res_data),
      .c2_valid  (c2_valid),
      .c2_header (c2_header),
      .c2_field_a(c2_field_a),
      .c2_field_b(c2_field_b),
      .out_valid (stage_out_valid[s]),
      .out_header(stage_out_header[s])
    );

    // take the key from the last stage
    if (s == LAST) begin : g_key
      assign key_valid = c2_valid;
      assign key_meta = c2_header[META_LSB +: META_BITS];
      assign key_bucket = c2_header[BUCKET_DATA_LSB +: BUCKET_WORD_BITS];
      assign key_field_a = c2_field_a;
      assign key_field_b = c2_field_b[KEY_BITS-FIELD_BITS-1:0];
    end
  end

  // form the key port request
  logic [KIND_BITS-1:0]     key_kind;
  logic                     table_addressed;
  logic [1:0]               key_op_next;
  logic [BUCKET_BITS-1:0]   key_index_next;
  logic [KEY_DATA_BITS-1:0] key_data_next;

  assign key_kind = key_meta[KIND_LSB +: KIND_BITS];
  assign table_addressed = (key_meta[TARGET_BIT] == TARGET_TABLE) && (key_meta[TABLE_COUNT_LSB +: TABLE_COUNT_BITS] == '0);

  always_comb begin
    key_op_next = KEY_NONE;
    if (key_valid) begin
      if (key_kind == KIND_DATA) begin
        key_op_next = KEY_LOOKUP;
      end else if ((key_kind == KIND_CONFIG_WRITE) && table_addressed) begin
        key_op_next = KEY_WRITE;
      end else if ((key_kind == KIND_CONFIG_READ) && table_addressed) begin
        key_op_next = KEY_READ;
      end
    end
  end

  always_comb begin
    key_index_next = '0;
    key_data_next = '0;
    case (key_op_next)
      KEY_LOOKUP: begin
        key_data_next[KEY_BITS-1:0] = {key_field_b, key_field_a};
      end
      KEY_WRITE: begin
        key_index_next = key_meta[BUCKET_LSB +: BUCKET_BITS];
        key_data_next = key_bucket;
      end
      KEY_READ: begin
        key_index_next = key_meta[BUCKET_LSB +: BUCKET_BITS];
        key_data_next[0] = key_meta[ENTRY_BIT];
      end
      default: begin
      end
    endcase
  end

  // register the key port
  logic key_clk;

  ppe_clock_gate u_gate_key (
    .clk        (clk),
    .enable     (key_valid),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_op <= KEY_NONE;
    end else begin
      key_op <= key_op_next;
    end
  end

  always_ff @(posedge key_clk) begin
    key_index <= key_index_next;
    key_data <= key_data_next;
  end

  // exit register
  logic [WORD_BITS-1:0]        exit_header;
  logic [KIND_BITS-1:0]        exit_kind;
  logic [TABLE_COUNT_BITS-1:0] exit_table_count;
  logic                        exit_is_config;
  logic                        exit_clk;

  assign exit_kind = stage_out_header[LAST][META_LSB+KIND_LSB +: KIND_BITS];
  assign exit_table_count = stage_out_header[LAST][META_LSB+TABLE_COUNT_LSB +: TABLE_COUNT_BITS];
  assign exit_is_config = (exit_kind == KIND_CONFIG_WRITE) || (exit_kind == KIND_CONFIG_READ);

  always_comb begin
    exit_header = stage_out_header[LAST];
    if (exit_is_config) begin
      exit_header[META_LSB+TABLE_COUNT_LSB +: TABLE_COUNT_BITS] = exit_table_count - 1'b1;
    end
  end

  ppe_clock_gate u_gate_exit (
    .clk        (clk),
    .enable     (stage_out_valid[LAST]),
    .test_enable(scan_en),
    .gated_clk  (exit_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_out_valid <= 1'b0;
    end else begin
      hdr_out_valid <= stage_out_valid[LAST];
    end
  end

  always_ff @(posedge exit_clk) begin
    hdr_out_data <= exit_header;
  end

endmodule
