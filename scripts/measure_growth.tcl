# Cell growth by kind, from the synthesized netlist to the routed layout
#
# Two modes, one job each:
#
# 1. List (run in the router, which reads the flow's .odb files): reads one
#    stage database (MEASURE_GROWTH_DB) and writes one Tcl list a line to
#    MEASURE_GROWTH_LIST: instance name, master, LEF class of the master,
#    1 where the instance drives a net of signal type CLOCK, and what its
#    output feeds through repeaters (see load_kind).
# 2. Table (run in tclsh): reads the lists of the stages named in
#    MEASURE_GROWTH_STAGES from MEASURE_GROWTH_DIR (STAGE.list), the first
#    of them the synthesized database, classifies every instance by the
#    rules below, and prints a count per kind and stage. It also counts the
#    cell instances of the synthesized netlist (MEASURE_GROWTH_NETLIST).
#
# Judged items of the table mode:
#   netlist_cells  the first stage holds as many instances as the netlist
#   classified     every core cell of every stage falls under a rule; the
#                  others are counted as "other" and listed, never dropped
#
# Core cells are counted as in measure_cells.tcl: fill, decap, taps, row
# ends, antenna cells and macros are left out, and counted apart.

source [file join [file dirname [info script]] measure_common.tcl]

# ---------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------

# Masters that are not core cells, by LEF class or by name
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set physical_masters {^(FILLER|DECAP|TAPCELL)}

# Physical cells by instance name: the flow's tapcell step names taps and
# row ends, filler_placement names the fill
set physical_rules {
  tap    {^TAP_TAPCELL_ROW_}
  endcap {^PHY_EDGE_ROW_}
  fill   {^FILLER_}
}

# Core cells that a step inserts, by the instance name that it gives
# (seen in the databases of runs pole_route_6 and top_route_9; port_buffer
# from flow/scripts/top_port_buffers.tcl)
set name_rules {
  hold          {^hold[0-9]+$}
  clock_tree    {^clkbuf_}
  clock_root    {^clk_root$}
  clock_delay   {^[a-z]+_delay[0-9]+$}
  clock_memory  {^hce_memclk_[0-9]+$}
  port_input    {^input[0-9]+$}
  port_output   {^output[0-9]+$}
  port_back     {^port_buffer[0-9]+$}
  design_slew   {^load_slew[0-9]+$}
  design_length {^max_length[0-9]+$}
  design_cap    {^max_cap[0-9]+$}
  design_fanout {^fanout[0-9]+$}
  design_wire   {^wire[0-9]+$}
  timing_rebuffer {^rebuffer[0-9]+$}
  timing_split  {^split[0-9]+$}
  timing_remap  {^remap[0-9]+$}
  scan_buffer   {^scan_out_gate_[0-9]+_buf$}
  scan_gate     {^scan_out_gate_[0-9]+$}
  scan_lockup   {^scan_lockup_[0-9]+_([0-9]+|end)$}
}

# Kinds in the order of the table, with their labels
set kind_labels {
  synth_kept      "synthesized, master unchanged"
  synth_vt        "synthesized, threshold swapped"
  synth_sized     "synthesized, resized"
  synth_scan      "synthesized flops swapped to scan flops"
  tie             "tie cells"
  clock_tree      "clock tree buffers (clkbuf_)"
  clock_root      "clock root buffer (clk_root)"
  clock_delay     "clock delay buffers (NAME_delay)"
  clock_memory    "memory clock buffers (hce_memclk_)"
  clock_copy      "copies of a synthesized clock inverter"
  hold            "hold buffers (hold)"
  design_slew     "design repair, slew (load_slew)"
  design_length   "design repair, wire length (max_length)"
  design_cap      "design repair, capacitance (max_cap)"
  design_fanout   "design repair, fanout (fanout)"
  design_wire     "design repair, wire (wire)"
  timing_rebuffer "repair buffers of placement and timing (rebuffer)"
  timing_split    "timing repair, split loads (split)"
  timing_remap    "timing repair, rebuilt logic (remap)"
  port_input      "input port buffers (input)"
  port_output     "output port buffers (output)"
  port_back       "input port buffers put back after placement (port_buffer)"
  scan_gate       "scan-end gates (scan_out_gate_)"
  scan_buffer     "scan-end buffers (scan_out_gate_N_buf)"
  scan_lockup     "lockup latches (scan_lockup_)"
  other           "other (unclassified)"
  tap             "tap cells (not counted as cells)"
  endcap          "row-end cells (not counted as cells)"
  fill            "fill and decap (not counted as cells)"
  physical_other  "other physical cells (not counted as cells)"
  macro           "macros (not counted as cells)"
}

