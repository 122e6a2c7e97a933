// Egress alignment and merge

module ppe_egress
  import ppe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     hdr_in_valid,
  input  logic [WORD_BITS-1:0]     hdr_in_data,
  input  logic                     res_valid,
  input  logic                     res_hit,
  input  logic [RES_DATA_BITS-1:0] res_data,
  output logic                     out_valid,
  output logic [WORD_BITS-1:0]     out_data
);

  localparam int ALIGN_STEPS = EGRESS_CYCLES - 1;

  logic                 reset_n_q;
  logic                 align_valid [ALIGN_STEPS+1];
  logic [WORD_BITS-1:0] align_data [ALIGN_STEPS+1];
  logic [WORD_BITS-1:0] merged_data;
  logic                 out_clk;

  // register the distributed reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign align_valid[0] = hdr_in_valid;
  assign align_data[0] = hdr_in_data;

  // delay the header until lookup 7 returns
  for (genvar s = 1; s <= ALIGN_STEPS; s++) begin : g_align
    logic                 step_clk;
    logic [WORD_BITS-1:0] step_data;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        align_valid[s] <= 1'b0;
      end else begin
        align_valid[s] <= align_valid[s-1];
      end
    end

    ppe_clock_gate u_gate (
      .clk        (clk),
      .enable     (align_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk  (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_data <= align_data[s-1];
    end

    assign align_data[s] = step_data;
  end

  logic [KIND_BITS-1:0]        last_kind;
  logic                        last_target;
  logic [TABLE_COUNT_BITS-1:0] last_table_count;

  assign last_kind = align_data[ALIGN_STEPS][META_LSB+KIND_LSB +: KIND_BITS];
  assign last_target = align_data[ALIGN_STEPS][META_LSB+TARGET_BIT];
  assign last_table_count = align_data[ALIGN_STEPS][META_LSB+TABLE_COUNT_LSB +: TABLE_COUNT_BITS];

  // merge lookup 7 into data packets and table 7 reads
  always_comb begin
    merged_data = align_data[ALIGN_STEPS];
    if (last_kind == KIND_DATA) begin
      merged_data[META_LSB+LOOKUP_HIT_BIT] = res_hit;
      merged_data[META_LSB+LOOKUP_RESULT_LSB +: RESULT_BITS] = res_data[RESULT_BITS-1:0];
    end
    // A table count of all ones means the read was taken by table 7.
    if (res_valid && last_kind == KIND_CONFIG_READ && last_target == TARGET_TABLE && &last_table_count) begin
      merged_data[RESPONSE_LSB +: RESPONSE_BITS] = res_data;
    end
  end

  // drive the output port
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= align_valid[ALIGN_STEPS];
    end
  end

  ppe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (align_valid[ALIGN_STEPS]),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged_data;
  end

endmodule
