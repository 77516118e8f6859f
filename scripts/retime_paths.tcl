# Re-timing of a routed layout: every failing end point, and the worst paths
# of each register group with their make-up
#
# Runs in openroad (sign-off's layout/final.odb is in openroad's schema).
# Reads (environment):
#   RETIME_LIBS   Liberty files of one corner (the cells, the memory, and at
#                 the top the partition's view of that corner)
#   RETIME_ODB    the layout (sign-off's layout/final.odb)
#   RETIME_SPEF   its extraction at that corner (sign-off's parasitics)
#   RETIME_SDC    one mode's constraints, read from the project's root
#   RETIME_CHECK  setup or hold
#   RETIME_OUT    output folder
#   RETIME_WORST  number of worst end points reported in each group
# Writes in RETIME_OUT:
#   endpoints.tsv  end point, start point, slack in ns, of every end point
#                  with negative slack, worst first
#   paths.tsv      the RETIME_WORST worst end points of each group: group,
#                  end point, start point, slack, logic depth (combinational
#                  cells between the launch register and the end point),
#                  cell delay and wire delay of the data path, launch and
#                  capture clock arrival and the skew (capture minus launch),
#                  all in ps
#   worst.rpt      the full report of each of those paths, with input pins,
#                  so that net and cell delays stand on separate lines
# A group is the end point's register name without bit indices and without
# the synthesis suffix.
# Each path end object is read before the next timing query: a query frees
# the path ends of the one before (the first version of this script held
# them across report_checks and crashed).
# Exits 1 when an input is missing or a command fails.

# Picoseconds per second, for the figures of paths.tsv
set retime_ps 1e12

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

