# Layout picture

# Read the layout, then run the rest of this script again inside the viewer, which alone can
# change what is shown
if {![info exists ::picture_layout]} {
  set ::picture_layout 1
  set kit $::env(KIT_DIR)
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
} else {
  # Hide the wires, the grid, fill cells and the shapes inside the cells
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/Placement" visible false

  # Draw the port pins in white, because red marks the keep-out
  foreach layer {Metal2 Metal3} {
    gui::set_display_controls "Layers/$layer" color white
  }

  # Mark the keep-out by its routing obstructions, which no other area has
  select -type Obstruction -highlight 4

  # Colour the macros, the spare cells, and the cells that keep the name of a main unit, which are
  # mostly its registers
  set groups {u_capture_store 0 u_class_lookup 6 u_nfa_update 3 u_config_regs 5 u_reporter 7}
  set macros 0
  set spares 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 2
      incr macros
    } elseif {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
      incr spares
    } elseif {[regexp {^([^.]+)\.} [$inst getName] -> unit] && [dict exists $groups $unit]} {
      gui::highlight_inst [$inst getName] [dict get $groups $unit]
      incr cells
    }
  }
  puts "layout_picture.tcl: $macros macros, $spares spare cells and $cells unit cells marked"

  # Write it 960 pixels wide
  gui::fit
  save_image -width 960 $::env(PICTURE_PNG)
  puts "layout_picture.tcl: wrote $::env(PICTURE_PNG)"
}
