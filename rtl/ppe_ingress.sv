// Ingress register

module ppe_ingress
  import ppe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 hdr_out_valid,
  output logic [WORD_BITS-1:0] hdr_out_data
);

  logic reset_n_q;
  logic data_clk;

  // register the distributed reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // take a header only out of reset
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      hdr_out_valid <= 1'b0;
    end else begin
      hdr_out_valid <= in_valid;
    end
  end

  // load the word behind its valid
  ppe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hdr_out_data <= in_data;
  end

endmodule
