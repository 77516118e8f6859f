# Timing view of one corner, and the LEF, of a final layout
#
# Reads (environment):
#   HCE_ABSTRACT_CORNER  slow, typical or fast; the Liberty of that corner
#                        comes from ORFS's <CORNER>_LIB_FILES
#   HCE_ABSTRACT_DB      the layout as an .odb (the flow's abstract), or
#   HCE_ABSTRACT_DEF     the layout as a DEF, read with the platform's LEFs
#                        (hand-off views: the DEF that sign-off read); wins
#   HCE_ABSTRACT_SPEF    extracted parasitics; empty: placement estimates
#   HCE_ABSTRACT_SDC     constraints without port drivers
#   HCE_ABSTRACT_DIR     output folder
#   HCE_ABSTRACT_LEF     LEF to write, or empty
#   HCE_ABSTRACT_RECORD  optional file; each input read (layout, parasitics,
#                        constraints, Liberty outside the platform) and
#                        each file written is appended with its sha256
#   HCE_ABSTRACT_CLOCK   optional: propagated (default) or ideal.
#                        propagated: the normal view; the clock tree's delay
#                        is in every check and clock-to-output arc.
#                        ideal: the data-path view; the clock is ideal with
#                        zero latency, so a check arc is the data delay plus
#                        the register's setup or hold, and a clock-to-output
#                        arc is clock-to-Q plus the data delay.
# Writes HCE_ABSTRACT_DIR/DESIGN_NAME_CORNER.lib (library DESIGN_NAME_CORNER)
# or, with an ideal clock, HCE_ABSTRACT_DIR/DESIGN_NAME_CORNER_datapath.lib
# (library DESIGN_NAME_CORNER_datapath); the cell is DESIGN_NAME in both.
# Writes the LEF if named.
# With a propagated clock, the clock tree path tables of each clock port
# (max_clock_tree_path, min_clock_tree_path) are written anew with the
# partition's mean register arrival; see "Clock tree path" below.

# One corner a session, so that no view takes another corner's delays
set corner $::env(HCE_ABSTRACT_CORNER)
set key "[string toupper $corner]_LIB_FILES"

# ---------------------------------------------------------------------
# Clock tree path
#
# The top's tree balances each instance's clk pin to the view's
# max_clock_tree_path, so that table must hold the partition's mean
# register arrival. write_timing_model's own tables do not: on the
# partition of release 1.4 (slow corner) its max rise figures lay 4.6 ps
# to 5.3 ps below the mean late arrival of the rising-edge registers at
# 0 ps to 40 ps of input slew, its max fall figures within 0.7 ps of the
# mean, and its min figures 2.3 ps to 3.8 ps above the mean early arrival
# (run record clock_2). Each clock port's four tables are therefore
# written anew, one entry for each input slew of the table's own index:
#   max_clock_tree_path  mean late arrival (rise, fall)
#   min_clock_tree_path  mean early arrival (rise, fall)
# at the rising-edge, edge-triggered registers' clock pins, memories and
# other macros left out, as the project's clock measurement counts them.
# Fall figures count from the clock's falling edge. Every register pin
# must have an arrival: one without stops the view.

# Clock pins of the rising-edge registers of a clock, macros left out
proc abstract_register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "abstract: clock $clock reaches no register"
  }
  return $pins
}

# Mean arrivals {max_rise max_fall min_rise min_fall} in ps at the pins,
# with the given input slew (ps) at the clock's port
proc abstract_mean_arrivals {clock port pins slew} {
  set_input_transition $slew [get_ports $port]
  set fall_edge [lindex [[get_clocks $clock] waveform] 1]
  # The session counts time in ps; the waveform is held in seconds
  set fall_edge_ps [expr {$fall_edge * 1e12}]
  set sums {0.0 0.0 0.0 0.0}
  foreach pin $pins {
    set values [list \
      [get_property $pin arrival_max_rise] \
      [expr {[get_property $pin arrival_max_fall] - $fall_edge_ps}] \
      [get_property $pin arrival_min_rise] \
      [expr {[get_property $pin arrival_min_fall] - $fall_edge_ps}]]
    set next {}
    foreach sum $sums value $values {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "abstract: [get_full_name $pin] has no clock arrival ($value)"
      }
      lappend next [expr {$sum + $value}]
    }
    set sums $next
  }
  set count [llength $pins]
  return [lmap sum $sums {expr {$sum / $count}}]
}

# Index (input slews, ps) of a one-dimensional table template
proc abstract_template_index {text template} {
  set pattern "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)"
  if {![regexp $pattern $text -> index]} {
    error "abstract: no index of template $template in the view"
  }
  return [split $index ","]
}

