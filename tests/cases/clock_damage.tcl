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
