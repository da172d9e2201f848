// Pattern search engine programs and data

package pse_stimulus;
  import pse_model::*;

  typedef bit [255:0] value_set_t;

  // Patterns of report_ready
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  // Value sets
  function automatic value_set_t single(int value);
    value_set_t set = '0;
    set[value] = 1'b1;
    return set;
  endfunction

  function automatic value_set_t letters(string text);
    value_set_t set = '0;
    for (int i = 0; i < text.len(); i++) set[text[i]] = 1'b1;
    return set;
  endfunction

  function automatic int set_size(value_set_t set);
    int size = 0;
    for (int v = 0; v < 256; v++) size += set[v];
    return size;
  endfunction

  function automatic int pick_from(value_set_t set);
    int size = set_size(set);
    int choice;
    if (size == 0) return 0;
    choice = $urandom_range(0, size - 1);
    for (int v = 0; v < 256; v++)
      if (set[v]) begin
        if (choice == 0) return v;
        choice--;
      end
    return 0;
  endfunction

  // An NFA program as the host writes it
  class nfa_program;
    bit [31:0] position[POSITIONS];
    bit [31:0] counter[COUNTER_SLOTS];
    value_set_t values[POSITIONS];
    bit [25:0] window_base;
    bit [3:0] status_mask;
    int used;
    int counters_used;
    value_set_t alphabet;

    function new();
      foreach (position[p]) position[p] = '0;
      foreach (counter[c]) counter[c] = '0;
      foreach (values[p]) values[p] = '0;
      window_base = '0;
      status_mask = '0;
      used = 0;
      counters_used = 0;
      alphabet = '0;
    endfunction

    // Append one position and return its number
    function int add_step(int expression, value_set_t step_values, bit advance, bit self_loop, bit skip,
                          bit start, bit accept, bit [15:0] kinds = 16'hFFFF);
      int p = used;
      position[p] = {kinds, 9'd0, 2'(expression), accept, start, skip, self_loop, advance};
      values[p] = step_values;
      alphabet |= step_values;
      used++;
      return p;
    endfunction

    function void add_counter(int p, int min_count, int max_count, bit enable = 1'b1);
      counter[counters_used] = {enable, 9'd0, 6'(p), 8'(max_count), 8'(min_count)};
      counters_used++;
    endfunction

    // Place a step or a counter at a chosen number
    function void set_step(int p, int expression, value_set_t step_values, bit advance, bit self_loop, bit skip,
                           bit start, bit accept, bit [15:0] kinds = 16'hFFFF);
      position[p] = {kinds, 9'd0, 2'(expression), accept, start, skip, self_loop, advance};
      values[p] = step_values;
      alphabet |= step_values;
      if (p >= used) used = p + 1;
    endfunction

    function void set_counter(int c, int p, int min_count, int max_count);
      counter[c] = {1'b1, 9'd0, 6'(p), 8'(max_count), 8'(min_count)};
      if (c >= counters_used) counters_used = c + 1;
    endfunction

    function string describe();
      string text = "";
      for (int p = 0; p < used; p++)
        text = {text, $sformatf("  position %0d: %08h values %0d\n", p, position[p], set_size(values[p]))};
      for (int c = 0; c < counters_used; c++)
        if (counter[c][31]) text = {text, $sformatf("  counter %0d: %08h\n", c, counter[c])};
      return text;
    endfunction

    function bit [63:0] class_row(int value);
      bit [63:0] row = '0;
      for (int p = 0; p < POSITIONS; p++) row[p] = values[p][value];
      return row;
    endfunction

    // Register writes that bring the engine from its present contents to this program
    function void writes(pse_config present, value_set_t rows_needed, ref bit [15:0] addresses[$],
                         ref bit [31:0] data[$]);
      bit [31:0] stored;
      for (int p = 0; p < POSITIONS; p++)
        if (present.position[p] != (position[p] & POSITION_BITS)) begin
          addresses.push_back(position_address(p));
          data.push_back(position[p]);
        end
      for (int c = 0; c < present.num_counters; c++)
        if (present.counter[c] != (counter[c] & COUNTER_BITS)) begin
          addresses.push_back(counter_address(c));
          data.push_back(counter[c]);
        end
      if (present.window_base != window_base) begin
        addresses.push_back(REG_WINDOW_BASE);
        data.push_back(32'(window_base));
      end
      if (present.status_mask != status_mask) begin
        addresses.push_back(REG_STATUS_MASK);
        data.push_back(32'(status_mask));
      end
      for (int value = 0; value < 256; value++) begin
        bit [63:0] row;
        if (!rows_needed[value]) continue;
        row = class_row(value);
        for (int half = 0; half < 2; half++) begin
          bit up_to_date = 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            if (!present.class_known[lane][value][half] || present.class_row[lane][value][32*half+:32] != row[32*half+:32])
              up_to_date = 1'b0;
          if (up_to_date) continue;
          addresses.push_back(class_address($urandom_range(0, 3), value, half));
          data.push_back(row[32*half+:32]);
        end
      end
    endfunction
  endclass

  // Random programs under the compiler's rules
  class program_generator;
    int num_counters;
    int max_expressions = 4;
    int max_steps = 7;
    int counter_percent = 35;
    int self_percent = 35;
    int skip_percent = 20;
    int kind_percent = 20;
    int alphabet_size = 10;

    function new(int num_counters);
      this.num_counters = num_counters;
    endfunction

    function value_set_t random_alphabet(int size);
      value_set_t set = '0;
      while (set_size(set) < size) set[$urandom_range(0, 255)] = 1'b1;
      return set;
    endfunction

    // Positions whose live instances can enter p through the advance and skip chain
    function bit feeders_disjoint(nfa_program nfa, int first, int p);
      for (int q = p - 1; q >= first; q--) begin
        if ((nfa.values[q] & nfa.values[p]) != '0) return 1'b0;
        if (!nfa.position[q][2]) return 1'b1;
        if (!nfa.position[q+1][0] && q + 1 != p) return 1'b1;
      end
      return 1'b0;
    endfunction

    function nfa_program generate_program();
      nfa_program nfa = new();
      value_set_t alphabet = random_alphabet(alphabet_size);
      int expressions = $urandom_range(1, max_expressions);
      int counters_free = num_counters;
      int numbers[4] = '{0, 1, 2, 3};

      // Shuffle expression numbers so that ranges need not follow them
      for (int i = 3; i > 0; i--) begin
        int j = $urandom_range(0, i);
        int swap = numbers[i];
        numbers[i] = numbers[j];
        numbers[j] = swap;
      end

      for (int x_index = 0; x_index < expressions; x_index++) begin
        int x = numbers[x_index];
        int first = nfa.used;
        int steps = $urandom_range(1, max_steps);
        if (nfa.used + steps > POSITIONS) steps = POSITIONS - nfa.used;
        if (steps <= 0) break;

        // Steps of one expression
        for (int step = 0; step < steps; step++) begin
          value_set_t step_values = single(pick_from(alphabet));
          bit [15:0] kinds = 16'hFFFF;
          bit self_loop = $urandom_range(0, 99) < self_percent;
          bit skip = step < steps - 1 && $urandom_range(0, 99) < skip_percent;
          bit accept = step == steps - 1 || $urandom_range(0, 99) < 8;
          int extra = pick_from(alphabet);
          if ($urandom_range(0, 99) < 30) step_values[extra] = 1'b1;
          if ($urandom_range(0, 99) < kind_percent) kinds = 16'($urandom) | 16'h00FF;
          void'(nfa.add_step(x, step_values, step > 0, self_loop, skip, step == 0, accept, kinds));
        end

        // Counters only where one live instance is possible
        for (int p = first + 1; p < nfa.used; p++) begin
          int min_count;
          int max_count;
          if (counters_free == 0) break;
          if ($urandom_range(0, 99) >= counter_percent) continue;
          if (!feeders_disjoint(nfa, first, p)) continue;
          min_count = $urandom_range(0, 4);
          max_count = min_count + $urandom_range(0, 3);
          if ($urandom_range(0, 9) == 0) max_count = $urandom_range(min_count, 255);
          if (max_count == 0) max_count = 1;
          nfa.add_counter(p, min_count, max_count);
          counters_free--;
        end
      end

      // Disabled counters with random fields
      while (nfa.counters_used < num_counters && $urandom_range(0, 3) == 0) begin
        nfa.counter[nfa.counters_used] = $urandom & 32'h7FFF_FFFF;
        nfa.counters_used++;
      end

      nfa.window_base = 26'($urandom);
      if ($urandom_range(0, 3) == 0) nfa.status_mask = 4'(1 << $urandom_range(0, 3));
      return nfa;
    endfunction
  endclass

  // Symbol streams for a program, with runs that exercise self-loops and counters
  class data_generator;
    value_set_t alphabet;
    value_set_t noise;
    int noise_percent = 15;
    int flag_percent = 5;
    int long_run_percent = 3;
    int common_kinds = 3;

    nfa_program nfa;
    int walk_percent = 30;

    function new(value_set_t alphabet, value_set_t noise, nfa_program nfa = null);
      this.alphabet = alphabet;
      this.noise = noise;
      this.nfa = nfa;
    endfunction

    // Repeats for a step: around the counter's bounds where it has one
    function int repeats(int p);
      int count = nfa.position[p][1] ? $urandom_range(1, 4) : 1;
      for (int c = 0; c < COUNTER_SLOTS; c++) begin
        bit [31:0] fields = nfa.counter[c];
        int low;
        int high;
        if (!fields[31] || int'(fields[21:16]) != p) continue;
        low = int'(fields[7:0]);
        high = int'(fields[15:8]);
        count = $urandom_range(low > 0 ? low - 1 : 0, high + 1);
        if (count > 40) count = $urandom_range(0, 1) ? 40 : high;
      end
      return count;
    endfunction

    // Symbols that walk one expression from its start, skipping optional steps now and then
    function void walk(ref bit [15:0] out[$]);
      int starts[$];
      int p;
      for (int q = 0; q < nfa.used; q++) if (nfa.position[q][3]) starts.push_back(q);
      if (starts.size() == 0) return;
      p = starts[$urandom_range(0, starts.size() - 1)];
      while (p < nfa.used) begin
        bit [31:0] fields = nfa.position[p];
        if (!(fields[2] && $urandom_range(0, 2) == 0)) begin
          int count = repeats(p);
          for (int i = 0; i < count; i++) begin
            int kind = $urandom_range(0, 15);
            while (fields[31:16] != 0 && !fields[16 + kind]) kind = $urandom_range(0, 15);
            out.push_back(make_symbol(8'(pick_from(nfa.values[p])), 4'(kind),
                                      $urandom_range(0, 99) < flag_percent ? 4'($urandom) : 4'd0));
          end
        end
        p++;
        if (p >= nfa.used || !nfa.position[p][0] || nfa.position[p][6:5] != fields[6:5]) break;
      end
    endfunction

    function bit [15:0] random_symbol(int value);
      bit [3:0] kind = 4'($urandom_range(0, common_kinds - 1));
      bit [3:0] flags = '0;
      if ($urandom_range(0, 99) < 10) kind = 4'($urandom);
      if ($urandom_range(0, 99) < flag_percent) flags = 4'($urandom);
      return make_symbol(8'(value), kind, flags);
    endfunction

    function void stream(int symbols, ref bit [15:0] out[$]);
      while (out.size() < symbols) begin
        int value;
        int run;
        if (nfa != null && $urandom_range(0, 99) < walk_percent) begin
          walk(out);
          continue;
        end
        if ($urandom_range(0, 99) < noise_percent) value = pick_from(noise);
        else value = pick_from(alphabet);
        run = $urandom_range(0, 2) == 0 ? $urandom_range(1, 6) : 1;
        if ($urandom_range(0, 99) < long_run_percent) run = $urandom_range(7, 300);
        for (int i = 0; i < run && out.size() < symbols; i++) out.push_back(random_symbol(value));
      end
      while (out.size() > symbols) void'(out.pop_back());
    endfunction
  endclass

  // Directed symbol cases with the records worked out by hand
  class case_list;
    bit [15:0] symbols[$];
    match_t hand[$];
    bit [25:0] base;

    function new(bit [25:0] base);
      this.base = base;
    endfunction

    function void add_symbol(byte value, int expression = -1, bit [3:0] kind = 4'd0, bit [3:0] flags = 4'd0);
      int index = symbols.size();
      match_t entry;
      symbols.push_back(make_symbol(value, kind, flags));
      if (expression < 0) return;
      entry.row = index / 4;
      entry.lane = index % 4;
      entry.expression = expression;
      entry.record = make_record(base, entry.row, entry.lane, expression);
      hand.push_back(entry);
    endfunction

    // Case text with an x under every symbol that matches, then a separator
    function void add_case(int expression, string text, string marks);
      for (int i = 0; i < text.len(); i++) add_symbol(text[i], marks[i] == "x" ? expression : -1);
      add_symbol(".");
      add_symbol(".");
    endfunction

    function void repeat_case(int expression, string head, byte value, int count, string tail, bit hit);
      for (int i = 0; i < head.len(); i++) add_symbol(head[i]);
      repeat (count) add_symbol(value);
      for (int i = 0; i < tail.len(); i++) add_symbol(tail[i], hit && i == tail.len() - 1 ? expression : -1);
      add_symbol(".");
    endfunction
  endclass

  // Pack symbols into fill words, lane 0 in the low bits
  function automatic void pack_words(bit [15:0] symbols[$], ref bit [63:0] words[$]);
    words.delete();
    for (int i = 0; i < symbols.size(); i += 4) begin
      bit [63:0] word = '0;
      for (int lane = 0; lane < 4; lane++)
        if (i + lane < symbols.size()) word[16*lane+:16] = symbols[i+lane];
      words.push_back(word);
    end
  endfunction

  // Symbols from text, one character a symbol, kind 0 and no flags
  function automatic void text_symbols(string text, ref bit [15:0] symbols[$]);
    for (int i = 0; i < text.len(); i++) symbols.push_back(make_symbol(text[i], 4'd0, 4'd0));
  endfunction

endpackage