# Kinds that are not core cells
set physical_kinds {tap endcap fill physical_other macro}

# Buffer kinds whose loads the table mode prints
set load_kinds {hold design_slew design_length timing_rebuffer port_input port_output port_back}

# ---------------------------------------------------------------------
# List mode
# ---------------------------------------------------------------------

# 1 where an instance drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Repeaters that the search for a buffer's loads passes through
set repeater_masters {^(BUF|HB|INV)}
set repeater_depth 16

# Output net of an instance, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads that a net reaches through repeaters: a list holding macro (a
# pin of a macro), port, scan_in (a scan flop's SI pin) or logic
proc net_loads {net depth} {
  global repeater_masters
  set found {}
  if {[llength [$net getBTerms]] > 0} {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      lappend found macro
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found scan_in
    } elseif {$depth > 0 && [regexp $repeater_masters [$master getName]] \
        && [output_net $load] ne "NULL"} {
      lappend found {*}[net_loads [output_net $load] [expr {$depth - 1}]]
    } else {
      lappend found logic
    }
  }
  return [lsort -unique $found]
}

# What an instance feeds, the first that holds of: macro, port,
# scan_in, logic; none for an instance without a driven net
proc load_kind {inst} {
  global repeater_depth
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return none
  }
  set found [net_loads $net $repeater_depth]
  foreach load {macro port scan_in logic} {
    if {$load in $found} {
      return $load
    }
  }
  return none
}

# Write one line per instance of the loaded database
proc write_instance_list {block path} {
  set out [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [list [$inst getName] [$master getName] [$master getType] \
      [drives_clock $inst] [load_kind $inst]]
    incr count
  }
  close $out
  return $count
}

# ---------------------------------------------------------------------
# Table mode
# ---------------------------------------------------------------------

# Read a stage list: a list of {name master type clock load}
proc read_instance_list {path} {
  set handle [open [measure_need_file $path] r]
  set rows {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
      close $handle
      error "unparsed line in $path: $line"
    }
    lappend rows $line
  }
  close $handle
  if {[llength $rows] == 0} {
    error "no instances in $path"
  }
  return $rows
}

# Cell instances of a flat Verilog netlist: "MASTER NAME (" statements
proc count_netlist_cells {path} {
  set handle [open [measure_need_file $path] r]
  set count 0
  set keywords {module input output inout wire reg assign}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
      if {[lsearch -exact $keywords $master] < 0} {
        incr count
      }
    }
  }
  close $handle
  return $count
}

# Threshold flavour suffix and the master without it
proc split_vt {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return [list $master ""]
}

# Kind of a synthesized instance from its master now and at synthesis
proc synth_kind {master synth_master} {
  if {$master eq $synth_master} {
    return synth_kept
  }
  lassign [split_vt $master] base vt
  lassign [split_vt $synth_master] synth_base synth_vt
  if {[string match DFFHQN* $synth_base] && [string match SDFH* $base]} {
    return synth_scan
  }
  if {$base eq $synth_base} {
    return synth_vt
  }
  return synth_sized
}

