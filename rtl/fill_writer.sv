// Capture fill writer

module fill_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fill stream
  input  logic [63:0] fill_data,
  input  logic        fill_valid,
  output logic        fill_ready,

  // Commands
  input  logic        start,
  input  logic        rearm,

  // Capture write port
  output logic        write_enable,
  output logic [9:0]  write_word,
  output logic [63:0] write_data,

  // Status
  output logic [10:0] fill_count,
  output logic        fill_open,
  output logic        write_busy
);

  localparam logic [10:0] WINDOW_WORDS = 11'd1024;

  logic        input_clk;
  logic [63:0] input_data;
  logic        input_valid;
  logic        input_open;
  logic [10:0] accepted_words;
  logic [10:0] possible_words;
  logic [10:0] count_next;
  logic        open_next;
  logic        ready_next;

  // Register the port before any logic
  clock_gate u_input_gate (
    .clk(clk),
    .enable(fill_ready),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= fill_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_open <= 1'b0;
    end else begin
      input_valid <= fill_valid;
      input_open <= fill_ready;
    end
  end

  // Pass the accepted word to the banks
  assign write_enable = input_valid && input_open;
  assign write_word = fill_count[9:0];
  assign write_data = input_data;
  assign write_busy = fill_ready || input_open;

  // Count the words of the window
  // The count lags the port by one word, and ready acts one edge after it is set, so ready
  // must fall while two more words can still arrive.
  assign accepted_words = fill_count + {10'd0, write_enable};
  assign possible_words = accepted_words + {10'd0, fill_ready};

  // Open and close the fill
  always_comb begin
    count_next = accepted_words;
    open_next = fill_open;
    if (rearm) begin
      count_next = '0;
      open_next = 1'b1;
    end else if (accepted_words == WINDOW_WORDS) begin
      open_next = 1'b0;
    end
    if (start) begin
      open_next = 1'b0;
    end
  end

  assign ready_next = !start && (rearm || (fill_open && (possible_words < WINDOW_WORDS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_open <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_count <= count_next;
      fill_open <= open_next;
      fill_ready <= ready_next;
    end
  end

endmodule
