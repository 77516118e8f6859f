# Layout picture from a DEF

foreach lef $::env(HCE_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(HCE_PICTURE_DEF)

# Cells, macros and pins; no wires or supply grid
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/*" visible false

# Optional heat map, such as "Estimated Congestion (RUDY)"
if {[info exists ::env(HCE_PICTURE_HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(HCE_PICTURE_HEATMAP)" visible true
}

# The whole die, or a given area, at 0.1 um a pixel
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(HCE_PICTURE_AREA)]} {
  set area $::env(HCE_PICTURE_AREA)
}
set resolution 0.1
if {[info exists ::env(HCE_PICTURE_RESOLUTION)]} {
  set resolution $::env(HCE_PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(HCE_PICTURE_PNG)
if {![file exists $::env(HCE_PICTURE_PNG)]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(HCE_PICTURE_PNG)"
exit
