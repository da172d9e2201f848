// Configuration and ring runs

module pse_runs_control;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;

  // Poll STATUS until the pass reaches a state
  task automatic wait_state(int state, string what);
    bit [31:0] data;
    int status;
    for (int polls = 0; polls < 100; polls++) begin
      pse_tb.host.link.read(REG_STATUS, data, status);
      if (status == STATUS_DONE && data[1:0] == state) return;
    end
    pse_tb.fail($sformatf("%s: pass never reached state %0d", what, state));
  endtask

  // The result register keeps the outcome of the last access taken
  task automatic check_result(int want, bit [31:0] want_data, bit data_known, string what);
    int status;
    bit [31:0] data;
    bit lost;
    pse_tb.host.link.transact(OP_RESULT, 16'($urandom), $urandom, status, data, lost);
    if (lost || status != want || (data_known && data !== want_data))
      pse_tb.fail($sformatf("result read %s: %s with %08h, expected %s with %08h", what, status_text(status), data,
                            status_text(want), want_data));
  endtask

  // Every access that a pass must refuse, then the pass must still be in its state
  task automatic refusals(int state, string what);
    bit [31:0] data;
    int status;
    pse_tb.write_register(position_address(5), $urandom, status);
    pse_tb.write_register(counter_address(0), $urandom, status);
    pse_tb.write_register(REG_WINDOW_BASE, $urandom, status);
    pse_tb.write_register(REG_STATUS_MASK, $urandom, status);
    pse_tb.write_register(class_address($urandom_range(0, 3), "a", 0), $urandom, status);
    pse_tb.write_register(capture_address(1, 1), $urandom, status);
    pse_tb.read_register(class_address($urandom_range(0, 3), "a", 0), data, status);
    pse_tb.read_register(capture_address(0, 0), data, status);
    pse_tb.read_register(REG_WINDOW_BASE, data, status);
    pse_tb.read_register(position_address(5), data, status);
    pse_tb.command(CONTROL_REARM);
    pse_tb.command(CONTROL_START);
    pse_tb.write_register(REG_WINDOW_BASE, $urandom, status);
    check_result(STATUS_REFUSED, 32'h0, 1'b0, "after a refused write");
    pse_tb.host.link.read(REG_STATUS, data, status);
    if (data[1:0] != state) pse_tb.fail($sformatf("%s: state %0d after the refused accesses", what, data[1:0]));
    pse_tb.note($sformatf("%s: writes and table or capture reads refused", what));
  endtask

  function automatic nfa_program simple_program(string values);
    nfa_program nfa = new();
    void'(nfa.add_step(0, letters(values), 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    nfa.window_base = 26'($urandom);
    return nfa;
  endfunction

  function automatic string repeat_text(string text, int count);
    string result = "";
    repeat (count) result = {result, text};
    return result;
  endfunction

  function automatic void text_words(string text, ref bit [63:0] words[$]);
    bit [15:0] symbols[$];
    text_symbols(text, symbols);
    pse_tb.words_of(symbols, words);
  endfunction

  // Send writes back to back and keep those that the engine took
  task automatic burst(bit [15:0] addresses[$], bit [31:0] values[$]);
    int statuses[$];
    pse_tb.host.link.write_burst(addresses, values, statuses);
    foreach (addresses[i]) begin
      int allowed = write_outcome(addresses[i], values[i], pse_tb.num_counters, 1'b0, 1'b0);
      if (statuses[i] != STATUS_PENDING && !(allowed & status_bit(statuses[i])))
        pse_tb.fail($sformatf("write %08h to %04h: status %s", values[i], addresses[i], status_text(statuses[i])));
      pse_tb.cfg.write(addresses[i], values[i]);
    end
  endtask

  // Read back every POSITION and COUNTER register
  task automatic read_all(string what);
    bit [31:0] data;
    int status;
    int errors_before = pse_tb.regs.errors;
    for (int p = 0; p < POSITIONS; p++) pse_tb.read_register(position_address(p), data, status);
    for (int c = 0; c < pse_tb.num_counters; c++) pse_tb.read_register(counter_address(c), data, status);
    pse_tb.read_register(REG_WINDOW_BASE, data, status);
    pse_tb.read_register(REG_STATUS_MASK, data, status);
    if (pse_tb.regs.errors > errors_before) pse_tb.fail($sformatf("register readback after %s", what));
  endtask

  // First and last register of each array, written and read back
  task automatic array_ends();
    bit [31:0] data;
    int status;
    bit [15:0] ends[$] = '{position_address(0), position_address(POSITIONS - 1), counter_address(0),
                           counter_address(pse_tb.num_counters - 1), class_address(0, 0, 0), class_address(3, 255, 1),
                           capture_address(0, 0), capture_address(0, 1), capture_address(WINDOW_WORDS - 1, 0),
                           capture_address(WINDOW_WORDS - 1, 1)};
    foreach (ends[i]) pse_tb.write_register(ends[i], $urandom, status);
    foreach (ends[i]) pse_tb.read_register(ends[i], data, status);
    for (int lane = 0; lane < LANES; lane++) begin
      pse_tb.read_register(class_address(lane, 0, 0), data, status);
      pse_tb.read_register(class_address(lane, 255, 1), data, status);
    end
    pse_tb.note("first and last POSITION, COUNTER, CLASS and CAPTURE registers written and read back");
  endtask

  // A write to one register must change no other
  task automatic register_isolation();
    bit [15:0] addresses[$];
    bit [31:0] values[$];

    // Positions in rising order, then position 0 again
    for (int p = 0; p < POSITIONS; p++) begin
      addresses.push_back(position_address(p));
      values.push_back({16'(p * 977 + 1), 9'd0, 7'(p)});
    end
    addresses.push_back(position_address(0));
    values.push_back(32'h5A5A_007F);
    burst(addresses, values);
    read_all("rising position writes");

    // Every other register and unmapped address, with each value of the low address bits
    addresses.delete();
    values.delete();
    for (int low = 0; low < POSITIONS; low++) begin
      addresses.push_back(16'(low));
      values.push_back(low == REG_CONTROL ? 32'h0 : $urandom);
      addresses.push_back(16'h0140 + 16'(low));
      values.push_back($urandom);
      addresses.push_back(counter_address(low));
      values.push_back(low < pse_tb.num_counters ? {1'b1, 9'd0, 6'(63 - low), 8'(low + 100), 8'(low)} : $urandom);
      addresses.push_back(class_address(low % 4, 192 + low / 2, low % 2));
      values.push_back($urandom);
      addresses.push_back(capture_address(512 + low / 2, low % 2));
      values.push_back($urandom);
    end
    burst(addresses, values);
    read_all("writes to every other register");

    // Positions in falling order, then position 63 again
    addresses.delete();
    values.delete();
    for (int p = POSITIONS - 1; p >= 0; p--) begin
      addresses.push_back(position_address(p));
      values.push_back({16'(p * 531 + 7), 9'd0, 7'(127 - p)});
    end
    addresses.push_back(position_address(POSITIONS - 1));
    values.push_back(32'hA5A5_0000);
    burst(addresses, values);
    read_all("falling position writes");

    // Counters in falling order
    addresses.delete();
    values.delete();
    for (int c = pse_tb.num_counters - 1; c >= 0; c--) begin
      addresses.push_back(counter_address(c));
      values.push_back({c[0], 9'd0, 6'(c * 5), 8'(255 - c), 8'(c * 17)});
    end
    burst(addresses, values);
    read_all("counter writes");
    pse_tb.note("every POSITION and COUNTER register read back after writes to the others");
  endtask

  task automatic configuration();
    bit [31:0] data;
    bit [31:0] stalls;
    bit [63:0] words[$];
    match_t records[$];
    int status;
    int statuses[$];
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    bit [15:0] unmapped[$] = '{16'h000A, 16'h00FF, 16'h0140, 16'h0300, 16'h0800, 16'h1800, 16'h2000, 16'h3FFF,
                                16'h4800, 16'h8000, 16'hFFFF};
    int last_taken = -1;

    pse_tb.startup();

    // Registers written and read back while idle
    pse_tb.write_register(REG_WINDOW_BASE, 32'hFFFF_FFFF, status);
    pse_tb.read_register(REG_WINDOW_BASE, data, status);
    pse_tb.write_register(REG_STATUS_MASK, 32'hFFFF_FFFF, status);
    pse_tb.read_register(REG_STATUS_MASK, data, status);
    for (int i = 0; i < 12; i++) begin
      int p = i < 4 ? i * 21 : $urandom_range(0, POSITIONS - 1);
      pse_tb.write_register(position_address(p), $urandom, status);
      pse_tb.read_register(position_address(p), data, status);
    end
    for (int c = 0; c <= pse_tb.num_counters; c++) begin
      pse_tb.write_register(counter_address(c), $urandom, status);
      pse_tb.read_register(counter_address(c), data, status);
    end
    foreach (unmapped[i]) begin
      pse_tb.write_register(unmapped[i], $urandom, status);
      pse_tb.read_register(unmapped[i], data, status);
    end
    for (bit [15:0] address = REG_ID; address <= REG_DROPPED; address++) begin
      pse_tb.write_register(address, address == REG_CONTROL ? 32'h0 : $urandom, status);
      pse_tb.read_register(address, data, status);
    end
    pse_tb.expect_register(REG_ID, {ID_MAGIC, 8'(pse_tb.num_counters), ID_VERSION}, "ID after writes");
    check_result(STATUS_DONE, {ID_MAGIC, 8'(pse_tb.num_counters), ID_VERSION}, 1'b1, "after a read");
    check_result(STATUS_DONE, {ID_MAGIC, 8'(pse_tb.num_counters), ID_VERSION}, 1'b1, "read twice");
    pse_tb.write_register(REG_STATUS_MASK, 32'h3, status);
    check_result(STATUS_DONE, 32'h0, 1'b0, "after a write");
    pse_tb.note("registers, unmapped and read-only addresses checked");
    array_ends();
    register_isolation();

    // Table load as back-to-back writes, then read back from every lane
    pse_tb.scramble_tables(256);
    for (int i = 0; i < 40; i++) begin
      int value = $urandom_range(0, 255);
      for (int lane = 0; lane < LANES; lane++)
        pse_tb.read_register(class_address(lane, value, $urandom_range(0, 1)), data, status);
    end
    pse_tb.note($sformatf("class tables loaded back to back, %0d busy so far", pse_tb.host.link.busy_count));

    // Writes to one register back to back: a busy frame must change nothing
    for (int i = 0; i < 7; i++) begin
      addresses.push_back(REG_WINDOW_BASE);
      values.push_back(32'(i + 1) << 20 | 32'($urandom_range(0, 'hFFFFF)));
    end
    begin
      int ids[$];
      foreach (addresses[i]) ids.push_back(pse_tb.host.link.queue_frame(OP_WRITE, addresses[i], values[i]));
      foreach (ids[i]) begin
        pse_tb.host.link.wait_frame(ids[i]);
        statuses.push_back(pse_tb.host.link.frames[ids[i]].status);
        if (statuses[i] inside {STATUS_DONE, STATUS_PENDING}) last_taken = i;
        pse_tb.host.link.frames.delete(ids[i]);
      end
    end
    if (last_taken < 0 || !(STATUS_BUSY inside {statuses}))
      pse_tb.fail($sformatf("back-to-back writes: last taken %0d, no busy frame", last_taken));
    else begin
      pse_tb.host.link.idle(20);
      pse_tb.cfg.window_base = values[last_taken][25:0];
      pse_tb.read_register(REG_WINDOW_BASE, data, status);
    end

    // Capture refused while the fill is open
    pse_tb.load_program(simple_program("ab"), '1);
    text_words("xxaxxxbxxxxaxxxxxxxxabxxxxxxxxxxxxxxxxxx", words);
    pse_tb.fill_window(words, 100);
    pse_tb.expect_register(REG_STATUS, 32'h4, "STATUS with the fill open");
    pse_tb.write_register(capture_address(3, 0), $urandom, status);
    pse_tb.read_register(capture_address(3, 1), data, status);
    pse_tb.read_register(class_address(2, "a", 0), data, status);
    pse_tb.run_pass("window closed by the start", stalls);
    pse_tb.read_register(capture_address(3, 0), data, status);
    pse_tb.write_register(capture_address(3, 0), 32'h0061_0061, status);
    pse_tb.read_register(capture_address(3, 0), data, status);
    pse_tb.run_pass("capture word written over the ring", stalls);

    // Refusals while the pass runs, stalled by report_ready
    pse_tb.load_program(simple_program("a"), '1);
    text_words(repeat_text("aaab", 200), words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_LOW);
    pse_tb.start_pass(records);
    wait_state(PASS_RUNNING, "stalled pass");
    refusals(PASS_RUNNING, "running");
    pse_tb.sink.set_ready(READY_RANDOM, 60);
    pse_tb.finish_pass(40000, stalls);

    // Refusals while the pass drains
    text_words("xxaxxxxxxaxxxxxxxxxx", words);
    pse_tb.fill_window(words, 100);
    pse_tb.sink.set_ready(READY_LOW);
    pse_tb.start_pass(records);
    wait_state(PASS_DRAINING, "draining pass");
    refusals(PASS_DRAINING, "draining");
    pse_tb.sink.set_ready(READY_HIGH);
    pse_tb.finish_pass(40000, stalls);

    // Nothing that was refused changed
    pse_tb.read_register(position_address(5), data, status);
    pse_tb.read_register(counter_address(0), data, status);
    pse_tb.read_register(REG_WINDOW_BASE, data, status);
    pse_tb.read_register(REG_STATUS_MASK, data, status);
    pse_tb.read_register(class_address(1, "a", 0), data, status);
    pse_tb.read_register(capture_address(1, 1), data, status);
    pse_tb.note("refused accesses changed nothing");
  endtask

  // Raw words: first, valid and data for up to five cycles
  function automatic int raw(bit [4:0][15:0] words, int count, bit [4:0] valid, bit [4:0] first);
    return pse_tb.host.link.queue_words(words, count, valid, first);
  endfunction

  task automatic expect_unchanged(int id, string what);
    pse_tb.host.link.wait_frame(id);
    if (pse_tb.host.link.frames[id].parsed) pse_tb.fail($sformatf("%s was answered as a frame for this node", what));
    pse_tb.host.link.frames.delete(id);
  endtask

  task automatic ring_errors();
    bit [31:0] data;
    int status;
    bit lost;
    bit [4:0][15:0] words;
    bit [31:0] intruder = 32'h0123_4567;
    int id;

    pse_tb.startup();
    pse_tb.write_register(REG_WINDOW_BASE, 32'h0155_AAAA, status);
    pse_tb.write_register(REG_STATUS_MASK, 32'h5, status);

    // No-op frames with reserved bits and data
    for (int i = 0; i < 4; i++) begin
      id = pse_tb.host.link.queue_frame(OP_NOOP, 16'($urandom), $urandom, NODE_ADDRESS, 6'($urandom));
      pse_tb.host.link.wait_frame(id);
      if (pse_tb.host.link.frames[id].status != STATUS_DONE) pse_tb.fail("no-op frame not done");
      pse_tb.host.link.frames.delete(id);
    end

    // Frames for other nodes pass unchanged and do nothing
    for (int i = 0; i < 6; i++) begin
      bit [7:0] node;
      do node = 8'($urandom); while (node == NODE_ADDRESS);
      expect_unchanged(pse_tb.host.link.queue_frame(OP_WRITE, REG_WINDOW_BASE, intruder, node), "frame for another node");
    end

    // Cut short by a first word, by a cycle without valid, and first in the middle
    words = {16'h0000, intruder[15:0], intruder[31:16], REG_WINDOW_BASE, {NODE_ADDRESS, OP_WRITE, 6'd0}};
    for (int cut = 1; cut < 5; cut++) begin
      id = raw(words, cut, 5'b11111, 5'b00001);
      pse_tb.read_register(REG_WINDOW_BASE, data, status);
      expect_unchanged(id, "frame cut short by a first word");
    end
    for (int gap = 1; gap < 5; gap++) begin
      bit [4:0] valid = 5'b11111;
      valid[gap] = 1'b0;
      expect_unchanged(raw(words, 5, valid, 5'b00001), "frame with a cycle without valid");
      expect_unchanged(raw({5{16'h0000}}, 1, 5'b00000, 5'b00000), "idle word");
    end
    for (int middle = 1; middle < 5; middle++) begin
      bit [4:0] first = 5'b00001;
      first[middle] = 1'b1;
      expect_unchanged(raw(words, 5, 5'b11111, first), "frame with a first word in the middle");
    end
    pse_tb.read_register(REG_WINDOW_BASE, data, status);

    // A whole frame followed by stray valid words
    id = pse_tb.host.link.queue_frame(OP_READ, REG_STATUS_MASK, 32'h0);
    expect_unchanged(raw(words, 3, 5'b00111, 5'b00000), "stray words after a frame");
    pse_tb.host.link.wait_frame(id);
    if (!(pse_tb.host.link.frames[id].status inside {STATUS_DONE, STATUS_PENDING})) pse_tb.fail("read after stray words");
    pse_tb.host.link.frames.delete(id);
    pse_tb.note("malformed frames passed unchanged");

    // Random words; frames for this node among them only read
    for (int i = 0; i < 120; i++) begin
      bit [4:0][15:0] noise;
      bit [4:0] valid;
      bit [4:0] first;
      for (int k = 0; k < 5; k++) begin
        noise[k] = 16'($urandom);
        valid[k] = $urandom_range(0, 9) > 0;
        first[k] = $urandom_range(0, 5) == 0;
        if (noise[k][15:8] == NODE_ADDRESS && noise[k][7:6] == OP_WRITE) noise[k][7:6] = OP_RESULT;
      end
      void'(raw(noise, 5, valid, first));
    end
    pse_tb.host.link.foreign_percent = 40;
    for (int i = 0; i < 10; i++) pse_tb.read_register(REG_WINDOW_BASE, data, status);
    pse_tb.host.link.foreign_percent = 0;
    pse_tb.host.link.idle(20);
    pse_tb.read_register(REG_STATUS_MASK, data, status);
    pse_tb.host.link.transact(OP_RESULT, 16'h0, 32'h0, status, data, lost);
    pse_tb.note("random words and frames for other nodes passed, forwarding latency held");
  endtask

  // Runs of this group, each in its own process and selected by +test
  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "config") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      configuration();
      pse_tb.finish_run();
    end
  end

  initial begin
    @(pse_tb.go);
    if (pse_tb.test_name == "ring") begin
      pse_tb.claimed = 1'b1;
      void'($urandom(pse_tb.seed));
      ring_errors();
      pse_tb.finish_run();
    end
  end
endmodule
