# ECO routing: touched nets only, with the flow's settings
#
# Sourced by eco_layout.tcl. Works on the database of the session.
# Reads the flow's routing settings from the environment (FASTROUTE_TCL,
# PRE_GLOBAL_ROUTE_TCL, OR_SEED, VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER,
# REPORTS_DIR). Procedures:
#   eco_route_settings   the flow's layers and global-route adjustments
#   eco_wire_marks       a mark of each net's wire, to count rerouted nets
#   eco_drop_wires       destroys the wires of the touched nets
#   eco_detail_route     detailed route as the flow runs it
#   eco_reroute_violations  routes the nets of the violations again
# Writes REPORTS_DIR/eco_route_drc.rpt (through detailed_route).

# Layers and adjustments of the flow's global route
proc eco_route_settings {} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
}

# Mark of each signal net's wire: length, shape count and box
proc eco_wire_marks {} {
  set marks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set marks [$net getName] none
      continue
    }
    set box [$wire getBBox]
    dict set marks [$net getName] [list [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $marks
}

# Nets of the start whose wire differs now; gone nets are not counted
proc eco_rerouted {before after} {
  set changed {}
  dict for {name mark} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $mark} {
      lappend changed $name
    }
  }
  return $changed
}

# Destroy the wires of the touched nets, so that the router routes them anew
proc eco_drop_wires {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# Detailed route with the flow's arguments
proc eco_detail_route {} {
  set args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend args -or_seed $::env(OR_SEED)
  }
  foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $flag $::env($name)
    }
  }
  detailed_route {*}$args
}

# Nets named in a detailed-route report's violations ("srcs: net:NAME"),
# the supplies left out
proc eco_violation_nets {path} {
  if {![file exists $path]} {
    error "eco_route: no router report $path"
  }
  set names [dict create]
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {![string match "srcs:*" [string trim $line]]} {
      continue
    }
    foreach word [lrange [split [string trim $line]] 1 end] {
      if {[string match "net:*" $word]} {
        set name [string range $word 4 end]
        if {$name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Route again the nets of the last detailed route's violations, with the
# nets around them that global routing moves, for at most ROUNDS rounds
# while violations are left. Returns the violations left.
proc eco_reroute_violations {rounds} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set left [eco_drc_count $report]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set names [eco_violation_nets $report]
    global_route -start_incremental
    set dropped [eco_drop_wires $names]
    global_route -end_incremental
    eco_detail_route
    set left [eco_drc_count $report]
    puts "eco_route: round $round, wires of $dropped nets of the violations routed again, $left violations left"
  }
  return $left
}

# Count the violations in a detailed-route report ("violation type" lines)
proc eco_drc_count {path} {
  if {![file exists $path]} {
    error "eco_route: no router report $path"
  }
  set handle [open $path r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
