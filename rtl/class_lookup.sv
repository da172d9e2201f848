// Class lookup
module class_lookup #(parameter int NUM_COUNTERS = 16) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              flush,
  input  logic [63:0]       row_word,
  input  logic              row_valid,
  input  logic [9:0]        row_index,
  input  logic [63:0][15:0] kind_mask,
  input  logic [3:0]        status_mask,
  input  logic              table_request,
  input  logic              table_write,
  input  logic [1:0]        table_lane,
  input  logic [7:0]        table_value,
  input  logic              table_half,
  input  logic [31:0]       table_write_data,
  output logic              table_done,
  output logic [31:0]       table_read_data,
  output logic [3:0][63:0]  enter,
  output logic              enter_valid,
  output logic [9:0]        enter_row
);

  logic                    stage_clk;
  logic                    table_clk;
  logic                    lookup;
  logic [3:0]              table_select;
  logic [3:0]              table_read;
  logic [3:0][7:0]         table_address;
  logic [63:0]             table_mask;
  logic [3:0][63:0]        table_data;
  logic [3:0][3:0]         lookup_kind;
  logic [3:0][3:0]         lookup_status;
  logic [9:0]              lookup_row;
  logic                    lookup_valid;
  logic [3:0][63:0]        class_bits;
  logic                    access_ready;
  logic [3:0][63:0]        qualifier;
  logic [9:0]              class_row;
  logic                    class_valid;
  logic                    access_pending;
  logic                    access_done;
  logic [1:0]              access_lane;
  logic                    access_half;

  // Gate the stage registers
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  // Gate the table registers
  // They also take the word of a table read, whatever the advance.
  clock_gate u_table_gate (
    .clk(clk),
    .enable(advance | access_pending),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  // Drive the class tables
  // An access from the ring comes only while no pass runs, so it takes the
  // table ports whenever it is requested.
  assign lookup = advance & row_valid;
  assign table_mask = table_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      table_select[lane] = table_request ? table_write | table_lane == 2'(lane) : lookup;
      table_read[lane] = table_request ? !table_write && table_lane == 2'(lane) : lookup;
      table_address[lane] = table_request ? table_value : row_word[16 * lane +: 8];
    end
  end

  sram_256x64 u_class_table0 (
    .clk(clk),
    .select(table_select[0]),
    .read(table_read[0]),
    .write(table_request & table_write),
    .address(table_address[0]),
    .write_data({2{table_write_data}}),
    .write_mask(table_mask),
    .read_data(table_data[0])
  );

  sram_256x64 u_class_table1 (
    .clk(clk),
    .select(table_select[1]),
    .read(table_read[1]),
    .write(table_request & table_write),
    .address(table_address[1]),
    .write_data({2{table_write_data}}),
    .write_mask(table_mask),
    .read_data(table_data[1])
  );

  sram_256x64 u_class_table2 (
    .clk(clk),
    .select(table_select[2]),
    .read(table_read[2]),
    .write(table_request & table_write),
    .address(table_address[2]),
    .write_data({2{table_write_data}}),
    .write_mask(table_mask),
    .read_data(table_data[2])
  );

  sram_256x64 u_class_table3 (
    .clk(clk),
    .select(table_select[3]),
    .read(table_read[3]),
    .write(table_request & table_write),
    .address(table_address[3]),
    .write_data({2{table_write_data}}),
    .write_mask(table_mask),
    .read_data(table_data[3])
  );

  // Register kinds and status
  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lookup_kind[lane] <= row_word[16 * lane + 8 +: 4];
      lookup_status[lane] <= row_word[16 * lane + 12 +: 4];
    end
    lookup_row <= row_index;
  end

  // Register the table words
  always_ff @(posedge table_clk) begin
    class_bits <= table_data;
  end

  // Qualify by kind and status
  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int p = 0; p < 64; p++)
        qualifier[lane][p] <= kind_mask[p][lookup_kind[lane]] && (lookup_status[lane] & status_mask) == 4'd0;
    end
    class_row <= lookup_row;
  end

  // Gather the enables
  always_ff @(posedge stage_clk) begin
    enter <= class_bits & qualifier;
    enter_row <= class_row;
  end

  // Track the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      class_valid <= 1'b0;
      enter_valid <= 1'b0;
    end
    else if (flush) begin
      lookup_valid <= 1'b0;
      class_valid <= 1'b0;
      enter_valid <= 1'b0;
    end
    else if (advance) begin
      lookup_valid <= row_valid;
      class_valid <= lookup_valid;
      enter_valid <= class_valid;
    end
  end

  // Time a table access
  // The table answers one edge after the request, and its word is in the
  // table read registers one edge later. The chosen half is registered once
  // more, because the four tables lie far apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_ready <= 1'b0;
      access_done <= 1'b0;
    end
    else begin
      access_pending <= table_request;
      access_ready <= access_pending;
      access_done <= access_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      access_lane <= table_lane;
      access_half <= table_half;
    end
  end

  always_ff @(posedge clk) begin
    if (access_ready) begin
      table_read_data <= class_bits[access_lane][32 * access_half +: 32];
    end
  end

  assign table_done = access_done;

endmodule
