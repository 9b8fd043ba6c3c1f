# Writes a picture of a database, DATABASE and PICTURE from the environment; run under xvfb-run.
# The view is drawn by a script that the GUI runs once it is up, since save_image needs a live window.
if {![info exists ::picture_in_gui]} {
  read_db $::env(DATABASE)
  set ::picture_in_gui 1
  gui::show "source [info script]" false
  exit
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Placement only, unless ROUTED is set
if {![info exists ::env(ROUTED)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}

set pixels 900
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / double($pixels)}] $::env(PICTURE)
