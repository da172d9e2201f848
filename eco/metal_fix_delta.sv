// Delta logic of the metal fix

module metal_fix_delta (
  input  logic [15:0] dropped_sum,
  input  logic        dropped_top,
  input  logic [15:0] address,
  input  logic [1:0]  read_next,
  output logic [15:0] dropped_next,
  output logic [1:0]  read_data_next
);

  logic wrapped;
  logic is_identity;

  // Hold DROPPED at 65,535
  // The increment is under 2^15, so the sum has wrapped exactly when its top bit falls from 1 to 0.
  assign wrapped = dropped_top && !dropped_sum[15];
  assign dropped_next = dropped_sum | {16{wrapped}};

  // Read version 2 from ID
  assign is_identity = address == 16'h0000;
  assign read_data_next[0] = read_next[0] && !is_identity;
  assign read_data_next[1] = read_next[1] || is_identity;

endmodule
