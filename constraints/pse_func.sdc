# Pattern search engine, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.218 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Ring clock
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

# Scan is off in functional mode, so both test controls are held at 0.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Outside test the scan inputs are held low as well, so no functional path starts at them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views give the read data pins a load limit in farads where the library counts in picofarads.
# The limit meant, 64 fF, is where their load tables end.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# Fill stream
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2.9 [get_ports {fill_data[*] fill_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {fill_data[*] fill_valid}]
set_output_delay {*}$core -max 3.3 [get_ports fill_ready]
set_output_delay {*}$core -min 0.0 [get_ports fill_ready]

# Report stream
set_output_delay {*}$core -max 2.9 [get_ports {report_record[*] report_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {report_record[*] report_valid}]
set_input_delay {*}$core -max 3.3 [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]

# Configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]

# Configuration registers
# They are written only while no pass is active, and no ring access follows another in the next
# cycle, so every path that starts at them has two cycles. Assertions in the configuration unit
# check both conditions in every testbench run.
set configuration [get_cells {u_config_regs.g_position*.position_bits* u_config_regs.g_position*.position_kinds*
  u_config_regs.g_counter*.stored_* u_config_regs.window_base* u_config_regs.status_mask*}]
set_multicycle_path -setup 2 -from $configuration
# The hold check stays at the launching edge.
set_multicycle_path -hold 1 -from $configuration

# Resets are asserted asynchronously and reach only the reset synchronizers here.
# Their assertion is bounded to one core period, and removal is left to the synchronizers.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Removal needs no hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Every core-to-ring transfer passes a synchronizer or is held stable by the bridge handshake,
# so its delay is bounded to one core period and its hold is not checked.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is meaningless between the two asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring-to-core transfers are bounded like the core-to-ring ones.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is meaningless between the two asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan outputs, with their shift budgets against the clock of each chain. Outside test scan_mode
# gates every scan output to 0, so no functional path reaches them.
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[0]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
