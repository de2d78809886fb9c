# Layout picture of a database, small enough to keep with a run record

source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname [file tail $::env(PICTURE_ODB)]]
load_design $stem.odb $stem.sdc

proc layout_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  save_image -width 480 $::env(PICTURE)
}

gui::show "layout_picture" false
