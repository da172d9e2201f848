# Router commands of the layout scripts

# Set the effort of the timing repairs and the area that they may spend on a gain in period
proc set_repair_effort {effort area_per_period} {
  set_effort $effort
  set_opt_config -area_per_period $area_per_period
}

# List the late paths of each register end and where their time goes, as a table
proc late_paths {args} {
  with_output_to_variable text { report_failing_paths -format tsv {*}$args }
  return $text
}
proc write_late_paths {file args} {
  report_failing_paths -format tsv {*}$args -file $file
}
