# Pattern search engine, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Ring clock at the shift rate
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

# Slew at every pin of both clock trees, which the trees are built to hold at the slow corner
set_max_transition 0.3 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan mode is held at 1 for the whole test, so the reset synchronizers are bypassed.
# scan_en stays free, so its buffer tree is timed here.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views give the read data pins a load limit in farads where the library counts in picofarads.
# The limit meant, 64 fF, is where their load tables end.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# Core domain ports, chains 1 to 7 and the scan enable
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {fill_data[*] fill_valid report_ready scan_en
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fill_ready report_record[*] report_valid
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring domain ports and chain 0
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_first scan_in[0]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_first scan_out[0]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# The scan enable reaches the ring domain too.
set_input_delay {*}$ring -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]

# With the synchronizers bypassed, each reset pin drives its whole domain asynchronously.
# Its assertion is bounded to one core period.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Removal needs no hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# In shift both clocks run at the tester's shift rate and no chain crosses a domain, so paths between
# the two clocks are timed over the shift period. A bound of one core period would fail scan_en, whose
# input delay alone is 16 ns.
# Hold is not checked from core to ring, since the tester never gives the two clocks a common edge.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Nor is it checked from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
