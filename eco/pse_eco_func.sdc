# Pattern search engine, functional mode of the ECO revision

source constraints/pse_func.sdc

# Fill stream, longer budget outside the block
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4.0 [get_ports {fill_data[*] fill_valid}]

# Report stream, longer budget outside the block
set_output_delay {*}$core -max 3.6 [get_ports {report_record[*] report_valid}]
