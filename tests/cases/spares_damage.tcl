# Layouts with damaged spares

# The spare report must fail on each copy: every spare removed, one spare gate wired into the logic,
# the clusters around the core's centre removed so that the logic there lies out of reach, or one
# gate of a register cluster removed
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set damage $::env(CASE_DAMAGE)

# Remove the instances and nets of the spares that match a pattern. Their nets are freed first,
# since the database refuses to disconnect a pin from a dont_touch net.
proc remove_spares {pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} { $net setDoNotTouch 0 }
  }
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 0
      # The clock network is dont_touch behind the tree, so free the nets of the spare's pins too
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} { odb::dbNet_destroy $net }
  }
  return $removed
}

switch -- $damage {
  removed {
    puts "spares_damage.tcl: [remove_spares spare_*] spare cells and ties removed"
  }
  used {
    # Move the first spare NAND's input from its tie to the output net of a logic gate
    set spare [$block findInst spare_c00_nand2_0]
    set source NULL
    foreach inst [$block getInsts] {
      if {[string match sg13g2_nand2_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set source [[$inst findITerm Y] getNet]
        break
      }
    }
    if {$spare eq "NULL" || $source eq "NULL"} {
      puts "spares_damage.tcl: FAIL, no spare NAND or no logic NAND to wire it to"
      exit 1
    }
    $spare setDoNotTouch 0
    [$block findNet spare_c00_low] setDoNotTouch 0
    set pin [$spare findITerm A]
    $pin disconnect
    $pin connect $source
    puts "spares_damage.tcl: [$spare getName] input A moved to net [$source getName]"
  }
  far {
    # Remove every cluster within 250 um of the core's centre, which lies in the central channel among
    # the densest logic, so that the logic there is more than 150 um from any cluster left
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set removed {}
    foreach inst [$block getInsts] {
      if {![regexp {^(spare_c\d+)_tie_low$} [$inst getName] -> cluster]} continue
      lassign [$inst getLocation] x y
      if {hypot($x - $centre_x, $y - $centre_y) <= 250 * $dbu} { lappend removed $cluster }
    }
    if {![llength $removed]} {
      puts "spares_damage.tcl: FAIL, no cluster near the core's centre"
      exit 1
    }
    set count 0
    foreach cluster $removed { incr count [remove_spares ${cluster}_*] }
    puts "spares_damage.tcl: $count cells of [llength $removed] clusters near the core's centre removed ([join $removed {, }])"
  }
  register {
    # Remove one AND-OR gate of the first register cluster, which then holds one fewer than its mix
    set victim ""
    foreach inst [$block getInsts] {
      if {[regexp {^spare_c\d+_ao21_0$} [$inst getName]]} {
        set victim [$inst getName]
        break
      }
    }
    if {$victim eq ""} {
      puts "spares_damage.tcl: FAIL, no register cluster"
      exit 1
    }
    regexp {^(spare_c\d+)_} $victim -> cluster
    foreach net [$block getNets] {
      if {[string match ${cluster}_low* [$net getName]]} { $net setDoNotTouch 0 }
    }
    puts "spares_damage.tcl: [remove_spares $victim] cell removed ($victim)"
  }
  default {
    puts "spares_damage.tcl: FAIL, unknown damage '$damage'"
    exit 1
  }
}
write_db $::env(CASE_OUTPUT)
