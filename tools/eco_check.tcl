# ECO layout checks with the router's own commands
#
# Sourced by flow/scripts/eco_layout.tcl (ECO_CHECK_TCL) on the routed ECO
# layout. laypnr's detailed_route -check_only counts the design-rule
# violations left, and its check_wiring counts opens, dead ends, rings and
# joints; check_antennas is OpenROAD's. Stock OpenROAD lacks the first two,
# so this file stays with the tools.
# Reads REPORTS_DIR and ECO_DIR. Writes REPORTS_DIR/eco_check_drc.rpt,
# REPORTS_DIR/eco_antennas.rpt and ECO_DIR/checks.txt (one figure a line).
# Leaves ::eco_check_faults: the sum of the three counts.

# Run a command and return its log, which the counts are read from
proc eco_check_log {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::redirectStringEnd]
  if {$failed} {
    error "eco_check: '$command' failed: $message"
  }
  return $log
}

# Count the rule violations: laypnr's check of the routed layout
set log [eco_check_log [list detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_check_drc.rpt]]
regexp {.*Number of violations = (\d+)} $log -> drc
if {![info exists drc]} {
  set drc ""
}

# Count the wiring faults: laypnr's check_wiring returns the count
set wiring [check_wiring]

# Count the antenna violations: nets and pins, from the check's log
set log [eco_check_log [list check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]]
set antennas ""
if {[regexp {Found (\d+) net violations} $log -> nets] && [regexp {Found (\d+) pin violations} $log -> pins]} {
  set antennas [expr {$nets + $pins}]
}

# Each count must be a whole number: anything else is a check that did not run
foreach {name value} [list drc $drc wiring $wiring antennas $antennas] {
  if {![string is integer -strict $value]} {
    error "eco_check: $name gave '$value', not a count"
  }
}
set handle [open $::env(ECO_DIR)/checks.txt w]
puts $handle "drc_violations $drc"
puts $handle "wiring_faults $wiring"
puts $handle "antenna_violations $antennas"
close $handle
puts "eco_check: $drc rule violations, $wiring wiring faults, $antennas antenna violations"
set ::eco_check_faults [expr {$drc + $wiring + $antennas}]
