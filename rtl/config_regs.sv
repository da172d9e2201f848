// Configuration and status registers

module config_regs #(
  parameter int NUM_COUNTERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bridge core half
  input  logic        bridge_request,
  input  logic [15:0] bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        done,
  output logic        refused,
  output logic [31:0] read_data,

  // Status sources
  input  logic [1:0]  pass_state,
  input  logic [10:0] fill_count,
  input  logic        fill_open,
  input  logic        fill_busy,
  input  logic [10:0] rows_done,
  input  logic [31:0] stall_cycles,
  input  logic        record_taken,
  input  logic        flush,
  input  logic [4:0]  flush_dropped,

  // Commands
  output logic        start,
  output logic        stop,
  output logic        rearm,

  // Search program
  output logic [25:0] window_base,
  output logic [3:0]  status_mask,
  output logic [63:0] position_advance,
  output logic [63:0] position_self,
  output logic [63:0] position_skip,
  output logic [63:0] position_start,
  output logic [63:0] position_accept,
  output logic [63:0][1:0] position_expression,
  output logic [63:0][15:0] kind_mask,
  output logic [NUM_COUNTERS-1:0][7:0] counter_min,
  output logic [NUM_COUNTERS-1:0][7:0] counter_max,
  output logic [NUM_COUNTERS-1:0][5:0] counter_position,
  output logic [NUM_COUNTERS-1:0] counter_enable,

  // Class table port
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_lane,
  output logic [7:0]  table_value,
  output logic        table_half,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,

  // Capture port
  output logic        capture_request,
  output logic        capture_write,
  output logic [9:0]  capture_word,
  output logic        capture_half,
  output logic [31:0] capture_write_data,
  input  logic        capture_done,
  input  logic [31:0] capture_read_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_FILL_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_ROWS_DONE = 16'h0004;
  localparam logic [15:0] ADDRESS_MATCHES_SENT = 16'h0005;
  localparam logic [15:0] ADDRESS_STALL_CYCLES = 16'h0006;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0007;
  localparam logic [15:0] ADDRESS_WINDOW_BASE = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS_MASK = 16'h0009;

  localparam logic [31:0] IDENTITY = {16'h5053, 8'(NUM_COUNTERS), 8'h01};

  logic        request;
  logic [15:0] address;
  logic        write;
  logic [31:0] write_data;
  logic [5:0]  position_index;
  logic [7:0]  counter_index;
  logic        active;
  logic        is_control;
  logic        is_position;
  logic        is_counter;
  logic        is_class;
  logic        is_capture;
  logic        refuse_access;
  logic        accept_write;
  logic        control_write;
  logic        idle_after_stop;

  logic [63:0] position_strobe;
  logic [NUM_COUNTERS-1:0] counter_strobe;
  logic        window_base_strobe;
  logic        status_mask_strobe;
  logic        window_base_clk;
  logic        status_mask_clk;

  logic [31:0] matches_sent;
  logic [15:0] dropped;
  logic        matches_clk;
  logic        dropped_clk;

  logic [31:0] register_value;

  // Decode the access
  // Take the access into local flops
  // The bridge lies in the south band and the registers spread over the central channel, so the
  // access is registered here before it is decoded, at the cost of one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bridge_request;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_request) begin
      address <= bridge_address;
      write <= bridge_write;
      write_data <= bridge_write_data;
    end
  end

  assign position_index = address[5:0];
  assign counter_index = address[7:0];
  assign active = pass_state != 2'd0;
  assign is_control = address == ADDRESS_CONTROL;
  assign is_position = address[15:6] == 10'h004;
  assign is_counter = (address[15:8] == 8'h02) && ({24'h0, counter_index} < NUM_COUNTERS);
  assign is_class = address[15:11] == 5'b00010;
  assign is_capture = address[15:11] == 5'b01000;

  // Apply the refusal rules
  always_comb begin
    refuse_access = 1'b0;
    if (write && active && !is_control) begin
      refuse_access = 1'b1;
    end
    if (!write && active && (is_class || is_capture)) begin
      refuse_access = 1'b1;
    end
    if (is_capture && (fill_open || fill_busy)) begin
      refuse_access = 1'b1;
    end
    if (write && is_control && write_data[2] && active && !write_data[1]) begin
      refuse_access = 1'b1;
    end
  end

  // Hand table and capture accesses to their units
  assign table_request = request && is_class && !refuse_access;
  assign table_write = write;
  assign table_lane = address[10:9];
  assign table_value = address[8:1];
  assign table_half = address[0];
  assign table_write_data = write_data;

  assign capture_request = request && is_capture && !refuse_access;
  assign capture_write = write;
  assign capture_word = address[10:1];
  assign capture_half = address[0];
  assign capture_write_data = write_data;

  // Answer the bridge one cycle later
  // The answer is registered here, so the read mux over every register and the wire back to the
  // bridge each get a whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      done <= (request && !table_request && !capture_request) || table_done || capture_done;
      refused <= request && refuse_access;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= register_value
                 | (is_class ? table_read_data : 32'h0)
                 | (is_capture ? capture_read_data : 32'h0);
  end

  // Issue the commands in the order stop, rearm, start
  assign accept_write = request && write && !refuse_access;
  assign control_write = accept_write && is_control;
  assign idle_after_stop = !active || write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
      rearm <= 1'b0;
      start <= 1'b0;
    end else begin
      stop <= control_write && write_data[1] && active;
      rearm <= control_write && write_data[2] && idle_after_stop;
      start <= control_write && write_data[0] && idle_after_stop;
    end
  end

  // Write the window base
  assign window_base_strobe = accept_write && (address == ADDRESS_WINDOW_BASE);

  clock_gate u_window_base_gate (
    .clk(clk),
    .enable(window_base_strobe),
    .scan_en(scan_en),
    .gated_clk(window_base_clk)
  );

  always_ff @(posedge window_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
    end else begin
      window_base <= write_data[25:0];
    end
  end

  // Write the status mask
  assign status_mask_strobe = accept_write && (address == ADDRESS_STATUS_MASK);

  clock_gate u_status_mask_gate (
    .clk(clk),
    .enable(status_mask_strobe),
    .scan_en(scan_en),
    .gated_clk(status_mask_clk)
  );

  always_ff @(posedge status_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mask <= '0;
    end else begin
      status_mask <= write_data[3:0];
    end
  end

  // Write the positions
  for (genvar p = 0; p < 64; p++) begin : g_position
    logic        position_clk;
    logic [6:0]  position_bits;
    logic [15:0] position_kinds;

    assign position_strobe[p] = accept_write && is_position && (position_index == p[5:0]);

    clock_gate u_position_gate (
      .clk(clk),
      .enable(position_strobe[p]),
      .scan_en(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_bits <= '0;
        position_kinds <= '0;
      end else begin
        position_bits <= write_data[6:0];
        position_kinds <= write_data[31:16];
      end
    end

    assign position_advance[p] = position_bits[0];
    assign position_self[p] = position_bits[1];
    assign position_skip[p] = position_bits[2];
    assign position_start[p] = position_bits[3];
    assign position_accept[p] = position_bits[4];
    assign position_expression[p] = position_bits[6:5];
    assign kind_mask[p] = position_kinds;
  end

  // Write the counters
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    logic       counter_clk;
    logic [7:0] stored_min;
    logic [7:0] stored_max;
    logic [5:0] stored_position;
    logic       stored_enable;

    assign counter_strobe[c] = accept_write && is_counter && (counter_index == c[7:0]);

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_strobe[c]),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_min <= '0;
        stored_max <= '0;
        stored_position <= '0;
        stored_enable <= 1'b0;
      end else begin
        stored_min <= write_data[7:0];
        stored_max <= write_data[15:8];
        stored_position <= write_data[21:16];
        stored_enable <= write_data[31];
      end
    end

    assign counter_min[c] = stored_min;
    assign counter_max[c] = stored_max;
    assign counter_position[c] = stored_position;
    assign counter_enable[c] = stored_enable;
  end

  // Count the records taken since the last start
  clock_gate u_matches_gate (
    .clk(clk),
    .enable(start || record_taken),
    .scan_en(scan_en),
    .gated_clk(matches_clk)
  );

  always_ff @(posedge matches_clk or negedge rst_n) begin
    if (!rst_n) begin
      matches_sent <= '0;
    end else if (start) begin
      matches_sent <= '0;
    end else begin
      matches_sent <= matches_sent + 32'd1;
    end
  end

  // Count the records dropped by stops
  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(flush),
    .scan_en(scan_en),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + {11'h000, flush_dropped};
    end
  end

  // Read the registers
  always_comb begin
    register_value = 32'h0;
    case (address)
      ADDRESS_ID: register_value = IDENTITY;
      ADDRESS_STATUS: register_value = {28'h0, fill_count[10], fill_open, pass_state};
      ADDRESS_FILL_COUNT: register_value = {21'h0, fill_count};
      ADDRESS_ROWS_DONE: register_value = {21'h0, rows_done};
      ADDRESS_MATCHES_SENT: register_value = matches_sent;
      ADDRESS_STALL_CYCLES: register_value = stall_cycles;
      ADDRESS_DROPPED: register_value = {16'h0, dropped};
      ADDRESS_WINDOW_BASE: register_value = {6'h00, window_base};
      ADDRESS_STATUS_MASK: register_value = {28'h0, status_mask};
      default: register_value = 32'h0;
    endcase
    if (is_position) begin
      register_value = {kind_mask[position_index], 9'h000, position_expression[position_index],
                        position_accept[position_index], position_start[position_index],
                        position_skip[position_index], position_self[position_index],
                        position_advance[position_index]};
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (is_counter && (counter_index == c[7:0])) begin
        register_value = {counter_enable[c], 9'h000, counter_position[c],
                          counter_max[c], counter_min[c]};
      end
    end
  end

  // Check the two-cycle paths from the configuration registers
  // The constraints give every path that starts at a configuration register two cycles. That
  // holds because these registers are written only while no pass is active, and no access
  // follows another in the next cycle.
  assert property (@(posedge clk) disable iff (!rst_n) request |=> !request);
  assert property (@(posedge clk) disable iff (!rst_n) (|position_strobe || |counter_strobe || window_base_strobe || status_mask_strobe) |-> !active);

endmodule
