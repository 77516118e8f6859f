# Layout pictures from a DEF, drawn headless by OpenROAD's GUI (save_image)
#
# Two modes:
# 1. One picture, where HCE_PICTURE_PNG is set (the placed-report targets):
#    instance outlines of the whole die or of HCE_PICTURE_AREA (um), at
#    HCE_PICTURE_RESOLUTION um a pixel, with an optional heat map
#    HCE_PICTURE_HEATMAP (a display control name under "Heat Maps").
# 2. The routed set, where HCE_PICTURE_DIR is set (pictures-pole,
#    pictures-top), into that folder. NAME is HCE_PICTURE_NAME.
#      NAME_final.png       macros (shaded by their obstruction on
#                           HCE_PICTURE_MACRO_LAYER), standard cells, and the
#                           straps of HCE_PICTURE_POWER_NETS (default VDD VSS)
#                           on HCE_PICTURE_POWER_LAYERS; HCE_PICTURE_WIDTH
#                           pixels wide (default 800)
#      NAME_route_LAYERS.png  signal wires of each group of layers in
#                           HCE_PICTURE_ROUTE_GROUPS (a Tcl list of lists),
#                           macros outlined
#      NAME_zoom.png        the window HCE_PICTURE_ZOOM (x0 y0 x1 y1, um) at
#                           HCE_PICTURE_ZOOM_RESOLUTION: cells, their pins,
#                           rails and wires on HCE_PICTURE_ZOOM_LAYERS
#                           (default M1 M2 M3)
#      NAME_congestion.png  the RUDY congestion estimate, over the spine
#                           where HCE_PICTURE_SPINE is 1, else over the die
#      NAME_spine_density.png  where HCE_PICTURE_SPINE is 1: placement
#                           density of the spine, the band between the two
#                           rows of macros, and its mean and highest bin
#    Full views are drawn at HCE_PICTURE_RESOLUTION um a pixel and scaled;
#    the others are HCE_PICTURE_DETAIL_WIDTH or HCE_PICTURE_ZOOM_WIDTH
#    pixels wide. A legend strip, drawn apart from an empty area, goes
#    under each picture: level, source (HCE_PICTURE_SOURCE), and the colour
#    of each layer shown. HCE_PICTURE_PACK (ImageMagick's magick) scales,
#    joins and reduces each to HCE_PICTURE_COLORS colours. A picture over
#    HCE_PICTURE_MAX_KB (the final one over HCE_PICTURE_FINAL_MAX_KB) fails
#    the run, after all are drawn.
#
# Reads: HCE_PICTURE_LEFS, HCE_PICTURE_DEF.
# Writes: the PNG files named above; prints one line per picture.

# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------

# Colour of each layer, chosen to tell neighbours apart on black
set layer_colours {
  M1 "#c070ff" M2 "#3a8cff" M3 "#30c050" M4 "#ffd000" M5 "#00d0ff"
  M6 "#ff5050" M7 "#ff80ff" M8 "#ff9a30" M9 "#a8a8a8"
}

# Colour of the macros' obstructions, dark so that straps show over them
set macro_colour "#28305a"

# Legend strip under each picture, and its text, in pixels of the scaled
# picture
set legend_strip_px 32
set legend_text_px 15

# Placement density bins in the spine (um), unless HCE_PICTURE_SPINE_BIN
set spine_bin_default 5.0

# Read a setting from the environment, with a default or none
proc picture_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "environment variable $name is not set"
}

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------

proc read_layout {} {
  foreach lef [picture_env HCE_PICTURE_LEFS] {
    read_lef $lef
  }
  read_def [picture_env HCE_PICTURE_DEF]
}

# Die area in um: x0 y0 x1 y1
proc die_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# Macro instances with their boxes in um: a list of {name x0 y0 x1 y1}
proc macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]]
  }
  return $boxes
}

# The spine: the band between the top of the lower row of macros and the
# bottom of the upper row, across the die
proc spine_area {} {
  lassign [die_area] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  set low $y0
  set high $y1
  foreach box [macro_boxes] {
    lassign $box name bx0 by0 bx1 by1
    if {$by1 <= $middle && $by1 > $low} {
      set low $by1
    }
    if {$by0 >= $middle && $by0 < $high} {
      set high $by0
    }
  }
  if {$low == $y0 || $high == $y1} {
    error "no two rows of macros, so no spine"
  }
  return [list $x0 $low $x1 $high]
}

# ---------------------------------------------------------------------
# Display
# ---------------------------------------------------------------------

