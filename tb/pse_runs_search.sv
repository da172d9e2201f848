// Counter and search function runs

module pse_runs_search;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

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