# Every setting must be present
proc retime_settings {} {
  foreach name {RETIME_LIBS RETIME_ODB RETIME_SPEF RETIME_SDC RETIME_CHECK RETIME_OUT RETIME_WORST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach name {RETIME_ODB RETIME_SPEF RETIME_SDC} {
    if {![file readable $::env($name)]} {
      error "$name: cannot read $::env($name)"
    }
  }
  foreach lib $::env(RETIME_LIBS) {
    if {![file readable $lib]} {
      error "RETIME_LIBS: cannot read $lib"
    }
  }
}

# The path delay of the check: max for setup, min for hold
proc retime_path_delay {check} {
  if {$check eq "setup"} {
    return max
  }
  if {$check eq "hold"} {
    return min
  }
  error "RETIME_CHECK is $check, expected setup or hold"
}

# Layout, parasitics and constraints, clocks propagated after the tree
proc retime_load {} {
  suppress_message STA 1212
  foreach lib $::env(RETIME_LIBS) {
    read_liberty $lib
  }
  read_db $::env(RETIME_ODB)
  read_spef $::env(RETIME_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(RETIME_SDC)
  set_propagated_clock [all_clocks]
  # Reports in ns, which retime_launch reads
  set_cmd_units -time ns
}

# ---------------------------------------------------------------------
# End points
# ---------------------------------------------------------------------

# Group of an end point: the register name without bit indices and the
# synthesis suffix
proc retime_group {pin_name} {
  set cell [regsub {/[^/]+$} $pin_name {}]
  set cell [regsub {\$_.*$} $cell {}]
  return [regsub -all {\[[0-9]+\]} $cell {}]
}

# Every end point with negative slack, worst first, as plain names:
# {end start slack_ns} each. Writes endpoints.tsv.
proc retime_failing {path_delay file} {
  set path_ends [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set rows {}
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [sta::get_property $path_end startpoint]]
    lappend rows [list $end $start [expr {[$path_end slack] * 1e9}]]
  }
  set handle [open $file w]
  puts $handle "endpoint\tstartpoint\tslack_ns"
  foreach row $rows {
    puts $handle [format "%s\t%s\t%.4f" {*}$row]
  }
  close $handle
  return $rows
}

# The worst `count` end points of each group, in slack order: {group end} each
proc retime_select {rows count} {
  array set seen {}
  set selected {}
  foreach row $rows {
    set end [lindex $row 0]
    set group [retime_group $end]
    if {![info exists seen($group)]} {
      set seen($group) 0
    }
    if {$seen($group) >= $count} {
      continue
    }
    incr seen($group)
    lappend selected [list $group $end]
  }
  return $selected
}

# ---------------------------------------------------------------------
# Make-up of one path
# ---------------------------------------------------------------------

# Instance name of a pin name (the text before the last slash)
proc retime_instance {pin_name} {
  return [regsub {/[^/]+$} $pin_name {}]
}

# Data path make-up from the path's points: {depth cell_s wire_s first_pin
# first_arrival_s}. A step between two pins of one instance is a cell arc;
# a step between instances is a wire. The launch register's clock-to-output
# arc is not among the points; retime_launch adds it.
proc retime_makeup {path_end} {
  set points [sta::get_property $path_end points]
  set depth 0
  set cell 0.0
  set wire 0.0
  set previous_pin ""
  set previous_arrival 0.0
  set first_pin ""
  set first_arrival 0.0
  foreach point $points {
    set pin [get_full_name [$point pin]]
    set arrival [$point arrival]
    if {$previous_pin eq ""} {
      set first_pin $pin
      set first_arrival $arrival
    } elseif {[retime_instance $pin] eq [retime_instance $previous_pin]} {
      set cell [expr {$cell + $arrival - $previous_arrival}]
      incr depth
    } else {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return [list $depth $cell $wire $first_pin $first_arrival]
}

# Full report of the path to one end point, as text
proc retime_report {path_delay end_pin} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay $path_delay -to $end_pin -fields {input_pin fanout} \
    -format full_clock_expanded -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Launch clock arrival in ns: the time of the report line just before the
# first data point (the launch register's clock pin). Empty when the path
# starts at a port, which has no clock pin.
proc retime_launch {text first_pin} {
  set previous_time ""
  set previous_pin ""
  foreach line [split $text \n] {
    # Columns: fanout (output pins only), delay, time, edge, pin
    if {[regexp {^\s*(?:\S+\s+)?\S+\s+(-?[0-9]+\.[0-9]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
      if {$pin eq $first_pin} {
        if {$previous_pin eq "" || [retime_instance $previous_pin] ne [retime_instance $first_pin]} {
          return ""
        }
        return $previous_time
      }
      set previous_time $time
      set previous_pin $pin
    }
  }
  error "report of the path lacks its first data pin $first_pin"
}

# One row of paths.tsv and the path's report, for one end point
proc retime_path {path_delay group end report_handle} {
  global retime_ps
  # An end point is a pin of an instance, or a port of the design
  set end_pin [get_pins -quiet $end]
  if {[llength $end_pin] == 0} {
    set end_pin [get_ports -quiet $end]
  }
  if {[llength $end_pin] != 1} {
    error "end point $end is neither one pin nor one port"
  }
  set path_ends [sta::find_timing_paths -path_delay $path_delay -to $end_pin \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] != 1} {
    error "no single path to $end"
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [sta::get_property $path_end startpoint]]
  set slack [$path_end slack]
  set capture [$path_end target_clk_delay]
  lassign [retime_makeup $path_end] depth cell wire first_pin first_arrival
  # The path end is not used after this point: the report runs a new query
  set text [retime_report $path_delay $end_pin]
  puts $report_handle "retime_group: $group"
  puts -nonewline $report_handle $text
  set launch_ns [retime_launch $text $first_pin]
  if {$launch_ns eq ""} {
    set launch "-"
    set skew "-"
  } else {
    set launch_s [expr {$launch_ns * 1e-9}]
    set cell [expr {$cell + $first_arrival - $launch_s}]
    set launch [format %.1f [expr {$launch_s * $retime_ps}]]
    set skew [format %.1f [expr {($capture - $launch_s) * $retime_ps}]]
  }
  return [join [list $group $end $start [format %.1f [expr {$slack * $retime_ps}]] $depth \
    [format %.1f [expr {$cell * $retime_ps}]] [format %.1f [expr {$wire * $retime_ps}]] \
    $launch [format %.1f [expr {$capture * $retime_ps}]] $skew] \t]
}

# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

proc retime_main {} {
  retime_settings
  set check $::env(RETIME_CHECK)
  set path_delay [retime_path_delay $check]
  set out $::env(RETIME_OUT)
  file mkdir $out
  retime_load
  set rows [retime_failing $path_delay [file join $out endpoints.tsv]]
  puts "retime_paths: [llength $rows] end points with negative $check slack"
  set selected [retime_select $rows $::env(RETIME_WORST)]
  set report_handle [open [file join $out worst.rpt] w]
  set table_handle [open [file join $out paths.tsv] w]
  puts $table_handle [join {group endpoint startpoint slack_ps depth cell_ps wire_ps launch_clock_ps \
    capture_clock_ps skew_ps} \t]
  set groups {}
  foreach item $selected {
    lassign $item group end
    puts $table_handle [retime_path $path_delay $group $end $report_handle]
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  close $table_handle
  close $report_handle
  puts "retime_paths: wrote [llength $selected] paths of [llength $groups] groups to $out"
}

if {[catch retime_main message]} {
  puts "retime_paths: FAIL $message"
  exit 1
}
exit 0
