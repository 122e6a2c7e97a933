// Lookup engine

module ppe_lookup
  import ppe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               key_op,
  input  logic [BUCKET_BITS-1:0]   key_index,
  input  logic [KEY_DATA_BITS-1:0] key_data,
  output logic                     res_valid,
  output logic                     res_hit,
  output logic [RES_DATA_BITS-1:0] res_data
);

  logic reset_n_q;

  // register the distributed reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // take the key
  logic [1:0]               op_q;
  logic [BUCKET_BITS-1:0]   index_q;
  logic [KEY_DATA_BITS-1:0] data_q;
  logic                     key_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      op_q <= KEY_NONE;
    end else begin
      op_q <= key_op;
    end
  end

  ppe_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (key_op != KEY_NONE),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    index_q <= key_index;
    data_q <= key_data;
  end

  // hash the key and access the SRAM
  logic                        op_lookup;
  logic                        op_read;
  logic [BUCKET_BITS-1:0]      ram_address;
  logic [BUCKET_WORD_BITS-1:0] ram_read_data;

  assign op_lookup = op_q == KEY_LOOKUP;
  assign op_read = op_q == KEY_READ;
  assign ram_address = op_lookup ? key_hash(data_q[KEY_BITS-1:0]) : index_q;

  ppe_lookup_ram u_ram (
    .clk         (clk),
    .enable      (op_q != KEY_NONE),
    .write_enable(op_q == KEY_WRITE),
    .address     (ram_address),
    .write_data  (data_q),
    .read_data   (ram_read_data)
  );

  // carry the key beside the SRAM
  logic                address_lookup_q;
  logic                address_read_q;
  logic [KEY_BITS-1:0] address_key_q;
  logic                address_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      address_lookup_q <= 1'b0;
      address_read_q <= 1'b0;
    end else begin
      address_lookup_q <= op_lookup;
      address_read_q <= op_read;
    end
  end

  ppe_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (op_lookup || op_read),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_key_q <= data_q[KEY_BITS-1:0];
  end

  // register the bucket
  logic                        data_lookup_q;
  logic                        data_read_q;
  logic [KEY_BITS-1:0]         data_key_q;
  logic [BUCKET_WORD_BITS-1:0] read_data_q;
  logic                        read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      data_lookup_q <= 1'b0;
      data_read_q <= 1'b0;
    end else begin
      data_lookup_q <= address_lookup_q;
      data_read_q <= address_read_q;
    end
  end

  ppe_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (address_lookup_q || address_read_q),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    data_key_q <= address_key_q;
    read_data_q <= ram_read_data;
  end

  // compare both tags
  logic [ENTRY_BITS-1:0]    entry0;
  logic [ENTRY_BITS-1:0]    entry1;
  logic [RES_DATA_BITS-1:0] payload;

  assign entry0 = read_data_q[0 +: ENTRY_BITS];
  assign entry1 = read_data_q[ENTRY_BITS +: ENTRY_BITS];

  // Hold both results for a lookup and the chosen entry for a read, so the
  // result step needs only a small select. Bit 0 of a read's key is its entry.
  always_comb begin
    if (data_read_q) begin
      payload = data_key_q[0] ? entry1 : entry0;
    end else begin
      payload = '0;
      payload[0 +: RESULT_BITS] = entry0[TAG_BITS +: RESULT_BITS];
      payload[RESULT_BITS +: RESULT_BITS] = entry1[TAG_BITS +: RESULT_BITS];
    end
  end

  logic                     compare_lookup_q;
  logic                     compare_read_q;
  logic                     match0_q;
  logic                     match1_q;
  logic [RES_DATA_BITS-1:0] payload_q;
  logic                     compare_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      compare_lookup_q <= 1'b0;
      compare_read_q <= 1'b0;
    end else begin
      compare_lookup_q <= data_lookup_q;
      compare_read_q <= data_read_q;
    end
  end

  ppe_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (data_lookup_q || data_read_q),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    match0_q <= entry0[TAG_BITS-1:0] == data_key_q;
    match1_q <= entry1[TAG_BITS-1:0] == data_key_q;
    payload_q <= payload;
  end

  // select the result, entry 0 first
  logic                     result_hit;
  logic [RES_DATA_BITS-1:0] result_data;

  always_comb begin
    result_hit = 1'b0;
    result_data = '0;
    if (compare_read_q) begin
      result_data = payload_q;
    end else if (compare_lookup_q && match0_q) begin
      result_hit = 1'b1;
      result_data[RESULT_BITS-1:0] = payload_q[0 +: RESULT_BITS];
    end else if (compare_lookup_q && match1_q) begin
      result_hit = 1'b1;
      result_data[RESULT_BITS-1:0] = payload_q[RESULT_BITS +: RESULT_BITS];
    end
  end

  // drive the result, zero when idle
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= compare_lookup_q || compare_read_q;
      res_hit <= result_hit;
      res_data <= result_data;
    end
  end

endmodule
