// Search state update
module nfa_update #(
  parameter int NUM_COUNTERS = 16,
  parameter int SKIP_LEVELS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic                         flush,
  input  logic                         pass_clear,
  input  logic [3:0][63:0]             enter,
  input  logic                         enter_valid,
  input  logic [9:0]                   enter_row,
  input  logic [63:0]                  position_advance,
  input  logic [63:0]                  position_self,
  input  logic [63:0]                  position_skip,
  input  logic [63:0]                  position_start,
  input  logic [NUM_COUNTERS-1:0][7:0] counter_min,
  input  logic [NUM_COUNTERS-1:0][7:0] counter_max,
  input  logic [NUM_COUNTERS-1:0][5:0] counter_position,
  input  logic [NUM_COUNTERS-1:0]      counter_enable,
  output logic [3:0][63:0]             lane_state,
  output logic [3:0][NUM_COUNTERS-1:0] lane_in_range,
  output logic                         state_valid,
  output logic [9:0]                   state_row
);

  logic                                update_clk;
  logic [63:0]                         state;
  logic [63:0]                         live_state;
  logic [63:0]                         reached_state;
  logic [2:0][63:0]                    early_state;
  logic [SKIP_LEVELS-1:0][63:0]        span_decoded;
  logic [SKIP_LEVELS-1:0][63:0]        span_through;
  logic [NUM_COUNTERS-1:0][3:0]        counter_entered;
  logic [NUM_COUNTERS-1:0][63:0]       owned;
  logic [NUM_COUNTERS-1:0][5:1]        small_in_range;
  logic [NUM_COUNTERS-1:0][5:1]        ahead_in_range;
  logic [NUM_COUNTERS-1:0][3:0]        counter_in_range;
  logic [NUM_COUNTERS-1:0]             first_in_range;
  logic [NUM_COUNTERS-1:0]             second_in_range;
  logic [NUM_COUNTERS-1:0]             third_in_range;
  logic [63:0]                         restart_first;
  logic [63:0]                         restart_second;
  logic [63:0]                         restart_third;

  // Gate the update clock
  clock_gate u_update_gate (
    .clk(clk),
    .enable(pass_clear | (advance & enter_valid)),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  // Repeat counters
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    assign counter_entered[c] = {g_lane[3].entered[c], g_lane[2].entered[c], g_lane[1].entered[c], g_lane[0].entered[c]};

    repeat_counter u_counter (
      .clk(update_clk),
      .minimum(counter_min[c]),
      .maximum(counter_max[c]),
      .position(counter_position[c]),
      .enable(counter_enable[c]),
      .entered(counter_entered[c]),
      .owned(owned[c]),
      .small_in_range(small_in_range[c]),
      .ahead_in_range(ahead_in_range[c]),
      .in_range(counter_in_range[c])
    );

    assign first_in_range[c] = small_in_range[c][1];
    assign second_in_range[c] = small_in_range[c][2];
    assign third_in_range[c] = small_in_range[c][3];
  end

  // Combine flags per position
  function automatic logic [63:0] combine(input logic [NUM_COUNTERS-1:0] flag, input logic [NUM_COUNTERS-1:0][63:0] owner);
    logic [63:0] blocked;
    blocked = '0;
    for (int c = 0; c < NUM_COUNTERS; c++)
      blocked = blocked | (owner[c] & {64{~flag[c]}});
    return ~blocked;
  endfunction

  // Decode the restart flags
  // These flags are static during a pass. They are taken at the pass clear,
  // so the lanes never wait for the counter decode.
  always_ff @(posedge update_clk) begin
    restart_first <= combine(first_in_range, owned);
    restart_second <= combine(second_in_range, owned);
    restart_third <= combine(third_in_range, owned);
  end

  // Precompute the skip propagate spans
  // The spans are static during a pass as well, and are held in decoded
  // form so that the first lane's closure does not wait for them.
  assign span_decoded[0] = position_advance & (position_skip << 1);

  for (genvar level = 1; level < SKIP_LEVELS; level++) begin : g_span
    assign span_decoded[level] = span_decoded[level - 1] & (span_decoded[level - 1] << (1 << (level - 1)));
  end

  always_ff @(posedge update_clk) begin
    span_through <= span_decoded;
  end

  // Close the skip chains
  function automatic logic [63:0] close_skips(input logic [63:0] direct, input logic [SKIP_LEVELS-1:0][63:0] span);
    logic [63:0] reach;
    reach = direct;
    for (int level = 0; level < SKIP_LEVELS; level++)
      reach = reach | (span[level] & (reach << (1 << level)));
    return reach;
  endfunction

  // Flag continued counts
  // The flag is for the count of the lane before plus one. The counters give
  // it as if that lane made no new entry at their position, and the position
  // applies such an entry itself, so no counter waits for the lane before.
  // Lane 4 is lane 0 of the next row. Its flag is registered, and the
  // position applies entries in the last two lanes, so it waits for no
  // counter either.
  for (genvar lane = 1; lane <= 4; lane++) begin : g_flag
    localparam int BACK = lane < 4 ? 1 : 2;

    logic [NUM_COUNTERS-1:0] counted;
    logic [63:0]             reached;

    // Select each counter's flag
    if (lane <= BACK) begin : g_direct
      always_comb begin
        for (int c = 0; c < NUM_COUNTERS; c++)
          counted[c] = ahead_in_range[c][lane + 1];
      end
    end
    else begin : g_restarted
      logic [lane - BACK - 1:0][NUM_COUNTERS-1:0] earlier_entered;

      for (genvar earlier = 0; earlier < lane - BACK; earlier++) begin : g_earlier
        assign earlier_entered[earlier] = g_lane[earlier].entered;
      end

      always_comb begin
        for (int c = 0; c < NUM_COUNTERS; c++) begin
          counted[c] = ahead_in_range[c][lane + 1];
          for (int earlier = 0; earlier < lane - BACK; earlier++) begin
            if (earlier_entered[earlier][c])
              counted[c] = small_in_range[c][lane - earlier + 1];
          end
        end
      end
    end

    // Apply the latest entries
    if (lane < 4) begin : g_one_back
      logic [63:0] previous_entry;

      assign previous_entry = g_lane[lane - 1].entry;
      assign reached = previous_entry & restart_second | ~previous_entry & combine(counted, owned);
    end
    else begin : g_two_back
      logic [63:0] last_entry;
      logic [63:0] earlier_entry;

      assign last_entry = g_lane[3].entry;
      assign earlier_entry = g_lane[2].entry;
      assign reached = last_entry & restart_second | ~last_entry & (earlier_entry & restart_third | ~earlier_entry & combine(counted, owned));
    end
  end

  // Step the four lanes
  // A counted position stays active past its maximum with its in-range flag
  // clear. Its live bits and accepts are then as if it had left, so the lanes
  // need no below-maximum flag. A lane's entry only selects between two
  // precomputed inputs of the next lane's closure.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0]             direct;
    logic [63:0]             held;
    logic [63:0]             reached;
    logic [63:0]             entry;
    logic [NUM_COUNTERS-1:0] entered;
    logic [63:0]             remain;
    logic [63:0]             stay_live;
    logic [63:0]             next;

    // Take the previous lane's results
    if (lane == 0) begin : g_first
      assign direct = position_start | (position_advance & (live_state << 1));
      assign held = state;
      assign reached = reached_state;
    end
    else begin : g_later
      logic [63:0] previous_entry;

      assign previous_entry = g_lane[lane - 1].entry << 1;
      assign direct = previous_entry & g_lane[lane - 1].g_prepare.direct_if_entered | ~previous_entry & g_lane[lane - 1].g_prepare.direct_if_not;
      assign held = g_lane[lane - 1].next;
      assign reached = g_flag[lane].reached;
    end

    // Enter and stay
    assign entry = close_skips(direct, span_through);
    assign remain = position_self & held;
    assign stay_live = remain & reached;
    assign next = enter[lane] & (entry | remain);

    // Prepare the next closure
    if (lane < 3) begin : g_prepare
      logic [63:0] direct_if_entered;
      logic [63:0] direct_if_not;

      assign direct_if_entered = position_start | (position_advance & ((enter[lane] & restart_first) << 1));
      assign direct_if_not = position_start | (position_advance & ((enter[lane] & stay_live) << 1));
    end
    else begin : g_last
      logic [63:0] next_live;

      assign next_live = enter[lane] & (entry & restart_first | ~entry & stay_live);
    end

    // Gather the counter entries
    always_comb begin
      for (int c = 0; c < NUM_COUNTERS; c++)
        entered[c] = |(entry & owned[c]);
    end
  end

  // Register the state
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      live_state <= '0;
    end
    else if (pass_clear) begin
      state <= '0;
      live_state <= '0;
    end
    else begin
      state <= g_lane[3].next;
      live_state <= g_lane[3].g_last.next_live;
    end
  end

  // Register the other lanes
  always_ff @(posedge update_clk) begin
    early_state <= {g_lane[2].next, g_lane[1].next, g_lane[0].next};
    reached_state <= g_flag[4].reached;
    state_row <= enter_row;
  end

  assign lane_state = {state, early_state};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < NUM_COUNTERS; c++)
        lane_in_range[lane][c] = counter_in_range[c][lane];
    end
  end

  // Track the row valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_valid <= 1'b0;
    else if (flush)
      state_valid <= 1'b0;
    else if (advance)
      state_valid <= enter_valid;
  end

endmodule
