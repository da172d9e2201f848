# Damage to the loaded design for the clock check

switch -- $::env(CASE_DAMAGE) {
  delay {
    # Delay the first ring register by name behind a delay cell, placed at the register
    set victim ""
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_registers -clock_pins]] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} continue
      if {"ring_clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
        set victim $pin
        break
      }
    }
    if {$victim eq ""} {
      error "clock_damage.tcl: no register of ring_clk"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [$victim instance]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $victim] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_damage -net_name clock_damage
    puts "clock_damage.tcl: delay cell ahead of [get_full_name $victim]"
  }
  weak {
    # Weaken the driver of the leaf-top clock net whose far input reads the highest slew, so that the
    # far end of its wire, a buffer's input and no register's clock pin, is the worst pin of the clock
    set block [ord::get_db_block]
    set victim ""
    set highest 0.0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match clock_leaf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $highest} { set highest $slew; set victim $inst }
      }
    }
    if {$victim eq ""} {
      error "clock_damage.tcl: no leaf-top clock buffer that drives another buffer"
    }
    replace_cell [$victim getName] sg13g2_buf_2
    puts [format "clock_damage.tcl: %s now sg13g2_buf_2, its far input read %.3f ns before" [$victim getName] $highest]
  }
  missing_pin {
    puts "clock_damage.tcl: offsets list a pin that the layout lacks"
  }
  no_limit {
    puts "clock_damage.tcl: constraints without the clock slew limit"
  }
  default {
    error "clock_damage.tcl: no damage named $::env(CASE_DAMAGE)"
  }
}
