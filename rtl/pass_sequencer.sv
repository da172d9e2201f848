// Pass sequencer

module pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Commands
  input  logic        start,
  input  logic        stop,

  // Window and pipeline
  input  logic [10:0] fill_count,
  input  logic        fill_busy,
  input  logic        advance,
  input  logic        reporter_idle,

  // S0 read and pipeline control
  output logic        read_enable,
  output logic [9:0]  read_row,
  output logic        pass_clear,
  output logic        flush,

  // Status
  output logic [1:0]  pass_state,
  output logic [10:0] rows_done,
  output logic [31:0] stall_cycles
);

  typedef enum logic [1:0] {
    PASS_IDLE = 2'd0,
    PASS_PENDING = 2'd1,
    PASS_RUNNING = 2'd2,
    PASS_DRAINING = 2'd3
  } pass_state_t;

  // The last row reaches the reporter's hit register after this many advancing edges
  localparam logic [2:0] DRAIN_EDGES = 3'd6;

  pass_state_t state;
  pass_state_t state_next;
  logic        last_read;
  logic        stalled;
  logic [2:0]  drain_count;
  logic        rows_clk;
  logic        stall_clk;

  // Read a row whenever the pipeline advances
  assign read_enable = (state == PASS_RUNNING) && advance && !stop;
  assign read_row = rows_done[9:0];
  assign last_read = read_enable && ((rows_done + 11'd1) == fill_count);
  assign pass_state = state;

  // Step the pass
  always_comb begin
    state_next = state;
    if (start) begin
      state_next = PASS_PENDING;
    end else if (stop) begin
      state_next = PASS_IDLE;
    end else if ((state == PASS_PENDING) && !fill_busy) begin
      state_next = (fill_count == '0) ? PASS_IDLE : PASS_RUNNING;
    end else if (last_read) begin
      state_next = PASS_DRAINING;
    end else if ((state == PASS_DRAINING) && (drain_count == DRAIN_EDGES) && reporter_idle) begin
      state_next = PASS_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      drain_count <= '0;
      pass_clear <= 1'b0;
      flush <= 1'b0;
    end else begin
      state <= state_next;
      if (last_read) begin
        drain_count <= '0;
      end else if ((state == PASS_DRAINING) && advance && (drain_count != DRAIN_EDGES)) begin
        drain_count <= drain_count + 3'd1;
      end
      pass_clear <= start;
      flush <= stop;
    end
  end

  // Count the rows read
  clock_gate u_rows_gate (
    .clk(clk),
    .enable(start || read_enable),
    .scan_en(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (start) begin
      rows_done <= '0;
    end else begin
      rows_done <= rows_done + 11'd1;
    end
  end

  // Count the held cycles between the first and last read
  assign stalled = (state == PASS_RUNNING) && (rows_done != '0) && !advance;

  clock_gate u_stall_gate (
    .clk(clk),
    .enable(start || stalled),
    .scan_en(scan_en),
    .gated_clk(stall_clk)
  );

  always_ff @(posedge stall_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
    end else if (start) begin
      stall_cycles <= '0;
    end else begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

endmodule
