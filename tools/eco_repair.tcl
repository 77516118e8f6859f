# ECO timing repair of the new logic on the routed layout, by sizing only
#
# Sourced by flow/scripts/eco_layout.tcl (ECO_REPAIR_TCL) after the ECO's
# detailed route. Uses laypnr's repair_routed_timing, which stock OpenROAD
# lacks, so this file stays with the tools (as tools/route_repair.tcl).
# Reads PLATFORM_DIR (extraction rules), DONT_USE_CELLS and the global
# ::eco_start_names (instances of the routed base). Every one of those is
# dont_touch and locked during the repair, so that only the ECO's own
# cells change, and no existing cell moves or changes size.
# Calls eco_detail_route (flow/scripts/eco_route.tcl) after each change.
# Writes nothing; reports slack, and slew, load and fanout violators,
# before and after.
#
# The ECO's goal is a layout that needs no repair cells. The repair here
# may only size the ECO's cells (sizes, pin swaps, threshold swaps): setup
# on the router's extraction, then the drivers of new nets within 10% of
# the slew limit. It adds no buffer and no hold cell; hold on the new scan
# links rests on stitching each new register behind a register of its own
# clock leaf (eco_scan.tcl), and the new logic's setup on its placement
# (eco_place.tcl, timing-driven seeds). eco_layout.tcl counts the cells
# that the repair adds, removes and resizes (ECO_DIR/changes.txt) and
# fails the stage if it adds any.
# History (runs/eco_1.rst): the repair of release 1.4 also buffered and
# repaired hold (83 cells added on the top of release 1.4); in the first
# try, with the count's clear before its step, it added 240 cells.

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Next larger drive of a cell of the same function and threshold, or ""
# (ASAP7 names: FUNCTIONx<drive>[f]_ASAP7_75t_<Vt>, drive 1p5 = 1.5,
# p5 = 0.5). Cells that DONT_USE_CELLS bars are skipped.
proc eco_drive_of {text} {
  set value [string map {p .} $text]
  if {[string index $value 0] eq "."} {
    set value "0$value"
  }
  return $value
}
proc eco_bigger_master {master} {
  set pattern {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> function drive fast vt]} {
    return ""
  }
  set current [eco_drive_of $drive]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp $pattern $name -> other_function other_drive other_fast other_vt]} {
        continue
      }
      if {$other_function ne $function || $other_vt ne $vt} {
        continue
      }
      set barred 0
      foreach bar $::env(DONT_USE_CELLS) {
        if {[string match $bar $name]} {
          set barred 1
        }
      }
      set value [eco_drive_of $other_drive]
      if {$barred || $value <= $current} {
        continue
      }
      if {$best eq "" || $value < $best_drive} {
        set best $other
        set best_drive $value
      }
    }
  }
  return $best
}

# Worst slew on the pins of a net
proc eco_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Size up the new cells whose output nets come within the margin of the
# slew limit, legalise them among the locked base, route their nets again;
# up to eco_slew_rounds rounds. A net driven by a base cell is reported,
# not changed.
# The limit is the cells' max_transition in the slow Liberty (320 ps), the
# limit of sign-off's electrical check
set eco_slew_limit 320.0
set eco_slew_share 0.9
set eco_slew_rounds 3
proc eco_size_for_slew {new_names rules} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::eco_slew_rounds} {incr round} {
    set sized 0
    set left 0
    set seen [dict create]
    global_route -start_incremental
    foreach name $new_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        if {[eco_net_slew $net] <= $::eco_slew_limit * $::eco_slew_share} {
          continue
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [lsearch -exact $new_names [$driver getName]] < 0} {
          incr left
          puts "eco_repair: slew [format %.1f [eco_net_slew $net]] ps on [$net getName], driven by a base cell or a port"
          continue
        }
        set bigger [eco_bigger_master [$driver getMaster]]
        if {$bigger eq ""} {
          incr left
          puts "eco_repair: slew [format %.1f [eco_net_slew $net]] ps on [$net getName]; [[$driver getMaster] getName] has no larger drive"
          continue
        }
        puts "eco_repair: slew [format %.1f [eco_net_slew $net]] ps on [$net getName]: [$driver getName] [[$driver getMaster] getName] to [$bigger getName]"
        $driver swapMaster $bigger
        incr sized
      }
    }
    if {$sized > 0} {
      detailed_placement
    }
    global_route -end_incremental
    if {$sized == 0} {
      break
    }
    eco_detail_route
    extract_parasitics -for_timing -ext_model_file $rules
  }
}

# Hold every cell of the base: dont_touch and locked
set held {}
foreach name $::eco_start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco_repair: [llength $::eco_start_names] base cells held"

# Bar the cells that the top's layout bars (DONT_USE_CELLS of flow.mk):
# without it the try's repair used xp33 and x1p5 cells
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
  error "eco_repair: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)

# Report, size on extracted parasitics, report again
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
puts "eco_repair: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Size the new logic on the critical paths: no cell is added, moved or
# rebuilt (sizes, pin swaps and threshold swaps only). Sized cells are
# legalised among the locked base and their nets routed again.
set eco_size_moves {size swap vt_swap}
global_route -start_incremental
repair_timing -setup -sequence $eco_size_moves -skip_cell_moves -skip_last_gasp
detailed_placement
global_route -end_incremental
eco_detail_route
# Size again on extracted wires, routing each round; no hold repair and no
# limit repair, which would add cells
repair_routed_timing -skip_design -skip_hold -skip_layers \
  -repair_args [list -sequence $eco_size_moves -skip_cell_moves] \
  -extract_args [list -ext_model_file $rules]
extract_parasitics -for_timing -ext_model_file $rules
set eco_base [dict create]
foreach name $::eco_start_names {
  dict set eco_base $name 1
}
set eco_new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_base [$inst getName]]} {
    lappend eco_new_names [$inst getName]
  }
}
eco_size_for_slew $eco_new_names $rules
puts "eco_repair: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Release the base cells
foreach name $::eco_start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