# Name of the pin group that holds a text position
proc abstract_pin_at {text position} {
  set head [string range $text 0 $position]
  set found [regexp -all -inline {pin\("([^"]+)"\)} $head]
  if {[llength $found] == 0} {
    error "abstract: clock tree path outside a pin group"
  }
  return [lindex $found end]
}

# Rewrite the clock tree path tables of a written view
proc abstract_clock_tree_paths {view} {
  set handle [open $view r]
  set text [read $handle]
  close $handle
  # Table columns by table kind: cell_rise and cell_fall of max and min
  set columns {max_clock_tree_path {0 1} min_clock_tree_path {2 3}}
  set group_pattern {timing_type : (max|min)_clock_tree_path;\s*cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(([^)]+)\)\s*\{\s*values\("([^"]*)"\);}
  set start 0
  set rewritten 0
  set ports {}
  set cache [dict create]
  while {[regexp -start $start -indices $group_pattern $text all kind rise_template rise_values fall_template fall_values]} {
    set port [abstract_pin_at $text [lindex $all 0]]
    set type "[string range $text {*}$kind]_clock_tree_path"
    set clock ""
    foreach candidate [all_clocks] {
      if {[lsearch -exact [lmap source [get_property $candidate sources] {get_full_name $source}] $port] >= 0} {
        set clock [get_full_name $candidate]
      }
    }
    if {$clock eq ""} {
      error "abstract: $type on $port, which is no clock's port"
    }
    set pins [abstract_register_clock_pins $clock]
    set edits {}
    foreach range [list $rise_values $fall_values] template [list $rise_template $fall_template] \
        column [dict get $columns $type] edge {rise fall} {
      set index [abstract_template_index $text [string range $text {*}$template]]
      set old [split [string range $text {*}$range] ","]
      set new {}
      foreach slew $index before $old {
        if {![dict exists $cache $clock $slew]} {
          dict set cache $clock $slew [abstract_mean_arrivals $clock $port $pins $slew]
        }
        set mean [lindex [dict get $cache $clock $slew] $column]
        lappend new [format %.2f $mean]
        puts [format "abstract: %s %s %s at %s ps: %.2f ps by write_timing_model, %.2f ps mean register arrival (%d registers)" \
          $port $type $edge $slew $before $mean [llength $pins]]
      }
      lappend edits $range [join $new ","]
    }
    # Later range first, so that the earlier one keeps its place
    lassign $edits rise_range rise_text fall_range fall_text
    set text [string replace $text {*}$fall_range $fall_text]
    set text [string replace $text {*}$rise_range $rise_text]
    set start [expr {[lindex $rise_range 0] + [string length $rise_text]}]
    lappend ports $port
    incr rewritten
  }
  if {$rewritten == 0} {
    error "abstract: no clock tree path in $view"
  }
  foreach port [lsort -unique $ports] {
    set_input_transition 0 [get_ports $port]
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: $rewritten clock tree path groups written with the mean register arrival"
}

# Clock of the view: propagated (normal view) or ideal (data-path view)
set clock_kind propagated
if {[info exists ::env(HCE_ABSTRACT_CLOCK)] && $::env(HCE_ABSTRACT_CLOCK) ne ""} {
  set clock_kind $::env(HCE_ABSTRACT_CLOCK)
}
if {$clock_kind ni {propagated ideal}} {
  error "HCE_ABSTRACT_CLOCK is $clock_kind, expected propagated or ideal"
}

# sha256 of a file read or written, printed and appended to the record
proc abstract_record {kind path} {
  set sum [lindex [exec sha256sum $path] 0]
  set line "abstract: record $kind $sum $path"
  puts $line
  if {[info exists ::env(HCE_ABSTRACT_RECORD)] && $::env(HCE_ABSTRACT_RECORD) ne ""} {
    set handle [open $::env(HCE_ABSTRACT_RECORD) a]
    puts $handle $line
    close $handle
  }
}

# Views outside the platform (the partition's abstract at the top) are
# inputs of the view; the kit's own Liberty is not recorded
foreach lib $::env($key) {
  read_liberty $lib
  if {[string first $::env(PLATFORM_DIR) $lib] != 0} {
    abstract_record liberty $lib
  }
}

# The layout: the DEF with the platform's LEFs, else the .odb
if {[info exists ::env(HCE_ABSTRACT_DEF)] && $::env(HCE_ABSTRACT_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(HCE_ABSTRACT_DEF)
  abstract_record database $::env(HCE_ABSTRACT_DEF)
} else {
  read_db $::env(HCE_ABSTRACT_DB)
  abstract_record database $::env(HCE_ABSTRACT_DB)
}

# Extracted parasitics of the final layout, else placement estimates
if {[info exists ::env(HCE_ABSTRACT_SPEF)] && $::env(HCE_ABSTRACT_SPEF) ne ""} {
  read_spef $::env(HCE_ABSTRACT_SPEF)
  abstract_record parasitics $::env(HCE_ABSTRACT_SPEF)
  puts "abstract: parasitics from $::env(HCE_ABSTRACT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Constraints without port drivers, port budgets at the tree's mean arrival
read_sdc $::env(HCE_ABSTRACT_SDC)
abstract_record constraints $::env(HCE_ABSTRACT_SDC)
if {$clock_kind eq "propagated"} {
  set_propagated_clock [all_clocks]
  set library $::env(DESIGN_NAME)_$corner
} else {
  # Take back the propagation that the constraints' port budgets set
  # (clock_tree_built), and give the network zero latency
  unset_propagated_clock [all_clocks]
  set_clock_latency 0 [all_clocks]
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
      error "clock [get_name $clock] is still propagated; the data-path view needs an ideal clock"
    }
  }
  set library $::env(DESIGN_NAME)_${corner}_datapath
}

# Latency counts from the port, with no source latency
set_clock_latency -source 0 [all_clocks]
set view $::env(HCE_ABSTRACT_DIR)/$library.lib
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $view
if {$clock_kind eq "propagated"} {
  abstract_clock_tree_paths $view
}
abstract_record output $view
puts "abstract: wrote the $corner view ($clock_kind clock)"

# Layout view, once
if {$::env(HCE_ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HCE_ABSTRACT_LEF)
  abstract_record output $::env(HCE_ABSTRACT_LEF)
  puts "abstract: wrote $::env(HCE_ABSTRACT_LEF)"
}
