# Flat static timing of the engine, one mode and one corner a session
#
# Links the top's final netlist with each partition instance bound to the
# partition's final netlist (not its abstract), reads the top's parasitics
# and the partition's once per instance, reads the mode's constraints with
# the tree built (propagated clocks) and judges annotation, constants,
# clocks at every register and slack. Runs in OpenSTA (sta).
#
# Mode constants. The mode files hold the test controls by
# set_case_analysis at the TAP's root buffers; the constants reach the
# clock gates' test enables (SE), and through the wrapper hold some gates'
# enable (ENA). OpenSTA 3.1.0 then disables the ASAP7 integrated clock
# gate's unconditional CLK to GCLK arc ("Disabled by constant"): that arc
# alone carries the rising edge, and a conditional arc of the same pins
# (ENA + !ENA*SE) is true. The gate passes only the falling edge, so the
# registers behind it launch and capture nothing, and no setting
# (sta_cond_default_arcs_enabled among them) changes that. This script
# therefore applies each constant where it selects the function, not at
# the root: while the constraints are read, every set_case_analysis is
# replaced by constants on the pins of its cone that reach no clock gate
# (scan flops' SE, the wrapper hold, the memories' test inputs, the scan
# output gates and the like, found from the netlist), and the pins that
# reach a clock gate's ENA or SE are left free. Every pin outside that free
# part keeps the value the mode gives it, and every path through the free
# part stays untimed (a false path through it), as the constant left it.
# Clocks, budgets and exceptions are the mode file's own; the budgets are
# taken on the clock network with the gates passing. FLAT_CONSTANTS=sdc
# applies the constants as written instead, for the test case that shows
# the difference.
#
# Reads (environment):
#   FLAT_MODE, FLAT_CORNER      mode and corner names, for the output names
#   FLAT_SDC                    the mode's constraints
#   FLAT_LIBS                   the corner's Liberty files
#   FLAT_TOP_V, FLAT_TOP_SPEF   top final netlist and parasitics
#   FLAT_POLE_V, FLAT_POLE_SPEF partition final netlist and parasitics
#                               (not read when FLAT_POLE_COUNT is 0)
#   FLAT_SPEF_INSTANCES         partition instances whose parasitics are read
#                               (default: every instance of hce_pole)
#   FLAT_CONSTANTS              function (default) or sdc, as above
#   FLAT_TOP_CELL, FLAT_POLE_CELL, FLAT_POLE_COUNT
#                               design names and instance count, for a test
#                               case (default: the engine's)
#   FLAT_DIR                    output folder
# Writes, in FLAT_DIR, named MODE_CORNER:
#   .summary        figures and the three worst paths of each check
#   _setup.txt, _hold.txt  the worst paths in full
#   _unannotated.txt, _unconstrained.txt, _gates.txt, _unclocked.txt,
#   _constants.txt  the lists behind the counts
# Prints one line per judged item and a closing count; exits 1 on a miss.

source [file join [file dirname [info script]] measure_common.tcl]

# Implementation plan, Levels and sizes: hce_pole is placed six times.
# A test case names its own design.
set pole_cell [measure_env FLAT_POLE_CELL hce_pole]
set pole_count [measure_env FLAT_POLE_COUNT 6]
set top_cell [measure_env FLAT_TOP_CELL hce_top]
# Where the mode's constants are applied: function or sdc (header)
set constants_way [measure_env FLAT_CONSTANTS function]
# Unannotated drivers allowed on nets that have loads. A net with a driver
# and no load has no wire, so the extractor writes no parasitics for it;
# such nets are counted apart and not judged. Every other net must be
# annotated in full.
set unannotated_limit 0
set partial_limit 0
# Parasitics reader messages allowed per file
set spef_message_limit 0
# Clock gates whose rising CLK to GCLK arc a constant disables
set blocked_gate_limit 0
# ASAP7 integrated clock gates (Liberty clock_gating_integrated_cell)
set gate_pattern ICG*
# Pins whose value differs from the mode's after the constants are moved,
# and clock gate enables still held by a mode constant
set constant_mismatch_limit 0
set held_gate_pin_limit 0
# Register clock pins (flops, latches, memories) without a clock at their
# active edge
set unclocked_limit 0
# Timing graph edges along which a logic value passes
set value_edge_roles {wire combinational}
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
  global pole_count
  set all 1
  set names {FLAT_SDC FLAT_TOP_V FLAT_TOP_SPEF}
  if {$pole_count > 0} {
    lappend names FLAT_POLE_V FLAT_POLE_SPEF
  }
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
  global top_cell pole_count
  set text ""
  if {$pole_count > 0} {
    append text [flat_capture [list read_verilog [measure_env FLAT_POLE_V]]]
  }
  append text [flat_capture [list read_verilog [measure_env FLAT_TOP_V]]]
  append text [flat_capture [list link_design -no_black_boxes $top_cell]]
  flat_judge_messages link $text 0
}

