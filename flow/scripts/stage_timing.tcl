# Timing summary of a flow step

# Worst setup and hold slack and setup TNS over all corners (ps), written to
# the reports folder as hce_timing_STEP.txt for the run records
proc stage_timing {step} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set line [format "step %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $step $wns $tns $hold]
  puts "stage_timing: $line"
  set file [file join $::env(REPORTS_DIR) hce_timing_$step.txt]
  set handle [open $file w]
  puts $handle $line
  close $handle
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}
