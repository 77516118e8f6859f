# Ordered pin rows on a die edge

# Collect ports by name patterns, bits in index order
proc pin_rows_collect {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0 && [lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
    if {[llength $found] == 0} {
      utl::error FLW 111 "pin_rows: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place names evenly along one edge between two coordinates in microns
# Edges: south and north take vertical layers, west and east horizontal ones.
# Pins take the layers in turn.
proc pin_rows_place {names edge layers from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }

  set pitch [expr {($to - $from) / double($count)}]
  set depth 0.3
  for {set i 0} {$i < $count} {incr i} {
    # Track grid of this pin's layer across the edge
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "south" || $edge eq "north"} {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set step [lindex [$grid getGridPatternX 0] 2]
    } else {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set step [lindex [$grid getGridPatternY 0] 2]
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set along [expr {$from + ($i + 0.5) * $pitch}]
    set along_dbu [expr {round($along * $dbu)}]
    set track [expr {$origin + round(double($along_dbu - $origin) / $step) * $step}]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      south {
        set location [list $along [expr {double([$die yMin]) / $dbu}]]
        set size [list $width $depth]
      }
      north {
        set location [list $along [expr {double([$die yMax]) / $dbu}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $along]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }

  # Hold the pins
  # The placement stage no longer sees FOOTPRINT_TCL and runs place_pins,
  # which moves every pin that is not fixed. FIRM is written as FIXED in DEF.
  foreach name $names {
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  puts "pin_rows: $count pins on the $edge edge, $layers, pitch [format %.3f $pitch] um"
}
