// Field extractor

module ppe_extract
  import ppe_pkg::*;
(
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [OFFSET_BITS-1:0] offset,
  output logic [FIELD_BITS-1:0]  field
);

  localparam int WORDS = WINDOW_BITS / FIELD_BITS;

  logic [FIELD_BITS-1:0]   words [WORDS];
  logic [3:0]              low_index;
  logic [3:0]              high_index;
  logic [FIELD_BITS-1:0]   low_word;
  logic [23:0]             high_word;
  logic [FIELD_BITS+23:0]  word_pair;

  // split the window into aligned words
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      words[w] = window[w*FIELD_BITS +: FIELD_BITS];
    end
  end

  // pick the aligned word at the offset and the one after it
  // The field spans at most two aligned words, so two 16:1 word muxes and one
  // 4:1 byte shift replace four 64:1 byte muxes at about half the area.
  assign low_index = offset[5:2];
  assign high_index = offset[5:2] + 4'd1;
  assign low_word = words[low_index];
  assign high_word = words[high_index][23:0];
  assign word_pair = {high_word, low_word};

  // shift by the byte within the word
  always_comb begin
    case (offset[1:0])
      2'd0: field = word_pair[31:0];
      2'd1: field = word_pair[39:8];
      2'd2: field = word_pair[47:16];
      default: field = word_pair[55:24];
    endcase
  end

endmodule
