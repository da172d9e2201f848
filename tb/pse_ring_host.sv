// Configuration ring host

module pse_ring_host
  import pse_model::*;
  import pse_ring::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid,
  output logic        ring_in_first,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_first
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 64;
  localparam realtime DRIVE_DELAY = 4.0;

  ring_link link = new();
  bit checking = 1'b0;

  // Sampled input history, indexed by edge modulo DEPTH
  slot_t history[DEPTH];
  bit accepted[DEPTH];
  bit interval_reset[DEPTH];
  bit response_slot[DEPTH];
  bit status_slot[DEPTH];
  bit [15:0] returned_data[DEPTH];
  bit returned_valid[DEPTH];
  realtime edge_time[DEPTH];

  // Edge count and reset tracking
  longint edge_count = 0;
  bit reset_flag = 1'b0;
  int frame_length = 0;
  slot_t frame_words[5];
  bit result_valid = 1'b0;

  function automatic void fail(string text);
    link.fail(text);
  endfunction

  // Port checks start once the first reset has acted
  function automatic void mismatch(string text);
    if (checking) fail(text);
  endfunction

  always @(negedge ring_rst_n) begin
    reset_flag = 1'b1;
    result_valid = 1'b0;
  end

  // Parse the accepted input stream as the node must
  function automatic void parse(longint m);
    int slot = int'(m % DEPTH);
    slot_t word = history[slot];
    response_slot[slot] = 1'b0;
    status_slot[slot] = 1'b0;
    if (interval_reset[slot]) frame_length = 0;
    if (!accepted[slot] || !word.valid) begin
      frame_length = 0;
      return;
    end
    if (word.first) frame_length = 0;
    else if (frame_length == 0) return;
    frame_words[frame_length] = word;
    frame_length++;
    if (frame_length < 5) return;
    frame_length = 0;
    if (frame_words[0].data[15:8] != NODE_ADDRESS) return;
    for (int i = 0; i < 3; i++) response_slot[int'((m - i) % DEPTH)] = 1'b1;
    status_slot[slot] = 1'b1;
  endfunction

  // Drive one slot a cycle and parse what the node sampled
  initial begin
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    foreach (history[i]) history[i] = '{valid: 1'b0, first: 1'b0, data: 16'h0, frame: -1, index: 0};
    forever begin
      slot_t next;
      int slot;
      @(posedge ring_clk);
      edge_count++;
      slot = int'(edge_count % DEPTH);
      edge_time[slot] = $realtime;
      link.last_edge_time = $realtime;
      accepted[slot] = ring_rst_n;
      interval_reset[slot] = reset_flag || !ring_rst_n;
      reset_flag = !ring_rst_n;
      parse(edge_count);
      if (history[slot].frame >= 0 && link.frames.exists(history[slot].frame)) begin
        int id;
        id = history[slot].frame;
        if (link.frames[id].sampled == 0) link.frames[id].time_first = $realtime;
        link.frames[id].sampled++;
        link.frames[id].edge_last = edge_count;
        link.frames[id].time_last = $realtime;
      end
      -> link.rise;
      #(DRIVE_DELAY);
      if (link.transmit.size() == 0 && link.foreign_percent > 0 && $urandom_range(0, 99) < link.foreign_percent)
        link.queue_foreign();
      if (link.transmit.size() > 0) next = link.transmit.pop_front();
      else next = '{valid: 1'b0, first: 1'b0, data: 16'($urandom), frame: -1, index: 0};
      ring_in_valid = next.valid;
      ring_in_first = next.first;
      ring_in_data = next.data;
      history[int'((edge_count + 1) % DEPTH)] = next;
    end
  end

  // Check each output word against the word that entered 8 cycles before
  initial forever begin
    longint n;
    longint m;
    int slot;
    bit forwarded;
    @(negedge ring_clk);
    n = edge_count + 1;
    m = n - FORWARD_CYCLES;
    if (m < 1) begin
      -> link.fall;
      continue;
    end
    if ($isunknown({ring_out_valid, ring_out_first}) || ring_out_valid && $isunknown(ring_out_data))
      mismatch("ring output flags or a valid word unknown");
    if (!ring_rst_n && (ring_out_valid || ring_out_first)) mismatch("ring_out_valid or ring_out_first high in ring reset");
    slot = int'(m % DEPTH);
    forwarded = accepted[slot] && ring_rst_n && !reset_flag;
    for (longint k = m + 1; k < n; k++) if (interval_reset[int'(k % DEPTH)]) forwarded = 1'b0;
    returned_valid[slot] = forwarded && ring_out_valid;
    returned_data[slot] = ring_out_data;
    if (!forwarded) begin
      if (ring_out_valid || ring_out_first)
        mismatch($sformatf("word of edge %0d forwarded although a ring reset cleared it", m));
    end else if (ring_out_valid !== history[slot].valid || ring_out_first !== history[slot].first) begin
      mismatch($sformatf("edge %0d: flags valid %0b first %0b left as %0b %0b after 8 cycles", m,
                     history[slot].valid, history[slot].first, ring_out_valid, ring_out_first));
    end else if (history[slot].valid && !response_slot[slot] && ring_out_data !== history[slot].data) begin
      mismatch($sformatf("edge %0d: word %04h left as %04h", m, history[slot].data, ring_out_data));
    end
    if (status_slot[slot]) answer(m);
    if (history[slot].frame >= 0) finish_word(m);
    -> link.fall;
  end

  // Judge the three words that the node writes
  function automatic void answer(longint m);
    int s0 = int'((m - 4) % DEPTH);
    int s2 = int'((m - 2) % DEPTH);
    int s3 = int'((m - 1) % DEPTH);
    int s4 = int'(m % DEPTH);
    bit [1:0] op = history[s0].data[7:6];
    int status;
    int frame = history[s4].frame;
    bit own;
    if (!(returned_valid[s2] && returned_valid[s3] && returned_valid[s4])) begin
      if (frame >= 0 && link.frames.exists(frame)) link.frames[frame].lost = 1'b1;
      return;
    end
    status = int'(returned_data[s4]);
    if (status < STATUS_DONE || status > STATUS_REFUSED) begin
      if (!(op == OP_RESULT && !result_valid))
        fail($sformatf("frame op %0d address %04h: status word %04h", op, history[int'((m - 3) % DEPTH)].data,
                       returned_data[s4]));
    end
    case (op)
      OP_NOOP: if (status != STATUS_DONE) fail($sformatf("no-op frame got status %s", status_text(status)));
      OP_RESULT: if (status == STATUS_BUSY) fail("result read got busy");
      default: begin
        if (status inside {STATUS_DONE, STATUS_PENDING, STATUS_REFUSED}) result_valid = 1'b1;
      end
    endcase
    if ((status != STATUS_DONE || op == OP_NOOP) &&
        (returned_data[s2] !== history[s2].data || returned_data[s3] !== history[s3].data))
      fail($sformatf("frame op %0d with status %s changed words 2 and 3 from %04h %04h to %04h %04h", op,
                     status_text(status), history[s2].data, history[s3].data, returned_data[s2], returned_data[s3]));
    own = frame >= 0 && link.frames.exists(frame);
    for (int i = 0; i < 5 && own; i++)
      if (history[int'((m - 4 + i) % DEPTH)].frame != frame || history[int'((m - 4 + i) % DEPTH)].index != i)
        own = 1'b0;
    if (!own) return;
    link.frames[frame].parsed = 1'b1;
    link.frames[frame].status = status;
    link.frames[frame].returned[2] = returned_data[s2];
    link.frames[frame].returned[3] = returned_data[s3];
    link.frames[frame].returned[4] = returned_data[s4];
  endfunction

  function automatic void finish_word(longint m);
    slot_t word = history[int'(m % DEPTH)];
    if (!link.frames.exists(word.frame)) return;
    if (word.valid && !returned_valid[int'(m % DEPTH)]) link.frames[word.frame].lost = 1'b1;
    if (word.index == link.frames[word.frame].words - 1) link.frames[word.frame].answered = 1'b1;
  endfunction

endmodule
