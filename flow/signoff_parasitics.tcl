# Parasitics as sign-off reads them

# Extract the routed design with the kit's rules and give each corner the capacitance scale that
# sign-off applies there, times the measured ratio of its extractor over the router's. The scaled
# copies carry their factor in the SPEF's capacitance unit, as sign-off's own files do. Each corner
# is read into its scenes of both modes, or into the one scene of a session without corners.
proc read_signoff_parasitics {folder rules gap scales {scenes {}}} {
  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $folder/extracted.spef
  set source [open $folder/extracted.spef]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    utl::error FLW 941 "signoff_parasitics.tcl: $folder/extracted.spef has no capacitance unit of 1 PF"
  }
  dict for {corner scale} $scales {
    set unit [format %.4f [expr {$scale * $gap}]]
    set channel [open $folder/$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    close $channel
    if {$scenes eq "single"} {
      read_spef $folder/$corner.spef
    } else {
      foreach scene [list $corner ${corner}_shift] {
        read_spef -corner $scene $folder/$corner.spef
      }
    }
    puts "signoff_parasitics.tcl: $corner reads the extraction at $unit times its capacitance"
  }
}
