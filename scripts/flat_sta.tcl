# Flat static timing of the engine, one mode and one corner a session
#
# Links the top's final netlist with each partition instance bound to the
# partition's final netlist (not its abstract), reads the top's parasitics
# and the partition's once per instance, reads the mode's constraints with
# the tree built (propagated clocks) and judges annotation and slack.
# Runs in OpenSTA (sta).
#
# Reads (environment):
#   FLAT_MODE, FLAT_CORNER      mode and corner names, for the output names
#   FLAT_SDC                    the mode's constraints
#   FLAT_LIBS                   the corner's Liberty files
#   FLAT_TOP_V, FLAT_TOP_SPEF   top final netlist and parasitics
#   FLAT_POLE_V, FLAT_POLE_SPEF partition final netlist and parasitics
#   FLAT_SPEF_INSTANCES         partition instances whose parasitics are read
#                               (default: every instance of hce_pole)
#   FLAT_DIR                    output folder
# Writes, in FLAT_DIR, named MODE_CORNER:
#   .summary        figures and the three worst paths of each check
#   _setup.txt, _hold.txt  the worst paths in full
#   _unannotated.txt, _unconstrained.txt, _gates.txt  the lists behind
#                   the counts
# Prints one line per judged item and a closing count; exits 1 on a miss.

source [file join [file dirname [info script]] measure_common.tcl]

# Implementation plan, Levels and sizes: hce_pole is placed six times
set pole_cell hce_pole
set pole_count 6
set top_cell hce_top
# Unannotated drivers allowed on nets that have loads. A net with a driver
# and no load has no wire, so the extractor writes no parasitics for it;
# such nets are counted apart and not judged. Every other net must be
# annotated in full.
set unannotated_limit 0
set partial_limit 0
# Parasitics reader messages allowed per file
set spef_message_limit 0
# Clock gates that pass the clock yet lose its rising arc to a constant
set blocked_gate_limit 0
# ASAP7 integrated clock gates (Liberty clock_gating_integrated_cell)
set gate_pattern ICG*
# Paths listed per check
set path_count 3
# Liberty time unit of the ASAP7 views; the constraints are in ps
set time_unit 1ps

# ---------------------------------------------------------------------
# Message capture
# ---------------------------------------------------------------------

# Run a command and return what it printed, warnings included
proc flat_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Lines of a text, without empty ones
proc flat_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  return $lines
}

# A list for a detail: empty, or its items after a colon
proc flat_list {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join $items {, }]"
}

# Judge the messages of one reading step; none are expected
proc flat_judge_messages {item text limit} {
  set lines [flat_lines $text]
  set count [llength $lines]
  set detail "$count messages"
  if {$count > 0} {
    append detail ", first: [lindex $lines 0]"
  }
  measure_result [expr {$count <= $limit}] $item $detail
}

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

# Every input file must exist; returns 1 when all do
proc flat_check_files {} {
  set all 1
  set names {FLAT_SDC FLAT_TOP_V FLAT_TOP_SPEF FLAT_POLE_V FLAT_POLE_SPEF}
  foreach name $names {
    set path [measure_env $name]
    set ok [file readable $path]
    measure_result $ok "file $name" $path
    set all [expr {$all && $ok}]
  }
  set libs [measure_env FLAT_LIBS]
  set missing {}
  foreach lib $libs {
    if {![file readable $lib]} {
      lappend missing $lib
    }
  }
  set ok [expr {[llength $libs] > 0 && [llength $missing] == 0}]
  measure_result $ok "file FLAT_LIBS" "[llength $libs] files, missing: [llength $missing][flat_list $missing]"
  return [expr {$all && $ok}]
}

# Liberty of the corner; the library notes are not judged
proc flat_read_libs {} {
  global time_unit
  foreach lib [measure_env FLAT_LIBS] {
    flat_capture [list read_liberty $lib]
  }
  set units [flat_capture report_units]
  set ok [regexp -line "^ *time $time_unit\$" $units]
  measure_result $ok "time unit" "Liberty time unit [lindex [regexp -inline -line {^ *time (\S+)$} $units] 1], expected $time_unit"
}

# Netlists of both levels, linked with the top
proc flat_link {} {
  global top_cell
  set text [flat_capture [list read_verilog [measure_env FLAT_POLE_V]]]
  append text [flat_capture [list read_verilog [measure_env FLAT_TOP_V]]]
  append text [flat_capture [list link_design -no_black_boxes $top_cell]]
  flat_judge_messages link $text 0
}

