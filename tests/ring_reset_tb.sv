// Ring reset after a taken access

module ring_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.272ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_PHASE = 1.3ns;
  localparam realtime RESET_LENGTH = 320ns;

  // Offsets from 1 ns to two ring periods and three core periods. The step of 2.9 ns moves the reset
  // by 0.4 of a core period each time and never brings it within 0.5 ns of a ring edge.
  localparam realtime FIRST_OFFSET = 1ns;
  localparam realtime OFFSET_STEP = 2.9ns;
  localparam int OFFSETS = 36;

  localparam int RESULT_READS = 3;
  localparam int IDLE_CYCLES = 4;
  localparam int SETTLE_CYCLES = 32;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_WINDOW_BASE = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS_MASK = 16'h0009;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h4000;
  localparam logic [31:0] CONTROL_REARM = 32'h0000_0004;
  localparam logic [31:0] STATUS_FILL_OPEN = 32'h0000_0004;
  localparam logic [15:0] IDENTITY_HIGH = 16'h5053;
  localparam logic [31:0] FIRST_WINDOW_BASE = 32'h0012_3456;
  localparam logic [31:0] MASK_VALUE = 32'h0000_000A;

  localparam string TEST_NAME = "ring reset";

`include "ring_host.svh"

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #RING_PHASE;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Reset the ring after the edge of a write's fifth word, then read the result register at once
  task automatic reset_after_write(input logic [15:0] address, input logic [31:0] data, input realtime offset,
                                   input string name, output int cleared);
    frame_t reply;
    cleared = 0;

    // Send the write, and assert the reset at the offset
    repeat (IDLE_CYCLES) @(negedge ring_clk);
    send_frame(OPERATION_WRITE, address, data);
    #(offset - ($realtime - last_sample_time));
    ring_rst_n = 1'b0;
    #RESET_LENGTH;

    // Release with the first result read on the pins
    ring_rst_n = 1'b1;
    repeat (RESULT_READS) send_frame(OPERATION_RESULT, 16'h0000, FILLER);
    for (int read = 0; read < RESULT_READS; read++) begin
      receive_frame(reply);
      if (reply[4] === STATUS_DONE && {reply[2], reply[3]} === 32'd0) cleared++;
      else
        fail($sformatf("offset %.1f ns: result read %0d after the release, %s taken, gave status %0d and words 2 and 3 %08h, expected done with data 0 in the result register",
                       offset, read, name, reply[4], {reply[2], reply[3]}));
    end
  endtask

  // Fresh window base for each offset, bit 25 set to differ from the first value
  function automatic logic [31:0] fresh_value(input int index);
    return {6'd0, 1'b1, 6'(index + 1), 19'(19'h5A3C1 ^ (index * 19'h1F3))};
  endfunction

  // Give up on a hung test
  initial begin
    #(RING_PERIOD * 20000);
    fail("watchdog");
    $display("ring reset: FAIL, watchdog");
    $finish;
  end

  initial begin
    frame_t reply;
    logic [15:0] status;
    logic [31:0] result;
    logic [31:0] value;
    realtime offset;
    string outcome;
    int cleared_refused;
    int cleared_written;

    power_up();

    // Read the result register after power-up
    $display("ring reset: result register and registers after power-up");
    send_frame(OPERATION_RESULT, 16'h0000, FILLER);
    receive_frame(reply);
    if (reply[4] !== STATUS_DONE || {reply[2], reply[3]} !== 32'd0)
      fail($sformatf("result read after power-up gave status %0d data %08h, expected done with data 0 in the result register",
                     reply[4], {reply[2], reply[3]}));

    // Read the identity, then set two registers
    access(OPERATION_READ, ADDRESS_ID, FILLER, status, result);
    if (status !== STATUS_DONE || result[31:16] !== IDENTITY_HIGH)
      fail($sformatf("read of ID gave status %0d data %08h", status, result));
    write_register(ADDRESS_STATUS_MASK, MASK_VALUE, STATUS_DONE, "STATUS_MASK");
    write_register(ADDRESS_WINDOW_BASE, FIRST_WINDOW_BASE, STATUS_DONE, "WINDOW_BASE");
    expect_register(ADDRESS_WINDOW_BASE, FIRST_WINDOW_BASE, "WINDOW_BASE");

    // Open the fill, so that every capture write is refused
    write_register(ADDRESS_CONTROL, CONTROL_REARM, STATUS_DONE, "CONTROL");
    expect_register(ADDRESS_STATUS, STATUS_FILL_OPEN, "STATUS");
    write_register(ADDRESS_CAPTURE, FILLER, STATUS_REFUSED, "CAPTURE[0] with the fill open");

    for (int index = 0; index < OFFSETS; index++) begin
      offset = FIRST_OFFSET + index * OFFSET_STEP;
      value = fresh_value(index);

      // Reset after a refused write, whose outcome differs from the reset value, then after a plain write
      reset_after_write(ADDRESS_CAPTURE, ~value, offset, "a refused capture write", cleared_refused);
      reset_after_write(ADDRESS_WINDOW_BASE, value, offset, "a write of WINDOW_BASE", cleared_written);

      // Read the window base back, following a pending read to its outcome
      send_frame(OPERATION_READ, ADDRESS_WINDOW_BASE, FILLER);
      receive_frame(reply);
      status = reply[4];
      result = {reply[2], reply[3]};
      outcome = "done";
      if (status === STATUS_PENDING) begin
        outcome = "pending, then done";
        if (result !== FILLER)
          fail($sformatf("offset %.1f ns: pending read of WINDOW_BASE changed words 2 and 3 to %08h", offset, result));
        for (int tries = 0; tries < RETRIES && status === STATUS_PENDING; tries++) begin
          send_frame(OPERATION_RESULT, 16'h0000, FILLER);
          receive_frame(reply);
          status = reply[4];
          result = {reply[2], reply[3]};
        end
      end else if (status !== STATUS_DONE) begin
        fail($sformatf("offset %.1f ns: read of WINDOW_BASE after the release gave status %0d, expected done or pending",
                       offset, status));
      end
      if (status !== STATUS_DONE || result !== value)
        fail($sformatf("offset %.1f ns: read of WINDOW_BASE gave status %0d data %08h, expected done with the write's %08h",
                       offset, status, result, value));
      $display("ring reset: offset %5.1f ns, result reads done with data 0: %0d of %0d after the refused write, %0d of %0d after the write, WINDOW_BASE %08h read %s",
               offset, cleared_refused, RESULT_READS, cleared_written, RESULT_READS, result, outcome);
    end

    // Read both registers again, to find a late or invented write
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    $display("ring reset: registers after the sweep");
    expect_register(ADDRESS_WINDOW_BASE, fresh_value(OFFSETS - 1), "WINDOW_BASE");
    expect_register(ADDRESS_STATUS_MASK, MASK_VALUE, "STATUS_MASK");

    if (errors == 0) $display("ring reset: PASS");
    else $display("ring reset: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