# Kind of a non-core instance
proc physical_kind {name type} {
  global physical_rules
  if {$type eq "BLOCK"} {
    return macro
  }
  foreach {kind pattern} $physical_rules {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return physical_other
}

# 1 where a master is a core cell (as measure_cells.tcl counts them)
proc is_core_cell {master type} {
  global physical_types physical_masters
  if {$type eq "BLOCK" || ![string match CORE* $type]} {
    return 0
  }
  if {[lsearch -exact $physical_types $type] >= 0} {
    return 0
  }
  return [expr {![regexp $physical_masters $master]}]
}

# Kind of one instance; synth maps synthesized names to their masters
proc instance_kind {name master type clock synth} {
  global name_rules
  if {![is_core_cell $master $type]} {
    return [physical_kind $name $type]
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {[dict exists $synth $name]} {
    return [synth_kind $master [dict get $synth $name]]
  }
  foreach {kind pattern} $name_rules {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  # A copy of a synthesized cell, named after it, that drives a clock net:
  # the tree builder's copies of a clock inverter
  if {$clock && [regexp {^(.*)_[0-9]+$} $name -> original] && [dict exists $synth $original]} {
    return clock_copy
  }
  return other
}

# Counts per kind of one stage, counts per kind and load, and the names of
# its other cells
proc count_stage {rows synth} {
  set counts [dict create]
  set loads [dict create]
  set others {}
  foreach row $rows {
    lassign $row name master type clock load
    set kind [instance_kind $name $master $type $clock $synth]
    dict incr counts $kind
    dict incr loads "$kind $load"
    if {$kind in {other physical_other}} {
      lappend others "$name ($master)"
    }
  }
  return [list $counts $loads $others]
}

# Sum of the core-cell kinds
proc core_total {counts} {
  global physical_kinds
  set total 0
  dict for {kind count} $counts {
    if {[lsearch -exact $physical_kinds $kind] < 0} {
      incr total $count
    }
  }
  return $total
}

# Print the table: one line per kind that any stage holds
proc print_table {level stages stage_counts} {
  global kind_labels physical_kinds
  measure_note "$level: kind; [join $stages {, }]"
  foreach {kind label} $kind_labels {
    set row {}
    set any 0
    foreach stage $stages {
      set count 0
      if {[dict exists $stage_counts $stage $kind]} {
        set count [dict get $stage_counts $stage $kind]
      }
      lappend row $count
      if {$count > 0} {
        set any 1
      }
    }
    if {$any} {
      measure_note "$level: $label; [join $row {, }]"
    }
    if {$kind eq "other"} {
      set totals {}
      foreach stage $stages {
        lappend totals [core_total [dict get $stage_counts $stage]]
      }
      measure_note "$level: cells (sum of the kinds above); [join $totals {, }]"
    }
  }
}

# Print what the inserted buffers of the last stage feed
proc print_loads {level stage loads} {
  global load_kinds
  foreach kind $load_kinds {
    set parts {}
    foreach load {macro port scan_in logic none} {
      if {[dict exists $loads "$kind $load"]} {
        lappend parts "$load [dict get $loads "$kind $load"]"
      }
    }
    if {[llength $parts] > 0} {
      measure_note "$level: $stage $kind feeds: [join $parts {, }]"
    }
  }
}

# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

# List mode: one stage database
proc list_stage {} {
  set db_path [measure_need_file [measure_env MEASURE_GROWTH_DB]]
  read_db $db_path
  set count [write_instance_list [ord::get_db_block] [measure_env MEASURE_GROWTH_LIST]]
  measure_result [expr {$count > 0}] listed "$count instances of $db_path"
}

# Table mode: every stage of one level
proc tabulate_stages {} {
  set level [measure_env MEASURE_LEVEL]
  set stages [measure_env MEASURE_GROWTH_STAGES]
  set dir [measure_env MEASURE_GROWTH_DIR]

  # Synthesized names and masters from the first stage
  set synth_rows [read_instance_list [file join $dir [lindex $stages 0].list]]
  set synth [dict create]
  foreach row $synth_rows {
    dict set synth [lindex $row 0] [lindex $row 1]
  }

  # The first stage against the netlist
  set netlist [measure_env MEASURE_GROWTH_NETLIST]
  set netlist_cells [count_netlist_cells $netlist]
  measure_result [expr {$netlist_cells == [llength $synth_rows]}] netlist_cells \
    "$level: [llength $synth_rows] instances in [lindex $stages 0], $netlist_cells in [file tail $netlist]"

  # Count every stage
  set stage_counts [dict create]
  set unclassified {}
  foreach stage $stages {
    lassign [count_stage [read_instance_list [file join $dir $stage.list]] $synth] counts loads others
    dict set stage_counts $stage $counts
    foreach other $others {
      lappend unclassified "$stage: $other"
    }
  }
  print_table $level $stages $stage_counts
  print_loads $level $stage $loads

  # Every cell has a kind
  foreach other $unclassified {
    measure_note "$level: unclassified $other"
  }
  measure_result [expr {[llength $unclassified] == 0}] classified \
    "$level: [llength $unclassified] instances under no rule"
}

if {[info exists ::env(MEASURE_GROWTH_DB)]} {
  measure_run measure_growth list_stage
} else {
  measure_run measure_growth tabulate_stages
}