# The partition instances, each bound to the partition's netlist
proc flat_pole_instances {} {
  global pole_cell pole_count
  set names {}
  set leaf {}
  foreach inst [get_cells -filter "ref_name == $pole_cell" *] {
    lappend names [get_full_name $inst]
    if {![get_property $inst is_hierarchical]} {
      lappend leaf [get_full_name $inst]
    }
  }
  set names [lsort $names]
  set ok [expr {[llength $names] == $pole_count && [llength $leaf] == 0}]
  measure_result $ok "partition instances" \
    "[llength $names] of $pole_cell ($names), expected $pole_count; bound to a leaf view: [llength $leaf]"
  return $names
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The top's parasitics, then the partition's once per chosen instance
proc flat_read_spef {instances} {
  global spef_message_limit
  set top_spef [measure_env FLAT_TOP_SPEF]
  set text [flat_capture [list read_spef $top_spef]]
  flat_judge_messages "spef messages top" $text $spef_message_limit
  set chosen $instances
  if {[info exists ::env(FLAT_SPEF_INSTANCES)]} {
    set chosen $::env(FLAT_SPEF_INSTANCES)
  }
  foreach inst $chosen {
    set text [flat_capture [list read_spef -path $inst [measure_env FLAT_POLE_SPEF]]]
    flat_judge_messages "spef messages $inst" $text $spef_message_limit
  }
  measure_note "partition parasitics read for: $chosen"
}

# Scope of a pin name: its partition instance, or top
proc flat_scope {name instances} {
  set head [lindex [split $name /] 0]
  if {$head in $instances && [string first / $name] > 0} {
    return $head
  }
  return top
}

# A driver with no load drives a net with no wire
proc flat_has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation report names an unknown pin $name"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return [expr {$loads > 0}]
}

# Parse report_parasitic_annotation -report_unannotated into
# {unannotated {pins} partial {pins}}; an unknown line is an error
proc flat_parse_annotation {text} {
  set section ""
  set found [dict create unannotated {} partial {}]
  set headers [dict create]
  foreach line [flat_lines $text] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set headers unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set headers partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      dict lappend found $section $pin
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      # a load of the partial driver above
    } else {
      error "unparsed annotation line: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $headers $section]} {
      error "annotation report has no $section count"
    }
    set listed [llength [dict get $found $section]]
    if {$listed != [dict get $headers $section]} {
      error "annotation report lists $listed $section drivers, its count says [dict get $headers $section]"
    }
  }
  return $found
}

# Judge annotation per scope: top and each partition instance
proc flat_judge_annotation {instances file} {
  global unannotated_limit partial_limit
  set text [flat_capture {report_parasitic_annotation -report_unannotated}]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  set found [flat_parse_annotation $text]
  foreach scope [concat top $instances] {
    dict set loaded $scope 0
    dict set unloaded $scope 0
    dict set partial $scope {}
  }
  foreach name [dict get $found unannotated] {
    set scope [flat_scope $name $instances]
    if {[flat_has_load $name]} {
      dict incr loaded $scope
    } else {
      dict incr unloaded $scope
    }
  }
  foreach name [dict get $found partial] {
    dict lappend partial [flat_scope $name $instances] $name
  }
  foreach scope [concat top $instances] {
    set bad [dict get $loaded $scope]
    set part [dict get $partial $scope]
    set ok [expr {$bad <= $unannotated_limit && [llength $part] <= $partial_limit}]
    measure_result $ok "annotation $scope" \
      "unannotated drivers with loads $bad (limit $unannotated_limit), partially annotated [llength $part] (limit $partial_limit)[flat_list $part], drivers with no load [dict get $unloaded $scope] (no wire, not judged)"
  }
}

# ---------------------------------------------------------------------
# Constraints and clocks
# ---------------------------------------------------------------------

# The mode's constraints with the tree built: the SDC's port budgets then
# count from the mean arrival and its clocks are propagated
proc flat_read_sdc {} {
  set ::clock_tree_built 1
  set text [flat_capture [list read_sdc [measure_env FLAT_SDC]]]
  flat_judge_messages "constraints" $text 0
  set ideal {}
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  measure_result [expr {[llength $names] > 0 && [llength $ideal] == 0}] "propagated clocks" \
    "clocks [join $names {, }]; ideal: [llength $ideal][flat_list $ideal]"
}

# Logic value of a pin from the constants: 0, 1 or X
proc flat_pin_value {pin} {
  return [sta::pin_sim_logic_value $pin]
}

# Clock gates that pass the clock (enable or test enable at 1) while the
# constants disable their unconditional CLK to GCLK arc. OpenSTA turns off
# an unconditional arc when a conditional arc of the same pins is true;
# the ASAP7 gates carry the rising arc only in the unconditional one, so
# the registers behind such a gate receive no rising edge and launch and
# capture nothing.
proc flat_judge_gates {file} {
  global gate_pattern blocked_gate_limit
  set blocked {}
  set stopped 0
  set total 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ $gate_pattern"] {
    incr total
    set name [get_full_name $inst]
    set clk [sta::find_pin $name/CLK]
    set gclk [sta::find_pin $name/GCLK]
    set ena [sta::find_pin $name/ENA]
    set se [sta::find_pin $name/SE]
    set passing [expr {[flat_pin_value $ena] eq "1" || [flat_pin_value $se] eq "1"}]
    if {[flat_pin_value $ena] eq "0" && [flat_pin_value $se] eq "0"} {
      incr stopped
    }
    set edges [[lindex [$clk vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] ne $gclk || [$edge cond] ne ""} continue
      if {$passing && [$edge is_disabled_constant]} {
        lappend blocked $name
      }
    }
    $edges finish
  }
  set handle [open $file w]
  foreach name $blocked {
    puts $handle $name
  }
  close $handle
  set ok [expr {[llength $blocked] <= $blocked_gate_limit}]
  set detail "$total gates, [llength $blocked] pass the clock with the rising arc disabled by constants (limit $blocked_gate_limit)[flat_list [lrange $blocked 0 2]], $stopped stopped by constants"
  measure_result $ok "clock gates" $detail
  return "clock gates: $detail"
}

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

