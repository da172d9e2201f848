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
  # Show cells, macros and signal wires, without the grid and fill
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Write it at a width of about 800 pixels
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 800.0}]
  gui::fit
  save_image -resolution $resolution $::env(PICTURE_PNG)
  puts "layout_picture.tcl: wrote $::env(PICTURE_PNG)"
}
