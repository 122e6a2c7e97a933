// Reset distribution register

module ppe_reset_pipe (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

endmodule
