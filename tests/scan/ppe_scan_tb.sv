// Scan chain shift check

`timescale 1ns / 1ps

module ppe_scan_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Only the clock, reset and scan ports are driven, so that the tile and
  // the top fit the same bench. The run script defines SCAN_TOP.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock of 5 ns
  always #2.5 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  logic captured [CHAINS][];
  int cycles;
  int errors = 0;

  // does scan_out of a chain follow a chain's scan_in at this length and polarity over a window
  function automatic bit follows(int chain, int source, int delay, bit polarity, int first, int count);
    for (int n = first; n < first + count; n++) begin
      if (captured[chain][n] !== (pattern[source][n - delay + 1] ^ polarity)) return 0;
    end
    return 1;
  endfunction

  initial begin
    int longest;
    int value;
    int measured;
    bit measured_inverted;
    int measured_source;
    logic [31:0] state;

    // read the expected chains
    if (!$value$plusargs("chains=%d", value) || value != CHAINS) begin
      $display("SCAN FAIL: the reports give %0d chains, the bench drives %0d", value, CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", k);
        $fatal(1);
      end
      inverted[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end
    cycles = 2 * longest + WINDOW;

    // draw a pseudo-random pattern for each chain
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles];
      captured[k] = new[cycles];
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      for (int n = 0; n < cycles; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][n] = state[0];
      end
    end

    // shift with scan_en held high
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n];
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) captured[k][n] = scan_out[k];
    end

    // compare each output with its input delayed by the chain's length
    for (int k = 0; k < CHAINS; k++) begin
      if (follows(k, k, length[k], inverted[k], length[k] - 1, cycles - length[k] + 1)) begin
        $display("scan: chain %0d passes %0d flops, %s, as reported", k, length[k], inverted[k] ? "inverted" : "upright");
        continue;
      end
      errors++;
      value = 0;
      for (int n = length[k] - 1; n < cycles; n++) value += $isunknown(captured[k][n]);
      if (value != 0) $display("SCAN FAIL: chain %0d gives %0d unknown bits after it is flushed", k, value);
      // search every input for the one that this output follows
      measured = 0;
      for (int source = 0; source < CHAINS && measured == 0; source++) begin
        for (int delay = 1; delay + WINDOW <= cycles && measured == 0; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (follows(k, source, delay, polarity[0], delay - 1, WINDOW)) begin
              measured = delay;
              measured_inverted = polarity[0];
              measured_source = source;
              break;
            end
          end
        end
      end
      if (measured == 0) begin
        $display("SCAN FAIL: chain %0d follows no scan input at any length up to %0d (reported %0d, %s)", k,
                 cycles - WINDOW, length[k], inverted[k] ? "inverted" : "upright");
      end else begin
        $display("SCAN FAIL: scan_out[%0d] follows scan_in[%0d] through %0d flops, %s, but the report gives %0d, %s",
                 k, measured_source, measured, measured_inverted ? "inverted" : "upright", length[k],
                 inverted[k] ? "inverted" : "upright");
      end
    end

    if (errors != 0) begin
      $display("SCAN FAIL: %0d of %0d chains differ from the report", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
