# Scan replacement

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin with the same pins, the scan enable joined now and the scan data at stitching.
# The cells differ in pin count, so each flop is made anew under its own name.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "scan_replace.tcl: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SCE] connect $enable
  incr count
}
puts "scan_replace.tcl: $count flops replaced by scan flops"

# Share the ties of the SRAM pins, and give the recurrence its margin for the stages that follow
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] recurrence_margin.tcl]
