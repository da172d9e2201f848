# State update trial at the core clock

# Core clock
create_clock -name core_clk -period 7.272 [get_ports clk]
set_clock_uncertainty -setup 0.218 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# In the block every input comes from a register beside the cluster, so a scan flop drives each from the edge
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -from_pin CLK -pin Q $inputs
set_input_delay 0.0 -clock core_clk $inputs

# Every output is a register, read by the accept stage in the block, which is given half the period
set_load 0.010 [all_outputs]
set_output_delay 3.636 -clock core_clk [all_outputs]
