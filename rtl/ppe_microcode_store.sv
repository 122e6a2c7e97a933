// Microcode store

module ppe_microcode_store
  import ppe_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       write_enable,
  input  logic [WORD_INDEX_BITS-1:0] write_index,
  input  logic [INSTR_BITS-1:0]      write_data,
  input  logic [WORD_INDEX_BITS-1:0] read_index,
  output logic [INSTR_BITS-1:0]      read_data
);

  logic [INSTR_BITS-1:0] words [WORDS_PER_STAGE];

  for (genvar w = 0; w < WORDS_PER_STAGE; w++) begin : g_word
    logic                  word_clk;
    logic [INSTR_BITS-1:0] stored;

    // open the word's clock only for a write to it
    ppe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && (write_index == WORD_INDEX_BITS'(w))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    // store without reset
    always_ff @(posedge word_clk) begin
      stored <= write_data;
    end

    assign words[w] = stored;
  end

  assign read_data = words[read_index];

endmodule
