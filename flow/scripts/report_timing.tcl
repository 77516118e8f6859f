# Timing of one mode

# One corner's views and the database
# A placed database is timed at the slow corner with ideal clocks; a final
# one at HCE_REPORT_CORNER with its extracted parasitics and the tree.
set corner slow
if {[info exists ::env(HCE_REPORT_CORNER)]} {
  set corner $::env(HCE_REPORT_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HCE_REPORT_DB)
if {[info exists ::env(HCE_REPORT_SPEF)]} {
  read_spef $::env(HCE_REPORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HCE_REPORT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HCE_REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Summary and worst paths
set mode $::env(HCE_REPORT_MODE)
set stage place
if {[info exists ::env(HCE_REPORT_SPEF)]} {
  set mode "${mode}_$corner"
  set stage final
}
file mkdir $::env(HCE_REPORT_DIR)
# Slacks come in seconds
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [format "mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $wns $tns $hold]
puts "report_timing: $summary"
set handle [open $::env(HCE_REPORT_DIR)/${stage}_$mode.summary w]
puts $handle $summary
close $handle
# Scan outputs apart: the lockup latch launches them on the falling edge
set scan_out [get_ports -quiet scan_out*]
if {[llength $scan_out] > 0} {
  report_checks -path_delay max -to $scan_out -group_path_count 8 -digits 1 \
    > $::env(HCE_REPORT_DIR)/${stage}_${mode}_scan_out.txt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(HCE_REPORT_DIR)/${stage}_${mode}_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -format end -slack_max 0 -digits 1 > $::env(HCE_REPORT_DIR)/${stage}_${mode}_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 \
  > $::env(HCE_REPORT_DIR)/${stage}_${mode}_hold.txt

# The same without the scan outputs, as a separate figure only
if {[llength $scan_out] > 0} {
  set_false_path -to $scan_out
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set summary [format "mode %s without_scan_out setup_wns_ps %.1f setup_tns_ps %.1f" $mode $wns $tns]
  puts "report_timing: $summary"
  set handle [open $::env(HCE_REPORT_DIR)/${stage}_$mode.summary a]
  puts $handle $summary
  close $handle
}
