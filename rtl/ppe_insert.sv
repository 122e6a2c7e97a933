// Write-back insert

module ppe_insert
  import ppe_pkg::*;
(
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [FIELD_BITS-1:0]  field,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic                   enable,
  output logic [WINDOW_BITS-1:0] window_out
);

  localparam int BYTES = WINDOW_BITS / 8;

  logic [BYTES-1:0]      start;
  logic [BYTES-1:0]      byte_enable;
  logic [FIELD_BITS-1:0] field_rotated;

  // decode the first byte of the field
  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      start[k] = (offset == OFFSET_BITS'(k));
    end
  end

  // enable the four bytes from the offset, wrapping at the window end
  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      byte_enable[k] = enable & (start[k] | start[(k+BYTES-1)%BYTES] | start[(k+BYTES-2)%BYTES] | start[(k+BYTES-3)%BYTES]);
    end
  end

  // rotate the field so byte k of the window takes field lane k mod 4
  always_comb begin
    case (offset[1:0])
      2'd0: field_rotated = field;
      2'd1: field_rotated = {field[23:0], field[31:24]};
      2'd2: field_rotated = {field[15:0], field[31:16]};
      default: field_rotated = {field[7:0], field[31:8]};
    endcase
  end

  // merge
  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      window_out[8*k +: 8] = byte_enable[k] ? field_rotated[8*(k%4) +: 8] : window[8*k +: 8];
    end
  end

endmodule