# The partition instances, each bound to the partition's netlist
proc flat_pole_instances {} {
  global pole_cell pole_count
  set names {}
  set leaf {}
  foreach inst [get_cells -quiet -filter "ref_name == $pole_cell" *] {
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
# Mode constants
# ---------------------------------------------------------------------
#
# The translation kept between the constraint file's set_case_analysis
# calls, as arrays keyed by pin:
#   flat_roots     value of every pin that the file holds constant
#   flat_cone      value of every pin that those constants hold
#   flat_freed     1 for each pin of the cone that reaches a clock gate's
#                  enable or test enable, left free
#   flat_boundary  value of each constant applied in place of the roots
array set flat_roots {}
array set flat_cone {}
array set flat_freed {}
array set flat_boundary {}

# A constant's value as 0 or 1; a transition cannot be moved
proc flat_constant_value {value} {
  switch -- $value {
    0 - zero { return 0 }
    1 - one { return 1 }
  }
  error "set_case_analysis $value: only 0 and 1 can be applied where they select the function"
}

# Pins that a pin's logic value passes to: its net's loads, and the
# outputs of its cell through combinational arcs
proc flat_value_fanout {pin} {
  global value_edge_roles
  set next {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $value_edge_roles} {
        lappend next [$edge to_pin]
      }
    }
    $edges finish
  }
  return $next
}

# Pins whose logic value passes to a pin: its net's driver, or the inputs
# of its cell through combinational arcs
proc flat_value_fanin {pin} {
  global value_edge_roles
  set previous {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $value_edge_roles} {
        lappend previous [$edge from_pin]
      }
    }
    $edges finish
  }
  return $previous
}

# An enable or test enable of an integrated clock gate: an input of a
# clock gate cell (Liberty clock_gating_integrated_cell) that is not its
# clock pin
proc flat_is_gate_enable {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![get_property $inst is_clock_gate]} {
    return 0
  }
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  return [expr {![get_property [$pin liberty_port] is_clock]}]
}

# The cone of the roots: every pin that the roots' values reach and hold
# at 0 or 1, with the roots set
proc flat_find_cone {} {
  global flat_roots flat_cone
  array unset flat_cone
  set queue [array names flat_roots]
  for {set at 0} {$at < [llength $queue]} {incr at} {
    set pin [lindex $queue $at]
    if {[info exists flat_cone($pin)]} continue
    set value [flat_pin_value $pin]
    if {$value ni {0 1}} continue
    set flat_cone($pin) $value
    lappend queue {*}[flat_value_fanout $pin]
  }
}

# The free part of the cone: each pin of the cone from which the value
# reaches a clock gate's enable inside the cone; returns the gate pins
proc flat_find_freed {} {
  global flat_cone flat_freed
  array unset flat_freed
  set gate_pins {}
  foreach pin [array names flat_cone] {
    if {[flat_is_gate_enable $pin]} {
      lappend gate_pins $pin
    }
  }
  set queue $gate_pins
  for {set at 0} {$at < [llength $queue]} {incr at} {
    set pin [lindex $queue $at]
    if {[info exists flat_freed($pin)]} continue
    set flat_freed($pin) 1
    foreach previous [flat_value_fanin $pin] {
      if {[info exists flat_cone($previous)]} {
        lappend queue $previous
      }
    }
  }
  return $gate_pins
}

# The pins that take a constant in place of the roots: each pin of the
# cone outside the free part that is a root or takes its value from a free
# pin. The values then spread from them to the rest of the cone as before.
proc flat_find_boundary {} {
  global flat_roots flat_cone flat_freed flat_boundary
  array unset flat_boundary
  foreach pin [array names flat_cone] {
    if {[info exists flat_freed($pin)]} continue
    set taken [info exists flat_roots($pin)]
    foreach previous [flat_value_fanin $pin] {
      if {[info exists flat_freed($previous)]} {
        set taken 1
      }
    }
    if {$taken} {
      set flat_boundary($pin) $flat_cone($pin)
    }
  }
}

# Apply the roots again, find the cone and move its constants to the
# boundary. Runs after each set_case_analysis of the constraints.
proc flat_move_constants {} {
  global flat_roots flat_boundary
  foreach pin [array names flat_boundary] {
    sta::unset_case_analysis_cmd $pin
  }
  foreach {pin value} [array get flat_roots] {
    sta::set_case_analysis_cmd $pin $value
  }
  flat_find_cone
  flat_find_freed
  flat_find_boundary
  foreach pin [array names flat_roots] {
    sta::unset_case_analysis_cmd $pin
  }
  foreach {pin value} [array get flat_boundary] {
    sta::set_case_analysis_cmd $pin $value
  }
}

