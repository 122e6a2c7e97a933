// Glandon-PPE top level

module ppe_top
  import ppe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_data,
  output logic                   out_valid,
  output logic [WORD_BITS-1:0]   out_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // synchronize the reset at the west end
  logic reset_sync_n;
  logic reset_d1_n;
  logic reset_west_n;
  logic reset_east_n;
  logic reset_ingress_n;
  logic reset_egress_n;

  ppe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(reset_sync_n)
  );

  // distribute it with equal depth to every unit
  ppe_reset_pipe u_reset_d1 (
    .clk        (clk),
    .reset_n_in (reset_sync_n),
    .reset_n_out(reset_d1_n)
  );

  ppe_reset_pipe u_reset_d2_west (
    .clk        (clk),
    .reset_n_in (reset_d1_n),
    .reset_n_out(reset_west_n)
  );

  ppe_reset_pipe u_reset_d2_east (
    .clk        (clk),
    .reset_n_in (reset_d1_n),
    .reset_n_out(reset_east_n)
  );

  ppe_reset_pipe u_reset_d3_ingress (
    .clk        (clk),
    .reset_n_in (reset_west_n),
    .reset_n_out(reset_ingress_n)
  );

  ppe_reset_pipe u_reset_d3_egress (
    .clk        (clk),
    .reset_n_in (reset_east_n),
    .reset_n_out(reset_egress_n)
  );

  // link the units in a row
  logic                     header_valid [TILES+1];
  logic [WORD_BITS-1:0]     header_data [TILES+1];
  logic                     result_valid [TILES+1];
  logic                     result_hit [TILES+1];
  logic [RES_DATA_BITS-1:0] result_data [TILES+1];
  logic [SCAN_CHAINS-1:0]   scan_chain [TILES+1];

  ppe_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_ingress_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .hdr_out_valid(header_valid[0]),
    .hdr_out_data (header_data[0])
  );

  // tie off the result input of tile 0
  assign result_valid[0] = 1'b0;
  assign result_hit[0] = 1'b0;
  assign result_data[0] = '0;

  assign scan_chain[0] = scan_in;

  // build each column from a tile and the engine behind it
  for (genvar i = 0; i < TILES; i++) begin : g_column
    logic                     column_reset_n;
    logic [1:0]               key_op;
    logic [BUCKET_BITS-1:0]   key_index;
    logic [KEY_DATA_BITS-1:0] key_data;

    ppe_reset_pipe u_reset_d3 (
      .clk        (clk),
      .reset_n_in ((i < TILES / 2) ? reset_west_n : reset_east_n),
      .reset_n_out(column_reset_n)
    );

    ppe_tile u_tile (
      .clk          (clk),
      .rst_n        (column_reset_n),
      .scan_en      (scan_en),
      .hdr_in_valid (header_valid[i]),
      .hdr_in_data  (header_data[i]),
      .hdr_out_valid(header_valid[i+1]),
      .hdr_out_data (header_data[i+1]),
      .key_op       (key_op),
      .key_index    (key_index),
      .key_data     (key_data),
      .res_valid    (result_valid[i]),
      .res_hit      (result_hit[i]),
      .res_data     (result_data[i]),
      .scan_in      (scan_chain[i]),
      .scan_out     (scan_chain[i+1])
    );

    ppe_lookup u_lookup (
      .clk      (clk),
      .rst_n    (column_reset_n),
      .scan_en  (scan_en),
      .key_op   (key_op),
      .key_index(key_index),
      .key_data (key_data),
      .res_valid(result_valid[i+1]),
      .res_hit  (result_hit[i+1]),
      .res_data (result_data[i+1])
    );
  end

  ppe_egress u_egress (
    .clk         (clk),
    .rst_n       (reset_egress_n),
    .scan_en     (scan_en),
    .hdr_in_valid(header_valid[TILES]),
    .hdr_in_data (header_data[TILES]),
    .res_valid   (result_valid[TILES]),
    .res_hit     (result_hit[TILES]),
    .res_data    (result_data[TILES]),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // The top's own scan flops are stitched in behind tile 7 after synthesis.
  assign scan_out = scan_chain[TILES];

endmodule
