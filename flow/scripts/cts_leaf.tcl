# Leaf net of the register tree near a pin, and a copy of its buffer

# Driver of a net: an instance terminal or NULL for a port
proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True if a net is fed from the root through buffers alone, in even
# count of inverters, with no clock gate on the way
proc cts_on_root {net root} {
  set inverters 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return [expr {$inverters % 2 == 0}]
    }
    set driver [cts_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "INV*" $master]} {
      incr inverters
    } elseif {![string match "BUF*" $master] && ![string match "HB*" $master]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# Clock net of the register nearest to a pin, on the ungated root tree
proc cts_leaf_near {pin root} {
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  set checked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $checked $name]} {
      dict set checked $name [cts_on_root $net $root]
    }
    if {![dict get $checked $name]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 181 "cts_leaf: no register leaf of [$root getName] for [[$pin getInst] getName]"
  }
  return $best
}

# Copy of a leaf net's buffer, fed from its input, driving one pin
proc cts_leaf_copy {leaf pin name} {
  set block [ord::get_db_block]
  set driver [[cts_driver $leaf] getInst]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  # The net takes its own name: Verilog keeps instances and nets apart
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  set box [$pin getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  return $copy
}
