# Netlist of a saved design for eqcheck
# The scan outputs are driven by the chains here and tied low in the RTL, so both leave the comparison.

read_db $::env(EQUIV_INPUT)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_OUTPUT)
