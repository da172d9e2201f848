// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int REPORTED_ERRORS = 5;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  wire        fill_ready;
  wire        report_valid;
  wire [39:0] report_record;
  wire        ring_out_valid;
  wire        ring_out_first;
  wire [15:0] ring_out_data;

  int lengths [CHAINS];
  int errors [CHAINS];

  pse dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .fill_data(64'd0),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .report_record(report_record),
    .report_valid(report_valid),
    .report_ready(1'b0),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks, 40 ns each
  // Both clocks start low so that time zero brings no rising edge, and the first bit is driven
  // before the first shift. The ring clock is offset so that the domains never share an edge.
  always #20 core_clk = ~core_clk;
  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  // Wait for the falling edge of a chain's own clock
  task automatic falling_edge(input int chain);
    if (chain == 0) @(negedge ring_clk);
    else @(negedge core_clk);
  endtask

  // Shift one chain: 0011 for its length, random bits for its length, then 0011 again to flush them.
  // The chain starts unknown, so the first known bit at scan_out also measures its length.
  task automatic shift_chain(input int chain);
    int length = lengths[chain];
    bit sent [$];
    logic received;
    int first_known = -1;
    int checked_fixed = 0;
    int checked_random = 0;
    bit next;

    for (int shift = 0; shift < 3 * length; shift++) begin
      if (shift > 0) falling_edge(chain);

      // Compare the bit that left with the bit sent a chain length ago
      received = scan_out[chain];
      if (first_known < 0 && !$isunknown(received)) begin
        first_known = shift;
      end
      if (shift >= length) begin
        if (received !== sent[shift - length]) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED_ERRORS) begin
            $error("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, shift, received,
                   sent[shift - length]);
          end
        end else if (shift < 2 * length) begin
          checked_fixed++;
        end else begin
          checked_random++;
        end
      end

      // Drive the next bit
      if (shift >= length && shift < 2 * length) begin
        next = 1'($urandom);
      end else begin
        next = (shift % 4) >= 2;
      end
      sent.push_back(next);
      scan_in[chain] = next;
    end

    if (first_known != length) begin
      errors[chain]++;
      $error("chain %0d: the first known bit came out after %0d shifts (-1 for never), the netlist has %0d flops",
             chain, first_known, length);
    end
    $display("scan shift: chain %0d, %0d flops, first bit out after %0d shifts, 0011 %0d of %0d, random %0d of %0d",
             chain, length, first_known, checked_fixed, length, checked_random, length);
  endtask

  initial begin : main
    automatic int total_errors = 0;
    automatic int total_flops = 0;

    // Take the chain lengths counted from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan shift: FAIL, no length for chain %0d", chain);
      end
      total_flops += lengths[chain];
    end
    $display("scan shift: %0d flops on %0d chains, scan_mode and scan_en high, resets inactive", total_flops,
             CHAINS);

    // Shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    foreach (errors[chain]) total_errors += errors[chain];
    if (total_errors) begin
      $fatal(1, "scan shift: FAIL, %0d errors", total_errors);
    end
    $display("scan shift: PASS, %0d chains, %0d bits compared", CHAINS, 2 * total_flops);
    $finish;
  end

endmodule
