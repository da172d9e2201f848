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

# Arguments of the tree stage's own call of the tree builder, which keeps the structure built ahead
# of it and only propagates the clocks
proc kept_tree_arguments {} {
  return "-keep_tree -apply_ndr none"
}

# Arguments of the detailed route that route the given nets ahead of the others
proc first_route_arguments {nets} {
  return [list -first_nets $nets]
}
