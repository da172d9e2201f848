# Pattern search engine: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a crossing or an asynchronous input: one core_clk period
max_delay_ns = 7.272

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Fill stream
[[timing.port]]
name = ["fill_data*", "fill_valid"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["fill_ready"]
modes = ["func"]
output_ns = [0.0, 3.3]

# Report stream
[[timing.port]]
name = ["report_record*", "report_valid"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Configuration ring
[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 16.0]

# Every port in scan shift, against the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: four symbols a cycle at 137.5 MHz
[[goal]]
figure = "bench_msymbols_per_s"
min = 550

[[goal]]
figure = "bench_window_cycles"
max = 1024

# Match latency from capture-row read to record out, FIFO empty
[[goal]]
figure = "bench_max_match_latency_cycles"
max = 8

# Outline fixed at RTL freeze: a 3:2 die of 2,137.59 x 1,425.06 um from 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3046000
max = 3046400
