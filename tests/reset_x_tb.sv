// Reset from unknown state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 7.272ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime POWER_UP = 13ns;
  localparam realtime RESET_LENGTH = 320ns;
  localparam realtime WATCH_LENGTH = 800ns;
  localparam logic [7:0] OTHER_NODE = 8'h3D;
  localparam int REPORTED_ERRORS = 10;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic [63:0] fill_data = 'x;
  logic        fill_valid = 1'bx;
  logic        report_ready = 1'bx;
  logic [15:0] ring_in_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic        ring_in_first = 1'bx;
  logic [7:0]  scan_in = 'x;

  wire         fill_ready;
  wire         report_valid;
  wire  [39:0] report_record;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [15:0] ring_out_data;
  wire  [7:0]  scan_out;

  bit watching = 1'b0;
  bit driving = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int ring_words = 0;

  pse dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .report_record(report_record),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional clocks, the ring clock offset from the core clock
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.1ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Count an unknown output, and keep its first cycle for the summary
  int unknown_cycles [string];
  int first_cycle [string];

  task automatic report_unknown(input string name, input string value, input string domain, input int cycle);
    errors++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_cycle[name] = cycle;
    end
    unknown_cycles[name]++;
    if (errors <= REPORTED_ERRORS) begin
      $error("%s is %s in %s cycle %0d after the reset", name, value, domain, cycle);
    end
  endtask

  // Drive random inputs on the falling edges, frames for another node only
  always @(negedge core_clk) begin
    if (driving) begin
      fill_data = {$urandom, $urandom};
      fill_valid = 1'($urandom);
      report_ready = 1'($urandom);
      scan_in[7:1] = 7'($urandom);
    end
  end

  always @(negedge ring_clk) begin
    if (driving) begin
      ring_in_valid = 1'($urandom);
      ring_in_first = ring_in_valid && ($urandom % 5 == 0);
      ring_in_data = 16'($urandom);
      if (ring_in_first) ring_in_data[15:8] = OTHER_NODE;
      scan_in[0] = 1'($urandom);
    end
  end

  // Check the core outputs once a cycle, before the rising edge
  always @(negedge core_clk) begin
    if (watching) begin
      core_cycles++;
      if ($isunknown(fill_ready)) report_unknown("fill_ready", $sformatf("%b", fill_ready), "core", core_cycles);
      if ($isunknown(report_valid)) report_unknown("report_valid", $sformatf("%b", report_valid), "core", core_cycles);
      if (report_valid === 1'b1 && $isunknown(report_record)) begin
        report_unknown("report_record", $sformatf("%h", report_record), "core", core_cycles);
      end
      for (int chain = 1; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          report_unknown($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]), "core", core_cycles);
        end
      end
    end
  end

  // Check the ring outputs once a cycle, before the rising edge
  always @(negedge ring_clk) begin
    if (watching) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring", ring_cycles);
      if ($isunknown(ring_out_first)) report_unknown("ring_out_first", $sformatf("%b", ring_out_first), "ring", ring_cycles);
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        if ($isunknown(ring_out_data)) report_unknown("ring_out_data", $sformatf("%h", ring_out_data), "ring", ring_cycles);
      end
      if ($isunknown(scan_out[0])) report_unknown("scan_out[0]", $sformatf("%b", scan_out[0]), "ring", ring_cycles);
    end
  end

  initial begin
    // Start with every register and input unknown
    $timeformat(-9, 1, " ns", 0);
    $display("reset x: unknown start, resets unknown for %0t", POWER_UP);
    #POWER_UP;

    // Hold both resets for the minimum length, with known inputs
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fill_valid = 1'b0;
    report_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    driving = 1'b1;
    $display("reset x: both resets asserted at %0t for %0t", $realtime, RESET_LENGTH);

    // Check the outputs that the reset holds low
    #1ns;
    if (fill_ready !== 1'b0 || report_valid !== 1'b0 || ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
      errors++;
      $error("during the reset fill_ready %b, report_valid %b, ring_out_valid %b, ring_out_first %b, all must be 0",
             fill_ready, report_valid, ring_out_valid, ring_out_first);
    end
    #(RESET_LENGTH - 1ns);

    // Release both together and watch every cycle
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    $display("reset x: both resets released at %0t, watching for %0t", $realtime, WATCH_LENGTH);
    #WATCH_LENGTH;
    watching = 1'b0;

    $display("reset x: %0d core cycles and %0d ring cycles checked, %0d ring words forwarded", core_cycles,
             ring_cycles, ring_words);
    foreach (unknown_cycles[name]) begin
      $display("reset x: %s unknown in %0d cycles, first in cycle %0d", name, unknown_cycles[name], first_cycle[name]);
    end
    if (errors) begin
      $fatal(1, "reset x: FAIL, %0d unknown values", errors);
    end
    if (core_cycles < 100 || ring_cycles < 19 || ring_words == 0) begin
      $fatal(1, "reset x: FAIL, too little was checked");
    end
    $display("reset x: PASS, no control output unknown after the reset");
    $finish;
  end

endmodule
