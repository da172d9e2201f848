// Fill stream source

module pse_fill_source (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] fill_data,
  output logic        fill_valid,
  input  logic        fill_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 1.0;

  // Words to offer and words taken since the last clear
  bit [63:0] words[$];
  bit [63:0] accepted[$];
  longint accept_edge[$];
  int rate_percent = 100;
  bit may_accept = 1'b0;
  bit checking = 1'b0;

  // Edge count and the last fall of fill_ready
  longint cycle = 0;
  bit ready_last = 1'b0;
  longint fall_edge = -1;
  int fall_count = 0;
  longint rise_edge = -1;
  bit offering = 1'b0;
  bit reset_window = 1'b1;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t fill: %s", $realtime, text);
  endfunction

  always @(negedge core_rst_n) reset_window = 1'b1;

  // Check fill_ready just after the reset is asserted, not only at the next edge
  always @(negedge core_rst_n) begin
    #0.1;
    if (checking && fill_ready !== 1'b0) fail("fill_ready still high after core_rst_n fell");
  end

  // No transfer while the core is in reset
  always @(negedge core_clk)
    if (checking && !core_rst_n && fill_ready) fail("fill_ready high in core reset");

  // Sample at each edge, then drive the next word
  initial begin
    fill_valid = 1'b0;
    fill_data = '0;
    forever begin
      @(posedge core_clk);
      cycle++;
      if (checking && $isunknown(fill_ready)) fail("fill_ready unknown");
      if (checking && reset_window && fill_ready)
        fail("fill_ready high before the first edge after a core reset");
      if (fill_valid && fill_ready && !reset_window) begin
        if (checking && !may_accept) fail($sformatf("word %0d accepted while the fill is closed", accepted.size()));
        accepted.push_back(fill_data);
        accept_edge.push_back(cycle);
        void'(words.pop_front());
        offering = 1'b0;
      end
      if (ready_last && !fill_ready) begin
        fall_edge = cycle - 1;
        fall_count = accepted.size();
      end
      if (!ready_last && fill_ready) rise_edge = cycle - 1;
      ready_last = fill_ready;
      reset_window = !core_rst_n;
      #(DRIVE_DELAY);
      if (!offering && words.size() > 0 && $urandom_range(0, 99) < rate_percent) offering = 1'b1;
      if (offering && words.size() == 0) offering = 1'b0;
      fill_valid = offering;
      fill_data = offering ? words[0] : {$urandom, $urandom};
    end
  end

  // Words for the next window
  function automatic void clear();
    accepted.delete();
    accept_edge.delete();
    fall_edge = -1;
    fall_count = 0;
    rise_edge = -1;
  endfunction

  function automatic void offer(bit [63:0] more[$]);
    foreach (more[i]) words.push_back(more[i]);
  endfunction

  // Take back what is left; only used while the fill is closed
  function automatic void withdraw();
    words.delete();
    offering = 1'b0;
  endfunction

  task automatic wait_accepted(int count, int limit_cycles);
    for (int i = 0; i < limit_cycles && accepted.size() < count; i++) @(posedge core_clk);
    if (accepted.size() < count) fail($sformatf("only %0d of %0d words accepted", accepted.size(), count));
  endtask

  // Edges at which words were taken, consecutive from the first
  function automatic bit gapless();
    for (int i = 1; i < accept_edge.size(); i++)
      if (accept_edge[i] != accept_edge[i-1] + 1) return 1'b0;
    return 1'b1;
  endfunction
endmodule
