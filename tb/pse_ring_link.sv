// Configuration ring requests

package pse_ring;
  import pse_model::*;
  import pse_stimulus::*;

  localparam int RETRY_LIMIT = 400;

  // One ring cycle at the node's input
  typedef struct packed {
    bit valid;
    bit first;
    bit [15:0] data;
    int frame;
    int index;
  } slot_t;

  // A group of words sent by the host and what came back
  typedef struct {
    bit [4:0][15:0] word;
    bit [4:0][15:0] returned;
    int words;
    int sampled;
    longint edge_last;
    realtime time_first;
    realtime time_last;
    bit parsed;
    bit lost;
    bit answered;
    int status;
  } frame_t;

  // Frames, transmit queue and the host's access protocol; the ring host module drives the pins
  class ring_link;
    frame_t frames[int];
    slot_t transmit[$];
    int next_frame = 0;
    int foreign_percent = 0;
    realtime last_edge_time = 0.0;
    event rise;
    event fall;
    bit trace = 1'b0;

    // Statistics
    int errors = 0;
    int frames_sent = 0;
    int busy_count = 0;
    int core_reset_count = 0;
    int pending_count = 0;
    int refused_count = 0;

    function void fail(string text);
      errors++;
      $display("ERROR %0t ring: %s", $realtime, text);
    endfunction

    // Queue raw words as one tracked group
    function int queue_words(bit [4:0][15:0] words, int count, bit [4:0] valid, bit [4:0] first);
      int id = next_frame++;
      frame_t record;
      record.word = words;
      record.returned = '0;
      record.words = count;
      record.sampled = 0;
      record.edge_last = 0;
      record.time_first = 0.0;
      record.time_last = 0.0;
      record.parsed = 1'b0;
      record.lost = 1'b0;
      record.answered = 1'b0;
      record.status = 0;
      frames[id] = record;
      for (int i = 0; i < count; i++)
        transmit.push_back('{valid: valid[i], first: first[i], data: words[i], frame: id, index: i});
      frames_sent++;
      return id;
    endfunction

    function int queue_frame(bit [1:0] op, bit [15:0] address, bit [31:0] data, bit [7:0] node = NODE_ADDRESS,
                             bit [5:0] reserved = 6'd0);
      bit [4:0][15:0] words;
      words[0] = {node, op, reserved};
      words[1] = address;
      words[2] = data[31:16];
      words[3] = data[15:0];
      words[4] = 16'h0000;
      return queue_words(words, 5, 5'b11111, 5'b00001);
    endfunction

    // Frames for other nodes, sent while the host is idle
    function void queue_foreign();
      bit [7:0] address;
      do address = 8'($urandom); while (address == NODE_ADDRESS);
      transmit.push_back('{valid: 1'b1, first: 1'b1, data: {address, 8'($urandom)}, frame: -1, index: 0});
      for (int i = 1; i < 5; i++)
        transmit.push_back('{valid: 1'b1, first: 1'b0, data: 16'($urandom), frame: -1, index: i});
    endfunction

    task wait_frame(int id);
      while (!frames[id].answered) @(fall);
    endtask

    task idle(int cycles);
      repeat (cycles) @(rise);
    endtask

    // One frame and its returned words
    task transact(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data, output int status,
                  output bit [31:0] read_data, output bit lost);
      int id = queue_frame(op, address, data);
      wait_frame(id);
      status = frames[id].parsed ? frames[id].status : 0;
      read_data = {frames[id].returned[2], frames[id].returned[3]};
      lost = frames[id].lost || !frames[id].parsed;
      if (trace)
        $display("[%0.1f us] ring op %0d address %04h data %08h: %s, returned %08h%s", $realtime / 1000.0, op, address,
                 data, status_text(status), read_data, lost ? ", lost" : "");
      frames.delete(id);
    endtask

    // Result reads until the outcome is known
    task resolve(output int status, output bit [31:0] read_data);
      bit lost;
      for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
        transact(OP_RESULT, 16'h0000, 32'h0, status, read_data, lost);
        if (lost) begin
          status = -1;
          return;
        end
        if (status != STATUS_PENDING) return;
      end
      fail("access still pending after many result reads");
    endtask

    // A read or write as a host performs it: resend on busy or core in reset, resolve pending
    task access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data, output int status,
                output bit [31:0] read_data);
      bit lost;
      for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
        transact(op, address, data, status, read_data, lost);
        if (lost) begin
          status = -1;
          return;
        end
        if (status == STATUS_BUSY) busy_count++;
        if (status == STATUS_CORE_RESET) core_reset_count++;
        if (status inside {STATUS_BUSY, STATUS_CORE_RESET}) begin
          idle($urandom_range(0, 3));
          continue;
        end
        if (status == STATUS_PENDING) begin
          pending_count++;
          resolve(status, read_data);
        end
        if (status == STATUS_REFUSED) refused_count++;
        return;
      end
      fail($sformatf("access to %04h never taken", address));
    endtask

    task write(input bit [15:0] address, input bit [31:0] data, output int status);
      bit [31:0] ignored;
      access(OP_WRITE, address, data, status, ignored);
    endtask

    task read(input bit [15:0] address, output bit [31:0] data, output int status);
      access(OP_READ, address, 32'h0, status, data);
    endtask

    // Writes sent back to back, resending those that found the bridge busy
    task write_burst(input bit [15:0] addresses[$], input bit [31:0] data[$], output int statuses[$]);
      int waiting[$];
      statuses.delete();
      foreach (addresses[i]) statuses.push_back(0);
      foreach (addresses[i]) waiting.push_back(i);
      for (int round = 0; waiting.size() > 0; round++) begin
        int ids[$];
        int again[$];
        if (round == RETRY_LIMIT) begin
          fail("burst writes never taken");
          return;
        end
        foreach (waiting[k]) ids.push_back(queue_frame(OP_WRITE, addresses[waiting[k]], data[waiting[k]]));
        foreach (ids[k]) begin
          int index = waiting[k];
          wait_frame(ids[k]);
          statuses[index] = frames[ids[k]].parsed && !frames[ids[k]].lost ? frames[ids[k]].status : -1;
          if (trace)
            $display("[%0.1f us] ring write %04h data %08h: %s", $realtime / 1000.0, addresses[index], data[index],
                     status_text(statuses[index]));
          frames.delete(ids[k]);
          if (statuses[index] == STATUS_BUSY) busy_count++;
          if (statuses[index] == STATUS_CORE_RESET) core_reset_count++;
          if (statuses[index] == STATUS_PENDING) pending_count++;
          if (statuses[index] inside {STATUS_BUSY, STATUS_CORE_RESET}) again.push_back(index);
        end
        waiting = again;
      end

      // Only the last taken access keeps its outcome in the result register
      for (int i = statuses.size() - 1; i >= 0; i--) begin
        bit [31:0] ignored;
        if (statuses[i] != STATUS_PENDING) continue;
        resolve(statuses[i], ignored);
        break;
      end
    endtask

    // Time of the next ring edge after a given time
    function realtime next_edge_after(realtime when);
      realtime edge_at = last_edge_time;
      while (edge_at <= when) edge_at += 40.0;
      return edge_at;
    endfunction

    function void report();
      $display("ring: %0d frames, %0d busy, %0d core in reset, %0d pending, %0d refused", frames_sent, busy_count,
               core_reset_count, pending_count, refused_count);
    endfunction
  endclass
  // Register accesses checked against the model
  class register_host;
    ring_link link;
    pse_config cfg;
    int num_counters;
    int errors = 0;

    function new(ring_link link, pse_config cfg, int num_counters);
      this.link = link;
      this.cfg = cfg;
      this.num_counters = num_counters;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
    endfunction

    task write_register(input bit [15:0] address, input bit [31:0] data, output int status);
      int allowed = write_outcome(address, data, num_counters, cfg.pass_active(), cfg.fill_open);
      if (address == REG_CONTROL) begin
        int want = cfg.command(data);
        link.write(address, data, status);
        if (status != want)
          fail($sformatf("command %0h: status %s, expected %s", data, status_text(status), status_text(want)));
        return;
      end
      link.write(address, data, status);
      if (!(allowed & status_bit(status)))
        fail($sformatf("write %08h to %04h: status %s", data, address, status_text(status)));
      if (status == STATUS_DONE) cfg.write(address, data);
    endtask

    task read_register(input bit [15:0] address, output bit [31:0] data, output int status);
      int allowed = read_outcome(address, num_counters, cfg.pass_active(), cfg.fill_open);
      bit [31:0] want;
      link.read(address, data, status);
      if (!(allowed & status_bit(status))) fail($sformatf("read of %04h: status %s", address, status_text(status)));
      if (status == STATUS_DONE && cfg.stored_value(address, want) && data !== want)
        fail($sformatf("read of %04h gave %08h, expected %08h", address, data, want));
    endtask

    task expect_register(bit [15:0] address, bit [31:0] want, string what);
      bit [31:0] data;
      int status;
      link.read(address, data, status);
      if (status != STATUS_DONE || data !== want)
        fail($sformatf("%s: %08h with status %s, expected %08h", what, data, status_text(status), want));
    endtask

    // CONTROL command, its outcome checked against the model
    task command(bit [31:0] bits);
      int status;
      int want = cfg.command(bits);
      link.write(REG_CONTROL, bits, status);
      if (status != want)
        fail($sformatf("command %0h: status %s, expected %s", bits, status_text(status), status_text(want)));
    endtask

    // Write a program; every class row named in rows is brought up to date
    task load_program(nfa_program nfa, value_set_t rows);
      bit [15:0] addresses[$];
      bit [31:0] data[$];
      int statuses[$];
      nfa.writes(cfg, rows, addresses, data);
      link.write_burst(addresses, data, statuses);
      foreach (addresses[i]) begin
        if (!(statuses[i] inside {STATUS_DONE, STATUS_PENDING}))
          fail($sformatf("program write %08h to %04h: status %s", data[i], addresses[i], status_text(statuses[i])));
        cfg.write(addresses[i], data[i]);
      end
    endtask

    // Random junk in the class tables, as an engine may hold after a core reset
    task scramble_tables(int rows);
      bit [15:0] addresses[$];
      bit [31:0] data[$];
      int statuses[$];
      for (int i = 0; i < rows; i++) begin
        int value = rows >= 256 ? i : $urandom_range(0, 255);
        for (int half = 0; half < 2; half++) begin
          addresses.push_back(class_address($urandom_range(0, 3), value, half));
          data.push_back($urandom);
        end
      end
      link.write_burst(addresses, data, statuses);
      foreach (addresses[i]) if (statuses[i] inside {STATUS_DONE, STATUS_PENDING}) cfg.write(addresses[i], data[i]);
    endtask
  endclass
endpackage
