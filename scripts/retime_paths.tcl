# Re-timing of a routed layout: every failing end point and the full report
# of the worst paths
#
# Reads (environment):
#   RETIME_LIBS   Liberty files of one corner (the cells, the memory, and at
#                 the top the partition's view of that corner)
#   RETIME_ODB    the layout (sign-off's layout/final.odb)
#   RETIME_SPEF   its extraction at that corner (sign-off's parasitics)
#   RETIME_SDC    one mode's constraints, read from the project's root
#   RETIME_CHECK  setup or hold
#   RETIME_OUT    output folder
#   RETIME_WORST  number of worst end points whose full path is reported
# Writes RETIME_OUT/endpoints.tsv (end point, start point, slack in ns, of
# every end point with negative slack) and RETIME_OUT/worst.rpt (the full
# path of the RETIME_WORST worst end points of each group of end points,
# with input pins, so that net and cell delays stand on separate lines).
# A group is the end point's register name without bit indices.
# Exits 1 when an input is missing or a command fails.

foreach name {RETIME_LIBS RETIME_ODB RETIME_SPEF RETIME_SDC RETIME_CHECK RETIME_OUT RETIME_WORST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "retime_paths: FAIL $name is not set"
    exit 1
  }
}
set check $::env(RETIME_CHECK)
if {$check eq "setup"} {
  set path_delay max
} elseif {$check eq "hold"} {
  set path_delay min
} else {
  puts "retime_paths: FAIL RETIME_CHECK is $check, expected setup or hold"
  exit 1
}
file mkdir $::env(RETIME_OUT)

# Layout, parasitics and constraints, clocks propagated after the tree
suppress_message STA 1212
foreach lib $::env(RETIME_LIBS) {
  read_liberty $lib
}
read_db $::env(RETIME_ODB)
read_spef $::env(RETIME_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]

# Every end point with negative slack, worst first
set paths [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set handle [open [file join $::env(RETIME_OUT) endpoints.tsv] w]
puts $handle "endpoint\tstartpoint\tslack_ns"
set count 0
foreach path $paths {
  set end [get_full_name [$path pin]]
  set start [get_full_name [sta::get_property $path startpoint]]
  set slack [expr {[$path slack] * 1e9}]
  puts $handle [format "%s\t%s\t%.4f" $end $start $slack]
  incr count
}
close $handle
puts "retime_paths: $count end points with negative $check slack"

# Group of an end point: the unit (the first name of its hierarchy) and the
# register (its name without bit index and the synthesis suffix)
proc retime_group {pin_name} {
  set cell [regsub {/[^/]+$} $pin_name {}]
  set cell [regsub {\$_.*$} $cell {}]
  set register [regsub -all {\[[0-9]+\]} $cell {}]
  return $register
}

# Full reports of the RETIME_WORST worst end points of each group
set report [file join $::env(RETIME_OUT) worst.rpt]
set handle [open $report w]
close $handle
set reported 0
array set seen {}
foreach path $paths {
  set end_pin [$path pin]
  set group [retime_group [get_full_name $end_pin]]
  if {![info exists seen($group)]} {
    set seen($group) 0
  }
  if {$seen($group) >= $::env(RETIME_WORST)} {
    continue
  }
  incr seen($group)
  incr reported
  set handle [open $report a]
  puts $handle "retime_group: $group"
  close $handle
  report_checks -path_delay $path_delay -to $end_pin -fields {input_pin fanout} \
    -format full_clock_expanded -digits 4 >> $report
}
puts "retime_paths: wrote $reported paths of [array size seen] groups to $report"
