// Pattern search engine

module pse #(
  parameter int NUM_COUNTERS = 8
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic [63:0] fill_data,
  input  logic        fill_valid,
  output logic        fill_ready,

  output logic [39:0] report_record,
  output logic        report_valid,
  input  logic        report_ready,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic bridge_reset_n;

  // Pipeline control
  logic advance;
  logic flush;
  logic pass_clear;
  logic reporter_idle;
  logic record_taken;
  logic [4:0] flush_dropped;

  // Fill
  logic        fill_write;
  logic [9:0]  fill_word;
  logic [63:0] fill_word_data;
  logic [10:0] fill_count;
  logic        fill_open;
  logic        fill_busy;

  // Pass
  logic        read_enable;
  logic [9:0]  read_row;
  logic [1:0]  pass_state;
  logic [10:0] rows_done;
  logic [31:0] stall_cycles;
  logic        start;
  logic        stop;
  logic        rearm;

  // Pipeline S1 to S6
  logic [63:0] row_word;
  logic        row_valid;
  logic [9:0]  row_index;
  logic [3:0][63:0] enter;
  logic        enter_valid;
  logic [9:0]  enter_row;
  logic [3:0][63:0] lane_state;
  logic [3:0][NUM_COUNTERS-1:0] lane_in_range;
  logic        state_valid;
  logic [9:0]  state_row;

  // Search program
  logic [25:0] window_base;
  logic [3:0]  status_mask;
  logic [63:0] position_advance;
  logic [63:0] position_self;
  logic [63:0] position_skip;
  logic [63:0] position_start;
  logic [63:0] position_accept;
  logic [63:0][1:0] position_expression;
  logic [63:0][15:0] kind_mask;
  logic [NUM_COUNTERS-1:0][7:0] counter_min;
  logic [NUM_COUNTERS-1:0][7:0] counter_max;
  logic [NUM_COUNTERS-1:0][5:0] counter_position;
  logic [NUM_COUNTERS-1:0] counter_enable;

  // Class table and capture access
  logic        table_request;
  logic        table_write;
  logic [1:0]  table_lane;
  logic [7:0]  table_value;
  logic        table_half;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        capture_request;
  logic        capture_write;
  logic [9:0]  capture_word;
  logic        capture_half;
  logic [31:0] capture_write_data;
  logic        capture_done;
  logic [31:0] capture_read_data;

  // Bridge
  logic        access_start;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        bridge_idle;
  logic        core_ready;
  logic        access_complete;
  logic [2:0]  access_status;
  logic [31:0] access_read_data;
  logic        register_request;
  logic [15:0] register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_done;
  logic        register_refused;
  logic [31:0] register_read_data;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_reset_n)
  );

  // Reset the bridge's ring half only while both pins are low
  // A ring reset alone must let an access that the node has taken reach the core and finish,
  // so the ring half of the handshake is cleared only by both resets together, as at power-up.
  reset_sync u_bridge_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n || core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(bridge_reset_n)
  );

  // Fill the capture
  fill_writer u_fill_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .start(start),
    .rearm(rearm),
    .write_enable(fill_write),
    .write_word(fill_word),
    .write_data(fill_word_data),
    .fill_count(fill_count),
    .fill_open(fill_open),
    .write_busy(fill_busy)
  );

  capture_store u_capture_store (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .flush(flush),
    .read_enable(read_enable),
    .read_row(read_row),
    .fill_write(fill_write),
    .fill_word(fill_word),
    .fill_data(fill_word_data),
    .access_request(capture_request),
    .access_write(capture_write),
    .access_word(capture_word),
    .access_half(capture_half),
    .access_write_data(capture_write_data),
    .access_done(capture_done),
    .access_read_data(capture_read_data),
    .row_word(row_word),
    .row_valid(row_valid),
    .row_index(row_index)
  );

  // Run the passes
  pass_sequencer u_pass_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(start),
    .stop(stop),
    .fill_count(fill_count),
    .fill_busy(fill_busy),
    .advance(advance),
    .reporter_idle(reporter_idle),
    .read_enable(read_enable),
    .read_row(read_row),
    .pass_clear(pass_clear),
    .flush(flush),
    .pass_state(pass_state),
    .rows_done(rows_done),
    .stall_cycles(stall_cycles)
  );

  // Search the rows
  class_lookup #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_class_lookup (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .flush(flush),
    .row_word(row_word),
    .row_valid(row_valid),
    .row_index(row_index),
    .kind_mask(kind_mask),
    .status_mask(status_mask),
    .table_request(table_request),
    .table_write(table_write),
    .table_lane(table_lane),
    .table_value(table_value),
    .table_half(table_half),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .enter(enter),
    .enter_valid(enter_valid),
    .enter_row(enter_row)
  );

  nfa_update #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_nfa_update (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .flush(flush),
    .pass_clear(pass_clear),
    .enter(enter),
    .enter_valid(enter_valid),
    .enter_row(enter_row),
    .position_advance(position_advance),
    .position_self(position_self),
    .position_skip(position_skip),
    .position_start(position_start),
    .counter_min(counter_min),
    .counter_max(counter_max),
    .counter_position(counter_position),
    .counter_enable(counter_enable),
    .lane_state(lane_state),
    .lane_in_range(lane_in_range),
    .state_valid(state_valid),
    .state_row(state_row)
  );

  // Report the matches
  reporter #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_reporter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .flush(flush),
    .lane_state(lane_state),
    .lane_in_range(lane_in_range),
    .state_valid(state_valid),
    .state_row(state_row),
    .position_accept(position_accept),
    .position_expression(position_expression),
    .counter_position(counter_position),
    .counter_enable(counter_enable),
    .window_base(window_base),
    .advance(advance),
    .report_record(report_record),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .idle(reporter_idle),
    .record_taken(record_taken),
    .flush_dropped(flush_dropped)
  );

  // Hold the configuration
  config_regs #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_config_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .bridge_request(register_request),
    .bridge_address(register_address),
    .bridge_write(register_write),
    .bridge_write_data(register_write_data),
    .done(register_done),
    .refused(register_refused),
    .read_data(register_read_data),
    .pass_state(pass_state),
    .fill_count(fill_count),
    .fill_open(fill_open),
    .fill_busy(fill_busy),
    .rows_done(rows_done),
    .stall_cycles(stall_cycles),
    .record_taken(record_taken),
    .flush(flush),
    .flush_dropped(flush_dropped),
    .start(start),
    .stop(stop),
    .rearm(rearm),
    .window_base(window_base),
    .status_mask(status_mask),
    .position_advance(position_advance),
    .position_self(position_self),
    .position_skip(position_skip),
    .position_start(position_start),
    .position_accept(position_accept),
    .position_expression(position_expression),
    .kind_mask(kind_mask),
    .counter_min(counter_min),
    .counter_max(counter_max),
    .counter_position(counter_position),
    .counter_enable(counter_enable),
    .table_request(table_request),
    .table_write(table_write),
    .table_lane(table_lane),
    .table_value(table_value),
    .table_half(table_half),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .capture_request(capture_request),
    .capture_write(capture_write),
    .capture_word(capture_word),
    .capture_half(capture_half),
    .capture_write_data(capture_write_data),
    .capture_done(capture_done),
    .capture_read_data(capture_read_data)
  );

  // Cross between the ring and the core
  ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_half_rst_n(bridge_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .ring_idle(bridge_idle),
    .core_ready(core_ready),
    .access_complete(access_complete),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .core_request(register_request),
    .core_address(register_address),
    .core_write(register_write),
    .core_write_data(register_write_data),
    .core_done(register_done),
    .core_refused(register_refused),
    .core_read_data(register_read_data)
  );

  // Serve the ring
  ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .access_start(access_start),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .bridge_idle(bridge_idle),
    .core_ready(core_ready),
    .access_complete(access_complete),
    .access_status(access_status),
    .access_read_data(access_read_data)
  );

endmodule
