// Fill, start and stop runs

module pse_runs_fill;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

  // Read back capture words against the window the model holds
  task automatic check_capture(int count);
    int word_list[$] = '{0, 1, count - 2, count - 1};
    bit [31:0] data;
    int status;
    repeat (4) word_list.push_back($urandom_range(0, count - 1));
    foreach (word_list[i])
      for (int half = 0; half < 2; half++) pse_tb.read_register(capture_address(word_list[i], half), data, status);
  endtask

  task automatic wait_taken(int count);
    for (int i = 0; i < 100000 && pse_tb.sink.taken.size() < count; i++) @(posedge pse_tb.core_clk);
  endtask

  task automatic counter_value(input bit [15:0] address, output bit [31:0] data);
    int status;
    pse_tb.host.link.read(address, data, status);
    if (status != STATUS_DONE) pse_tb.fail($sformatf("read of %04h: status %s", address, status_text(status)));
  endtask

  // Stop a pass and check what it may still deliver and what it counted
  task automatic stop_and_count(input string what, input bit exactly_one, input bit exact, output int dropped);
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    bit [31:0] rows;
    int taken_at_stop;
    int remaining;
    int last_row;
    counter_value(REG_DROPPED, dropped_before);
    taken_at_stop = pse_tb.sink.taken.size();
    pse_tb.command(CONTROL_STOP);
    pse_tb.cfg.pass_state = PASS_IDLE;
    if (!exactly_one) taken_at_stop = pse_tb.sink.taken.size();
    if (exactly_one && !pse_tb.report_valid) pse_tb.fail($sformatf("%s: no record held at the stop", what));
    pse_tb.host.link.idle(5);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.host.link.idle(5);
    if (exactly_one ? pse_tb.sink.taken.size() != taken_at_stop + 1 : pse_tb.sink.taken.size() > taken_at_stop + 1)
      pse_tb.fail($sformatf("%s: %0d records after the stop", what, pse_tb.sink.taken.size() - taken_at_stop));
    remaining = pse_tb.sink.abandon();
    pse_tb.sink.check_settled(what);
    counter_value(REG_DROPPED, dropped_after);
    dropped = int'(dropped_after - dropped_before);
    if (dropped > remaining || (exactly_one && !exact && dropped == 0) || (exact && dropped != remaining))
      pse_tb.fail($sformatf("%s: DROPPED rose by %0d with %0d records left", what, dropped, remaining));
    pse_tb.cfg.dropped += dropped;
    pse_tb.expect_register(REG_STATUS, pse_tb.cfg.status_register(), $sformatf("STATUS after %s", what));
    pse_tb.expect_register(REG_MATCHES_SENT, 32'(pse_tb.sink.taken.size()), $sformatf("MATCHES_SENT after %s", what));
    counter_value(REG_ROWS_DONE, rows);
    last_row = pse_tb.sink.taken.size() > 0 ? int'(pse_tb.sink.taken[$][13:4]) : 0;
    if (rows <= last_row || rows > pse_tb.cfg.fill_count)
      pse_tb.fail($sformatf("%s: ROWS_DONE %0d with row %0d delivered", what, rows, last_row));
    pse_tb.note($sformatf("%s: %0d records delivered, %0d dropped, %0d rows read", what, pse_tb.sink.taken.size(),
                          dropped, rows));
  endtask

  // Poll STATUS until the pass reaches a state
  task automatic wait_state(int state, string what);
    bit [31:0] data;
    int status;
    for (int polls = 0; polls < 200; polls++) begin
      pse_tb.host.link.read(REG_STATUS, data, status);
      if (status == STATUS_DONE && data[1:0] == state) return;
    end
    pse_tb.fail($sformatf("%s: pass never reached state %0d", what, state));
  endtask

  // Records only in the first rows and ready low, so that every record has left the pipeline at the stop
  task automatic stop_exact(string what, string head, int tail_rows, int state);
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] rows;
    int dropped;
    text_symbols(head, symbols);
    while (symbols.size() % 4 != 0) symbols.push_back(make_symbol(".", 4'd0, 4'd0));
    repeat (4 * tail_rows) symbols.push_back(make_symbol(8'h60 + 8'($urandom_range(0, 31)), 4'd0, 4'd0));
    pse_tb.words_of(symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_LOW);
    pse_tb.start_pass(records);
    if (state == PASS_DRAINING) wait_state(PASS_DRAINING, what);
    else
      for (int polls = 0; polls < 200; polls++) begin
        counter_value(REG_ROWS_DONE, rows);
        if (rows >= head.len() / 4 + 24) break;
      end
    stop_and_count($sformatf("%s with %0d records", what, records.size()), 1'b1, 1'b1, dropped);
  endtask

  // Long stall as the FIFO fills with one record a row, with a row of sixteen records next
  task automatic stop_after_full_row(int single_rows);
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    match_t records[$];
    int dropped;
    repeat (single_rows) pse_tb.functions.hit_row(symbols, 16'h0001);
    pse_tb.functions.hit_row(symbols, 16'hFFFF);
    repeat (40) pse_tb.functions.hit_row(symbols, 16'h0000);
    pse_tb.words_of(symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_LOW);
    pse_tb.start_pass(records);
    repeat (400) @(posedge pse_tb.core_clk);
    stop_and_count($sformatf("stop in a stall with %0d records, sixteen in one row", records.size()), 1'b1, 1'b0,
                   dropped);
  endtask

  task automatic fill_and_passes();
    nfa_program nfa;
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    bit [63:0] quiet[$];
    match_t records[$];
    match_t old[$];
    bit [31:0] stalls;
    bit [31:0] data;
    int status;
    int count;
    int dropped;

    pse_tb.startup();
    nfa = pse_tb.functions.workload_program();
    pse_tb.load_program(nfa, '1);
    pse_tb.functions.workload_symbols(symbols);
    pse_tb.words_of(symbols, words);

    // Start while the fill streams at full rate
    pse_tb.fill.rate_percent = 100;
    pse_tb.rearm();
    pse_tb.fill.offer(words);
    pse_tb.fill.wait_accepted($urandom_range(200, 500), 5000);
    pse_tb.start_pass(records);
    pse_tb.fill.withdraw();
    count = pse_tb.cfg.fill_count;
    if (!pse_tb.fill.gapless() || count != pse_tb.fill.fall_count || records.size() != count)
      pse_tb.fail($sformatf("start during the fill: %0d words, %0d up to the close, gapless %0b", count,
                            pse_tb.fill.fall_count, pse_tb.fill.gapless()));
    pse_tb.note($sformatf("start during a full-rate fill: %0d words, %0d records", count, records.size()));
    pse_tb.finish_pass(20000, stalls);
    check_capture(count);

    // Fill to the window end at full rate; the words after it are refused
    for (int i = 0; i < 6; i++) quiet.push_back(words[i]);
    pse_tb.fill_window(words, 100);
    pse_tb.fill.offer(quiet);
    pse_tb.host.link.idle(2);
    pse_tb.fill.withdraw();
    if (pse_tb.fill.accepted.size() != WINDOW_WORDS || !pse_tb.fill.gapless())
      pse_tb.fail($sformatf("full-rate fill took %0d words", pse_tb.fill.accepted.size()));
    pse_tb.sync_window();
    pse_tb.expect_register(REG_FILL_COUNT, 32'(WINDOW_WORDS), "FILL_COUNT at the window end");
    pse_tb.expect_register(REG_STATUS, 32'h8, "STATUS at the window end");
    check_capture(WINDOW_WORDS);
    pse_tb.run_pass("full window", stalls);

    // A partly filled window searches only its own words
    quiet.delete();
    for (int i = 0; i < 100; i++) quiet.push_back({4{make_symbol(8'h60 + 8'(i % 32), 4'd0, 4'd0)}});
    quiet[50][47:32] = make_symbol("K", 4'd0, 4'd0);
    pse_tb.fill_window(quiet, 100);
    pse_tb.run_pass("100 words after a full window", stalls);
    pse_tb.rearm();
    pse_tb.run_pass("window of no words", stalls);

    // Stop mid-pass with ready high
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    wait_taken($urandom_range(100, 600));
    stop_and_count("stop mid-pass", 1'b0, 1'b0, dropped);

    // Start after the stop, then stop during a long stall
    pse_tb.start_pass(records);
    wait_taken(50);
    pse_tb.sink.set_ready(READY_LOW);
    repeat (2000) @(posedge pse_tb.core_clk);
    stop_and_count("stop during a long stall", 1'b1, 1'b0, dropped);

    // Start after stop runs the whole window again
    pse_tb.sink.set_ready(READY_RANDOM, 70);
    pse_tb.run_pass("start after stop", stalls);

    // Stop and start in one write: the held record, then the whole new pass
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.start_pass(records);
    wait_taken(200);
    pse_tb.sink.set_ready(READY_LOW);
    repeat (100) @(posedge pse_tb.core_clk);
    old = pse_tb.sink.expected;
    pse_tb.sink.expected.delete();
    count = pse_tb.sink.taken.size();
    pse_tb.command(CONTROL_STOP | CONTROL_START);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.sink.wait_drained(100);
    repeat (3000) @(posedge pse_tb.core_clk);
    begin
      bit [39:0] seen[$] = pse_tb.sink.unmatched;
      int skip = seen.size() - records.size();
      if (skip < 0 || skip > 1 || (skip == 1 && seen[0] !== old[0].record))
        pse_tb.fail($sformatf("stop and start: %0d records, %0d expected after the held one", seen.size(), records.size()));
      for (int i = 0; i < records.size() && skip >= 0 && i + skip < seen.size(); i++)
        if (seen[i + skip] !== records[i].record) begin
          pse_tb.fail($sformatf("stop and start: record %0d is %s, expected %s", i, record_text(seen[i + skip]),
                                record_text(records[i].record)));
          break;
        end
      pse_tb.sink.unmatched.delete();
      pse_tb.sink.matched += seen.size();
      counter_value(REG_MATCHES_SENT, data);
      if (data != records.size() && data != records.size() + skip)
        pse_tb.fail($sformatf("stop and start: MATCHES_SENT %0d for %0d records", data, seen.size()));
      pse_tb.note($sformatf("stop and start in one write: %0d held, %0d of the new pass", skip, records.size()));
    end
    pse_tb.cfg.pass_state = PASS_IDLE;
    pse_tb.expect_register(REG_STATUS, 32'h8, "STATUS after stop and start");
    counter_value(REG_DROPPED, data);
    pse_tb.cfg.dropped = int'(data);

    // A second start while running changes nothing
    pse_tb.start_pass(records);
    wait_taken(200);
    pse_tb.command(CONTROL_START);
    pse_tb.finish_pass(40000, stalls);
    pse_tb.note("start while running had no effect");

    // Stops with DROPPED known exactly
    stop_exact("stop while draining", "xxxK", 40, PASS_DRAINING);
    stop_exact("stop while draining", "ABxKxxCDExxxxFGGHAB.K", 40, PASS_DRAINING);
    stop_exact("stop while draining", "ABCDEKFGGHABCDDEABFGGGH.K.xKABAB", 60, PASS_DRAINING);
    stop_exact("stop while running", "ABxKCDDExxxK", 400, PASS_RUNNING);

    // Stops in a stall just as a row of sixteen records arrives
    pse_tb.load_program(pse_tb.functions.hit_program(), '1);
    for (int single_rows = 15; single_rows <= 18; single_rows++) stop_after_full_row(single_rows);

    // A stop while idle changes nothing
    pse_tb.command(CONTROL_STOP);
    pse_tb.read_register(REG_DROPPED, data, status);
    pse_tb.read_register(REG_STATUS, data, status);
    pse_tb.read_register(REG_FILL_COUNT, data, status);
  endtask

  // Runs of this group, each in its own process and selected by +test
  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "fill_pass") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      fill_and_passes();
      pse_tb.finish_run();
    end
  end
endmodule
