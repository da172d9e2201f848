// Pattern search engine testbench

module pse_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pse_model::*;
  import pse_stimulus::*;
  import pse_ring::*;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_MIN = 320.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  realtime period_ns = 7.272;
  realtime ring_phase = 0.0;

  // Ports
  logic [63:0] fill_data;
  logic        fill_valid;
  logic        fill_ready;
  logic [39:0] report_record;
  logic        report_valid;
  logic        report_ready;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  scan_out;

  pse dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .fill_data     (fill_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .report_record (report_record),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  pse_ring_host host (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first)
  );

  pse_fill_source fill (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .fill_data (fill_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready)
  );

  pse_report_sink sink (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .report_record(report_record),
    .report_valid (report_valid),
    .report_ready (report_ready)
  );

  pse_runs_function functions ();
  pse_runs_search searches ();
  pse_runs_control controls ();
  pse_runs_fill fills ();
  pse_runs_reset resets ();

  // Model and run state
  pse_config cfg;
  nfa_search search;
  register_host regs;
  int num_counters = 16;
  string test_name = "workload";
  int seed = 1;
  realtime deadline = 4.0e6;
  int passes = 0;
  event go;
  bit claimed = 1'b0;
  int records_checked = 0;

  function automatic void fail(string text);
    regs.fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f us] %s", $realtime / 1000.0, text);
  endfunction

  // Verdict
  function automatic void finish_run();
    int total = regs.errors + host.link.errors + fill.errors + sink.errors;
    host.link.report();
    $display("%0d passes, %0d records checked, %0d errors", passes, records_checked + sink.matched, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Give up on a hung run
  initial forever begin
    #1000.0;
    if ($realtime > deadline) begin
      fail($sformatf("watchdog at %0.1f us with %0d frames unanswered and %0d records missing", $realtime / 1000.0,
                     host.link.frames.size(), sink.outstanding()));
      finish_run();
    end
  end

  // Clocks: core at +period_ns, ring at 40 ns with a random phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    cfg = new(num_counters);
    search = new(cfg);
    regs = new(host.link, cfg, num_counters);
    host.link.trace = $test$plusargs("trace_ring");
    ring_phase = $urandom_range(1000, 38999) / 1000.0;
    fork
      forever #(period_ns / 2.0) core_clk = !core_clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
      end
    join_none
    note($sformatf("run %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed, period_ns,
                   ring_phase));
    #1.0;
    -> go;
    #1.0;
    if (!claimed) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  // Enable the port checks
  function automatic void checking(bit on);
    host.checking = on;
    fill.checking = on;
    sink.checking = on;
  endfunction

  // Bring both domains out of reset and read the engine's ID
  task automatic startup(bit random_start = 1'b0);
    bit [31:0] id;
    int status;
    // Run unreset for a while, then assert both resets with an edge. An internal reset net that starts out
    // asserted would never fall in simulation, and registers behind a closed clock gate would stay unreset.
    #(random_start ? $urandom_range(100, 2000) * 1.0 : 100.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * 2);
    checking(1'b1);
    #(RESET_MIN);
    ring_rst_n = 1'b1;
    #($urandom_range(0, 40000) / 1000.0);
    core_rst_n = 1'b1;
    cfg = new(num_counters);
    search = new(cfg);
    regs.cfg = cfg;
    host.link.idle(4);
    host.link.read(REG_ID, id, status);
    if (status != STATUS_DONE || id[31:16] != ID_MAGIC || id[7:0] != ID_VERSION || id[15:8] < 8 || id[15:8] > 20)
      fail($sformatf("ID read %08h with status %s", id, status_text(status)));
    num_counters = int'(id[15:8]);
    cfg = new(num_counters);
    search = new(cfg);
    regs.cfg = cfg;
    regs.num_counters = num_counters;
    note($sformatf("engine ID %08h, %0d counters", id, num_counters));
  endtask

  // Register accesses through the checked host
  task automatic write_register(input bit [15:0] address, input bit [31:0] data, output int status);
    regs.write_register(address, data, status);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] data, output int status);
    regs.read_register(address, data, status);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] want, string what);
    regs.expect_register(address, want, what);
  endtask

  task automatic command(bit [31:0] bits);
    regs.command(bits);
  endtask

  // Open the fill; fill_ready must be high by the time the host sees done
  task automatic rearm();
    fill.clear();
    fill.may_accept = 1'b1;
    command(CONTROL_REARM);
    if (!fill_ready && fill.accepted.size() < WINDOW_WORDS) fail("fill_ready low after a rearm");
  endtask

  // Model window from the words the source saw accepted
  function automatic void sync_window();
    cfg.fill_open = 1'b1;
    cfg.fill_count = 0;
    foreach (fill.accepted[i])
      if (!cfg.accept_word(fill.accepted[i])) begin
        fail($sformatf("word %0d accepted beyond the window", i));
        break;
      end
  endfunction

  task automatic load_program(nfa_program nfa, value_set_t rows);
    regs.load_program(nfa, rows);
  endtask

  // Start a pass on the window and hand its expected records to the scoreboard
  task automatic start_pass(output match_t records[$]);
    bit was_open = cfg.fill_open;
    records_checked += sink.matched;
    sink.clear();
    command(CONTROL_START);
    fill.may_accept = 1'b0;
    if (was_open && fill_ready) fail("fill_ready high after a start");
    if (was_open) sync_window();
    cfg.fill_open = 1'b0;
    cfg.pass_state = cfg.fill_count == 0 ? PASS_IDLE : PASS_RUNNING;
    search.search(cfg.fill_count, records);
    if (search.unknown_lookups > 0) fail($sformatf("pass reads %0d class rows the host never wrote", search.unknown_lookups));
    sink.expect_records(records);
    passes++;
  endtask

  // Wait for the records, then the pass must be idle with its counts
  task automatic finish_pass(input int limit_cycles, output bit [31:0] stalls);
    bit [31:0] state;
    int status;
    sink.wait_drained(limit_cycles);
    for (int polls = 0; polls < 200; polls++) begin
      host.link.read(REG_STATUS, state, status);
      if (status == STATUS_DONE && state[1:0] == PASS_IDLE) break;
    end
    if (sink.outstanding() > 0) fail($sformatf("pass idle with %0d records not delivered", sink.outstanding()));
    cfg.pass_state = PASS_IDLE;
    if (state !== cfg.status_register()) fail($sformatf("STATUS %08h after a pass, expected %08h", state, cfg.status_register()));
    host.link.idle(2);
    sink.check_settled("after the pass");
    expect_register(REG_ROWS_DONE, 32'(cfg.fill_count), "ROWS_DONE");
    expect_register(REG_MATCHES_SENT, 32'(sink.taken.size()), "MATCHES_SENT");
    host.link.read(REG_STALL_CYCLES, stalls, status);
  endtask

  // One whole pass on words already accepted or about to be
  task automatic run_pass(input string what, output bit [31:0] stalls);
    match_t records[$];
    start_pass(records);
    note($sformatf("%s: pass over %0d rows, %0d records", what, cfg.fill_count, records.size()));
    finish_pass(cfg.fill_count * 20 + records.size() * 20 + 2000, stalls);
  endtask

  // Fill a window at a given rate and wait for the words to be taken
  task automatic fill_window(bit [63:0] words[$], int rate_percent);
    int count = words.size() < WINDOW_WORDS ? words.size() : WINDOW_WORDS;
    fill.withdraw();
    fill.rate_percent = rate_percent;
    rearm();
    fill.offer(words);
    fill.wait_accepted(count, count * 400 / rate_percent + 200);
    host.link.idle(1);
  endtask

  task automatic scramble_tables(int rows);
    regs.scramble_tables(rows);
  endtask

  // Pack symbol text into words
  function automatic void words_of(bit [15:0] symbols[$], ref bit [63:0] words[$]);
    while (symbols.size() % 4 != 0) symbols.push_back(make_symbol(8'h2E, 4'd0, 4'd0));
    pack_words(symbols, words);
  endfunction
endmodule