# Trace on set_case_analysis while the constraints are read: record the
# roots the command has just set, then move every constant
proc flat_case_trace {command code result op} {
  global flat_roots
  if {$code != 0} {
    return
  }
  set value [flat_constant_value [lindex $command 1]]
  foreach pin [sta::get_port_pins_error pins [lindex $command 2]] {
    set flat_roots($pin) $value
  }
  flat_move_constants
}

# Judge the moved constants: every pin of the cone outside the free part
# keeps its value, no clock gate enable keeps a mode constant. Lists the
# roots, the boundary and the free pins to a file; returns the free pins.
proc flat_judge_constants {file} {
  global flat_roots flat_cone flat_freed flat_boundary
  global constant_mismatch_limit held_gate_pin_limit
  set mismatched {}
  set gate_pins 0
  set held {}
  foreach pin [array names flat_cone] {
    set now [flat_pin_value $pin]
    if {[info exists flat_freed($pin)]} {
      if {[flat_is_gate_enable $pin]} {
        incr gate_pins
        if {$now in {0 1}} {
          lappend held [get_full_name $pin]
        }
      }
    } elseif {$now ne $flat_cone($pin)} {
      lappend mismatched [get_full_name $pin]
    }
  }
  set handle [open $file w]
  foreach {label values} [list root [array get flat_roots] boundary [array get flat_boundary]] {
    set lines {}
    foreach {pin value} $values {
      lappend lines "$label [get_full_name $pin] $value"
    }
    foreach line [lsort $lines] {
      puts $handle $line
    }
  }
  foreach pin [lsort [lmap pin [array names flat_freed] {get_full_name $pin}]] {
    puts $handle "free $pin"
  }
  close $handle
  set ok [expr {[llength $mismatched] <= $constant_mismatch_limit && [llength $held] <= $held_gate_pin_limit}]
  set detail "[array size flat_roots] roots, cone of [array size flat_cone] pins; [array size flat_boundary] constants applied where they select the function, [array size flat_freed] pins left free, $gate_pins of them clock gate enables; pins off their mode value [llength $mismatched] (limit $constant_mismatch_limit)[flat_list [lrange $mismatched 0 2]]; gate enables still held [llength $held] (limit $held_gate_pin_limit)[flat_list [lrange $held 0 2]]"
  measure_result $ok constants $detail
  return [array names flat_freed]
}

# ---------------------------------------------------------------------
# Constraints and clocks
# ---------------------------------------------------------------------

# The mode's constraints with the tree built: the SDC's port budgets then
# count from the mean arrival and its clocks are propagated. With the
# function way, each constant is moved while the file is read, before its
# port budgets take the mean arrival; then a false path runs through the
# free pins. Returns the summary line of the constants.
proc flat_read_sdc {base} {
  global constants_way
  set ::clock_tree_built 1
  if {$constants_way ni {function sdc}} {
    error "FLAT_CONSTANTS is $constants_way, not function or sdc"
  }
  if {$constants_way eq "function"} {
    trace add execution ::sta::set_case_analysis leave flat_case_trace
  }
  set failed [catch {flat_capture [list read_sdc [measure_env FLAT_SDC]]} text]
  if {$constants_way eq "function"} {
    trace remove execution ::sta::set_case_analysis leave flat_case_trace
  }
  if {$failed} {
    error $text
  }
  flat_judge_messages "constraints" $text 0
  set line "constants: as written in the constraints"
  if {$constants_way eq "function"} {
    set freed [flat_judge_constants ${base}_constants.txt]
    if {[llength $freed] > 0} {
      set text [flat_capture [list set_false_path -through $freed]]
      flat_judge_messages "false path through the free pins" $text 0
    }
    set line "constants: [array size ::flat_boundary] applied where they select the function, [llength $freed] pins left free"
  } else {
    measure_note "constants applied as written in the constraints (FLAT_CONSTANTS=sdc)"
  }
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
  return $line
}

# Logic value of a pin from the constants: 0, 1 or X
proc flat_pin_value {pin} {
  return [sta::pin_sim_logic_value $pin]
}

