// Workload, back pressure and random runs

module pse_runs_function;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

  localparam bit [7:0] NOISE_FIRST = 8'h60;

  // Pattern texts of the workload program, one per expression
  function automatic string workload_pattern(int expression);
    case (expression)
      0: return "AB";
      1: return $urandom_range(0, 1) ? "CDE" : "CDDE";
      2: return $urandom_range(0, 1) ? "FGGH" : "FGGGGH";
      default: return "K";
    endcase
  endfunction

  // One match in every row, in a random lane, from one of four expressions
  function automatic void workload_symbols(ref bit [15:0] symbols[$]);
    int next_free = 0;
    symbols.delete();
    for (int i = 0; i < 4 * WINDOW_WORDS; i++)
      symbols.push_back(make_symbol(NOISE_FIRST + 8'($urandom_range(0, 31)), 4'($urandom), 4'($urandom)));
    for (int row = 0; row < WINDOW_WORDS; row++) begin
      int lane = $urandom_range(0, 3);
      string text = workload_pattern($urandom_range(0, 3));
      int first = 4 * row + lane - text.len() + 1;
      if (first < next_free) begin
        text = "K";
        lane = 3;
        first = 4 * row + 3;
      end
      for (int i = 0; i < text.len(); i++)
        symbols[first + i] = make_symbol(text[i], 4'($urandom), 4'($urandom_range(0, 7)));
      next_free = 4 * row + lane + 1;
    end
  endfunction

  function automatic nfa_program workload_program();
    nfa_program nfa = new();
    void'(nfa.add_step(0, single("A"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    void'(nfa.add_step(0, single("B"), 1'b1, 1'b0, 1'b0, 1'b0, 1'b1));
    void'(nfa.add_step(1, single("C"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    void'(nfa.add_step(1, single("D"), 1'b1, 1'b1, 1'b0, 1'b0, 1'b0));
    void'(nfa.add_step(1, single("E"), 1'b1, 1'b0, 1'b0, 1'b0, 1'b1));
    void'(nfa.add_step(2, single("F"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    void'(nfa.add_step(2, single("G"), 1'b1, 1'b1, 1'b0, 1'b0, 1'b0));
    void'(nfa.add_step(2, single("H"), 1'b1, 1'b0, 1'b0, 1'b0, 1'b1));
    void'(nfa.add_step(3, single("K"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    nfa.add_counter(6, 2, 4);
    nfa.window_base = 26'($urandom);
    nfa.status_mask = 4'b1000;
    return nfa;
  endfunction

  // Full window at full rate, then a window closed by a start during the fill
  task automatic workload();
    nfa_program nfa = workload_program();
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    bit [63:0] extra[$];
    match_t records[$];
    bit [31:0] stalls;
    longint close_edge;
    int window_cycles;
    int latency = -1;
    real rate;

    pse_tb.startup();
    pse_tb.load_program(nfa, '1);
    workload_symbols(symbols);
    pse_tb.words_of(symbols, words);

    // Fill the whole window; six more words must be refused
    for (int i = 0; i < 6; i++) extra.push_back(words[i]);
    pse_tb.fill_window(words, 100);
    pse_tb.fill.offer(extra);
    pse_tb.host.link.idle(2);
    if (pse_tb.fill.accepted.size() != WINDOW_WORDS || !pse_tb.fill.gapless())
      pse_tb.fail($sformatf("full-rate fill took %0d words, gapless %0b", pse_tb.fill.accepted.size(),
                            pse_tb.fill.gapless()));
    pse_tb.fill.withdraw();
    pse_tb.sync_window();
    pse_tb.expect_register(REG_FILL_COUNT, 32'(WINDOW_WORDS), "FILL_COUNT after a full window");
    pse_tb.expect_register(REG_STATUS, 32'h8, "STATUS after a full window");

    // Pass over the full window
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    if (records.size() != WINDOW_WORDS || records[0].row != 0 || records[WINDOW_WORDS-1].row != WINDOW_WORDS - 1)
      pse_tb.fail("workload data does not give one match a row");
    pse_tb.note($sformatf("workload: pass over %0d rows, %0d records", pse_tb.cfg.fill_count, records.size()));
    pse_tb.finish_pass(40000, stalls);
    if (stalls != 0) pse_tb.fail($sformatf("STALL_CYCLES %0d with one record a row", stalls));
    window_cycles = int'(pse_tb.sink.appear_edge[WINDOW_WORDS-1] - pse_tb.sink.appear_edge[0]) + 1;
    for (int r = 1; r < pse_tb.sink.appear_edge.size(); r++)
      if (pse_tb.sink.appear_edge[r] != pse_tb.sink.appear_edge[0] + r) begin
        pse_tb.fail($sformatf("record of row %0d late by %0d cycles", r,
                              pse_tb.sink.appear_edge[r] - pse_tb.sink.appear_edge[0] - r));
        break;
      end

    // Window closed by a start while the fill streams at full rate
    pse_tb.fill.rate_percent = 100;
    pse_tb.rearm();
    pse_tb.fill.offer(words);
    pse_tb.fill.wait_accepted(600, 5000);
    pse_tb.start_pass(records);
    close_edge = pse_tb.fill.fall_edge;
    pse_tb.fill.withdraw();
    pse_tb.note($sformatf("workload: start closed the fill after %0d words at edge %0d", pse_tb.cfg.fill_count,
                          close_edge));
    pse_tb.finish_pass(40000, stalls);
    foreach (pse_tb.sink.appear_edge[i]) begin
      int row = int'(pse_tb.sink.taken[i][13:4]);
      int cycles = int'(pse_tb.sink.appear_edge[i] - (close_edge + 3 + row));
      if (latency < 0) latency = cycles;
      if (cycles != latency) begin
        pse_tb.fail($sformatf("match latency %0d at row %0d, %0d at row 0", cycles, row, latency));
        break;
      end
    end
    if (latency != 7)
      pse_tb.fail($sformatf("match latency %0d cycles, the pass timing contract gives 7 (limit 8)", latency));

    rate = 4.0 * WINDOW_WORDS / (window_cycles * pse_tb.period_ns) * 1000.0;
    $display("FIGURE msymbols_per_s %0.1f", rate);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE match_latency_cycles %0d", latency);
    if (window_cycles > WINDOW_WORDS) pse_tb.fail($sformatf("window took %0d cycles", window_cycles));
    if (rate < 550.0 * 7.272 / pse_tb.period_ns - 0.5) pse_tb.fail($sformatf("throughput %0.1f Msymbol/s", rate));
  endtask

  // Program where every symbol of a, b and c gives at least one record
  function automatic nfa_program dense_program();
    nfa_program nfa = new();
    void'(nfa.add_step(0, single("a"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    void'(nfa.add_step(1, letters("ab"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    void'(nfa.add_step(2, single("b"), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    void'(nfa.add_step(2, single("c"), 1'b1, 1'b0, 1'b0, 1'b0, 1'b1));
    void'(nfa.add_step(3, single("c"), 1'b0, 1'b1, 1'b0, 1'b1, 1'b1));
    nfa.window_base = 26'($urandom);
    return nfa;
  endfunction

  function automatic void dense_words(int rows, ref bit [63:0] words[$]);
    bit [15:0] symbols[$];
    string alphabet = "abc";
    for (int i = 0; i < 4 * rows; i++) symbols.push_back(make_symbol(alphabet[$urandom_range(0, 2)], 4'd0, 4'd0));
    pack_words(symbols, words);
  endfunction

  // Four one-step expressions, where value 80h + m enters the expressions in mask m
  function automatic nfa_program hit_program();
    nfa_program nfa = new();
    for (int x = 0; x < EXPRESSIONS; x++) begin
      value_set_t set = '0;
      for (int mask = 1; mask < 16; mask++) set[8'h80 + mask] = mask[x];
      void'(nfa.add_step(x, set, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    end
    nfa.window_base = 26'($urandom);
    return nfa;
  endfunction

  function automatic bit [15:0] hit_symbol(int mask);
    return make_symbol(mask == 0 ? 8'h2E : 8'h80 + 8'(mask), 4'($urandom), 4'd0);
  endfunction

  function automatic void hit_row(ref bit [15:0] symbols[$], input bit [15:0] hits);
    for (int lane = 0; lane < LANES; lane++) symbols.push_back(hit_symbol(int'(hits[4*lane+:4])));
  endfunction

  // Rows whose only two hits are each pair of the sixteen, rows of three to sixteen hits, then a quiet tail
  // and a last row of sixteen hits, whose stalls come after the last row is read
  function automatic void hit_rows(ref bit [15:0] symbols[$]);
    symbols.delete();
    for (int first = 0; first < 16; first++)
      for (int second = first + 1; second < 16; second++) begin
        hit_row(symbols, 16'(1 << first) | 16'(1 << second));
        repeat ($urandom_range(0, 2)) hit_row(symbols, $urandom_range(0, 1) ? 16'(1 << $urandom_range(0, 15)) : 16'h0);
      end
    for (int count = 3; count <= 16; count++)
      repeat (3) begin
        bit [15:0] hits = '0;
        while ($countones(hits) < count) hits[$urandom_range(0, 15)] = 1'b1;
        hit_row(symbols, hits);
      end
    repeat (16) hit_row(symbols, $urandom_range(0, 1) ? 16'(1 << $urandom_range(0, 15)) : 16'h0);
    hit_row(symbols, 16'hFFFF);
  endfunction

  // Bound the stall cycles with ready high. Every record beyond the first of a row stalls the pass for
  // one cycle, which counts for certain in a row 16 or more rows before the last and never in the last.
  function automatic void stall_bounds(match_t records[$], int rows, output int low, output int high);
    int count[$];
    low = 0;
    high = 0;
    repeat (rows) count.push_back(0);
    foreach (records[i]) count[records[i].row]++;
    foreach (count[r]) begin
      int extra = count[r] > 1 ? count[r] - 1 : 0;
      if (r <= rows - 17) low += extra;
      if (r <= rows - 2) high += extra;
    end
  endfunction

  task automatic hit_pairs();
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] stalls;
    int low;
    int high;
    pse_tb.load_program(hit_program(), '1);
    hit_rows(symbols);
    pse_tb.words_of(symbols, words);

    // Check the stall count with ready high
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    pse_tb.finish_pass(40000, stalls);
    stall_bounds(records, pse_tb.cfg.fill_count, low, high);
    if (low != high || stalls != low)
      pse_tb.fail($sformatf("STALL_CYCLES %0d with ready high, expected %0d", stalls, low));
    pse_tb.note($sformatf("hit pairs: %0d rows, %0d records, %0d stall cycles", pse_tb.cfg.fill_count, records.size(),
                          stalls));

    // The same rows with the FIFO in use
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_TOGGLE);
    pse_tb.run_pass("hit pairs, ready toggling", stalls);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_BURSTS, 0, 3, 9);
    pse_tb.run_pass("hit pairs, ready in bursts", stalls);
  endtask

  // Every symbol of a full window matches all four expressions, which gives the largest pass: 16 records a
  // row and 16,384 in all, so MATCHES_SENT reaches bit 14 and no higher bit can be set
  task automatic full_rows();
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] stalls;
    int low;
    int high;
    int gaps = 0;
    pse_tb.load_program(hit_program(), single(8'h8F));
    repeat (WINDOW_WORDS) hit_row(symbols, 16'hFFFF);
    pse_tb.words_of(symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    if (records.size() != 16 * WINDOW_WORDS) pse_tb.fail($sformatf("full rows: model gives %0d records", records.size()));
    pse_tb.finish_pass(20 * WINDOW_WORDS + records.size() * 2, stalls);
    pse_tb.expect_register(REG_MATCHES_SENT, 32'(16 * WINDOW_WORDS), "MATCHES_SENT after sixteen records in every row");

    // One record every cycle, and one stall cycle for every record beyond the first of a row
    for (int i = 1; i < pse_tb.sink.taken_edge.size(); i++)
      if (pse_tb.sink.taken_edge[i] != pse_tb.sink.taken_edge[i-1] + 1) gaps++;
    if (gaps > 0) pse_tb.fail($sformatf("full rows: %0d gaps between records with report_ready high", gaps));
    stall_bounds(records, pse_tb.cfg.fill_count, low, high);
    if (stalls < low || stalls > high)
      pse_tb.fail($sformatf("full rows: STALL_CYCLES %0d, expected %0d to %0d", stalls, low, high));
    pse_tb.note($sformatf("full rows: %0d records on consecutive edges, %0d stall cycles", records.size(), stalls));
  endtask

  // Ready pattern changes while a pass runs
  task automatic ready_schedule();
    pse_tb.sink.set_ready(READY_LOW);
    repeat (300) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_HIGH);
    repeat (40) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_TOGGLE);
    repeat (100) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_RANDOM, 30);
    repeat (200) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_LOW);
    repeat (500) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_BURSTS, 0, 30, 40);
    repeat (400) @(posedge pse_tb.core_clk);
    pse_tb.sink.set_ready(READY_HIGH);
  endtask

  task automatic backpressure();
    nfa_program nfa = dense_program();
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] stalls;
    int edges_late = 0;

    pse_tb.startup();
    pse_tb.load_program(nfa, '1);

    // Ready toggling every cycle
    dense_words(96, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_TOGGLE);
    pse_tb.run_pass("ready toggling", stalls);
    if (stalls == 0) pse_tb.fail("STALL_CYCLES 0 under back pressure");

    // Ready held low for long, bursts and random
    dense_words(160, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.burst_check = 1'b1;
    fork
      ready_schedule();
    join_none
    pse_tb.run_pass("ready held low and in bursts", stalls);
    disable fork;
    pse_tb.sink.burst_check = 1'b0;
    if (pse_tb.sink.bursts_checked == 0) pse_tb.fail("no long stall ended while records were waiting");
    pse_tb.note($sformatf("%0d long stalls ended with one record a cycle", pse_tb.sink.bursts_checked));

    // Ready high: one record every cycle from the first to the last
    dense_words(64, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    pse_tb.finish_pass(20000, stalls);
    for (int i = 1; i < pse_tb.sink.taken_edge.size(); i++)
      if (pse_tb.sink.taken_edge[i] != pse_tb.sink.taken_edge[i-1] + 1) edges_late++;
    if (edges_late > 0) pse_tb.fail($sformatf("%0d gaps between records with report_ready high", edges_late));
    begin
      int low;
      int high;
      stall_bounds(records, pse_tb.cfg.fill_count, low, high);
      if (stalls < low || stalls > high)
        pse_tb.fail($sformatf("STALL_CYCLES %0d with ready high, expected %0d to %0d", stalls, low, high));
    end
    pse_tb.note($sformatf("ready high: %0d records in %0d cycles, %0d stall cycles", records.size(),
                          pse_tb.sink.taken_edge.size() > 0 ? pse_tb.sink.taken_edge[$] - pse_tb.sink.taken_edge[0] + 1 : 0,
                          stalls));

    hit_pairs();
    full_rows();
  endtask

  // Random programs and data, with random ready and fill patterns
  task automatic random_programs();
    program_generator generator;
    bit [31:0] stalls;
    int errors_before = 0;
    pse_tb.startup();
    generator = new(pse_tb.num_counters);
    pse_tb.scramble_tables(48);
    for (int round = 0; round < 5; round++) begin
      nfa_program nfa;
      data_generator data;
      bit [15:0] symbols[$];
      bit [63:0] words[$];
      value_set_t used = '0;
      value_set_t noise = generator.random_alphabet(6);
      int rows = $urandom_range(0, 3) == 0 ? $urandom_range(1, 16) : $urandom_range(64, 400);
      int rate = $urandom_range(0, 1) ? 100 : $urandom_range(20, 95);
      match_t records[$];

      generator.max_steps = $urandom_range(2, 12);
      nfa = generator.generate_program();
      data = new(nfa.alphabet, noise, nfa);
      data.stream(4 * rows, symbols);
      foreach (symbols[i]) used[symbols[i][7:0]] = 1'b1;
      pse_tb.load_program(nfa, used);
      pse_tb.words_of(symbols, words);
      pse_tb.note($sformatf("random round %0d: %0d positions, %0d counters, %0d rows, fill rate %0d%%", round,
                            nfa.used, nfa.counters_used, rows, rate));
      case ($urandom_range(0, 3))
        0: pse_tb.sink.set_ready(READY_HIGH);
        1: pse_tb.sink.set_ready(READY_TOGGLE);
        2: pse_tb.sink.set_ready(READY_RANDOM, $urandom_range(10, 90));
        default: pse_tb.sink.set_ready(READY_BURSTS, 0, $urandom_range(1, 20), $urandom_range(1, 60));
      endcase

      // Either a closed window or a start that lands during the fill
      if ($urandom_range(0, 2) == 0 && rows > 32) begin
        pse_tb.fill.rate_percent = rate;
        pse_tb.rearm();
        pse_tb.fill.offer(words);
        pse_tb.fill.wait_accepted($urandom_range(1, rows / 2), 20000);
        pse_tb.start_pass(records);
        pse_tb.fill.withdraw();
        pse_tb.note($sformatf("start during the fill: %0d rows, %0d records", pse_tb.cfg.fill_count, records.size()));
        pse_tb.finish_pass(200000, stalls);
      end else begin
        pse_tb.fill_window(words, rate);
        pse_tb.run_pass("random", stalls);
      end
      if (pse_tb.regs.errors + pse_tb.sink.errors > errors_before) $display("program of round %0d:\n%s", round, nfa.describe());
      errors_before = pse_tb.regs.errors + pse_tb.sink.errors;
    end
  endtask

  // Runs of this group, each in its own process and selected by +test
  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "workload") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      workload();
      pse_tb.finish_run();
    end
  end

  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "backpressure") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      backpressure();
      pse_tb.finish_run();
    end
  end

  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "random") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      random_programs();
      pse_tb.finish_run();
    end
  end
endmodule