# Everything off, layer colours set
proc display_reset {} {
  global layer_colours
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "*" visible false
  dict for {layer colour} $layer_colours {
    gui::set_display_controls "Layers/$layer" color $colour
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

# Show the given layers
proc display_layers {layers} {
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Signal wires on: every net kind but the supplies
proc display_signal_nets {} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Supply nets on, by name: VDD is Power, VSS is Ground
proc display_supply_nets {nets} {
  foreach net $nets {
    switch -- $net {
      VDD { gui::set_display_controls "Nets/Power" visible true }
      VSS { gui::set_display_controls "Nets/Ground" visible true }
      default {
        error "supply net $net is neither VDD nor VSS"
      }
    }
  }
}

# Short names of instances: the part in which they differ, widened to
# whole segments of the hierarchical name (u_mem.gen_bank[3].u_collar.u_ram
# among its kin gives gen_bank[3]); a lone name is kept whole
proc short_names {names} {
  set plain {}
  foreach name $names {
    lappend plain [string map {\\ ""} $name]
  }
  if {[llength $plain] < 2} {
    return $plain
  }
  set first [lindex $plain 0]
  set head [string length $first]
  set tail [string length $first]
  foreach name [lrange $plain 1 end] {
    set i 0
    while {$i < $head && [string index $name $i] eq [string index $first $i]} {
      incr i
    }
    set head $i
    set i 0
    while {$i < $tail && [string index $name end-$i] eq [string index $first end-$i]} {
      incr i
    }
    set tail $i
  }
  set short {}
  foreach name $plain {
    set start [expr {[string last . [string range $name 0 [expr {$head - 1}]]] + 1}]
    set stop [string first . $name [expr {[string length $name] - $tail}]]
    if {$stop < 0 || $stop < $start} {
      set stop [string length $name]
    }
    lappend short [string range $name $start [expr {$stop - 1}]]
  }
  return $short
}

# Macros outlined and named at their centre, each name at most text_size
# pixels of the drawing and no wider than its macro; where a layer is given,
# the macros are also shaded by their obstructions on it
proc display_macros {layer text_size resolution} {
  global macro_colour
  gui::set_display_controls "Instances/Macro" visible true
  if {$layer ne ""} {
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $macro_colour
  }
  set boxes [macro_boxes]
  set names {}
  foreach box $boxes {
    lappend names [lindex $box 0]
  }
  foreach box $boxes label [short_names $names] {
    lassign $box name x0 y0 x1 y1
    set fit [expr {0.8 * ($x1 - $x0) / $resolution / (0.62 * [string length $label])}]
    set size [expr {max(1, round(min($text_size, $fit)))}]
    gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $label \
      "center" "white" $size
  }
}

# Standard cells on, physical cells (fill, taps) off
proc display_cells {} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

# ---------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------

# Drawing resolution (um a pixel) of the full views
proc picture_resolution {} {
  return [picture_env HCE_PICTURE_RESOLUTION 0.1]
}

# Legend items for the title and a list of layers
proc legend_items {title layers} {
  global layer_colours
  set items [list [list $title white]]
  foreach layer $layers {
    lappend items [list $layer [dict get $layer_colours $layer]]
  }
  return $items
}

# The legend strip: an empty area far below the die, as wide as the
# picture's area, with the items {text colour} set left to right. Text
# sizes are pixels of the drawing, which is scaled to the width after.
proc draw_legend {area resolution width items path} {
  global legend_text_px legend_strip_px
  lassign $area x0 y0 x1 y1
  lassign [die_area] die_x0 die_y0 die_x1 die_y1
  set um_per_px [expr {($x1 - $x0) / double($width)}]
  set height [expr {$legend_strip_px * $um_per_px}]
  set top [expr {$die_y0 - 2 * ($die_y1 - $die_y0) - 2 * $height}]
  set strip [list $x0 [expr {$top - $height}] $x1 $top]
  set size [expr {max(1, round($legend_text_px * $um_per_px / $resolution))}]
  set y [expr {$top - $height / 2.0}]
  set x [expr {$x0 + 8 * $um_per_px}]
  gui::clear_labels
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  foreach item $items {
    lassign $item text colour
    gui::add_label $x $y $text "left center" $colour $size
    set x [expr {$x + ([string length $text] + 2) * 0.72 * $legend_text_px * $um_per_px}]
  }
  save_image -area $strip -resolution $resolution $path
  gui::clear_labels
  if {![file exists $path]} {
    error "no legend written for $path"
  }
}

# Draw an area at a resolution and its legend, scale both to a width, set
# the legend under the picture, pack it and check its size
proc draw {area resolution width items path max_kb} {
  set raw [file rootname $path]_raw.png
  set legend [file rootname $path]_legend.png
  file delete -force $raw $legend $path
  save_image -area $area -resolution $resolution $raw
  if {![file exists $raw]} {
    error "no image written for $path"
  }
  draw_legend $area $resolution $width $items $legend
  set colours [picture_env HCE_PICTURE_COLORS 64]
  if {[catch {exec [picture_env HCE_PICTURE_PACK magick] $raw $legend -resize ${width}x \
      -append -colors $colours PNG8:$path} message]} {
    error "packing $raw failed: $message"
  }
  file delete $raw $legend
  set kb [expr {[file size $path] / 1024.0}]
  puts [format "picture: wrote %s, %.0f kB" $path $kb]
  if {$kb > $max_kb} {
    puts [format "picture: %s is %.0f kB, over %s kB" $path $kb $max_kb]
    set ::picture_failed 1
  }
}

# ---------------------------------------------------------------------
# Views of the routed set
# ---------------------------------------------------------------------

# Resolution at which a picture of an area needs no scaling to a width:
# heat-map legends keep their size
proc unscaled_resolution {area width} {
  lassign $area x0 y0 x1 y1
  return [expr {($x1 - $x0) / double($width)}]
}

# Macro names at twice the legend's text size
proc macro_text_size {area resolution width} {
  global legend_text_px
  set um_per_px [unscaled_resolution $area $width]
  return [expr {max(1, round(2 * $legend_text_px * $um_per_px / $resolution))}]
}

# Macros, cells and supply straps
proc view_final {name title} {
  set layers [picture_env HCE_PICTURE_POWER_LAYERS]
  set nets [picture_env HCE_PICTURE_POWER_NETS "VDD VSS"]
  set width [picture_env HCE_PICTURE_WIDTH 800]
  set resolution [picture_resolution]
  set area [die_area]
  display_reset
  display_macros [picture_env HCE_PICTURE_MACRO_LAYER] [macro_text_size $area $resolution $width] \
    $resolution
  display_cells
  display_supply_nets $nets
  display_layers $layers
  draw $area $resolution $width [legend_items "$title: macros, cells, $nets straps" $layers] \
    [picture_path $name final] [picture_env HCE_PICTURE_FINAL_MAX_KB 400]
}

# Signal wires of one group of layers, with the macros outlined
proc view_route {name title layers} {
  set width [picture_env HCE_PICTURE_DETAIL_WIDTH 1000]
  set resolution [picture_resolution]
  set area [die_area]
  display_reset
  display_macros "" [macro_text_size $area $resolution $width] $resolution
  display_signal_nets
  display_layers $layers
  draw $area $resolution $width [legend_items "$title: signal wires" $layers] \
    [picture_path $name route_[join $layers _]] [picture_env HCE_PICTURE_MAX_KB 400]
}

# A small window of the lower layers: cells, their pins, rails and wires
proc view_zoom {name title} {
  set area [picture_env HCE_PICTURE_ZOOM]
  set layers [picture_env HCE_PICTURE_ZOOM_LAYERS "M1 M2 M3"]
  set resolution [picture_env HCE_PICTURE_ZOOM_RESOLUTION 0.005]
  set width [picture_env HCE_PICTURE_ZOOM_WIDTH 1000]
  lassign $area x0 y0 x1 y1
  display_reset
  display_cells
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible true
  display_layers $layers
  set where [format "%.1f x %.1f um at x %.1f y %.1f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  draw $area $resolution $width [legend_items "$title: $where, cells, wires and rails" $layers] \
    [picture_path $name zoom] [picture_env HCE_PICTURE_MAX_KB 400]
}

# A heat map over an area, drawn at the picture's own scale so that its
# legend stays legible
proc view_heatmap {name title area control view text} {
  set width [picture_env HCE_PICTURE_DETAIL_WIDTH 1000]
  set resolution [unscaled_resolution $area $width]
  display_reset
  display_macros "" [macro_text_size $area $resolution $width] $resolution
  gui::set_display_controls "Heat Maps/$control" visible true
  draw $area $resolution $width [list [list "$title: $text" white]] \
    [picture_path $name $view] [picture_env HCE_PICTURE_MAX_KB 400]
  gui::set_display_controls "Heat Maps/$control" visible false
}

# The spine with half its height of the macros on either side
proc spine_view {} {
  lassign [spine_area] x0 y0 x1 y1
  set margin [expr {($y1 - $y0) * 0.5}]
  return [list $x0 [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
}

# The RUDY congestion estimate, over the spine where there is one, else
# over the die
proc view_congestion {name title spine} {
  gui::set_heatmap RUDY ShowLegend 1
  if {$spine} {
    set area [spine_view]
    set text "RUDY congestion estimate of the spine"
  } else {
    set area [die_area]
    set text "RUDY congestion estimate"
  }
  view_heatmap $name $title $area "Estimated Congestion (RUDY)" congestion $text
}

# Placement density of the spine
proc view_spine_density {name title} {
  global spine_bin_default
  set bin [picture_env HCE_PICTURE_SPINE_BIN $spine_bin_default]
  lassign [spine_area] x0 y0 x1 y1
  gui::set_heatmap Placement GridX $bin
  gui::set_heatmap Placement GridY $bin
  gui::set_heatmap Placement ShowLegend 1
  set text [format "placement density, %.1f um bins; spine from y %.2f to %.2f um" $bin $y0 $y1]
  view_heatmap $name $title [spine_view] "Placement Density" spine_density $text
  report_spine_density [spine_area]
}

# Print the mean and highest bins inside the spine from the heat map's data
proc report_spine_density {spine} {
  lassign $spine sx0 sy0 sx1 sy1
  set csv [file join [picture_env HCE_PICTURE_DIR] spine_density.csv]
  gui::dump_heatmap Placement $csv
  set handle [open $csv r]
  gets $handle header
  set bins 0
  set total 0.0
  set most 0.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$y0 >= $sy0 && $y1 <= $sy1} {
      incr bins
      set total [expr {$total + $value}]
      set most [expr {max($most, $value)}]
    }
  }
  close $handle
  file delete $csv
  if {$bins == 0} {
    error "no density bin lies inside the spine"
  }
  puts "picture: heat map columns: $header"
  puts [format "picture: spine density over %d bins: mean %.1f, highest %.1f" \
    $bins [expr {$total / $bins}] $most]
}

proc picture_path {name view} {
  return [file join [picture_env HCE_PICTURE_DIR] ${name}_$view.png]
}

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

# One picture of instance outlines (the placed-report targets)
proc single_picture {} {
  read_layout
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/*" visible false
  if {[info exists ::env(HCE_PICTURE_HEATMAP)]} {
    gui::set_display_controls "Heat Maps/$::env(HCE_PICTURE_HEATMAP)" visible true
  }
  set area [die_area]
  if {[info exists ::env(HCE_PICTURE_AREA)]} {
    set area $::env(HCE_PICTURE_AREA)
  }
  save_image -area $area -resolution [picture_resolution] $::env(HCE_PICTURE_PNG)
  if {![file exists $::env(HCE_PICTURE_PNG)]} {
    error "no image written"
  }
  puts "picture: wrote $::env(HCE_PICTURE_PNG)"
}

# The routed set
proc routed_set {} {
  set ::picture_failed 0
  read_layout
  set name [picture_env HCE_PICTURE_NAME]
  set title "$name, [picture_env HCE_PICTURE_SOURCE [file tail [picture_env HCE_PICTURE_DEF]]]"
  view_final $name $title
  foreach group [picture_env HCE_PICTURE_ROUTE_GROUPS] {
    view_route $name $title $group
  }
  view_zoom $name $title
  set spine [picture_env HCE_PICTURE_SPINE 0]
  view_congestion $name $title $spine
  if {$spine} {
    view_spine_density $name $title
  }
  if {$::picture_failed} {
    error "a picture is over its size limit"
  }
}

# openroad's GUI ends with 0 whatever the script's exit code, and stays
# open after a Tcl error: every failure is caught here and written to
# HCE_PICTURE_STATUS (pass or fail), which the make targets read
proc finish {status} {
  if {[info exists ::env(HCE_PICTURE_STATUS)]} {
    set handle [open $::env(HCE_PICTURE_STATUS) w]
    puts $handle $status
    close $handle
  }
  exit
}

if {[info exists ::env(HCE_PICTURE_STATUS)]} {
  file delete -force $::env(HCE_PICTURE_STATUS)
}
if {[info exists ::env(HCE_PICTURE_PNG)]} {
  set mode single_picture
} else {
  set mode routed_set
}
if {[catch {$mode} message]} {
  puts "picture: FAIL: $message"
  finish fail
}
finish pass
