// Pattern search engine reference model

package pse_model;

  // Ring frames
  localparam bit [7:0] NODE_ADDRESS = 8'h3C;
  localparam int FRAME_WORDS = 5;
  localparam int FORWARD_CYCLES = 8;

  // Ring operations
  localparam bit [1:0] OP_NOOP = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_RESULT = 2'd3;

  // Frame status codes
  localparam int STATUS_DONE = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_REFUSED = 5;

  // Pass states
  localparam int PASS_IDLE = 0;
  localparam int PASS_PENDING = 1;
  localparam int PASS_RUNNING = 2;
  localparam int PASS_DRAINING = 3;

  // Register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_FILL_COUNT = 16'h0003;
  localparam bit [15:0] REG_ROWS_DONE = 16'h0004;
  localparam bit [15:0] REG_MATCHES_SENT = 16'h0005;
  localparam bit [15:0] REG_STALL_CYCLES = 16'h0006;
  localparam bit [15:0] REG_DROPPED = 16'h0007;
  localparam bit [15:0] REG_WINDOW_BASE = 16'h0008;
  localparam bit [15:0] REG_STATUS_MASK = 16'h0009;
  localparam bit [15:0] REG_POSITION = 16'h0100;
  localparam bit [15:0] REG_COUNTER = 16'h0200;
  localparam bit [15:0] REG_CLASS = 16'h1000;
  localparam bit [15:0] REG_CAPTURE = 16'h4000;

  // Commands
  localparam bit [31:0] CONTROL_START = 32'h1;
  localparam bit [31:0] CONTROL_STOP = 32'h2;
  localparam bit [31:0] CONTROL_REARM = 32'h4;

  // Field masks
  localparam bit [31:0] POSITION_BITS = 32'hFFFF_007F;
  localparam bit [31:0] COUNTER_BITS = 32'h803F_FFFF;
  localparam bit [31:0] WINDOW_BASE_BITS = 32'h03FF_FFFF;
  localparam bit [31:0] STATUS_MASK_BITS = 32'h0000_000F;

  // Sizes
  localparam int WINDOW_WORDS = 1024;
  localparam int POSITIONS = 64;
  localparam int EXPRESSIONS = 4;
  localparam int LANES = 4;
  localparam int COUNTER_SLOTS = 64;
  localparam bit [15:0] ID_MAGIC = 16'h5053;
  localparam bit [7:0] ID_VERSION = 8'h01;

  typedef enum int {
    AREA_UNMAPPED,
    AREA_ID,
    AREA_CONTROL,
    AREA_STATUS,
    AREA_FILL_COUNT,
    AREA_ROWS_DONE,
    AREA_MATCHES_SENT,
    AREA_STALL_CYCLES,
    AREA_DROPPED,
    AREA_WINDOW_BASE,
    AREA_STATUS_MASK,
    AREA_POSITION,
    AREA_COUNTER,
    AREA_CLASS,
    AREA_CAPTURE
  } area_t;

  typedef struct {
    bit [39:0] record;
    int row;
    int lane;
    int expression;
  } match_t;

  // Address helpers
  function automatic bit [15:0] position_address(int position);
    return REG_POSITION + 16'(position);
  endfunction

  function automatic bit [15:0] counter_address(int counter);
    return REG_COUNTER + 16'(counter);
  endfunction

  function automatic bit [15:0] class_address(int lane, int value, int half);
    return REG_CLASS + 16'(lane * 'h200 + 2 * value + half);
  endfunction

  function automatic bit [15:0] capture_address(int word, int half);
    return REG_CAPTURE + 16'(2 * word + half);
  endfunction

  function automatic area_t decode(bit [15:0] address, int num_counters);
    if (address == REG_ID) return AREA_ID;
    if (address == REG_CONTROL) return AREA_CONTROL;
    if (address == REG_STATUS) return AREA_STATUS;
    if (address == REG_FILL_COUNT) return AREA_FILL_COUNT;
    if (address == REG_ROWS_DONE) return AREA_ROWS_DONE;
    if (address == REG_MATCHES_SENT) return AREA_MATCHES_SENT;
    if (address == REG_STALL_CYCLES) return AREA_STALL_CYCLES;
    if (address == REG_DROPPED) return AREA_DROPPED;
    if (address == REG_WINDOW_BASE) return AREA_WINDOW_BASE;
    if (address == REG_STATUS_MASK) return AREA_STATUS_MASK;
    if (address >= REG_POSITION && address < REG_POSITION + POSITIONS) return AREA_POSITION;
    if (address >= REG_COUNTER && address < REG_COUNTER + 16'(num_counters)) return AREA_COUNTER;
    if (address >= REG_CLASS && address < REG_CLASS + 16'h0800) return AREA_CLASS;
    if (address >= REG_CAPTURE && address < REG_CAPTURE + 16'h0800) return AREA_CAPTURE;
    return AREA_UNMAPPED;
  endfunction

  function automatic bit is_read_only(area_t area);
    return area inside {AREA_ID, AREA_STATUS, AREA_FILL_COUNT, AREA_ROWS_DONE, AREA_MATCHES_SENT,
                        AREA_STALL_CYCLES, AREA_DROPPED};
  endfunction

  // Record layout
  function automatic bit [39:0] make_record(bit [25:0] window_base, int row, int lane, int expression);
    return {window_base, 10'(row), 2'(lane), 2'(expression)};
  endfunction

  function automatic string record_text(bit [39:0] record);
    return $sformatf("base %0h row %0d lane %0d expression %0d", record[39:14], record[13:4], record[3:2],
                     record[1:0]);
  endfunction

  function automatic string status_text(int status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_PENDING: return "pending";
      STATUS_BUSY: return "busy";
      STATUS_CORE_RESET: return "core in reset";
      STATUS_REFUSED: return "refused";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  // Symbol packing
  function automatic bit [15:0] make_symbol(bit [7:0] value, bit [3:0] kind, bit [3:0] flags);
    return {flags, kind, value};
  endfunction

  // Register contents of the core
  class pse_config;
    int num_counters;
    bit [31:0] position[POSITIONS];
    bit [31:0] counter[COUNTER_SLOTS];
    bit [25:0] window_base;
    bit [3:0] status_mask;
    bit [63:0] class_row[LANES][256];
    bit [1:0] class_known[LANES][256];
    bit [63:0] capture[WINDOW_WORDS];
    bit [1:0] capture_known[WINDOW_WORDS];

    // Fill and pass state as the host knows it
    bit fill_open;
    int fill_count;
    int pass_state;
    int dropped;
    bit dropped_known;

    function new(int num_counters);
      this.num_counters = num_counters;
      core_reset();
    endfunction

    // Clear registers, forget the SRAM contents
    function void core_reset();
      foreach (position[p]) position[p] = '0;
      foreach (counter[c]) counter[c] = '0;
      window_base = '0;
      status_mask = '0;
      foreach (class_known[lane, value]) class_known[lane][value] = 2'b00;
      foreach (capture_known[word]) capture_known[word] = 2'b00;
      fill_open = 1'b0;
      fill_count = 0;
      pass_state = PASS_IDLE;
      dropped = 0;
      dropped_known = 1'b1;
    endfunction

    // Fill accounting
    function void rearm();
      fill_open = 1'b1;
      fill_count = 0;
    endfunction

    function bit accept_word(bit [63:0] word);
      if (!fill_open || fill_count >= WINDOW_WORDS) return 1'b0;
      capture[fill_count] = word;
      capture_known[fill_count] = 2'b11;
      fill_count++;
      if (fill_count == WINDOW_WORDS) fill_open = 1'b0;
      return 1'b1;
    endfunction

    function bit window_full();
      return fill_count == WINDOW_WORDS;
    endfunction

    function bit pass_active();
      return pass_state != PASS_IDLE;
    endfunction

    // Outcome of a CONTROL write; bits act in the order stop, rearm, start
    function int command(bit [31:0] data);
      bit active = pass_active();
      if (data[2] && active && !data[1]) return STATUS_REFUSED;
      if (data[1] && active) pass_state = PASS_IDLE;
      if (data[2]) rearm();
      if (data[0] && !pass_active()) begin
        fill_open = 1'b0;
        pass_state = fill_count == 0 ? PASS_IDLE : PASS_RUNNING;
      end
      return STATUS_DONE;
    endfunction

    function bit [31:0] status_register();
      return {28'd0, window_full(), fill_open, 2'(pass_state)};
    endfunction

    // Position fields
    function bit advance(int p);
      return position[p][0];
    endfunction

    function bit self_loop(int p);
      return position[p][1];
    endfunction

    function bit skip(int p);
      return position[p][2];
    endfunction

    function bit start(int p);
      return position[p][3];
    endfunction

    function bit accept(int p);
      return position[p][4];
    endfunction

    function int expression(int p);
      return int'(position[p][6:5]);
    endfunction

    function bit kind_allowed(int p, int kind);
      return position[p][16 + kind];
    endfunction

    // Counter fields
    function bit counter_enabled(int c);
      return c < num_counters && counter[c][31];
    endfunction

    function int counter_position(int c);
      return int'(counter[c][21:16]);
    endfunction

    function int counter_min(int c);
      return int'(counter[c][7:0]);
    endfunction

    function int counter_max(int c);
      return int'(counter[c][15:8]);
    endfunction

    // Apply a write that the core accepted
    function void write(bit [15:0] address, bit [31:0] data);
      area_t area = decode(address, num_counters);
      int offset;
      int half;
      int value;
      int word;
      case (area)
        AREA_WINDOW_BASE: window_base = data[25:0];
        AREA_STATUS_MASK: status_mask = data[3:0];
        AREA_POSITION: position[address - REG_POSITION] = data & POSITION_BITS;
        AREA_COUNTER: counter[address - REG_COUNTER] = data & COUNTER_BITS;
        AREA_CLASS: begin
          offset = int'(address - REG_CLASS);
          half = offset & 1;
          value = (offset >> 1) & 255;
          for (int lane = 0; lane < LANES; lane++) begin
            class_row[lane][value][32*half+:32] = data;
            class_known[lane][value][half] = 1'b1;
          end
        end
        AREA_CAPTURE: begin
          offset = int'(address - REG_CAPTURE);
          half = offset & 1;
          word = offset >> 1;
          capture[word][32*half+:32] = data;
          capture_known[word][half] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // Value that a read must return; 0 when the engine alone knows it
    function bit stored_value(bit [15:0] address, output bit [31:0] data);
      area_t area = decode(address, num_counters);
      int offset;
      int half;
      data = '0;
      case (area)
        AREA_ID: data = {ID_MAGIC, 8'(num_counters), ID_VERSION};
        AREA_CONTROL: data = '0;
        AREA_STATUS: begin
          if (pass_active()) return 1'b0;
          data = status_register();
        end
        AREA_FILL_COUNT: data = 32'(fill_count);
        AREA_DROPPED: begin
          if (!dropped_known) return 1'b0;
          data = 32'(dropped & 16'hFFFF);
        end
        AREA_WINDOW_BASE: data = 32'(window_base);
        AREA_STATUS_MASK: data = 32'(status_mask);
        AREA_POSITION: data = position[address-REG_POSITION];
        AREA_COUNTER: data = counter[address-REG_COUNTER];
        AREA_CLASS: begin
          offset = int'(address - REG_CLASS);
          half = offset & 1;
          if (!class_known[(offset>>9)&3][(offset>>1)&255][half]) return 1'b0;
          data = class_row[(offset>>9)&3][(offset>>1)&255][32*half+:32];
        end
        AREA_CAPTURE: begin
          offset = int'(address - REG_CAPTURE);
          half = offset & 1;
          if (!capture_known[offset>>1][half]) return 1'b0;
          data = capture[offset>>1][32*half+:32];
        end
        AREA_UNMAPPED: data = '0;
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction
  endclass

  // Access outcomes, as masks of allowed status codes
  function automatic int status_bit(int status);
    return 1 << status;
  endfunction

  // Writes to read-only and unmapped addresses during a pass may be ignored or refused
  function automatic int write_outcome(bit [15:0] address, bit [31:0] data, int num_counters,
                                       bit pass_active, bit fill_open);
    area_t area = decode(address, num_counters);
    if (area == AREA_CONTROL) begin
      if (pass_active && data[2] && !data[1]) return status_bit(STATUS_REFUSED);
      return status_bit(STATUS_DONE);
    end
    if (pass_active) begin
      if (area == AREA_UNMAPPED || is_read_only(area))
        return status_bit(STATUS_DONE) | status_bit(STATUS_REFUSED);
      return status_bit(STATUS_REFUSED);
    end
    if (area == AREA_CAPTURE && fill_open) return status_bit(STATUS_REFUSED);
    if (is_read_only(area)) return status_bit(STATUS_DONE) | status_bit(STATUS_REFUSED);
    return status_bit(STATUS_DONE);
  endfunction

  function automatic int read_outcome(bit [15:0] address, int num_counters, bit pass_active,
                                      bit fill_open);
    area_t area = decode(address, num_counters);
    if (pass_active && area inside {AREA_CLASS, AREA_CAPTURE}) return status_bit(STATUS_REFUSED);
    if (area == AREA_CAPTURE && fill_open) return status_bit(STATUS_REFUSED);
    return status_bit(STATUS_DONE);
  endfunction

  // Search function over the symbols of a window
  class nfa_search;
    pse_config configuration;
    bit [63:0] state;
    int count[COUNTER_SLOTS];
    int unknown_lookups;

    function new(pse_config configuration);
      this.configuration = configuration;
      clear();
    endfunction

    function void clear();
      state = '0;
      foreach (count[c]) count[c] = 0;
      unknown_lookups = 0;
    endfunction

    function bit [3:0] step(bit [15:0] symbol, int lane);
      bit [7:0] value = symbol[7:0];
      int kind = int'(symbol[11:8]);
      bit [3:0] flags = symbol[15:12];
      bit [63:0] table_row;
      bit [63:0] enable;
      bit [63:0] below;
      bit [63:0] live;
      bit [63:0] entry;
      bit [63:0] stay;
      bit [63:0] next;
      bit [63:0] in_range;
      int next_count[COUNTER_SLOTS];
      bit [3:0] hits = '0;
      bit unmasked = (flags & configuration.status_mask) == 0;

      // Enable from the class table and kind mask
      if (configuration.class_known[lane][value] != 2'b11) unknown_lookups++;
      table_row = configuration.class_row[lane][value];
      for (int p = 0; p < POSITIONS; p++) enable[p] = table_row[p] && configuration.kind_allowed(p, kind) && unmasked;

      // Counter flags before the step
      below = '1;
      live = state;
      for (int c = 0; c < COUNTER_SLOTS; c++) begin
        int p;
        if (!configuration.counter_enabled(c)) continue;
        p = configuration.counter_position(c);
        if (!(count[c] < configuration.counter_max(c))) below[p] = 1'b0;
        if (!(configuration.counter_min(c) <= count[c] && count[c] <= configuration.counter_max(c))) live[p] = 1'b0;
      end

      // Entry, continuation and new state, lowest position first
      for (int p = 0; p < POSITIONS; p++) begin
        bit from_predecessor = p > 0 && configuration.advance(p) && live[p-1];
        bit from_skip = p > 0 && configuration.advance(p) && configuration.skip(p - 1) && entry[p-1];
        entry[p] = configuration.start(p) || from_predecessor || from_skip;
        stay[p] = configuration.self_loop(p) && state[p] && below[p];
        next[p] = enable[p] && (entry[p] || stay[p]);
      end

      // Counts after the step; a new entry wins over a continuation
      in_range = '1;
      for (int c = 0; c < COUNTER_SLOTS; c++) begin
        int p;
        next_count[c] = count[c];
        if (!configuration.counter_enabled(c)) continue;
        p = configuration.counter_position(c);
        if (next[p] && entry[p]) next_count[c] = 1;
        else if (next[p]) next_count[c] = count[c] + 1;
        if (!(configuration.counter_min(c) <= next_count[c] && next_count[c] <= configuration.counter_max(c)))
          in_range[p] = 1'b0;
      end

      // Accepts by expression; the index is taken into a variable first because the simulator
      // dropped the write when a method call stood in the index.
      for (int p = 0; p < POSITIONS; p++) begin
        int x = configuration.expression(p);
        if (configuration.accept(p) && next[p] && in_range[p]) hits[x] = 1'b1;
      end

      state = next;
      count = next_count;
      return hits;
    endfunction

    // Records of a pass over rows 0 to rows - 1, in symbol then expression order
    function void search(int rows, ref match_t records[$]);
      clear();
      records.delete();
      for (int row = 0; row < rows; row++) begin
        if (configuration.capture_known[row] != 2'b11) unknown_lookups++;
        for (int lane = 0; lane < LANES; lane++) begin
          bit [3:0] hits = step(configuration.capture[row][16*lane+:16], lane);
          for (int x = 0; x < EXPRESSIONS; x++) begin
            match_t match_entry;
            if (!hits[x]) continue;
            match_entry.record = make_record(configuration.window_base, row, lane, x);
            match_entry.row = row;
            match_entry.lane = lane;
            match_entry.expression = x;
            records.push_back(match_entry);
          end
        end
      end
    endfunction
  endclass

endpackage
