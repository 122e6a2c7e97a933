// Reset synchronizer

module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      first_q <= 1'b1;
      rst_n_sync <= first_q;
    end
  end

endmodule