# Clock gates whose unconditional CLK to GCLK arc the constants disable.
# OpenSTA turns off an unconditional arc when a conditional arc of the same
# pins is true under the constants; the ASAP7 gates carry the rising arc
# only in the unconditional one, so the registers behind such a gate
# receive no rising edge and launch and capture nothing. A gate stopped
# by constants (ENA and SE at 0) loses the arc too.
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
    if {[flat_pin_value $ena] eq "0" && [flat_pin_value $se] eq "0"} {
      incr stopped
    }
    set edges [[lindex [$clk vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] ne $gclk || [$edge cond] ne ""} continue
      if {[$edge is_disabled_constant]} {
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
  set ok [expr {$total > 0 && [llength $blocked] <= $blocked_gate_limit}]
  set detail "$total gates, [llength $blocked] with the rising arc disabled by constants (limit $blocked_gate_limit)[flat_list [lrange $blocked 0 2]], $stopped stopped by constants"
  measure_result $ok "clock gates" $detail
  return "clock gates: $detail"
}

# Active edges of a register clock pin: the from-edges of its clock to
# output arcs (flops, latches, memory reads), else of its setup checks
proc flat_active_edges {pin} {
  set found {}
  set checks {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      foreach arc [$edge timing_arcs] {
        if {$role in {{Reg Clk to Q} {Latch En to Q}}} {
          lappend found [$arc from_edge_name]
        } elseif {$role eq "setup"} {
          lappend checks [$arc from_edge_name]
        }
      }
    }
    $edges finish
  }
  if {[llength $found] == 0} {
    set found $checks
  }
  return [lsort -unique $found]
}

# A clock path reaches the pin with this transition, early and late
proc flat_clock_reaches {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set found 0
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        set found 1
      }
    }
    $paths finish
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Kind of a register: memory, latch or flop
proc flat_register_kind {pin} {
  if {[get_property [$pin instance] is_memory]} {
    return memory
  }
  if {[info exists ::flat_latch_pins($pin)]} {
    return latch
  }
  return flop
}

# Every register clock pin (flops, latches, memory clock pins) carries a
# clock at its active edge. Registers are found from their arcs (OpenSTA's
# all_registers, which takes a memory by its clocked read arc), and every
# clock pin of a memory or macro is added. Lists the misses to a file.
proc flat_judge_register_clocks {file} {
  global unclocked_limit
  array unset ::flat_latch_pins
  foreach pin [all_registers -level_sensitive -clock_pins] {
    set ::flat_latch_pins($pin) 1
  }
  array set pins {}
  foreach pin [all_registers -clock_pins] {
    set pins($pin) 1
  }
  foreach inst [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property [$pin liberty_port] is_clock]} {
        set pins($pin) 1
      }
    }
  }
  array set count {flop 0 latch 0 memory 0}
  set unclocked {}
  set no_edge {}
  foreach pin [array names pins] {
    incr count([flat_register_kind $pin])
    set edges [flat_active_edges $pin]
    if {[llength $edges] == 0} {
      lappend no_edge [get_full_name $pin]
      continue
    }
    foreach edge $edges {
      if {![flat_clock_reaches $pin $edge]} {
        lappend unclocked "[get_full_name $pin] $edge"
      }
    }
  }
  set unclocked [lsort $unclocked]
  set handle [open $file w]
  foreach line $unclocked {
    puts $handle $line
  }
  foreach name [lsort $no_edge] {
    puts $handle "$name no active edge found"
  }
  close $handle
  set total [array size pins]
  set ok [expr {$total > 0 && $count(flop) > 0 && [llength $no_edge] == 0 && [llength $unclocked] <= $unclocked_limit}]
  set detail "$total register clock pins ($count(flop) flops, $count(latch) latches, $count(memory) memories), [llength $unclocked] without a clock at their active edge (limit $unclocked_limit)[flat_list [lrange $unclocked 0 2]], [llength $no_edge] with no active edge found"
  measure_result $ok "register clocks" $detail
  return "register clocks: $detail"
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

# Unconstrained endpoints, counted per scope and listed to a file. A
# clock gate enable left free has only paths through the free pins, which
# the false path cuts; such endpoints are counted apart.
proc flat_unconstrained {summary file instances} {
  global flat_freed
  array set free_enables {}
  foreach pin [array names flat_freed] {
    if {[flat_is_gate_enable $pin]} {
      set free_enables([get_full_name $pin]) 1
    }
  }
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
  set cut 0
  foreach pin $pins {
    if {[info exists free_enables($pin)]} {
      incr cut
    } else {
      dict incr count [flat_scope $pin $instances]
    }
  }
  set line "unconstrained endpoints: $header, of which $cut free clock gate enables under the false path; others [expr {$header - $cut}] ([join [lmap {scope n} $count {list $scope $n}] {, }])"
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
  set constants [flat_read_sdc $base]
  set gates [flat_judge_gates ${base}_gates.txt]
  set summary [flat_judge_slack $base $mode $corner]
  puts $summary $constants
  puts $summary $gates
  puts $summary [flat_judge_register_clocks ${base}_unclocked.txt]
  flat_unconstrained $summary ${base}_unconstrained.txt $instances
  close $summary
  measure_note "session time [expr {[clock seconds] - $start}] s"
}

measure_run flat_sta flat_main
