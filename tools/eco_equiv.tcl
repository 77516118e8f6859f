# ECO equivalence: the ECO's layout netlist against the patched synthesis
#
# Run with tclsh (flow/eco.mk, targets eco-equiv and eco-equiv-bad).
# Reads from the environment:
#   EQ_TOP        top module
#   EQ_SYNTH      the patched RTL's netlist (golden)
#   EQ_NETLIST    the ECO's final netlist (candidate)
#   EQ_LIBS       cell and macro Liberty files
#   EQ_HOLD       the scan enable's source pin, INSTANCE/PIN (SCAN_ENABLE)
#   EQ_SCAN_OUT   the scan output port, taken off both netlists
#   EQ_CLOCKS     clock ports
#   EQ_DIR        work folder (eqcheck wants its inputs one folder below)
#   EQ_THREADS    threads
# Writes EQ_DIR/in/ (netlist copies), EQ_DIR/job.yaml, report.json, eq.log.
# Exits with eqcheck's code: 0 only if the two are proved equal.
#
# The scan enable is held at 0 in both copies: its source pin's net gets a
# constant, as sign-off's [inserted] hold does, since the top has no
# scan_en port that eqcheck could hold. Registers are free (mode settled):
# the ECO copies cones, and the two netlists' registers pair by name but
# the layout also holds lockup latches that no port reads once the scan
# outputs are gone.

# Settings from the environment; a missing one stops the run
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_equiv: $name is not set"
    exit 5
  }
  return $::env($name)
}

set top [setting EQ_TOP]
set dir [file normalize [setting EQ_DIR]]
set hold [setting EQ_HOLD]
set scan_out [setting EQ_SCAN_OUT]
# Time budget of the proof, in seconds
set budget 3600

file mkdir $dir/in
set tools [file dirname [file normalize [info script]]]

# Take the scan outputs off both netlists (the project's drop_port.py)
exec python3 $tools/drop_port.py $top $scan_out [setting EQ_SYNTH] $dir/in/synth.v >@ stdout 2>@ stderr
exec python3 $tools/drop_port.py $top $scan_out [setting EQ_NETLIST] $dir/in/layout.v >@ stdout 2>@ stderr

# Hold the net of the scan enable's source pin at 0 in a netlist copy
# The pin is left open and the net gets "assign NET = 1'b0".
proc hold_pin {path hold} {
  set split [string last "/" $hold]
  set inst [string range $hold 0 [expr {$split - 1}]]
  set pin [string range $hold [expr {$split + 1}] end]
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set statements [split $text ";"]
  set net ""
  set index 0
  foreach statement $statements {
    set pattern "^\\s*\\S+\\s+\\\\?[string map {. \\. \[ \\\[ \] \\\]} $inst]\\s*\\("
    if {[regexp $pattern $statement]} {
      set connection "\\.$pin\\(\\s*(\\\\\\S+\\s|\[^()\\s\]+)\\s*\\)"
      if {![regexp -indices $connection $statement all name]} {
        error "eco_equiv: $inst has no pin $pin in $path"
      }
      set net [string range $statement {*}$name]
      set statement [string replace $statement {*}$all ".$pin\()"]
      lset statements $index $statement
      break
    }
    incr index
  }
  if {$net eq ""} {
    error "eco_equiv: no instance $inst in $path"
  }
  set text [join $statements ";"]
  set end [string last "endmodule" $text]
  set text "[string range $text 0 [expr {$end - 1}]]  assign [string trim $net] = 1'b0;\n[string range $text $end end]"
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "eco_equiv: held [string trim $net] at 0 in [file tail $path]"
}
hold_pin $dir/in/synth.v $hold
hold_pin $dir/in/layout.v $hold

# Write the job
set libs {}
foreach lib [setting EQ_LIBS] {
  lappend libs "'$lib'"
}
set clocks {}
foreach clock [setting EQ_CLOCKS] {
  lappend clocks "'$clock'"
}
set handle [open $dir/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['in/synth.v'\]"
puts $handle "  - \['in/layout.v'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join $libs {, }]\]"
puts $handle "clock: \[[join $clocks {, }]\]"
puts $handle "report_json: report.json"
puts $handle "log_file: eq.log"
puts $handle "threads: [setting EQ_THREADS]"
puts $handle "budget_wall_s: $budget"
puts $handle "registers: free"
puts $handle "mode: settled"
puts $handle "control_rule: off"
close $handle

# Prove, in the real folder with the inputs one folder below
cd $dir
set code [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$code == 0} {
  puts "eco_equiv: EQUIVALENT"
  exit 0
}
set status [lindex [dict get $options -errorcode] 0]
if {$status eq "CHILDSTATUS"} {
  set exit_code [lindex [dict get $options -errorcode] 2]
  puts "eco_equiv: eqcheck exit $exit_code (0 passes)"
  exit $exit_code
}
puts stderr "eco_equiv: eqcheck did not run: $message"
exit 5
