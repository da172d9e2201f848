// Configuration register unit test

module config_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_COUNTERS = 8;
  localparam real PERIOD = 7.272;
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_DROPPED = 16'h0007;
  localparam bit [31:0] IDENTITY = {16'h5053, 8'(NUM_COUNTERS), 8'h02};
  localparam int DROPPED_LIMIT = 65535;
  localparam int MOST_DROPPED = 31;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bridge_request = 1'b0;
  logic [15:0] bridge_address = '0;
  logic        done;
  logic        refused;
  logic [31:0] read_data;
  logic        flush = 1'b0;
  logic [4:0]  flush_dropped = '0;

  int errors = 0;
  int expected_dropped = 0;

  always #(PERIOD / 2) clk = !clk;

  config_regs #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_config_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bridge_request(bridge_request),
    .bridge_address(bridge_address),
    .bridge_write(1'b0),
    .bridge_write_data(32'h0),
    .done(done),
    .refused(refused),
    .read_data(read_data),
    .pass_state(2'd0),
    .fill_count(11'd0),
    .fill_open(1'b0),
    .fill_busy(1'b0),
    .rows_done(11'd0),
    .stall_cycles(32'd0),
    .record_taken(1'b0),
    .flush(flush),
    .flush_dropped(flush_dropped),
    .start(),
    .stop(),
    .rearm(),
    .window_base(),
    .status_mask(),
    .position_advance(),
    .position_self(),
    .position_skip(),
    .position_start(),
    .position_accept(),
    .position_expression(),
    .kind_mask(),
    .counter_min(),
    .counter_max(),
    .counter_position(),
    .counter_enable(),
    .table_request(),
    .table_write(),
    .table_lane(),
    .table_value(),
    .table_half(),
    .table_write_data(),
    .table_done(1'b0),
    .table_read_data(32'h0),
    .capture_request(),
    .capture_write(),
    .capture_word(),
    .capture_half(),
    .capture_write_data(),
    .capture_done(1'b0),
    .capture_read_data(32'h0)
  );

  // Read a register as the bridge does, one request cycle, then wait for done
  task automatic read_register(input bit [15:0] address, output logic [31:0] data);
    @(negedge clk);
    bridge_request = 1'b1;
    bridge_address = address;
    @(negedge clk);
    bridge_request = 1'b0;
    for (int cycles = 0; cycles < 10 && done !== 1'b1; cycles++) @(negedge clk);
    if (done !== 1'b1 || refused !== 1'b0) begin
      $display("config regs: read of %04h gave done %b refused %b", address, done, refused);
      errors++;
    end
    data = read_data;
  endtask

  task automatic expect_register(bit [15:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) begin
      $display("config regs: %s read %08h, expected %08h", what, data, want);
      errors++;
    end
  endtask

  // Stop with some records dropped: flush is high for one cycle
  task automatic stop(int records);
    @(negedge clk);
    flush = 1'b1;
    flush_dropped = 5'(records);
    @(negedge clk);
    flush = 1'b0;
    flush_dropped = '0;
    expected_dropped = expected_dropped + records > DROPPED_LIMIT ? DROPPED_LIMIT : expected_dropped + records;
  endtask

  // Assert reset from high, since a reset that starts low gives the registers no edge
  task automatic reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expected_dropped = 0;
    expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED after reset");
  endtask

  // Count stops of the most records a stop can drop up to one below the limit
  task automatic count_to_limit();
    while (expected_dropped + MOST_DROPPED < DROPPED_LIMIT) stop(MOST_DROPPED);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT - 1), "DROPPED one below the limit");
    stop(0);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT - 1), "DROPPED after a stop that dropped nothing");
  endtask

  // Give up on a hung test
  initial begin
    #(PERIOD * 40000);
    $display("config regs: FAIL, watchdog");
    $finish;
  end

  initial begin
    #(PERIOD * 2);
    $display("config regs: ID and DROPPED after reset");
    reset();
    expect_register(ADDRESS_ID, IDENTITY, "ID");

    // Reach the limit exactly, then stop once more
    $display("config regs: stops up to %0d, then stops at the limit", DROPPED_LIMIT);
    count_to_limit();
    stop(1);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT), "DROPPED at the limit");
    stop(MOST_DROPPED);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT), "DROPPED after one more stop");
    stop(0);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT), "DROPPED after a stop that dropped nothing");

    // Carry past the limit from one below it
    $display("config regs: a stop from %0d past the limit", DROPPED_LIMIT - 1);
    reset();
    count_to_limit();
    stop(17);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT), "DROPPED after a stop past the limit");
    stop(1);
    expect_register(ADDRESS_DROPPED, 32'(DROPPED_LIMIT), "DROPPED after one more stop");

    expect_register(ADDRESS_ID, IDENTITY, "ID at the end");
    if (errors == 0) $display("config regs: PASS");
    else $display("config regs: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
