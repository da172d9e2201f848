// Repeat counter
module repeat_counter (
  input  logic        clk,
  input  logic [7:0]  minimum,
  input  logic [7:0]  maximum,
  input  logic [5:0]  position,
  input  logic        enable,
  input  logic [3:0]  entered,
  output logic [63:0] owned,
  output logic [5:1]  small_in_range,
  output logic [5:1]  ahead_in_range,
  output logic [3:0]  in_range
);

  logic [7:0]        to_minimum;
  logic signed [8:0] to_maximum;
  logic              entered_last;
  logic [7:0]        next_to_minimum;
  logic signed [8:0] next_to_maximum;
  logic [3:0]        next_in_range;
  logic              sixth_in_range;

  // Decode the owned position
  assign owned = enable ? 64'd1 << position : 64'd0;

  // Flag the restart counts
  always_comb begin
    for (int count = 1; count <= 5; count++)
      small_in_range[count] = minimum <= 8'(count) && maximum >= 8'(count);
  end

  assign sixth_in_range = minimum <= 8'd6 && maximum >= 8'd6;

  // Flag the counts ahead
  // A new entry in a row's last lane is kept as a flag, not in the distances,
  // so the end of the row waits for no subtraction. The flag means a count
  // of one.
  always_comb begin
    for (int step = 1; step <= 4; step++)
      ahead_in_range[step] = entered_last ? small_in_range[step + 1] : to_minimum <= 8'(step) && to_maximum >= $signed(9'(step));
    ahead_in_range[5] = entered_last ? sixth_in_range : to_minimum <= 8'd5 && to_maximum >= 9'sd5;
  end

  // Select each lane's flag
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_in_range[lane] = ahead_in_range[lane + 1];
      for (int earlier = 0; earlier <= lane; earlier++) begin
        if (entered[earlier])
          next_in_range[lane] = small_in_range[lane - earlier + 1];
      end
    end
  end

  // Step the distances to the bounds
  // The count goes on past the maximum, so both distances saturate: the
  // minimum at zero once reached and the maximum at minus one once passed.
  // The distances assume no new entry in the last lane.
  function automatic logic [7:0] minimum_distance(input logic [7:0] bound, input logic [7:0] step);
    return bound > step ? bound - step : 8'd0;
  endfunction

  function automatic logic signed [8:0] maximum_distance(input logic signed [8:0] bound, input logic [7:0] step);
    return bound >= $signed({1'b0, step}) ? bound - $signed({1'b0, step}) : -9'sd1;
  endfunction

  always_comb begin
    if (entered_last) begin
      next_to_minimum = minimum_distance(minimum, 8'd5);
      next_to_maximum = maximum_distance($signed({1'b0, maximum}), 8'd5);
    end
    else begin
      next_to_minimum = minimum_distance(to_minimum, 8'd4);
      next_to_maximum = maximum_distance(to_maximum, 8'd4);
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (entered[lane]) begin
        next_to_minimum = minimum_distance(minimum, 8'(4 - lane));
        next_to_maximum = maximum_distance($signed({1'b0, maximum}), 8'(4 - lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    to_minimum <= next_to_minimum;
    to_maximum <= next_to_maximum;
    entered_last <= entered[3];
    in_range <= next_in_range;
  end

endmodule
