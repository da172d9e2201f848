// Delta logic of the metal fix

module metal_fix_delta (
  input  logic [15:5] dropped,
  input  logic [15:0] dropped_sum,
  input  logic [15:0] address,
  input  logic [0:0]  read_next,
  input  logic [1:1]  read_last_b,
  output logic [15:0] dropped_next,
  output logic [0:0]  read_data_next,
  output logic [1:1]  read_last_b_next
);

  logic high;
  logic wrapped;
  logic is_identity;

  // Hold DROPPED at 65,535
  // The increment is at most 31, so the sum wraps only when bits 15 to 5 of the register are all set
  // and a carry enters bit 5. Bits 15 to 5 of the result are set in either case, and with them all set
  // bit 5 of the sum is clear exactly when that carry came. Each late sum bit passes one gate.
  assign high = &dropped[15:5];
  assign wrapped = high && !dropped_sum[5];
  assign dropped_next[15:5] = dropped_sum[15:5] | {11{high}};
  assign dropped_next[4:0] = dropped_sum[4:0] | {5{wrapped}};

  // Read version 2 from ID
  // Bit 1's last gate in the base layout is a NAND2B whose A_N input carries the late path, and its
  // output is A_N | !B. Clearing B at ID sets the bit there and leaves the late input alone.
  assign is_identity = address == 16'h0000;
  assign read_data_next[0] = read_next[0] && !is_identity;
  assign read_last_b_next[1] = read_last_b[1] && !is_identity;

endmodule
