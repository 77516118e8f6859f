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

# One corner a session, so that no view takes another corner's delays
set corner $::env(HCE_ABSTRACT_CORNER)
set key "[string toupper $corner]_LIB_FILES"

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
abstract_record output $view
puts "abstract: wrote the $corner view ($clock_kind clock)"

# Layout view, once
if {$::env(HCE_ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HCE_ABSTRACT_LEF)
  abstract_record output $::env(HCE_ABSTRACT_LEF)
  puts "abstract: wrote $::env(HCE_ABSTRACT_LEF)"
}
