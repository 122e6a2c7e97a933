// Glandon-PPE unknown-state check

`timescale 1ns / 1ps

module ppe_xprop_tb;

  import ppe_pkg::*;
  import ppe_model::*;

  localparam int LATENCY = TILES * (5 * STAGES_PER_TILE + 1) + 4;
  localparam int TABLE_BUCKET = 8'h42;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [WORD_BITS-1:0] in_data;
  logic out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ppe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int edge_count = 0;
  int check_from = 1 << 30;
  int errors = 0;
  int responses = 0;
  bit skip_reset;

  instr_t first_word;
  instr_t last_word;
  entry_t entry_low;
  entry_t entry_high;

  typedef struct {
    int due;
    logic [1:0] kind;
    logic [RESPONSE_BITS-1:0] response;
    bit is_read;
  } expected_t;

  expected_t expected[$];

  task automatic report(string message);
    errors++;
    $display("XPROP FAIL edge %0d: %s", edge_count, message);
    if (errors > 10) $fatal(1, "too many failures");
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // control outputs after reset has taken effect
  always @(negedge clk) begin
    if (edge_count >= check_from) begin
      if ($isunknown(out_valid)) report("out_valid is unknown");
    end
  end

  // responses at egress
  always @(negedge clk) begin
    if (edge_count >= check_from && out_valid === 1'b1) begin
      if (expected.size() == 0 || expected[0].due != edge_count) begin
        report("header at an unexpected edge");
      end else begin
        if (out_data[META_LSB +: KIND_BITS] !== expected[0].kind) report("kind changed");
        if (expected[0].is_read) begin
          if (out_data[RESPONSE_LSB +: RESPONSE_BITS] !== expected[0].response) begin
            report($sformatf("response %h, expected %h", out_data[RESPONSE_LSB +: RESPONSE_BITS],
                             expected[0].response));
          end
          responses++;
        end
        void'(expected.pop_front());
      end
    end
    if (expected.size() != 0 && expected[0].due < edge_count) begin
      report("header missing at egress");
      void'(expected.pop_front());
    end
  end

  task automatic send(word_t header, bit is_read, logic [RESPONSE_BITS-1:0] response);
    expected_t entry;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = header;
    entry.due = edge_count + 1 + LATENCY;
    entry.kind = header[META_LSB +: KIND_BITS];
    entry.is_read = is_read;
    entry.response = response;
    expected.push_back(entry);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_data = 'x;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = 'x;
    rst_n = 1'b1;
    first_word = 64'h0123_4567_89ab_cdef;
    last_word = 64'hfedc_ba98_7654_3210;
    entry_low = 64'h5a5a_0000_ffff_1234;
    entry_high = ~entry_low;

    // apply reset from an unknown state
    idle(2);
    if (skip_reset) begin
      $display("[%0d] reset left high", edge_count);
    end else begin
      rst_n = 1'b0;
      $display("[%0d] reset asserted", edge_count);
    end
    check_from = edge_count + 5;
    idle(10);
    rst_n = 1'b1;
    $display("[%0d] reset released", edge_count);
    idle(RESET_ACCEPT_EDGE - 1);

    // write the first and last microcode words and one bucket of table 7
    $display("[%0d] writes", edge_count);
    send(make_config(word_t'(first_word), KIND_CONFIG_WRITE, TARGET_MICROCODE, 0, 0, 0, 0, 0), 0, 'x);
    send(make_config(word_t'(last_word), KIND_CONFIG_WRITE, TARGET_MICROCODE, STAGES - 1, 0, 7, 0, 0), 0, 'x);
    send(make_config({entry_high, entry_low}, KIND_CONFIG_WRITE, TARGET_TABLE, 0, TILES - 1, 0, TABLE_BUCKET, 0),
         0, 'x);
    idle(3);

    // read everything back
    $display("[%0d] reads", edge_count);
    send(make_config('0, KIND_CONFIG_READ, TARGET_MICROCODE, 0, 0, 0, 0, 0), 1, first_word);
    send(make_config('0, KIND_CONFIG_READ, TARGET_MICROCODE, STAGES - 1, 0, 7, 0, 0), 1, last_word);
    send(make_config('0, KIND_CONFIG_READ, TARGET_TABLE, 0, TILES - 1, 0, TABLE_BUCKET, 0), 1, entry_low);
    send(make_config('0, KIND_CONFIG_READ, TARGET_TABLE, 0, TILES - 1, 0, TABLE_BUCKET, 1), 1, entry_high);

    // Send a data header through unwritten microcode after the reads, because its unknown key
    // gives the lookup an unknown bucket address.
    idle(3);
    send(make_data('0, 3), 0, 'x);
    idle(LATENCY + 10);

    if (expected.size() != 0) report($sformatf("%0d headers never left", expected.size()));
    if (responses != 4) report($sformatf("%0d of 4 read responses seen", responses));
    if (errors != 0) $fatal(1, "%0d failures", errors);
    $display("[%0d] %0d responses correct, no unknown control output", edge_count, responses);
    $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2000;
    $fatal(1, "watchdog expired");
  end

endmodule

// Watch key_op at every tile by binding to the tile's module, so that the
// same check runs on the RTL and on the routed netlists, whose flat top
// names the tiles with escaped identifiers.
module ppe_xprop_tile_watch
  import ppe_pkg::*;
(
  input logic                        clk,
  input logic [$bits(KEY_NONE)-1:0] key_op
);

  always @(negedge clk) begin
    if (ppe_xprop_tb.edge_count >= ppe_xprop_tb.check_from && $isunknown(key_op)) begin
      ppe_xprop_tb.report($sformatf("key_op of %m is unknown"));
    end
  end

endmodule

bind ppe_tile ppe_xprop_tile_watch u_xprop_watch (
  .clk(clk),
  .key_op(key_op)
);
