// Report stream sink and scoreboard

module pse_report_sink
  import pse_model::*;
  import pse_stimulus::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [39:0] report_record,
  input  logic        report_valid,
  output logic        report_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 1.0;
  localparam int STALL_BEFORE_BURST = 24;
  localparam int BURST_RECORDS = 8;

  // Ready pattern
  ready_mode_t mode = READY_HIGH;
  int ready_percent = 50;
  int burst_high = 4;
  int burst_low = 4;
  int burst_phase = 0;

  // Records expected and taken; taken records wait here until their expectation is known
  match_t expected[$];
  bit [39:0] unmatched[$];
  bit [39:0] taken[$];
  longint taken_edge[$];
  longint appear_edge[$];
  int matched = 0;
  bit burst_check = 1'b0;
  bit checking = 1'b0;

  // Port state
  longint cycle = 0;
  bit held = 1'b0;
  bit [39:0] held_record;
  longint held_appear = 0;
  int low_run = 0;
  int burst_due = 0;
  int bursts_checked = 0;
  bit reset_window = 1'b1;
  int errors = 0;
  int printed = 0;

  function automatic void fail(string text);
    errors++;
    if (printed++ < 20) $display("ERROR %0t report: %s", $realtime, text);
  endfunction

  always @(negedge core_rst_n) reset_window = 1'b1;

  // Check report_valid just after the reset is asserted, not only at the next edge
  always @(negedge core_rst_n) begin
    #0.1;
    if (checking && report_valid !== 1'b0) fail("report_valid still high after core_rst_n fell");
  end

  always @(negedge core_clk)
    if (checking && !core_rst_n && report_valid) fail("report_valid high in core reset");

  // Pair taken records with expected ones in order
  function automatic void pair();
    while (unmatched.size() > 0 && expected.size() > 0) begin
      match_t want = expected.pop_front();
      bit [39:0] got = unmatched.pop_front();
      if (got !== want.record) fail($sformatf("record %s, expected %s", record_text(got), record_text(want.record)));
      matched++;
    end
  endfunction

  function automatic void expect_records(match_t records[$]);
    foreach (records[i]) expected.push_back(records[i]);
    pair();
  endfunction

  // Sample the port at each edge
  initial forever begin
    @(posedge core_clk);
    cycle++;
    if (checking && ($isunknown(report_valid) || report_valid && $isunknown(report_record)))
      fail("report_valid or a valid record unknown");
    if (reset_window) begin
      if (checking && report_valid) fail("report_valid high before the first edge after a core reset");
      held = 1'b0;
      burst_due = 0;
    end else begin
      if (held && !report_valid) fail($sformatf("report_valid withdrawn with %s waiting", record_text(held_record)));
      if (held && report_valid && report_record !== held_record)
        fail($sformatf("record %s changed to %s before it was taken", record_text(held_record),
                       record_text(report_record)));
      if (report_valid && !held) held_appear = cycle - 1;

      // One record a cycle once the stall has filled the FIFO
      if (burst_check && report_ready && low_run >= STALL_BEFORE_BURST && expected.size() >= BURST_RECORDS) begin
        burst_due = BURST_RECORDS;
        bursts_checked++;
      end
      if (burst_due > 0) begin
        if (!report_ready) burst_due = 0;
        else begin
          if (!report_valid) fail("no record at an edge with report_ready high after a long stall");
          burst_due--;
        end
      end

      if (report_valid && report_ready) begin
        taken.push_back(report_record);
        taken_edge.push_back(cycle);
        appear_edge.push_back(held_appear);
        unmatched.push_back(report_record);
        pair();
        held = 1'b0;
      end else begin
        held = report_valid;
        held_record = report_record;
      end
    end
    low_run = report_ready ? 0 : low_run + 1;
    reset_window = !core_rst_n;

    // Ready for the next edge
    #(DRIVE_DELAY);
    case (mode)
      READY_HIGH: report_ready = 1'b1;
      READY_LOW: report_ready = 1'b0;
      READY_TOGGLE: report_ready = !report_ready;
      READY_RANDOM: report_ready = $urandom_range(0, 99) < ready_percent;
      default: begin
        burst_phase = (burst_phase + 1) % (burst_high + burst_low);
        report_ready = burst_phase < burst_high;
      end
    endcase
  end

  initial report_ready = 1'b0;

  // Start a new log of taken records
  function automatic void clear();
    expected.delete();
    unmatched.delete();
    taken.delete();
    taken_edge.delete();
    appear_edge.delete();
    matched = 0;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic void set_ready(ready_mode_t new_mode, int percent = 50, int high = 4, int low = 4);
    mode = new_mode;
    ready_percent = percent;
    burst_high = high;
    burst_low = low;
  endfunction

  task automatic wait_drained(int limit_cycles);
    for (int i = 0; i < limit_cycles && expected.size() > 0; i++) @(posedge core_clk);
  endtask

  // Taken records that found no expectation
  function automatic void check_settled(string where);
    if (expected.size() > 0)
      fail($sformatf("%s: %0d records missing, next %s", where, expected.size(), record_text(expected[0].record)));
    if (unmatched.size() > 0)
      fail($sformatf("%s: %0d records not expected, first %s", where, unmatched.size(), record_text(unmatched[0])));
  endfunction

  // Drop what a stop or reset discarded
  function automatic int abandon();
    int missing = expected.size();
    expected.delete();
    return missing;
  endfunction
endmodule