# One figure from a report line such as 'worst slack max 19.68'
proc flat_parse_figure {text pattern} {
  set lines [flat_lines $text]
  if {[llength $lines] != 1 || ![regexp "^$pattern (-?\[0-9\]+\\.\[0-9\]+)\$" [lindex $lines 0] -> value]} {
    error "unparsed report line: [string trim $text]"
  }
  return $value
}

# The paths of a full report_checks text: {slack start end group} each
proc flat_parse_paths {text} {
  set paths {}
  set start ""
  set end ""
  set group ""
  foreach line [flat_lines $text] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end ""
      set group ""
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^Path Group: (\S+)} $line -> group]} {
    } elseif {[regexp {^\s+(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$start eq "" || $end eq "" || $group eq ""} {
        error "unparsed path: slack line without start, end or group"
      }
      lappend paths [list $slack $start $end $group]
      set start ""
    } elseif {[string match "No paths found." [string trim $line]]} {
      error "no paths in the report"
    }
  }
  if {$start ne ""} {
    error "unparsed path: $start has no slack line"
  }
  return $paths
}

# Worst paths of one check, in full to a file; returns the worst three
proc flat_worst_paths {check file} {
  global path_count
  set text [flat_capture [list report_checks -path_delay $check -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -digits 1]]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  set paths [lsort -real -index 0 [flat_parse_paths $text]]
  return [lrange $paths 0 [expr {$path_count - 1}]]
}

# Setup and hold figures and paths; writes the summary
proc flat_judge_slack {base mode corner} {
  set setup [flat_parse_figure [flat_capture {report_worst_slack -max -digits 1}] {worst slack max}]
  set hold [flat_parse_figure [flat_capture {report_worst_slack -min -digits 1}] {worst slack min}]
  set setup_tns [flat_parse_figure [flat_capture {report_tns -max -digits 1}] {tns max}]
  set hold_tns [flat_parse_figure [flat_capture {report_tns -min -digits 1}] {tns min}]
  measure_result [expr {$setup >= 0}] setup "worst $setup ps, TNS $setup_tns ps"
  measure_result [expr {$hold >= 0}] hold "worst $hold ps, TNS $hold_tns ps"
  set summary [open $base.summary w]
  puts $summary "mode $mode corner $corner setup_wns_ps $setup setup_tns_ps $setup_tns hold_wns_ps $hold hold_tns_ps $hold_tns"
  foreach {check label file} [list max setup ${base}_setup.txt min hold ${base}_hold.txt] {
    set rank 0
    foreach path [flat_worst_paths $check $file] {
      incr rank
      lassign $path slack start end group
      set line "$label path $rank: slack $slack ps, $start -> $end, group $group"
      measure_note $line
      puts $summary $line
    }
    if {$rank == 0} {
      error "no $label paths"
    }
  }
  return $summary
}

# Unconstrained endpoints, counted per scope and listed to a file
proc flat_unconstrained {summary file instances} {
  set text [flat_capture {check_setup -verbose -unconstrained_endpoints}]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  set header -1
  set pins {}
  foreach line [flat_lines $text] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> header]} {
    } elseif {$header >= 0 && [regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
    } else {
      error "unparsed unconstrained line: $line"
    }
  }
  if {$header < 0} {
    set header 0
  }
  if {$header != [llength $pins]} {
    error "unconstrained report lists [llength $pins] endpoints, its count says $header"
  }
  foreach scope [concat top $instances] {
    dict set count $scope 0
  }
  foreach pin $pins {
    dict incr count [flat_scope $pin $instances]
  }
  set line "unconstrained endpoints: $header ([join [lmap {scope n} $count {list $scope $n}] {, }])"
  measure_note $line
  puts $summary $line
}

# ---------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------

proc flat_main {} {
  set mode [measure_env FLAT_MODE]
  set corner [measure_env FLAT_CORNER]
  set dir [measure_env FLAT_DIR]
  file mkdir $dir
  set base [file join $dir ${mode}_$corner]
  measure_note "mode $mode, corner $corner, constraints [measure_env FLAT_SDC]"
  if {![flat_check_files]} {
    return
  }
  set start [clock seconds]
  flat_read_libs
  flat_link
  set instances [flat_pole_instances]
  flat_read_spef $instances
  flat_judge_annotation $instances ${base}_unannotated.txt
  flat_read_sdc
  set gates [flat_judge_gates ${base}_gates.txt]
  set summary [flat_judge_slack $base $mode $corner]
  puts $summary $gates
  flat_unconstrained $summary ${base}_unconstrained.txt $instances
  close $summary
  measure_note "session time [expr {[clock seconds] - $start}] s"
}

measure_run flat_sta flat_main
