// Ring driver, monitor and accesses of the whole-block unit tests
// Included inside a test module, which defines TEST_NAME, CORE_PERIOD and RING_PERIOD and drives the clocks.

  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int RING_LATENCY = 8;
  localparam int REPLY_TIMEOUT = 40;
  localparam int RETRIES = 20;
  localparam int REPORTED_ERRORS = 10;
  localparam int POWER_UP_CYCLES = 10;
  localparam logic [7:0]  NODE_ADDRESS = 8'h3C;
  localparam logic [1:0]  OPERATION_READ = 2'd1;
  localparam logic [1:0]  OPERATION_WRITE = 2'd2;
  localparam logic [1:0]  OPERATION_RESULT = 2'd3;
  localparam logic [15:0] STATUS_DONE = 16'd1;
  localparam logic [15:0] STATUS_PENDING = 16'd2;
  localparam logic [15:0] STATUS_BUSY = 16'd3;
  localparam logic [15:0] STATUS_CORE_RESET = 16'd4;
  localparam logic [15:0] STATUS_REFUSED = 16'd5;

  // Words 2 and 3 of reads, so that data must come from the node
  localparam logic [31:0] FILLER = 32'hA5A5_5A5A;

  typedef logic [4:0][15:0] frame_t;

  typedef struct {
    frame_t words;
    int cycle;
  } sent_t;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;

  wire         fill_ready;
  wire         report_valid;
  wire  [39:0] report_record;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  scan_out;

  int errors = 0;
  int ring_cycle = 0;
  realtime last_sample_time;
  sent_t expected [$];
  frame_t received [$];
  frame_t partial;
  int partial_words = 0;
  int partial_cycle = 0;

  pse dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fill_data(64'd0),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .report_record(report_record),
    .report_valid(report_valid),
    .report_ready(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Count a mismatch, and report the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) $error("%s: %s", TEST_NAME, message);
  endtask

  // Compare a returned frame with the frame sent
  task automatic match_frame();
    sent_t sent;
    if (expected.size() == 0) begin
      fail($sformatf("frame %h left the node with none sent", partial));
      return;
    end
    sent = expected.pop_front();
    if (partial[0] !== sent.words[0] || partial[1] !== sent.words[1])
      fail($sformatf("frame left with words 0 and 1 %04h %04h, sent %04h %04h",
                     partial[0], partial[1], sent.words[0], sent.words[1]));
    if (partial_cycle - sent.cycle != RING_LATENCY)
      fail($sformatf("frame left %0d ring cycles after it entered", partial_cycle - sent.cycle));
    received.push_back(partial);
  endtask

  // Sample the ring output as the next node does
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0)
        fail($sformatf("ring_out_valid %b and ring_out_first %b in the ring reset", ring_out_valid, ring_out_first));
      partial_words = 0;
      expected.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1) begin
        if (partial_words != 0) fail("frame left the node cut short");
        partial_words = 0;
        partial_cycle = ring_cycle;
      end
      if (ring_out_first === 1'b1 || partial_words != 0) begin
        partial[partial_words] = ring_out_data;
        partial_words++;
      end else begin
        fail($sformatf("word %04h left the node outside a frame", ring_out_data));
      end
      if (partial_words == 5) begin
        match_frame();
        partial_words = 0;
      end
    end else if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
      fail($sformatf("ring_out_valid %b and ring_out_first %b", ring_out_valid, ring_out_first));
    end else if (partial_words != 0) begin
      fail("frame left the node cut short");
      partial_words = 0;
    end
  end

  // Drive a frame, one word at each ring edge, starting at once
  task automatic send_frame(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data);
    sent_t sent;
    sent.words[0] = {NODE_ADDRESS, operation, 6'd0};
    sent.words[1] = address;
    sent.words[2] = data[31:16];
    sent.words[3] = data[15:0];
    sent.words[4] = 16'h0000;
    for (int k = 0; k < 5; k++) begin
      ring_in_data = sent.words[k];
      ring_in_valid = 1'b1;
      ring_in_first = k == 0;
      @(posedge ring_clk);
      last_sample_time = $realtime;
      #DRIVE_DELAY;
      if (k == 0) sent.cycle = ring_cycle;
    end
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    expected.push_back(sent);
  endtask

  // Wait for the next returned frame, between ring edges
  task automatic receive_frame(output frame_t reply);
    int waited = 0;
    while (received.size() == 0 && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail("no frame came back");
      reply = 'x;
      return;
    end
    reply = received.pop_front();
    if (reply[4][15:3] !== 13'd0 || reply[4][2:0] == 3'd0 || reply[4][2:0] > 3'd5)
      fail($sformatf("frame left with status word %04h", reply[4]));
  endtask

  // Take an access to its outcome, sending it again on busy or core in reset
  task automatic access(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data,
                        output logic [15:0] status, output logic [31:0] result);
    frame_t reply;
    int tries = 0;
    do begin
      send_frame(operation, address, data);
      receive_frame(reply);
      tries++;
    end while ((reply[4] === STATUS_BUSY || reply[4] === STATUS_CORE_RESET) && tries < RETRIES);
    while (reply[4] === STATUS_PENDING && tries < 2 * RETRIES) begin
      send_frame(OPERATION_RESULT, 16'h0000, FILLER);
      receive_frame(reply);
      tries++;
    end
    status = reply[4];
    result = {reply[2], reply[3]};
  endtask

  // Read a register and compare it
  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [15:0] status;
    logic [31:0] result;
    access(OPERATION_READ, address, FILLER, status, result);
    if (status !== STATUS_DONE || result !== want)
      fail($sformatf("read of %s gave status %0d data %08h, expected done with %08h", name, status, result, want));
  endtask

  // Write a register and check the status
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [15:0] want,
                                input string name);
    logic [15:0] status;
    logic [31:0] result;
    access(OPERATION_WRITE, address, data, status, result);
    if (status !== want)
      fail($sformatf("write of %s gave status %0d, expected %0d", name, status, want));
  endtask

  // Assert both resets at power-up, then release them together
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
  endtask
