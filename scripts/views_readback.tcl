# Read-back of a revision's hand-off views

# Read the abstract and both timing models as the top will
set kit $::env(KIT_DIR)
set folder $::env(VIEWS_FOLDER)
set prefix $::env(VIEWS_PREFIX)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $folder/$prefix.lef
foreach corner {slow fast} {
  read_liberty $folder/${prefix}_$corner.lib
}

# Compare the abstract's signal pins with each model's pins
set master [[ord::get_db] findMaster pse]
if {$master eq "NULL"} {
  puts "views_readback.tcl: FAIL, $folder/$prefix.lef holds no macro pse"
  exit 1
}
set abstract {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend abstract [$mterm getName]
}
set abstract [lsort $abstract]
set failed 0
foreach library [get_libs *] {
  set cell [get_lib_cells [get_name $library]/pse]
  if {$cell eq ""} {
    puts "views_readback.tcl: FAIL, [get_name $library] has no cell pse"
    exit 1
  }
  set model [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  if {$model ne $abstract} {
    puts "views_readback.tcl: FAIL, [get_name $library] and the abstract differ in their pins"
    set failed 1
  } else {
    puts "views_readback.tcl: [get_name $library] has the abstract's [llength $abstract] signal pins"
  }
}
if {[llength [get_libs *]] != 2} {
  puts "views_readback.tcl: FAIL, expected the two timing models of $folder"
  exit 1
}
if {$failed} { exit 1 }
puts "views_readback.tcl: [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um abstract and both models read back"
