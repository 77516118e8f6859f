# ECO setup repair of the new logic on the routed layout
#
# Sourced by flow/scripts/eco_layout.tcl (ECO_REPAIR_TCL) after the ECO's
# detailed route. Uses laypnr's repair_routed_timing, which stock OpenROAD
# lacks, so this file stays with the tools (as tools/route_repair.tcl).
# Reads PLATFORM_DIR (extraction rules), DONT_USE_CELLS and the global ::eco_start_names
# (instances of the routed base). Every one of those is dont_touch and
# locked during the repair, so that only the ECO's own cells are sized,
# rebuilt or buffered, and no existing cell moves or changes size.
# Calls eco_detail_route (flow/scripts/eco_route.tcl) after the first
# repair. Writes nothing; reports slack before and after.
#
# The ECO's goal is a layout that needs no repair: the patched RTL forms
# the count's step and saturation from the count register alone and the
# read data as an OR of the revision 1 read data and the new words, so
# that the copied logic meets setup in synthesis and stays shallow.
# eco_layout.tcl counts the cells that this repair adds, removes and
# resizes (ECO_DIR/changes.txt) and fails the stage if it adds any.
# In the second try the count met setup without repair, but the copy of
# the read data's bit 1 (spread over the corrector bank) did not: the
# routed repair added buffers there (runs/eco_1.rst, "Second try").
# In the first try, with the count's clear before its step, the copied
# logic missed by 324 ps on the router's extraction; the rebuild and
# sizing below took it to -151 ps, and the routed repair to +1.5 ps, with
# 240 cells added.

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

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

# Report, repair setup on extracted parasitics, report again
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
puts "eco_repair: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
# Rebuild and size the new logic on the critical paths; no cell moves and
# no buffers: with buffers (522 in the try) the route around u_regs did
# not close again (1,009 violations left). The nets that it changes lose
# their wires: route them again.
global_route -start_incremental
repair_timing -setup -remap -skip_cell_moves -skip_last_gasp -skip_buffering
detailed_placement
global_route -end_incremental
eco_detail_route
# Repair slews, loads, setup and hold on extracted wires, routing each
# round. Hold is repaired too since the new registers hang on several
# clock leaves: on the top of release 1.4 the scan links between them
# missed hold by 6.9 ps at the fast corner before this repair.
repair_routed_timing -extract_args [list -ext_model_file $rules]
extract_parasitics -for_timing -ext_model_file $rules
puts "eco_repair: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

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
