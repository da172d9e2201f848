// Capture store

module capture_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        flush,

  // Pass read at S0
  input  logic        read_enable,
  input  logic [9:0]  read_row,

  // Fill write
  input  logic        fill_write,
  input  logic [9:0]  fill_word,
  input  logic [63:0] fill_data,

  // Ring access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic        access_half,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // S1 row to the class lookup
  output logic [63:0] row_word,
  output logic        row_valid,
  output logic [9:0]  row_index
);

  logic [3:0]       bank_select;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [7:0]       bank_address;
  logic [63:0]      bank_write_data;
  logic [63:0]      bank_write_mask;
  logic [3:0][63:0] bank_read_data;

  logic             tag_clk;
  logic             tag_valid;
  logic             tag_access;
  logic [9:0]       tag_row;

  logic             load_row;
  logic             row_clk;
  logic             west_clk;
  logic             east_clk;
  logic [63:0]      west_word;
  logic [63:0]      east_word;

  // Steer the one access of the cycle to its bank
  // Fill writes, ring accesses and pass reads never meet, because each one is refused or
  // held off while another is possible.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (read_enable && (read_row[1:0] == bank[1:0]))
                        || (access_request && !access_write && (access_word[1:0] == bank[1:0]));
      bank_write[bank] = (fill_write && (fill_word[1:0] == bank[1:0]))
                         || (access_request && access_write && (access_word[1:0] == bank[1:0]));
      bank_select[bank] = bank_read[bank] || bank_write[bank];
    end
  end

  assign bank_address = fill_write ? fill_word[9:2]
                        : (access_request ? access_word[9:2] : read_row[9:2]);
  assign bank_write_data = fill_write ? fill_data : {access_write_data, access_write_data};

  // Write one half of the word for a ring access
  always_comb begin
    if (fill_write) begin
      bank_write_mask = '1;
    end else if (access_half) begin
      bank_write_mask = {{32{1'b1}}, 32'h0};
    end else begin
      bank_write_mask = {32'h0, {32{1'b1}}};
    end
  end

  // Place the banks
  sram_256x64 u_capture_bank0 (
    .clk(clk),
    .select(bank_select[0]),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank_read_data[0])
  );

  sram_256x64 u_capture_bank1 (
    .clk(clk),
    .select(bank_select[1]),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank_read_data[1])
  );

  sram_256x64 u_capture_bank2 (
    .clk(clk),
    .select(bank_select[2]),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank_read_data[2])
  );

  sram_256x64 u_capture_bank3 (
    .clk(clk),
    .select(bank_select[3]),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank_read_data[3])
  );

  // Tag the word that the banks hold
  // The banks keep their read data while not read, so the tag holds with them until S1
  // takes the word.
  clock_gate u_tag_gate (
    .clk(clk),
    .enable(read_enable || access_request),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_row <= access_request ? access_word : read_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_access <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (flush) begin
        tag_valid <= 1'b0;
      end else if (advance) begin
        tag_valid <= read_enable;
      end
      tag_access <= access_request && !access_write;
      access_done <= (access_request && access_write) || tag_access;
    end
  end

  // Capture each column at the macro edge
  assign load_row = (advance && tag_valid) || tag_access;

  clock_gate u_west_gate (
    .clk(clk),
    .enable(load_row && !tag_row[0]),
    .scan_en(scan_en),
    .gated_clk(west_clk)
  );

  clock_gate u_east_gate (
    .clk(clk),
    .enable(load_row && tag_row[0]),
    .scan_en(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_word <= tag_row[1] ? bank_read_data[2] : bank_read_data[0];
  end

  always_ff @(posedge east_clk) begin
    east_word <= tag_row[1] ? bank_read_data[3] : bank_read_data[1];
  end

  // Register the row index and select the column
  clock_gate u_row_gate (
    .clk(clk),
    .enable(load_row),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index <= tag_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (flush) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= tag_valid;
    end
  end

  assign row_word = row_index[0] ? east_word : west_word;

  // Return the addressed half
  assign access_read_data = access_half ? row_word[63:32] : row_word[31:0];

endmodule
