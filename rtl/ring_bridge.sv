// Ring to core register bridge

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_half_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Ring half
  input  logic        access_start,
  input  logic [15:0] access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        ring_idle,
  output logic        core_ready,
  output logic        access_complete,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  // Core half
  output logic        core_request,
  output logic [15:0] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic        core_refused,
  input  logic [31:0] core_read_data
);

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_CORE_IN_RESET = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd5;

  typedef enum logic [1:0] {
    RING_RETURN,
    RING_IDLE,
    RING_WAIT
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_RETURN,
    CORE_IDLE,
    CORE_COPY,
    CORE_BUSY
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        held_clk;
  logic [15:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        copy_clk;
  logic [15:0] copied_address;
  logic        copied_write;
  logic [31:0] copied_write_data;
  logic        answer_clk;
  logic [31:0] held_read_data;
  logic        held_refused;

  // Synchronize the acknowledge and the core reset
  // Each handshake synchronizer resets to the value that keeps its own half waiting, so a
  // half that leaves reset first sees the other side idle before it acts.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_half_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_half_rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  // Hold the access for the core
  clock_gate u_held_gate (
    .clk(ring_clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= access_address;
    held_write <= access_write;
    held_write_data <= access_write_data;
  end

  // End the access on the core's answer or on a core reset
  // An answer that has been seen wins over a core reset seen in the same cycle, because the
  // held answer survives that reset.
  assign ring_idle = ring_state == RING_IDLE;
  assign access_complete = (ring_state == RING_WAIT) && (acknowledge_seen || !core_ready);
  assign access_read_data = held_read_data;

  always_comb begin
    if (!acknowledge_seen) begin
      access_status = STATUS_CORE_IN_RESET;
    end else if (held_refused) begin
      access_status = STATUS_REFUSED;
    end else begin
      access_status = STATUS_DONE;
    end
  end

  // Step the ring half
  always_ff @(posedge ring_clk or negedge ring_half_rst_n) begin
    if (!ring_half_rst_n) begin
      ring_state <= RING_RETURN;
      request <= 1'b0;
    end else if (access_complete) begin
      ring_state <= RING_RETURN;
      request <= 1'b0;
    end else if (ring_idle && access_start) begin
      ring_state <= RING_WAIT;
      request <= 1'b1;
    end else if ((ring_state == RING_RETURN) && !acknowledge_seen) begin
      ring_state <= RING_IDLE;
    end
  end

  // Synchronize the request into the core domain
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Copy the held access into the core domain
  // The copy is taken one cycle before the access is issued, so the address decode and the
  // register read mux start from core flops and not from the ring half across the die.
  clock_gate u_copy_gate (
    .clk(core_clk),
    .enable((core_state == CORE_IDLE) && request_seen),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copied_address <= held_address;
    copied_write <= held_write;
    copied_write_data <= held_write_data;
  end

  // Issue the access to the registers
  assign core_request = core_state == CORE_COPY;
  assign core_address = copied_address;
  assign core_write = copied_write;
  assign core_write_data = copied_write_data;

  // Hold the answer for the ring
  clock_gate u_answer_gate (
    .clk(core_clk),
    .enable(core_done),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_read_data <= core_read_data;
    held_refused <= core_refused;
  end

  // Step the core half
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_RETURN;
      acknowledge <= 1'b0;
    end else if (core_done) begin
      core_state <= CORE_RETURN;
      acknowledge <= 1'b1;
    end else if ((core_state == CORE_IDLE) && request_seen) begin
      core_state <= CORE_COPY;
    end else if (core_request) begin
      core_state <= CORE_BUSY;
    end else if ((core_state == CORE_RETURN) && !request_seen) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end
  end

endmodule
