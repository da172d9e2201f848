// Reset runs

module pse_runs_reset;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_MIN = 320.0;
  localparam bit [31:0] BEFORE = 32'h0123_4567;
  localparam bit [31:0] SWEEP = 32'h02AB_CDEF;
  localparam bit [31:0] MASK_VALUE = 32'h9;

  // Outcomes seen across a sweep
  int outcome_count[int];
  bit read_done;

  // Move an asynchronous reset edge clear of both clocks' rising edges
  function automatic realtime clear_of_edges(realtime when);
    for (int i = 0; i < 40; i++) begin
      realtime core_since = when - pse_tb.period_ns / 2.0;
      realtime ring_since = when - pse_tb.ring_phase;
      core_since = core_since - $floor(core_since / pse_tb.period_ns) * pse_tb.period_ns;
      ring_since = ring_since - $floor(ring_since / RING_PERIOD) * RING_PERIOD;
      if (core_since > 0.4 && core_since < pse_tb.period_ns - 0.4 && ring_since > 0.4 && ring_since < RING_PERIOD - 0.4)
        return when;
      when += 0.3;
    end
    return when;
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Drive the reset pins; the model forgets what a core reset clears
  task automatic assert_resets(bit core, bit ring);
    if (core) begin
      pse_tb.core_rst_n = 1'b0;
      pse_tb.cfg.core_reset();
      pse_tb.fill.may_accept = 1'b0;
    end
    if (ring) pse_tb.ring_rst_n = 1'b0;
  endtask

  task automatic release_resets();
    pse_tb.core_rst_n = 1'b1;
    pse_tb.ring_rst_n = 1'b1;
  endtask

  // Every register that a core reset clears
  task automatic check_cleared(string what);
    pse_tb.expect_register(REG_STATUS, 32'h0, {what, ": STATUS"});
    pse_tb.expect_register(REG_FILL_COUNT, 32'h0, {what, ": FILL_COUNT"});
    pse_tb.expect_register(REG_ROWS_DONE, 32'h0, {what, ": ROWS_DONE"});
    pse_tb.expect_register(REG_MATCHES_SENT, 32'h0, {what, ": MATCHES_SENT"});
    pse_tb.expect_register(REG_STALL_CYCLES, 32'h0, {what, ": STALL_CYCLES"});
    pse_tb.expect_register(REG_DROPPED, 32'h0, {what, ": DROPPED"});
    pse_tb.expect_register(REG_WINDOW_BASE, 32'h0, {what, ": WINDOW_BASE"});
    pse_tb.expect_register(REG_STATUS_MASK, 32'h0, {what, ": STATUS_MASK"});
    pse_tb.expect_register(position_address($urandom_range(0, POSITIONS - 1)), 32'h0, {what, ": POSITION"});
    pse_tb.expect_register(counter_address(0), 32'h0, {what, ": COUNTER"});
  endtask

  // A WINDOW_BASE access with the resets asserted at an offset from the ring edge that takes it
  task automatic reset_across_access(bit core, bit ring, bit write, realtime offset);
    int status;
    bit [31:0] data;
    int id;
    realtime take_time;
    realtime when;
    bit answered;

    pse_tb.write_register(REG_WINDOW_BASE, BEFORE, status);
    pse_tb.write_register(REG_STATUS_MASK, MASK_VALUE, status);
    id = pse_tb.host.link.queue_frame(write ? OP_WRITE : OP_READ, REG_WINDOW_BASE, write ? SWEEP : 32'h0);
    while (pse_tb.host.link.frames[id].sampled == 0) @(posedge pse_tb.ring_clk);
    take_time = pse_tb.host.link.frames[id].time_first + 4 * RING_PERIOD;
    when = clear_of_edges(take_time + offset);
    wait_until(when);
    assert_resets(core, ring);
    wait_until(when + RESET_MIN);
    release_resets();
    pse_tb.host.link.wait_frame(id);
    answered = pse_tb.host.link.frames[id].parsed && !pse_tb.host.link.frames[id].lost;
    status = answered ? pse_tb.host.link.frames[id].status : -1;
    data = {pse_tb.host.link.frames[id].returned[2], pse_tb.host.link.frames[id].returned[3]};
    pse_tb.host.link.frames.delete(id);

    // Outcome of the frame itself
    if (status == STATUS_PENDING && !ring) pse_tb.host.link.resolve(status, data);
    if (outcome_count.exists(status)) outcome_count[status]++;
    else outcome_count[status] = 1;
    if (core && !ring && !(status inside {STATUS_DONE, STATUS_CORE_RESET}))
      pse_tb.fail($sformatf("core reset %0.1f ns after the take: access ended with %s", offset, status_text(status)));
    if (!core && answered && !(status inside {STATUS_DONE, STATUS_PENDING}))
      pse_tb.fail($sformatf("ring reset %0.1f ns after the take: frame status %s", offset, status_text(status)));
    if (!write && status == STATUS_DONE && data !== BEFORE)
      pse_tb.fail($sformatf("reset %0.1f ns after the take: read done with %08h, expected %08h", offset, data, BEFORE));
    if (core && !ring && offset <= -3 * RING_PERIOD && status != STATUS_CORE_RESET)
      pse_tb.fail($sformatf("frame %0.1f ns into a core reset got %s", -offset, status_text(status)));

    // What the engine holds afterwards
    pse_tb.host.link.idle(2);
    pse_tb.host.link.read(REG_WINDOW_BASE, data, status);
    if (core) begin
      if (data !== 32'h0) pse_tb.fail($sformatf("core reset %0.1f ns after the take: WINDOW_BASE %08h", offset, data));
    end else if (write && (when > take_time || answered)) begin
      if (data !== SWEEP) pse_tb.fail($sformatf("ring reset %0.1f ns after the take: write lost, %08h", offset, data));
    end else if (!write || when < take_time) begin
      if (data !== BEFORE) pse_tb.fail($sformatf("ring reset %0.1f ns after the take: WINDOW_BASE %08h", offset, data));
    end else if (data !== BEFORE && data !== SWEEP) begin
      pse_tb.fail($sformatf("ring reset %0.1f ns after the take: WINDOW_BASE %08h", offset, data));
    end
    pse_tb.cfg.window_base = data[25:0];
    pse_tb.host.link.read(REG_STATUS_MASK, data, status);
    if (data !== (core ? 32'h0 : MASK_VALUE))
      pse_tb.fail($sformatf("reset %0.1f ns after the take: next read returned %08h", offset, data));
  endtask

  // Sweep the assertion over every core and ring cycle of a transfer, at the minimum length
  task automatic sweep(bit core, bit ring, string what);
    int steps = int'((12 * RING_PERIOD + 60.0) / pse_tb.period_ns);
    outcome_count.delete();
    reset_across_access(core, ring, 1'b1, -3.5 * RING_PERIOD);
    for (int k = 0; k < steps; k++) begin
      realtime offset = -60.0 + k * pse_tb.period_ns;
      reset_across_access(core, ring, 1'b1, offset);
      reset_across_access(core, ring, 1'b0, offset + pse_tb.period_ns / 2.0);
    end
    pse_tb.note($sformatf("%s across a transfer, %0d offsets: %0d done, %0d core in reset, %0d lost with the ring",
                          what, steps, outcome_count.exists(STATUS_DONE) ? outcome_count[STATUS_DONE] : 0,
                          outcome_count.exists(STATUS_CORE_RESET) ? outcome_count[STATUS_CORE_RESET] : 0,
                          outcome_count.exists(-1) ? outcome_count[-1] : 0));
  endtask

  // A frame that reaches the node in the first cycles after the release, and a fill word offered then
  task automatic first_cycle(bit core, bit ring, int cycle_after, bit [31:0] value);
    realtime start_time = clear_of_edges($realtime + 1.0);
    realtime release_time;
    realtime word_edge;
    int id;
    int status;
    bit [31:0] data;
    bit [63:0] offered[$];

    offered.push_back({$urandom, $urandom});
    wait_until(start_time);
    assert_resets(core, ring);
    pse_tb.fill.offer(offered);
    release_time = clear_of_edges(start_time + RESET_MIN);
    word_edge = pse_tb.host.link.next_edge_after(release_time) + cycle_after * RING_PERIOD - (ring ? 0 : 4) * RING_PERIOD;
    while ($realtime < word_edge - RING_PERIOD - 1.0) @(posedge pse_tb.ring_clk);
    id = pse_tb.host.link.queue_frame(OP_WRITE, REG_WINDOW_BASE, value);
    wait_until(release_time);
    release_resets();
    pse_tb.host.link.wait_frame(id);
    status = pse_tb.host.link.frames[id].parsed ? pse_tb.host.link.frames[id].status : -1;
    pse_tb.host.link.frames.delete(id);
    if (!(status inside {STATUS_DONE, STATUS_PENDING}) && !(status == STATUS_BUSY && ring) &&
        !(status == STATUS_CORE_RESET && core))
      pse_tb.fail($sformatf("access %0d cycles after the release: status %s", cycle_after, status_text(status)));
    if (status == STATUS_PENDING) pse_tb.host.link.resolve(status, data);
    if (status != STATUS_DONE) pse_tb.host.link.write(REG_WINDOW_BASE, value, status);
    pse_tb.expect_register(REG_WINDOW_BASE, value & 32'h03FF_FFFF, "access after the release");
    pse_tb.cfg.window_base = value[25:0];
    pse_tb.fill.withdraw();
  endtask

  // Resets during a pass with records flowing, a ring access in flight and the source offering words
  task automatic traffic(bit core, bit ring, realtime length);
    nfa_program nfa = pse_tb.functions.workload_program();
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    match_t records[$];
    bit [31:0] stalls;
    bit [31:0] data;
    int status;
    int before_reset;
    realtime when;

    pse_tb.load_program(nfa, '1);
    pse_tb.functions.workload_symbols(symbols);
    pse_tb.words_of(symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_RANDOM, 50);
    pse_tb.start_pass(records);
    for (int i = 0; i < 20000 && pse_tb.sink.taken.size() < 100; i++) @(posedge pse_tb.core_clk);
    pse_tb.fill.offer(words);
    read_done = 1'b0;
    fork
      begin
        pse_tb.host.link.read(REG_ID, data, status);
        read_done = 1'b1;
      end
    join_none
    when = clear_of_edges($realtime + $urandom_range(0, 40000) / 1000.0);
    wait_until(when);
    before_reset = pse_tb.sink.taken.size();
    assert_resets(core, ring);
    wait_until(clear_of_edges(when + length));
    release_resets();
    while (!read_done) @(posedge pse_tb.ring_clk);
    pse_tb.fill.withdraw();
    if (core) begin
      value_set_t used = '0;
      pse_tb.sink.abandon();
      repeat (300) @(posedge pse_tb.core_clk);
      pse_tb.sink.check_settled("after a core reset in a pass");
      check_cleared("core reset in a pass");

      // Rewrite what the reset cleared, then a whole new pass
      foreach (symbols[i]) used[symbols[i][7:0]] = 1'b1;
      pse_tb.load_program(nfa, used);
      pse_tb.fill_window(words, 100);
      pse_tb.sink.set_ready(READY_HIGH);
      pse_tb.run_pass("new pass after a core reset in a pass", stalls);
    end else begin
      pse_tb.finish_pass(40000, stalls);
    end
    pse_tb.note($sformatf("reset (core %0b, ring %0b) of %0.1f ns during a pass: %0d records before it", core, ring,
                          length, before_reset));
  endtask

  // Core reset while the fill streams with fill_ready high, a given time after a core edge
  task automatic reset_during_fill(bit ring, realtime phase);
    bit [63:0] words[$];
    realtime when;
    for (int i = 0; i < 300; i++) words.push_back({$urandom, $urandom});
    pse_tb.fill.withdraw();
    pse_tb.fill.rate_percent = 70;
    pse_tb.rearm();
    pse_tb.fill.offer(words);
    pse_tb.fill.wait_accepted(40, 2000);
    @(posedge pse_tb.core_clk);
    when = clear_of_edges($realtime + phase);
    wait_until(when);
    if (pse_tb.fill_ready !== 1'b1) pse_tb.fail("fill_ready low in the middle of a fill");
    assert_resets(1'b1, ring);
    wait_until(clear_of_edges(when + RESET_MIN));
    release_resets();
    repeat (20) @(posedge pse_tb.core_clk);
    if (pse_tb.fill_ready !== 1'b0) pse_tb.fail("fill open after a core reset during the fill");
    pse_tb.fill.withdraw();
    pse_tb.host.link.idle(2);
    check_cleared("core reset during the fill");
    pse_tb.note($sformatf("core reset %0.1f ns after a core edge during a fill: fill closed, %0d words before it",
                          phase, pse_tb.fill.accepted.size()));
  endtask

  // Stale class rows after a core reset cause no match once every row is rewritten
  task automatic stale_rows();
    nfa_program nfa = pse_tb.functions.dense_program();
    bit [15:0] symbols[$];
    bit [63:0] words[$];
    bit [31:0] stalls;
    string alphabet = "abcdefghijklmnopqrstuvwxyz";
    pse_tb.scramble_tables(256);
    wait_until(clear_of_edges($realtime + 3.0));
    assert_resets(1'b1, 1'b0);
    wait_until(clear_of_edges($realtime + RESET_MIN));
    release_resets();
    for (int i = 0; i < 4 * 200; i++) symbols.push_back(make_symbol(alphabet[$urandom_range(0, 25)], 4'd0, 4'd0));
    pse_tb.load_program(nfa, '1);
    pse_tb.words_of(symbols, words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.run_pass("every class row rewritten after a core reset", stalls);
  endtask

  task automatic core_reset();
    pse_tb.startup(1'b1);
    reset_during_fill(1'b0, 1.0);
    reset_during_fill(1'b0, 5.0);
    traffic(1'b1, 1'b0, RESET_MIN);
    first_cycle(1'b1, 1'b0, 0, 32'h0000_0A5A);
    first_cycle(1'b1, 1'b0, 1, 32'h0000_0B5B);
    first_cycle(1'b1, 1'b0, 2, 32'h0000_0C5C);
    sweep(1'b1, 1'b0, "core reset");
    stale_rows();
    traffic(1'b1, 1'b0, RESET_MIN + $urandom_range(0, 400));
  endtask

  task automatic ring_reset();
    pse_tb.startup(1'b1);
    traffic(1'b0, 1'b1, RESET_MIN);
    first_cycle(1'b0, 1'b1, 0, 32'h0000_1A5A);
    first_cycle(1'b0, 1'b1, 1, 32'h0000_1B5B);
    sweep(1'b0, 1'b1, "ring reset");
    traffic(1'b0, 1'b1, RESET_MIN + $urandom_range(0, 400));
  endtask

  task automatic both_resets();
    pse_tb.startup(1'b1);
    reset_during_fill(1'b1, 2.0);
    traffic(1'b1, 1'b1, RESET_MIN);
    first_cycle(1'b1, 1'b1, 0, 32'h0000_2A5A);
    first_cycle(1'b1, 1'b1, 1, 32'h0000_2B5B);
    sweep(1'b1, 1'b1, "both resets");
    traffic(1'b1, 1'b1, RESET_MIN + $urandom_range(0, 400));
  endtask

  // Runs of this group, each in its own process and selected by +test
  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "reset_core") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      core_reset();
      pse_tb.finish_run();
    end
  end

  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "reset_ring") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      ring_reset();
      pse_tb.finish_run();
    end
  end

  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "reset_both") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      both_resets();
      pse_tb.finish_run();
    end
  end
endmodule
