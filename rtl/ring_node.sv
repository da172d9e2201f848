// Configuration ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring ports
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  // Bridge ring half
  output logic        access_start,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        bridge_idle,
  input  logic        core_ready,
  input  logic        access_complete,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [7:0] NODE_ADDRESS = 8'h3C;

  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_WRITE = 2'd2;
  localparam logic [1:0] OPERATION_RESULT = 2'd3;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_PENDING = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_CORE_IN_RESET = 3'd4;

  localparam int DELAY = 8;

  logic [DELAY-1:0][15:0] stage_data;
  logic [DELAY-1:0]       stage_valid;
  logic [DELAY-1:0]       stage_first;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_first;
  logic [DELAY-1:2]       tail_valid;
  logic [DELAY-1:2]       tail_first;

  logic        frame_arriving;
  logic        frame_here;
  logic [1:0]  operation;
  logic        is_access;
  logic [2:0]  frame_status;
  logic        answer_from_result;
  logic [5:0]  answer_step;

  logic        decision_clk;
  logic        decided_from_result;
  logic [2:0]  decided_status;

  logic        answer_clk;
  logic [2:0]  answer_status;
  logic        answer_replace;
  logic [15:0] answer_low;
  logic [2:0]  word2_status;
  logic        word2_replace;

  logic        result_clk;
  logic [2:0]  result_status;
  logic [31:0] result_data;
  logic        result_read;
  logic [2:0]  result_status_next;
  logic [31:0] result_data_next;

  logic [15:0] output_word;

  // Shift the first two flag stages without reset
  // These stages take ring_in from the first edge after the pin is released, while the
  // synchronized reset still clears stage 2 onwards, so a word sent right after the release
  // is kept and no word from inside the reset gets through.
  always_ff @(posedge clk) begin
    entry_valid <= {entry_valid[0], ring_in_valid};
    entry_first <= {entry_first[0], ring_in_first};
  end

  // Shift the flags of the other stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= '0;
      tail_first <= '0;
    end else begin
      tail_valid <= stage_valid[DELAY-2:1];
      tail_first <= stage_first[DELAY-2:1];
    end
  end

  assign stage_valid = {tail_valid, entry_valid};
  assign stage_first = {tail_first, entry_first};

  // Shift the data, changing words 2 to 4 on the way out
  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    stage_data[DELAY-2:1] <= stage_data[DELAY-3:0];
    stage_data[DELAY-1] <= output_word;
  end

  assign ring_out_data = stage_data[DELAY-1];
  assign ring_out_valid = stage_valid[DELAY-1];
  assign ring_out_first = stage_first[DELAY-1];

  // Decode a whole frame for this node
  // The frame is decoded from the stages and the pins ahead of the edge that samples its word 4,
  // and that edge takes it, with word 0 moving to stage 4. The flag has no reset, so a ring reset
  // after that edge can't withdraw an access that the node has taken.
  assign frame_arriving = stage_valid[3] && stage_first[3] && (stage_data[3][15:8] == NODE_ADDRESS)
                          && (stage_valid[2:0] == 3'b111) && (stage_first[2:0] == 3'b000)
                          && ring_in_valid && !ring_in_first;

  always_ff @(posedge clk) begin
    frame_here <= frame_arriving;
  end

  assign operation = stage_data[4][7:6];
  assign is_access = (operation == OPERATION_READ) || (operation == OPERATION_WRITE);

  // Take the access or pick its status
  always_comb begin
    access_start = 1'b0;
    answer_from_result = 1'b0;
    frame_status = STATUS_DONE;
    if (operation == OPERATION_RESULT) begin
      answer_from_result = 1'b1;
    end else if (is_access) begin
      if (!core_ready) begin
        frame_status = STATUS_CORE_IN_RESET;
      end else if (!bridge_idle) begin
        frame_status = STATUS_BUSY;
      end else begin
        access_start = frame_here;
        answer_from_result = 1'b1;
      end
    end
  end

  assign access_address = stage_data[3];
  assign access_write = operation == OPERATION_WRITE;
  assign access_write_data = {stage_data[2], stage_data[1]};

  // Count the frame's words towards the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_step <= '0;
    end else begin
      answer_step <= {answer_step[4:0], frame_here};
    end
  end

  // Keep the decision until word 2 leaves
  clock_gate u_decision_gate (
    .clk(clk),
    .enable(frame_here),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decided_from_result <= answer_from_result;
    decided_status <= frame_status;
  end

  // Update the result register
  always_comb begin
    result_status_next = result_status;
    result_data_next = result_data;
    if (access_start) begin
      result_status_next = STATUS_PENDING;
      result_data_next = access_write_data;
    end else if (access_complete) begin
      result_status_next = access_status;
      if (result_read && (access_status == STATUS_DONE)) begin
        result_data_next = access_read_data;
      end
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(access_start || access_complete),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_status <= STATUS_DONE;
      result_data <= '0;
      result_read <= 1'b0;
    end else begin
      result_status <= result_status_next;
      result_data <= result_data_next;
      if (access_start) begin
        result_read <= operation == OPERATION_READ;
      end
    end
  end

  // Answer from the result as it stands at the edge that sends word 2
  assign word2_status = decided_from_result ? result_status_next : decided_status;
  assign word2_replace = decided_from_result && (result_status_next == STATUS_DONE);

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_step[3]),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_status <= word2_status;
    answer_replace <= word2_replace;
    answer_low <= result_data_next[15:0];
  end

  // Select the outgoing word
  always_comb begin
    output_word = stage_data[DELAY-2];
    if (answer_step[3] && word2_replace) begin
      output_word = result_data_next[31:16];
    end
    if (answer_step[4] && answer_replace) begin
      output_word = answer_low;
    end
    if (answer_step[5]) begin
      output_word = {13'h0000, answer_status};
    end
  end

endmodule
