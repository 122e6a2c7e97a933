// Lookup SRAM wrapper

module ppe_lookup_ram
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        write_enable,
  input  logic [BUCKET_BITS-1:0]      address,
  input  logic [BUCKET_WORD_BITS-1:0] write_data,
  output logic [BUCKET_WORD_BITS-1:0] read_data
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
