# Clock structure picture

# Read the layout, then run the rest of this script again inside the viewer, which alone can
# change what is shown
if {![info exists ::picture_layout]} {
  set ::picture_layout 1
  set kit $::env(KIT_DIR)
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_def $::env(PICTURE_DEF)

  # Refuse a layout without the designed trunk here, since the viewer ignores an exit code
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { incr ruled }
  }
  if {!$ruled} {
    puts "clock_picture.tcl: error, no net of $::env(PICTURE_DEF) carries the rule clock_trunk"
    exit 1
  }
  gui::show "source [info script]" false
} else {
  # Hide every layer, the grid and the cells, so that the macros stand as outlines
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false

  # Sort the clock cells by their role. The highlight groups of the viewer give the colours: yellow
  # for the trunk and its taps, green for the clock gates, magenta for their clones, cyan for the
  # balance cells and red for the leaf buffers.
  set block [ord::get_db_block]
  set colours {trunk {1 yellow} gate {0 green} clone {3 magenta} balance {2 cyan} leaf {4 red}}
  set counts {trunk 0 gate 0 clone 0 balance 0 leaf 0 macro 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macro
      continue
    } elseif {[string match clock_balance_* $name]} {
      set role balance
    } elseif {[string match clock_leaf_* $name]} {
      set role leaf
    } elseif {[string match clock_* $name]} {
      set role trunk
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set role [expr {[regexp {_clone_[0-9]+$} $name] ? "clone" : "gate"}]
    } else {
      continue
    }
    gui::highlight_inst $name [lindex [dict get $colours $role] 0]
    dict incr counts $role
  }

  # Draw the trunk nets and the port nets into the root buffers. A routed layout shows their wires,
  # and a placed one a straight line from the driver to each load.
  set trunk_nets 0
  set wired 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
    if {!$trunk} {
      foreach iterm [$net getITerms] {
        if {[string match clock_*_root [[$iterm getInst] getName]] && [$iterm isInputSignal]} { set trunk 1 }
      }
    }
    if {!$trunk} continue
    gui::highlight_net [$net getName] [lindex [dict get $colours trunk] 0]
    incr trunk_nets
    if {[$net getWire] ne "NULL"} { incr wired }
  }

  # Write the key above the die
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / $dbu}]
  set y0 [expr {[$die yMin] / $dbu}]
  set x1 [expr {[$die xMax] / $dbu}]
  set y1 [expr {[$die yMax] / $dbu}]
  set step [expr {($x1 - $x0) / 5}]
  set x $x0
  foreach {role text} {trunk "trunk and taps" gate "clock gates" clone "gate clones" balance "balance cells" leaf "leaf buffers"} {
    gui::add_label $x [expr {$y1 + 30}] $text "left center" [lindex [dict get $colours $role] 1] 14
    set x [expr {$x + $step}]
  }

  # Write it 960 pixels wide, with room above the die for the key
  save_image -width 960 -area [list [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] [expr {$y1 + 90}]] $::env(PICTURE_PNG)
  set drawn [expr {$wired == $trunk_nets ? "as routed" : ($wired ? "$wired of them as routed, the rest as lines to their loads" : "as lines from driver to loads")}]
  puts [format "clock_picture.tcl: %d macros outlined, %d trunk nets drawn %s, %d trunk buffers and taps in yellow, %d gates in green, %d clones in magenta, %d balance cells in cyan, %d leaf buffers and inverters in red" \
    [dict get $counts macro] $trunk_nets $drawn [dict get $counts trunk] [dict get $counts gate] [dict get $counts clone] [dict get $counts balance] [dict get $counts leaf]]
  puts "clock_picture.tcl: wrote $::env(PICTURE_PNG)"
}
