// Counter and search function runs

module pse_runs_search;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

  localparam bit [7:0] SEPARATOR = ".";
  localparam bit [7:0] POSITION_VALUE = 8'h80;
  localparam int SWEEP_PROGRAMS = 16;
  localparam int LONG_RUN = 270;

  // Counter bounds, one set for each half of the sweep
  localparam int SWEEP_MIN[16] = '{1, 2, 3, 4, 0, 6, 9, 33, 1, 2, 5, 4, 0, 7, 12, 250};
  localparam int SWEEP_MAX[16] = '{2, 3, 5, 7, 5, 9, 13, 40, 1, 2, 6, 4, 2, 8, 15, 255};

  typedef struct {
    int chain;
    int length;
    int lane;
  } sweep_case_t;

  case_list cases;

  // Load, fill and search; the model must agree with the hand-worked records first
  task automatic run_cases(string what, nfa_program nfa);
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] stalls;
    pse_tb.load_program(nfa, '1);
    pse_tb.words_of(cases.symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.start_pass(records);
    if (records.size() != cases.hand.size())
      pse_tb.fail($sformatf("%s: model gives %0d records, hand-worked cases %0d", what, records.size(),
                            cases.hand.size()));
    foreach (cases.hand[i])
      if (i < records.size() && records[i].record != cases.hand[i].record)
        pse_tb.fail($sformatf("%s: model gives %s, hand-worked case %s", what, record_text(records[i].record),
                              record_text(cases.hand[i].record)));
    pse_tb.note($sformatf("%s: pass over %0d rows, %0d records", what, pse_tb.cfg.fill_count, records.size()));
    pse_tb.finish_pass(20000, stalls);
  endtask

  // Step flags: advance, self, skip, start, accept
  function automatic int step(nfa_program nfa, int expression, string values, bit [4:0] flags,
                              bit [15:0] kinds = 16'hFFFF);
    return nfa.add_step(expression, letters(values), flags[4], flags[3], flags[2], flags[1], flags[0], kinds);
  endfunction

  localparam bit [4:0] START = 5'b00010;
  localparam bit [4:0] START_SKIP = 5'b00110;
  localparam bit [4:0] NEXT = 5'b10000;
  localparam bit [4:0] NEXT_SKIP = 5'b10100;
  localparam bit [4:0] NEXT_LOOP = 5'b11000;
  localparam bit [4:0] ACCEPT = 5'b00001;

  task automatic counters();
    nfa_program nfa;
    int p;

    pse_tb.startup();
    pse_tb.sink.set_ready(READY_HIGH);

    // A B{2,3} C, D E{2,3} with E accepting, F? G, H? I J
    nfa = new();
    nfa.window_base = 26'($urandom);
    void'(step(nfa, 0, "A", START));
    p = step(nfa, 0, "B", NEXT_LOOP);
    nfa.add_counter(p, 2, 3);
    void'(step(nfa, 0, "C", NEXT | ACCEPT));
    void'(step(nfa, 1, "D", START));
    p = step(nfa, 1, "E", NEXT_LOOP | ACCEPT);
    nfa.add_counter(p, 2, 3);
    void'(step(nfa, 2, "F", START_SKIP));
    void'(step(nfa, 2, "G", NEXT | ACCEPT));
    void'(step(nfa, 3, "H", START_SKIP));
    void'(step(nfa, 3, "I", NEXT));
    void'(step(nfa, 3, "J", NEXT | ACCEPT));
    cases = new(nfa.window_base);
    cases.add_case(0, "ABC", "...");
    cases.add_case(0, "ABBC", "...x");
    cases.add_case(0, "ABBBC", "....x");
    cases.add_case(0, "ABBBBC", "......");
    cases.add_case(0, "AC", "..");
    cases.add_case(0, "ABBCBBC", "...x...");
    cases.add_case(1, "DE", "..");
    cases.add_case(1, "DEE", "..x");
    cases.add_case(1, "DEEE", "..xx");
    cases.add_case(1, "DEEEEE", "..xx..");
    cases.add_case(1, "DEDEE", "....x");
    cases.add_case(2, "G", "x");
    cases.add_case(2, "FG", ".x");
    cases.add_case(2, "FFG", "..x");
    cases.add_case(2, "KG", ".x");
    cases.add_case(3, "IJ", ".x");
    cases.add_case(3, "HIJ", "..x");
    cases.add_case(3, "HJ", "..");
    cases.add_case(3, "J", ".");
    cases.add_case(3, "HHIJ", "...x");
    run_cases("counted steps and optional first steps", nfa);

    // K L{2,5}{3,4} M, O O{2,3} against the compiler rule, S T{250,255} U, W X{1,2}? Y
    nfa = new();
    nfa.window_base = 26'($urandom);
    void'(step(nfa, 0, "K", START));
    p = step(nfa, 0, "L", NEXT_LOOP);
    nfa.add_counter(p, 2, 5);
    nfa.add_counter(p, 3, 4);
    void'(step(nfa, 0, "M", NEXT | ACCEPT));
    void'(step(nfa, 1, "O", START));
    p = step(nfa, 1, "O", NEXT_LOOP | ACCEPT);
    nfa.add_counter(p, 2, 3);
    void'(step(nfa, 2, "S", START));
    p = step(nfa, 2, "T", NEXT_LOOP);
    nfa.add_counter(p, 250, 255);
    void'(step(nfa, 2, "U", NEXT | ACCEPT));
    void'(step(nfa, 3, "W", START));
    p = step(nfa, 3, "X", NEXT_LOOP | NEXT_SKIP);
    nfa.add_counter(p, 1, 2);
    void'(step(nfa, 3, "Y", NEXT | ACCEPT));
    cases = new(nfa.window_base);
    cases.add_case(0, "KLLM", "....");
    cases.add_case(0, "KLLLM", "....x");
    cases.add_case(0, "KLLLLM", ".....x");
    cases.add_case(0, "KLLLLLM", ".......");
    cases.add_case(1, "OO", "..");
    cases.add_case(1, "OOOO", "....");
    cases.add_case(1, "OOOOOO", "......");
    cases.repeat_case(2, "S", "T", 249, "U", 1'b0);
    cases.repeat_case(2, "S", "T", 250, "U", 1'b1);
    cases.repeat_case(2, "S", "T", 255, "U", 1'b1);
    cases.repeat_case(2, "S", "T", 256, "U", 1'b0);
    cases.add_case(3, "WY", ".x");
    cases.add_case(3, "WXY", "..x");
    cases.add_case(3, "WXXY", "...x");
    cases.add_case(3, "WXXXY", ".....");
    run_cases("two counters, restarted count, bounds near 255, counted optional step", nfa);

    // Kind mask, status mask, two values in a class, accepts inside an expression, self-loop accepts
    nfa = new();
    nfa.window_base = 26'($urandom);
    nfa.status_mask = 4'b0100;
    void'(step(nfa, 0, "A", START));
    void'(step(nfa, 0, "B", NEXT | ACCEPT, 16'h0004));
    void'(step(nfa, 1, "CD", START));
    void'(step(nfa, 1, "E", NEXT_LOOP | ACCEPT));
    void'(step(nfa, 2, "F", START));
    void'(step(nfa, 2, "G", NEXT | ACCEPT));
    void'(step(nfa, 2, "H", NEXT | ACCEPT));
    void'(step(nfa, 3, "J", START | ACCEPT));
    cases = new(nfa.window_base);
    cases.add_symbol("A");
    cases.add_symbol("B", 0, 4'd2);
    cases.add_symbol("A", -1, 4'd9);
    cases.add_symbol("B", -1, 4'd3);
    cases.add_symbol("A", -1, 4'd0, 4'b1011);
    cases.add_symbol("B", 0, 4'd2, 4'b1000);
    cases.add_symbol(".");
    cases.add_case(1, "CE", ".x");
    cases.add_case(1, "DEE", ".xx");
    cases.add_case(1, "CEEE", ".xxx");
    cases.add_symbol("C");
    cases.add_symbol("E", 1);
    cases.add_symbol("E", -1, 4'd0, 4'b0100);
    cases.add_symbol("E");
    cases.add_symbol(".");
    cases.add_case(2, "FGH", ".xx");
    cases.add_case(2, "FG", ".x");
    cases.add_case(2, "FH", "..");
    cases.add_symbol("J", 3);
    cases.add_symbol("J", -1, 4'd5, 4'b0110);
    cases.add_symbol("J", 3, 4'd5, 4'b0001);
    cases.add_symbol(".");
    run_cases("kind and status masks, accepts inside and on a self-loop", nfa);

    accept_sweep();
    counter_sweep();
  endtask

  // Value that enters position p alone
  function automatic value_set_t position_values(int p);
    return single(POSITION_VALUE + p);
  endfunction

  function automatic value_set_t sweep_rows();
    value_set_t rows = single(SEPARATOR);
    for (int p = 0; p < POSITIONS; p++) rows[POSITION_VALUE+p] = 1'b1;
    return rows;
  endfunction

  // Pad so that the next symbol lands in a lane and no case straddles two windows
  function automatic void align(ref bit [15:0] symbols[$], input int lane, input int length);
    if (symbols.size() % (4 * WINDOW_WORDS) + length + 8 > 4 * WINDOW_WORDS)
      while (symbols.size() % (4 * WINDOW_WORDS) != 0) symbols.push_back(make_symbol(SEPARATOR, 4'd0, 4'd0));
    while (symbols.size() % 4 != lane) symbols.push_back(make_symbol(SEPARATOR, 4'd0, 4'd0));
  endfunction

  // Search the symbols one window at a time
  task automatic run_windows(string what, bit [15:0] symbols[$]);
    bit [31:0] stalls;
    for (int first = 0; first < symbols.size(); first += 4 * WINDOW_WORDS) begin
      bit [15:0] window[$];
      bit [63:0] words[$];
      for (int i = first; i < symbols.size() && i < first + 4 * WINDOW_WORDS; i++) window.push_back(symbols[i]);
      pse_tb.words_of(window, words);
      pse_tb.fill_window(words, 100);
      pse_tb.run_pass(what, stalls);
    end
  endtask

  // Every position accepts alone, in every lane and under every expression number
  task automatic accept_sweep();
    for (int rotation = 0; rotation < EXPRESSIONS; rotation++) begin
      nfa_program nfa = new();
      bit [15:0] symbols[$];
      nfa.window_base = 26'($urandom);
      for (int p = 0; p < POSITIONS; p++)
        nfa.set_step(p, (p / 16 + rotation) % EXPRESSIONS, position_values(p), 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
      pse_tb.load_program(nfa, sweep_rows());
      for (int row = 0; row < POSITIONS; row++) begin
        for (int lane = 0; lane < LANES; lane++)
          symbols.push_back(make_symbol(POSITION_VALUE + 8'((row + 16 * lane) % POSITIONS), 4'd0, 4'd0));
        if (row % 8 == 7)
          for (int lane = 0; lane < LANES; lane++) symbols.push_back(make_symbol(SEPARATOR, 4'd0, 4'd0));
      end
      run_windows($sformatf("accepts on all positions, expression rotation %0d", rotation), symbols);
    end
  endtask

  // Eight counted steps A B{min,max} C at chosen positions, one for each counter
  function automatic nfa_program sweep_program(int index, int num_counters, ref int counted[$], ref int owner[$]);
    nfa_program nfa = new();
    int set = index % 8;
    int expression = 0;
    int chain = 0;
    counted.delete();
    owner.delete();
    nfa.window_base = 26'($urandom);
    if (set < 7) for (int s = 0; s < 8; s++) counted.push_back(1 + set + 8 * s);
    else begin
      for (int s = 1; s < 8; s++) counted.push_back(8 * s);
      counted.push_back(POSITIONS - 1);
    end

    // Idle positions take the expression of the range they sit in
    for (int p = 0; p < POSITIONS; p++) begin
      if (chain < counted.size() && p == counted[chain] - 1) expression = chain / 2;
      if (chain < counted.size() && p == counted[chain] + 1) chain++;
      nfa.position[p] = {16'h0000, 9'd0, 2'(expression), 5'd0};
    end
    nfa.used = POSITIONS;

    foreach (counted[i]) begin
      int p = counted[i];
      int c = (i + index + 4 * (index / 8)) % num_counters;
      int bounds = (c + index) % 8 + 8 * (index / 8);
      bit last = p == POSITIONS - 1;
      nfa.set_step(p - 1, i / 2, position_values(p - 1), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      nfa.set_step(p, i / 2, position_values(p), 1'b1, 1'b1, 1'b0, 1'b0, last || (i + index) % 3 == 0);
      if (!last) nfa.set_step(p + 1, i / 2, position_values(p + 1), 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      nfa.set_counter(c, p, SWEEP_MIN[bounds], SWEEP_MAX[bounds]);
      owner.push_back(c);
    end
    return nfa;
  endfunction

  // Runs of every length around the bounds from every lane, then one long run and a re-entry
  function automatic void sweep_symbols(nfa_program nfa, int counted[$], int owner[$], ref bit [15:0] symbols[$]);
    sweep_case_t list[$];
    foreach (counted[i]) begin
      int low = int'(nfa.counter[owner[i]][7:0]);
      int high = int'(nfa.counter[owner[i]][15:8]);
      int lengths[$];
      if (high <= 15) for (int length = 0; length <= high + 2; length++) lengths.push_back(length);
      else lengths = '{0, 1, 2, low - 2, low - 1, low, low + 1, high - 1, high, high + 1, high + 2};
      foreach (lengths[k])
        for (int lane = 0; lane < LANES; lane++)
          if (high <= 15 || lane == lengths[k] % LANES) list.push_back('{chain: i, length: lengths[k], lane: lane});
      if (high <= 40) list.push_back('{chain: i, length: high + LONG_RUN, lane: $urandom_range(0, 3)});
    end

    // Shuffle so that each entry finds the counter in another state
    for (int i = list.size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      sweep_case_t swap = list[i];
      list[i] = list[j];
      list[j] = swap;
    end

    foreach (list[k]) begin
      int p = counted[list[k].chain];
      int low = int'(nfa.counter[owner[list[k].chain]][7:0]);
      int reentry = list[k].length >= LONG_RUN ? (low > 0 ? low : 1) + 2 : 0;
      align(symbols, list[k].lane, list[k].length + reentry + 4);
      symbols.push_back(make_symbol(POSITION_VALUE + 8'(p - 1), 4'd0, 4'd0));
      repeat (list[k].length) symbols.push_back(make_symbol(POSITION_VALUE + 8'(p), 4'd0, 4'd0));
      if (p < POSITIONS - 1) symbols.push_back(make_symbol(POSITION_VALUE + 8'(p + 1), 4'd0, 4'd0));
      if (reentry > 0) begin
        symbols.push_back(make_symbol(POSITION_VALUE + 8'(p - 1), 4'd0, 4'd0));
        repeat (reentry - 2) symbols.push_back(make_symbol(POSITION_VALUE + 8'(p), 4'd0, 4'd0));
        if (p < POSITIONS - 1) symbols.push_back(make_symbol(POSITION_VALUE + 8'(p + 1), 4'd0, 4'd0));
      end
      symbols.push_back(make_symbol(SEPARATOR, 4'd0, 4'd0));
    end
  endfunction

  task automatic counter_sweep();
    for (int index = 0; index < SWEEP_PROGRAMS; index++) begin
      int counted[$];
      int owner[$];
      bit [15:0] symbols[$];
      nfa_program nfa = sweep_program(index, pse_tb.num_counters, counted, owner);
      string placed = "";
      foreach (counted[i]) placed = {placed, $sformatf(" %0d:%0d", owner[i], counted[i])};
      pse_tb.load_program(nfa, sweep_rows());
      sweep_symbols(nfa, counted, owner, symbols);
      pse_tb.note($sformatf("counter sweep %0d, counter:position%s, %0d symbols", index, placed, symbols.size()));
      run_windows($sformatf("counter sweep %0d", index), symbols);
    end
  endtask

  // Runs of this group, each in its own process and selected by +test
  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "counters") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      counters();
      pse_tb.finish_run();
    end
  end
endmodule
