// Glandon-PPE register latency check

`timescale 1ns / 1ps

module ppe_latency_tb;

  import ppe_pkg::*;
  import ppe_model::*;

  localparam int STEPS = 5;
  localparam int ENGINE_STEPS = 5;
  localparam int ALIGN_STEPS = EGRESS_CYCLES - 1;
  localparam int STAGE_LIMIT = 6;
  localparam int LOOKUP_LIMIT = 7;
  localparam int NEVER = -1;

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
  int errors = 0;
  int checked_cycles = 0;
  bit tracing = 0;
  bit checking = 0;

  // edge of each register's load and its count of valid cycles, for one header
  int ingress_edge;
  int ingress_count;
  int stage_edge [TILES][STAGES_PER_TILE][STEPS];
  int stage_count [TILES][STAGES_PER_TILE][STEPS];
  int exit_edge [TILES];
  int exit_count [TILES];
  int key_edge [TILES];
  int key_count [TILES];
  logic [1:0] key_seen [TILES];
  int engine_edge [TILES][ENGINE_STEPS];
  int engine_count [TILES][ENGINE_STEPS];
  int result_in_edge [TILES];
  int result_in_count [TILES];
  int egress_edge [EGRESS_CYCLES];
  int egress_count [EGRESS_CYCLES];

  // worst figures over every traced header
  int worst_stage [STAGES];
  int worst_lookup [TILES];
  int lookups_seen [TILES];
  int hit_cycles [TILES];

  // Print the first failures and count the rest, so that the summary
  // still shows the measured figures.
  function automatic void report(string message);
    errors++;
    if (errors <= 40) $display("LATENCY FAIL edge %0d: %s", edge_count, message);
    if (errors == 40) $display("further failures are counted only");
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // Sample on the falling edge, so that edge_count is the edge at which
  // every register shown was loaded.
  function automatic void note(logic bit_value, string name, ref int load_edge, ref int count);
    if (bit_value === 1'b1) begin
      if (count == 0) load_edge = edge_count;
      count++;
    end else if (bit_value !== 1'b0) begin
      report($sformatf("%s is unknown", name));
    end
  endfunction

  always @(negedge clk) begin
    if (tracing) begin
      note(dut.u_ingress.hdr_out_valid, "ingress valid", ingress_edge, ingress_count);
      note(dut.u_egress.align_valid[1], "egress align 1 valid", egress_edge[0], egress_count[0]);
      note(dut.u_egress.align_valid[2], "egress align 2 valid", egress_edge[1], egress_count[1]);
      note(dut.u_egress.align_valid[3], "egress align 3 valid", egress_edge[2], egress_count[2]);
      note(dut.u_egress.out_valid, "egress out_valid", egress_edge[3], egress_count[3]);
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    for (genvar j = 0; j < STAGES_PER_TILE; j++) begin : g_stage
      always @(negedge clk) begin
        if (tracing) begin
          note(dut.g_column[i].u_tile.g_stage[j].u_stage.r0_valid, $sformatf("tile %0d stage %0d r0_valid", i, j),
               stage_edge[i][j][0], stage_count[i][j][0]);
          note(dut.g_column[i].u_tile.g_stage[j].u_stage.r1_valid, $sformatf("tile %0d stage %0d r1_valid", i, j),
               stage_edge[i][j][1], stage_count[i][j][1]);
          note(dut.g_column[i].u_tile.g_stage[j].u_stage.r2_valid, $sformatf("tile %0d stage %0d r2_valid", i, j),
               stage_edge[i][j][2], stage_count[i][j][2]);
          note(dut.g_column[i].u_tile.g_stage[j].u_stage.r3_valid, $sformatf("tile %0d stage %0d r3_valid", i, j),
               stage_edge[i][j][3], stage_count[i][j][3]);
          note(dut.g_column[i].u_tile.g_stage[j].u_stage.r4_valid, $sformatf("tile %0d stage %0d r4_valid", i, j),
               stage_edge[i][j][4], stage_count[i][j][4]);
        end
      end
    end

    always @(negedge clk) begin
      if (tracing) begin
        note(dut.g_column[i].u_tile.hdr_out_valid, $sformatf("tile %0d exit valid", i), exit_edge[i], exit_count[i]);
        note(dut.g_column[i].u_tile.result_valid, $sformatf("tile %0d result input valid", i),
             result_in_edge[i], result_in_count[i]);
        if ($isunknown(dut.g_column[i].u_tile.key_op)) begin
          report($sformatf("tile %0d key_op is unknown", i));
        end else if (dut.g_column[i].u_tile.key_op != KEY_NONE) begin
          if (key_count[i] == 0) key_edge[i] = edge_count;
          key_seen[i] = dut.g_column[i].u_tile.key_op;
          key_count[i]++;
        end
        note(dut.g_column[i].u_lookup.op_q != KEY_NONE, $sformatf("engine %0d key register", i),
             engine_edge[i][0], engine_count[i][0]);
        note(dut.g_column[i].u_lookup.address_lookup_q || dut.g_column[i].u_lookup.address_read_q,
             $sformatf("engine %0d address step", i), engine_edge[i][1], engine_count[i][1]);
        note(dut.g_column[i].u_lookup.data_lookup_q || dut.g_column[i].u_lookup.data_read_q,
             $sformatf("engine %0d read-data register", i), engine_edge[i][2], engine_count[i][2]);
        note(dut.g_column[i].u_lookup.compare_lookup_q || dut.g_column[i].u_lookup.compare_read_q,
             $sformatf("engine %0d compare register", i), engine_edge[i][3], engine_count[i][3]);
        note(dut.g_column[i].u_lookup.res_valid, $sformatf("engine %0d result register", i),
             engine_edge[i][4], engine_count[i][4]);
      end
    end

    // Check what the engine's assertions checked, on every cycle after reset:
    // a result exactly four cycles after the key register took a lookup or a
    // read and at no other time, a hit only for a lookup, and zeros when idle.
    logic [1:0] op_history [LOOKUP_STEPS - 2];

    always @(negedge clk) begin
      logic [1:0] op_then;
      op_then = op_history[LOOKUP_STEPS - 3];
      if (checking && dut.g_column[i].u_lookup.reset_n_q === 1'b1) begin
        if ($isunknown(dut.g_column[i].u_lookup.res_valid)) begin
          report($sformatf("engine %0d res_valid is unknown", i));
        end else if (dut.g_column[i].u_lookup.res_valid !== (op_then == KEY_LOOKUP || op_then == KEY_READ)) begin
          report($sformatf("engine %0d res_valid is %b, key register held op %0d four cycles before", i,
                           dut.g_column[i].u_lookup.res_valid, op_then));
        end
        if (dut.g_column[i].u_lookup.res_valid === 1'b1 && dut.g_column[i].u_lookup.res_hit === 1'b1) begin
          hit_cycles[i]++;
        end
        if (dut.g_column[i].u_lookup.res_hit === 1'b1 && op_then != KEY_LOOKUP) begin
          report($sformatf("engine %0d res_hit without a lookup four cycles before", i));
        end
        if (dut.g_column[i].u_lookup.res_valid !== 1'b1) begin
          if (dut.g_column[i].u_lookup.res_hit !== 1'b0 || dut.g_column[i].u_lookup.res_data !== '0) begin
            report($sformatf("engine %0d res_hit %b res_data %h while res_valid is low", i,
                             dut.g_column[i].u_lookup.res_hit, dut.g_column[i].u_lookup.res_data));
          end
        end
      end
      for (int k = LOOKUP_STEPS - 3; k > 0; k--) op_history[k] = op_history[k - 1];
      op_history[0] = dut.g_column[i].u_lookup.op_q;
    end
  end

  // Check the egress the same way: out_valid exactly four cycles after its
  // input, and lookup 7 meeting its header in the last alignment register.
  logic in_history [EGRESS_CYCLES];

  always @(negedge clk) begin
    if (checking && dut.u_egress.reset_n_q === 1'b1) begin
      checked_cycles++;
      if (dut.u_egress.out_valid !== in_history[EGRESS_CYCLES - 1]) begin
        report($sformatf("egress out_valid is %b, its input was %b four cycles before", dut.u_egress.out_valid,
                         in_history[EGRESS_CYCLES - 1]));
      end
      if (dut.u_egress.res_valid === 1'b1 && dut.u_egress.align_valid[ALIGN_STEPS] !== 1'b1) begin
        report("lookup 7 result without a header in the last alignment register");
      end
      if (dut.u_egress.align_valid[ALIGN_STEPS] === 1'b1 && dut.u_egress.last_kind === KIND_DATA
          && dut.u_egress.res_valid !== 1'b1) begin
        report("data header in the last alignment register without lookup 7 result");
      end
    end
    for (int k = EGRESS_CYCLES - 1; k > 0; k--) in_history[k] = in_history[k - 1];
    in_history[0] = dut.u_egress.hdr_in_valid;
  end

  // clear the record before a traced header
  task automatic clear_trace();
    ingress_edge = NEVER;
    ingress_count = 0;
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < STAGES_PER_TILE; j++) begin
        for (int k = 0; k < STEPS; k++) begin
          stage_edge[i][j][k] = NEVER;
          stage_count[i][j][k] = 0;
        end
      end
      exit_edge[i] = NEVER;
      exit_count[i] = 0;
      key_edge[i] = NEVER;
      key_count[i] = 0;
      key_seen[i] = KEY_NONE;
      for (int k = 0; k < ENGINE_STEPS; k++) begin
        engine_edge[i][k] = NEVER;
        engine_count[i][k] = 0;
      end
      result_in_edge[i] = NEVER;
      result_in_count[i] = 0;
    end
    for (int k = 0; k < EGRESS_CYCLES; k++) begin
      egress_edge[k] = NEVER;
      egress_count[k] = 0;
    end
  endtask

  task automatic expect_once(string name, int count);
    if (count != 1) report($sformatf("%s was valid %0d cycles for one header, expected 1", name, count));
  endtask

  // Send one header alone, let it leave, and measure its path.
  task automatic trace(string name, word_t header, int table_number, int hits = NEVER);
    int sent;
    int next_entry;
    int hold;
    int stage;
    int lookup;
    int result_edge;
    int engine_expected;
    logic [1:0] kind;
    logic [1:0] op_expected;
    string line;
    int hits_before [TILES];

    int errors_before;

    hits_before = hit_cycles;
    kind = header[META_LSB + KIND_LSB +: KIND_BITS];
    clear_trace();
    tracing = 1;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = header;
    sent = edge_count + 1;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    repeat (PIPELINE_LATENCY + 6) @(negedge clk);
    tracing = 0;

    // every header register once
    errors_before = errors;
    expect_once("ingress register", ingress_count);
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < STAGES_PER_TILE; j++) begin
        for (int k = 0; k < STEPS; k++) begin
          expect_once($sformatf("tile %0d stage %0d r%0d", i, j, k), stage_count[i][j][k]);
        end
      end
      expect_once($sformatf("tile %0d exit register", i), exit_count[i]);
    end
    for (int k = 0; k < EGRESS_CYCLES; k++) expect_once($sformatf("egress step %0d", k + 1), egress_count[k]);
    if (errors != errors_before) return;
    if (ingress_edge != sent) report($sformatf("ingress loaded at edge %0d, header sampled at %0d", ingress_edge, sent));

    // hold time of each stage, from its r0 to the next unit's first register
    line = "";
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < STAGES_PER_TILE; j++) begin
        stage = i * STAGES_PER_TILE + j;
        for (int k = 1; k < STEPS; k++) begin
          if (stage_edge[i][j][k] != stage_edge[i][j][0] + k) begin
            report($sformatf("stage %0d r%0d loaded %0d cycles after r0", stage, k,
                             stage_edge[i][j][k] - stage_edge[i][j][0]));
          end
        end
        if (j < STAGES_PER_TILE - 1) begin
          next_entry = stage_edge[i][j + 1][0];
        end else begin
          if (exit_edge[i] != stage_edge[i][j][STEPS - 1] + 1) begin
            report($sformatf("tile %0d exit register loaded %0d cycles after r4", i,
                             exit_edge[i] - stage_edge[i][j][STEPS - 1]));
          end
          next_entry = (i < TILES - 1) ? stage_edge[i + 1][0][0] : egress_edge[0];
        end
        hold = next_entry - stage_edge[i][j][0];
        if (hold > worst_stage[stage]) worst_stage[stage] = hold;
        if (hold != ((j == STAGES_PER_TILE - 1) ? STAGE_CYCLES + 1 : STAGE_CYCLES) || hold > STAGE_LIMIT) begin
          report($sformatf("stage %0d holds the header %0d cycles", stage, hold));
        end
        line = {line, $sformatf(" %0d", hold)};
      end
    end
    $display("[%0d] %s: stage hold cycles%s, egress %0d, input to output %0d", edge_count, name, line,
             egress_edge[EGRESS_CYCLES - 1] - exit_edge[TILES - 1], egress_edge[EGRESS_CYCLES - 1] - sent);
    if (egress_edge[EGRESS_CYCLES - 1] - exit_edge[TILES - 1] != EGRESS_CYCLES) begin
      report($sformatf("egress takes %0d cycles", egress_edge[EGRESS_CYCLES - 1] - exit_edge[TILES - 1]));
    end
    if (egress_edge[EGRESS_CYCLES - 1] - sent != PIPELINE_LATENCY) begin
      report($sformatf("header left %0d edges after it was sampled, expected %0d", egress_edge[EGRESS_CYCLES - 1] - sent,
                       PIPELINE_LATENCY));
    end

    // key port and engine of every tile
    for (int i = 0; i < TILES; i++) begin
      if (hits != NEVER && hit_cycles[i] - hits_before[i] != hits) begin
        report($sformatf("lookup %0d gave %0d hits, expected %0d", i, hit_cycles[i] - hits_before[i], hits));
      end
      op_expected = KEY_NONE;
      if (kind == KIND_DATA) op_expected = KEY_LOOKUP;
      if (kind == KIND_CONFIG_WRITE && i == table_number) op_expected = KEY_WRITE;
      if (kind == KIND_CONFIG_READ && i == table_number) op_expected = KEY_READ;
      if (key_count[i] != (op_expected != KEY_NONE) || key_seen[i] != op_expected) begin
        report($sformatf("tile %0d key flop took op %0d for %0d cycles, expected op %0d once", i, key_seen[i],
                         key_count[i], op_expected));
        continue;
      end
      engine_expected = (op_expected == KEY_LOOKUP || op_expected == KEY_READ);
      if (engine_count[i][0] != (op_expected != KEY_NONE)) begin
        report($sformatf("engine %0d key register valid %0d cycles", i, engine_count[i][0]));
      end
      for (int k = 1; k < ENGINE_STEPS; k++) begin
        if (engine_count[i][k] != engine_expected) begin
          report($sformatf("engine %0d step %0d valid %0d cycles, expected %0d", i, k + 1, engine_count[i][k],
                           engine_expected));
        end
      end
      if (i < TILES - 1 && result_in_count[i + 1] != engine_expected) begin
        report($sformatf("tile %0d result input valid %0d cycles, expected %0d", i + 1, result_in_count[i + 1],
                         engine_expected));
      end
      if (op_expected == KEY_NONE) continue;

      // key flop at the edge where the last stage's header moves from r2 to r3
      if (key_edge[i] != stage_edge[i][STAGES_PER_TILE - 1][3]) begin
        report($sformatf("tile %0d key flop loaded %0d cycles after r3 of its last stage", i,
                         key_edge[i] - stage_edge[i][STAGES_PER_TILE - 1][3]));
      end
      if (!engine_expected) continue;

      // each engine step one cycle after the last
      line = "";
      for (int k = 0; k < ENGINE_STEPS; k++) begin
        if (engine_edge[i][k] != key_edge[i] + k + 1) begin
          report($sformatf("engine %0d step %0d loaded %0d cycles after the key flop", i, k + 1,
                           engine_edge[i][k] - key_edge[i]));
        end
        line = {line, $sformatf(" +%0d", engine_edge[i][k] - key_edge[i])};
      end

      // Take the next tile's result flop, or for lookup 7 the edge at which
      // the egress output register takes the engine's result.
      result_edge = (i < TILES - 1) ? result_in_edge[i + 1] : engine_edge[i][ENGINE_STEPS - 1] + 1;
      lookup = result_edge - key_edge[i];
      lookups_seen[i]++;
      if (lookup > worst_lookup[i]) worst_lookup[i] = lookup;
      if (lookup != LOOKUP_STEPS || lookup > LOOKUP_LIMIT) begin
        report($sformatf("lookup %0d takes %0d cycles from key flop to result flop", i, lookup));
      end

      // The next tile's c3 reads the result flop, so both load on one edge.
      if (i < TILES - 1 && result_edge != stage_edge[i + 1][0][3]) begin
        report($sformatf("lookup %0d result loaded %0d cycles after r3 of tile %0d", i,
                         result_edge - stage_edge[i + 1][0][3], i + 1));
      end
      if (i == TILES - 1 && result_edge != egress_edge[EGRESS_CYCLES - 1]) begin
        report($sformatf("lookup 7 result reaches egress %0d cycles after its header", result_edge - egress_edge[EGRESS_CYCLES - 1]));
      end
      $display("    lookup %0d (%s): engine steps%s, result flop +%0d", i, (op_expected == KEY_LOOKUP) ? "lookup" : "read",
               line, lookup);
    end
  endtask

  initial begin
    word_t bucket_word;
    word_t header;

    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = 'x;
    rst_n = 1'b1;
    for (int k = 0; k < STAGES; k++) worst_stage[k] = 0;
    for (int k = 0; k < TILES; k++) begin
      worst_lookup[k] = 0;
      lookups_seen[k] = 0;
      hit_cycles[k] = 0;
    end

    // reset from an unknown state
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    $display("[%0d] reset asserted", edge_count);
    repeat (5) @(negedge clk);
    checking = 1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] reset released", edge_count);
    repeat (RESET_ACCEPT_EDGE) @(negedge clk);

    // Write word 0 of every stage as zero (ADD of field 0 to itself, no
    // write-back), so that a zero window gives key 0, and bucket 0 of every
    // table with a hit for key 0.
    $display("[%0d] writing microcode and tables", edge_count);
    for (int s = 0; s < STAGES; s++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = make_config('0, KIND_CONFIG_WRITE, TARGET_MICROCODE, s, 0, 0, 0, 0);
    end
    for (int t = 0; t < TILES; t++) begin
      bucket_word = '0;
      bucket_word[0 +: ENTRY_BITS] = make_entry('0, RESULT_BITS'(20'h1000 + t));
      bucket_word[ENTRY_BITS +: ENTRY_BITS] = make_entry(empty_tag(0), '0);
      @(negedge clk);
      in_valid = 1'b1;
      in_data = make_config(bucket_word, KIND_CONFIG_WRITE, TARGET_TABLE, 0, t, 0, 0, 0);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    repeat (PIPELINE_LATENCY + 4) @(negedge clk);

    // follow single headers of each kind
    trace("data, hit", make_data('0, 0), NEVER, 1);
    header = make_data('0, 0);
    header[0] = 1'b1;
    trace("data, miss", header, NEVER, 0);
    for (int t = 0; t < TILES; t++) begin
      trace($sformatf("table %0d read", t), make_config('0, KIND_CONFIG_READ, TARGET_TABLE, 0, t, 0, 0, 0), t);
    end
    bucket_word = '0;
    bucket_word[0 +: ENTRY_BITS] = make_entry('0, RESULT_BITS'(20'h1003));
    bucket_word[ENTRY_BITS +: ENTRY_BITS] = make_entry(empty_tag(0), '0);
    trace("table 3 write", make_config(bucket_word, KIND_CONFIG_WRITE, TARGET_TABLE, 0, 3, 0, 0, 0), 3);
    trace("microcode read", make_config('0, KIND_CONFIG_READ, TARGET_MICROCODE, 5, 0, 0, 0, 0), NEVER);
    header = make_data('0, 0);
    header[META_LSB + KIND_LSB +: KIND_BITS] = KIND_RESERVED;
    trace("kind 3", header, NEVER);

    // run a burst of mixed headers through the cycle checks
    $display("[%0d] burst of 64 headers", edge_count);
    for (int n = 0; n < 64; n++) begin
      @(negedge clk);
      in_valid = (n % 7 != 3);
      case (n % 5)
        0: in_data = make_data('0, 0);
        1: in_data = make_config('0, KIND_CONFIG_READ, TARGET_TABLE, 0, n % TILES, 0, 0, n % 2);
        2: in_data = make_data(word_t'(n), 0);
        3: in_data = make_config('0, KIND_CONFIG_WRITE, TARGET_TABLE, 0, 9, 0, 0, 0);
        default: in_data = make_data('0, 0);
      endcase
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    repeat (PIPELINE_LATENCY + 10) @(negedge clk);

    // summary
    for (int k = 0; k < STAGES; k++) begin
      $display("stage %2d: holds a header %0d cycles (expected %0d, limit %0d)", k, worst_stage[k],
               (k % STAGES_PER_TILE == STAGES_PER_TILE - 1) ? STAGE_CYCLES + 1 : STAGE_CYCLES, STAGE_LIMIT);
    end
    for (int k = 0; k < TILES; k++) begin
      $display("lookup %0d: %0d cycles from key flop to result flop over %0d lookups and reads (expected %0d, limit %0d)",
               k, worst_lookup[k], lookups_seen[k], LOOKUP_STEPS, LOOKUP_LIMIT);
      if (lookups_seen[k] == 0) report($sformatf("lookup %0d never measured", k));
    end
    $display("engine and egress cycle checks ran on %0d cycles", checked_cycles);
    if (checked_cycles < 1000) report("too few cycles checked");
    if (errors != 0) $fatal(1, "%0d failures", errors);
    $display("LATENCY PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $fatal(1, "watchdog expired");
  end

endmodule
