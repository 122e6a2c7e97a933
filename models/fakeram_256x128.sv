// Lookup SRAM model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Spoil the whole array only for a write that may land anywhere. A read at
  // an unknown address spoils only the read data.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (we_in === 1'bx || (we_in === 1'b1 && ^addr_in === 1'bx))) begin
      for (int b = 0; b < 256; b++) begin
        memory[b] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && ^addr_in === 1'bx) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
