# Synthesis onto a few cells with gatesyn

# Read the key=value words of the command line
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth_onto.tcl: expected key=value, got '$word'"
  }
  dict set option $key $value
}
set top [dict get $option top]
set out [dict get $option out]
set platform [dict get $option platform]
file mkdir $out

# Library and technology at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_thread_count [dict get $option threads]

# Map onto the named cells alone
set_dont_use {sg13g2_*}
unset_dont_use [dict get $option cells]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Build and write
read_rtl -top $top [dict get $option rtl]
synthesize
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$top.v
