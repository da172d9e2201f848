// Match reporter
module reporter #(parameter int NUM_COUNTERS = 16) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic [3:0][63:0]             lane_state,
  input  logic [3:0][NUM_COUNTERS-1:0] lane_in_range,
  input  logic                         state_valid,
  input  logic [9:0]                   state_row,
  input  logic [63:0]                  position_accept,
  input  logic [63:0][1:0]             position_expression,
  input  logic [NUM_COUNTERS-1:0][5:0] counter_position,
  input  logic [NUM_COUNTERS-1:0]      counter_enable,
  input  logic [25:0]                  window_base,
  output logic                         advance,
  output logic [39:0]                  report_record,
  output logic                         report_valid,
  input  logic                         report_ready,
  output logic                         idle,
  output logic                         record_taken,
  output logic [4:0]                   flush_dropped
);

  localparam int DEPTH = 16;

  logic                      hit_clk;
  logic                      output_clk;
  logic [3:0][63:0]          qualified;
  logic [15:0]               row_hits;
  logic [15:0]               hits;
  logic [9:0]                hit_row;
  logic                      hit_pending;
  logic                      hit_single;
  logic [15:0]               lowest_hit;
  logic [3:0]                lowest_index;
  logic [39:0]               record;
  logic [DEPTH-1:0]          entry_clk;
  logic [DEPTH-1:0][39:0]    entries;
  logic [3:0]                write_pointer;
  logic [3:0]                read_pointer;
  logic [4:0]                count;
  logic                      empty;
  logic                      full;
  logic                      send;
  logic                      output_free;
  logic                      output_load;
  logic                      push;
  logic                      pop;
  logic [4:0]                count_if_free;
  logic [4:0]                count_if_held;
  logic [4:0]                pending_count;

  // Qualify states by counters
  always_comb begin
    logic [63:0] blocked;
    for (int lane = 0; lane < 4; lane++) begin
      blocked = '0;
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        if (counter_enable[c] && !lane_in_range[lane][c])
          blocked[counter_position[c]] = 1'b1;
      end
      qualified[lane] = lane_state[lane] & position_accept & ~blocked;
    end
  end

  // Find the row's hits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int expression = 0; expression < 4; expression++) begin
        row_hits[4 * lane + expression] = 1'b0;
        for (int p = 0; p < 64; p++) begin
          if (qualified[lane][p] && position_expression[p] == 2'(expression))
            row_hits[4 * lane + expression] = 1'b1;
        end
      end
    end
  end

  // Hold the pipeline
  // A row can bring 16 hits, so the pipeline stops one record early while a
  // hit waits. The hits and the FIFO then never hold more than 31 records,
  // which flush_dropped counts in five bits.
  assign hit_pending = |hits;

  always_comb begin
    hit_single = 1'b1;
    for (int first = 0; first < 16; first++) begin
      for (int second = first + 1; second < 16; second++)
        hit_single = hit_single & ~(hits[first] & hits[second]);
    end
  end

  assign empty = count == 5'd0;
  assign full = count[4];
  assign advance = hit_single && (hit_pending ? count < 5'd15 : !full);

  // Pick the lowest pending hit
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      lowest_hit[bit_index] = hits[bit_index] && (hits & ((16'd1 << bit_index) - 16'd1)) == 16'd0;
    for (int index_bit = 0; index_bit < 4; index_bit++) begin
      lowest_index[index_bit] = 1'b0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (bit_index[index_bit])
          lowest_index[index_bit] = lowest_index[index_bit] | lowest_hit[bit_index];
      end
    end
  end

  assign record = {window_base, hit_row, lowest_index};

  // Hand over records
  // The ready input reaches the output load and the FIFO read through two
  // gates. Whatever else it steers is precomputed for both of its values.
  assign send = hit_pending & ~full;
  assign output_free = ~report_valid | report_ready;
  assign output_load = output_free & ~flush & (~empty | hit_pending);
  assign pop = output_free & ~empty;
  assign push = send & (~empty | ~output_free);

  // Register the hits and their row
  // The pipeline advances only when the one hit left, if any, is sent at
  // the same edge, so the new row's hits replace the register.
  clock_gate u_hit_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_row <= state_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hits <= '0;
    else if (flush)
      hits <= '0;
    else if (advance)
      hits <= state_valid ? row_hits : 16'd0;
    else if (send)
      hits <= hits & ~lowest_hit;
  end

  // Write the next slot
  // The slot is written whenever a hit is sent. It is kept only if the write
  // pointer moves, which it does not when the hit goes straight out.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [39:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(send && write_pointer == 4'(slot)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      entry <= record;
    end

    assign entries[slot] = entry;
  end

  // Move pointers and count
  assign pending_count = send ? count + 5'd1 : count;
  assign count_if_free = empty ? 5'd0 : pending_count - 5'd1;
  assign count_if_held = pending_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= output_free ? count_if_free : count_if_held;
    end
  end

  // Load the output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    report_record <= empty ? record : entries[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      record_taken <= 1'b0;
    end
    else begin
      report_valid <= output_load | (report_valid & ~report_ready);
      record_taken <= report_valid & report_ready;
    end
  end

  // Report idle and drops
  assign idle = ~hit_pending & empty & ~report_valid;

  always_comb begin
    flush_dropped = count;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      flush_dropped = flush_dropped + 5'(hits[bit_index]);
  end

endmodule
