// Result read with an access right behind it

module result_read_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.272ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_PHASE = 1.3ns;

  // Each case runs once at each of eight phases of the core clock, at 0.5 to 7.5 eighths of its
  // period from a rising core edge, and alternately after four and five idle ring cycles.
  localparam int GAPS = 4;
  localparam int KINDS = 3;
  localparam int TRIALS = 8;
  localparam int IDLE_CYCLES = 4;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_WINDOW_BASE = 16'h0008;
  localparam logic [15:0] IDENTITY_HIGH = 16'h5053;

  // Second accesses
  localparam int WRITE_BASE = 0;
  localparam int READ_ID = 1;
  localparam int READ_BASE = 2;
  localparam string KIND_NAMES [KINDS] = '{"write of WINDOW_BASE", "read of ID", "read of WINDOW_BASE"};

  localparam string TEST_NAME = "result read";

`include "ring_host.svh"

  realtime ring_stretch = 0ns;
  logic [31:0] identity;

  // Clocks
  // The ring clock's low phase can be stretched once, between trials, to move the next ring edge
  // against the core clock. The stretch is read at the end of the low phase, so a task that sets it
  // at a falling edge acts on that same phase.
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #(RING_PHASE + RING_PERIOD / 2);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
      if (ring_stretch > 0ns) begin
        #(ring_stretch);
        ring_stretch = 0ns;
      end
    end
  end

  // Reduce a time to its phase in the core period
  function automatic realtime core_phase(input realtime moment);
    return moment - CORE_PERIOD * $floor(moment / CORE_PERIOD);
  endfunction

  // Stretch the current low phase of the ring clock so that its next edge comes at a phase after a
  // rising core edge. Call it at a falling ring edge.
  task automatic align_ring_edge(input realtime phase);
    realtime next_edge;
    next_edge = $realtime + RING_PERIOD / 2;
    ring_stretch = core_phase(phase - core_phase(next_edge - CORE_PERIOD / 2));
  endtask

  // Fresh window base, 26 bits with bit 25 set in most
  function automatic logic [31:0] fresh_value(input int index);
    return 32'(26'h2A5_C3E1 ^ 26'(index * 26'h001_3579));
  endfunction

  // Send a result read after a write of A, and the second access a gap behind it
  task automatic run_trial(input int gap, input int kind, input int trial, input int index,
                           inout int answered, inout int immediate, inout int followed, inout int busy);
    frame_t reply;
    logic [15:0] status;
    logic [31:0] result;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] want;
    logic [1:0]  operation;
    logic [15:0] address;
    logic [31:0] data;
    string label;
    int tries;

    first_value = fresh_value(2 * index);
    second_value = fresh_value(2 * index + 1);
    label = $sformatf("gap %0d, %s, trial %0d", gap, KIND_NAMES[kind], trial);
    case (kind)
      WRITE_BASE: begin
        operation = OPERATION_WRITE;
        address = ADDRESS_WINDOW_BASE;
        data = second_value;
        want = second_value;
      end
      READ_ID: begin
        operation = OPERATION_READ;
        address = ADDRESS_ID;
        data = FILLER;
        want = identity;
      end
      default: begin
        operation = OPERATION_READ;
        address = ADDRESS_WINDOW_BASE;
        data = FILLER;
        want = first_value;
      end
    endcase

    // Write A and follow it to done
    write_register(ADDRESS_WINDOW_BASE, first_value, STATUS_DONE, "WINDOW_BASE");

    // Shift the start by a ring cycle and by a fraction of the core period
    repeat (IDLE_CYCLES + trial % 2) @(negedge ring_clk);
    align_ring_edge((trial + 0.5) * CORE_PERIOD / TRIALS);

    // Send the result read, then the access after the gap
    send_frame(OPERATION_RESULT, 16'h0000, FILLER);
    repeat (gap) begin
      @(posedge ring_clk);
      #DRIVE_DELAY;
    end
    send_frame(operation, address, data);

    // Check the answer of the result read
    receive_frame(reply);
    if (reply[4] === STATUS_DONE && {reply[2], reply[3]} === first_value)
      answered++;
    else
      fail($sformatf("%s: result read gave status %0d words 2 and 3 %08h, expected done with %08h",
                     label, reply[4], {reply[2], reply[3]}, first_value));

    // Send the access again on busy, which must not happen with the previous access long done
    receive_frame(reply);
    tries = 0;
    while ((reply[4] === STATUS_BUSY || reply[4] === STATUS_CORE_RESET) && tries < RETRIES) begin
      fail($sformatf("%s: access gave status %0d with the previous access long done", label, reply[4]));
      busy++;
      send_frame(operation, address, data);
      receive_frame(reply);
      tries++;
    end

    // Follow a pending access to its outcome
    if (reply[4] === STATUS_PENDING) begin
      followed++;
      if ({reply[2], reply[3]} !== data)
        fail($sformatf("%s: pending access changed words 2 and 3 to %08h", label, {reply[2], reply[3]}));
      tries = 0;
      while (reply[4] === STATUS_PENDING && tries < RETRIES) begin
        send_frame(OPERATION_RESULT, 16'h0000, FILLER);
        receive_frame(reply);
        tries++;
      end
    end else if (reply[4] === STATUS_DONE) begin
      immediate++;
    end
    status = reply[4];
    result = {reply[2], reply[3]};
    if (status !== STATUS_DONE || result !== want)
      fail($sformatf("%s: access ended with status %0d data %08h, expected done with %08h",
                     label, status, result, want));

    // Read the written value back
    if (kind == WRITE_BASE) expect_register(ADDRESS_WINDOW_BASE, second_value, "WINDOW_BASE after the write of B");
  endtask

  // Give up on a hung test
  initial begin
    #(RING_PERIOD * 10000);
    fail("watchdog");
    $display("result read: FAIL, watchdog");
    $finish;
  end

  initial begin
    logic [15:0] status;
    int index;
    int answered;
    int immediate;
    int followed;
    int busy;

    power_up();

    // Read the identity, then write A and read it back
    $display("result read: identity and window base after power-up");
    access(OPERATION_READ, ADDRESS_ID, FILLER, status, identity);
    if (status !== STATUS_DONE || identity[31:16] !== IDENTITY_HIGH)
      fail($sformatf("read of ID gave status %0d data %08h", status, identity));
    write_register(ADDRESS_WINDOW_BASE, fresh_value(0), STATUS_DONE, "WINDOW_BASE");
    expect_register(ADDRESS_WINDOW_BASE, fresh_value(0), "WINDOW_BASE");

    index = 1;

    for (int gap = 0; gap < GAPS; gap++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        answered = 0;
        immediate = 0;
        followed = 0;
        busy = 0;
        for (int trial = 0; trial < TRIALS; trial++) begin
          run_trial(gap, kind, trial, index, answered, immediate, followed, busy);
          index++;
        end
        $display("result read: gap %0d, %s: result read done with A %0d of %0d, access done at once %0d, pending then done %0d, busy %0d",
                 gap, KIND_NAMES[kind], answered, TRIALS, immediate, followed, busy);
      end
    end

    if (errors == 0) $display("result read: PASS");
    else $display("result read: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
