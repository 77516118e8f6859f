# Every failing end point of the flat engine, after a flat timing session
#
# Runs in sta. Sources scripts/flat_sta.tcl, which reads both levels' final
# netlists and parasitics, the mode's constraints and constants, judges its
# items and prints them (its environment: FLAT_MODE, FLAT_CORNER, FLAT_SDC,
# FLAT_DIR, FLAT_LIBS, FLAT_TOP_V, FLAT_TOP_SPEF, FLAT_POLE_V,
# FLAT_POLE_SPEF; see scripts/flat.mk). Its closing exit is held back, so
# that the timed design stays loaded; then this script lists the end points.
# Reads also RETIME_CHECK (setup or hold) and RETIME_OUT (output folder).
# Writes RETIME_OUT/endpoints.tsv: end point, start point, slack in ns (six decimals), of
# every end point with negative slack, worst first.
# Exits 1 when the flat session stopped before timing, or a query fails.

# Hold back flat_sta.tcl's exit; keep the status of its first call (the
# closing count calls exit 1 on a miss and then, held back, exit 0)
rename exit retime_flat_exit
proc exit {{status 0}} {
  if {![info exists ::retime_flat_status]} {
    set ::retime_flat_status $status
  }
}
set retime_flat_failed [catch {source [file join [file dirname [info script]] flat_sta.tcl]} message]
rename exit {}
rename retime_flat_exit exit
if {$retime_flat_failed} {
  puts "retime_flat: FAIL flat session: $message"
  exit 1
}
if {![info exists retime_flat_status]} {
  puts "retime_flat: FAIL flat session ended without its count"
  exit 1
}
puts "retime_flat: flat session status $retime_flat_status (its own items are above)"

# The path delay of the check
proc retime_flat_delay {check} {
  if {$check eq "setup"} {
    return max
  }
  if {$check eq "hold"} {
    return min
  }
  error "RETIME_CHECK is $check, expected setup or hold"
}

# Every end point with negative slack, worst first, to endpoints.tsv
proc retime_flat_main {} {
  set path_delay [retime_flat_delay $::env(RETIME_CHECK)]
  file mkdir $::env(RETIME_OUT)
  set path_ends [sta::find_timing_paths -path_delay $path_delay -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set rows {}
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [sta::get_property $path_end startpoint]]
    # Slack in seconds, to ns
    lappend rows [list $end $start [expr {[$path_end slack] * 1e9}]]
  }
  set handle [open [file join $::env(RETIME_OUT) endpoints.tsv] w]
  puts $handle "endpoint\tstartpoint\tslack_ns"
  foreach row $rows {
    puts $handle [format "%s\t%s\t%.6f" {*}$row]
  }
  close $handle
  puts "retime_flat: [llength $rows] end points with negative $::env(RETIME_CHECK) slack"
}

if {[catch retime_flat_main message]} {
  puts "retime_flat: FAIL $message"
  exit 1
}
exit 0
