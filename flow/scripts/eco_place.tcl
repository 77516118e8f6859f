# ECO placement: new cells in free sites, no existing cell moved
#
# Sourced by eco_layout.tcl. Works on the database of the session.
# Reads FILL_CELLS (the flow's fill masters). Procedures:
#   eco_snapshot          places of every instance, by name
#   eco_remove_fill       takes the fill cells out and keeps their places
#   eco_seed_places       puts each new cell at the weighted mean of its
#                         neighbours
#   eco_timing_weights    net weights from setup slack on the places
#   eco_save_places       places of instances, by name
#   eco_restore_places    puts instances back at saved places
#   eco_legalise          legalises the new cells with every other cell locked
#   eco_moved             counts existing instances whose place changed
#   eco_restore_fill      puts back each fill cell that no new cell overlaps
# Writes nothing.

# Rounds of the neighbour mean for cells joined only to new cells
set ::eco_seed_rounds 20

# Sites of padding on each side of a new cell while it is legalised
set ::eco_place_padding 0
if {[info exists ::env(ECO_PLACE_PADDING)] && $::env(ECO_PLACE_PADDING) ne ""} {
  set ::eco_place_padding $::env(ECO_PLACE_PADDING)
}

# Place, orientation, status and master of every instance
proc eco_snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [$inst getPlacementStatus] \
      [[$inst getMaster] getName]]
  }
  return $places
}

# True if a master is one of the flow's fill masters
proc eco_is_fill {master} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Take the fill cells out; returns {name master x y orient status} each
proc eco_remove_fill {} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![eco_is_fill $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend removed [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# Centre of an instance
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each new cell at the weighted mean centre of the cells it shares
# nets with. Placed neighbours count at their place; new ones at their
# last estimate, which starts at the core's centre, or at the cell's
# present place when from_current is 1. A net weighs 1 unless the dict
# weights gives it more (eco_timing_weights). Clock and supply nets are
# left out, and so are nets of more than 64 pins.
proc eco_seed_places {insts {weights {}} {from_current 0}} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set estimate [dict create]
  if {$from_current} {
    foreach inst $insts {
      dict set estimate [$inst getName] [eco_centre $inst]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  for {set round 0} {$round < $::eco_seed_rounds} {incr round} {
    foreach inst $insts {
      set sx 0.0
      set sy 0.0
      set count 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
          continue
        }
        set weight 1.0
        if {[dict exists $weights [$net getName]]} {
          set weight [dict get $weights [$net getName]]
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $new $name]} {
            if {![dict exists $estimate $name]} {
              continue
            }
            lassign [dict get $estimate $name] x y
          } else {
            lassign [eco_centre $neighbour] x y
          }
          set sx [expr {$sx + $weight * $x}]
          set sy [expr {$sy + $weight * $y}]
          set count [expr {$count + $weight}]
        }
      }
      if {$count > 0} {
        dict set estimate [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $estimate $name]} {
      lassign [dict get $estimate $name] x y
    } else {
      set x $cx
      set y $cy
    }
    # Centre to origin
    set box [$inst getBBox]
    set x [expr {$x - [$box dx] / 2}]
    set y [expr {$y - [$box dy] / 2}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Net weights from setup slack on the present places: each net on a pin
# of a new cell weighs 1 + eco_weight_gain * (eco_weight_margin - slack) /
# clock period, where its driver's slack is below the margin, so that the
# seeds pull the new cells of late paths together, and new loads of a
# late base net towards its driver. A net keeps the larger of this weight
# and its weight in the dict previous, so that weights only grow from
# round to round. Slack is OpenSTA's on wires estimated from the places
# (estimate_parasitics -placement). Returns {weights worst}: the weights
# and the worst slack of a driver of such a net.
set ::eco_weight_margin 150.0
set ::eco_weight_gain 20.0
set ::eco_weight_period 1000.0
proc eco_timing_weights {insts previous} {
  estimate_parasitics -placement
  set weights $previous
  set worst ""
  set seen [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {[llength $pin] != 1} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < $::eco_weight_margin} {
        set weight [expr {1.0 + $::eco_weight_gain * ($::eco_weight_margin - $slack) / $::eco_weight_period}]
        set name [$net getName]
        if {![dict exists $weights $name] || [dict get $weights $name] < $weight} {
          dict set weights $name $weight
        }
      }
    }
  }
  if {$worst eq ""} {
    error "eco_place: no net of a new cell has a timed driver"
  }
  puts [format "eco_place: %d nets weighted, worst slack %.1f ps on placement estimates" [dict size $weights] $worst]
  return [list $weights $worst]
}

# Places and orientations of instances, by name, and their restoration
proc eco_save_places {insts} {
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc eco_restore_places {insts places} {
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
}

# Legalise the new cells; every other placed cell is locked meanwhile
# and gets its own status back afterwards.
proc eco_legalise {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set restore {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend restore $inst
      $inst setPlacementStatus LOCKED
    }
  }
  # Padding of the new cells, in sites on each side (ECO_PLACE_PADDING):
  # it spreads them over more free sites, which leaves the router room
  # between their pins
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  set padding $::eco_place_padding
  if {$padding > 0 && [llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left $padding -right $padding
  }
  detailed_placement
  if {$padding > 0 && [llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
  }
  foreach inst $restore {
    $inst setPlacementStatus PLACED
  }
}

# Existing instances whose place or orientation changed since the snapshot
# Instances that are gone are not counted here (fill and swept cells).
proc eco_moved {snapshot} {
  set moved {}
  set block [ord::get_db_block]
  dict for {name place} $snapshot {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  return $moved
}

# Put back each fill cell that no new cell overlaps, at its old place and
# with its old name; returns the count of fill cells left out.
proc eco_restore_fill {removed insts} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  # Boxes of the new cells by row bottom
  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set dropped 0
  foreach entry $removed {
    lassign $entry name master x y orient status
    set db_master [$db findMaster $master]
    set width [$db_master getWidth]
    # Row cells are one row high: only cells of the same row can overlap
    set overlap 0
    if {[dict exists $rows $y]} {
      foreach box [dict get $rows $y] {
        lassign $box x0 x1 y1
        if {$x0 < $x + $width && $x1 > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $db_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $dropped
}
