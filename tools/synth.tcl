# Synthesis at the slow corner

# Read settings
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
puts "synth: top $top"

# Threads
set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Barred cells
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Read the design
if {[info exists ::env(SYNTH_INCLUDE)]} {
  foreach dir $::env(SYNTH_INCLUDE) {
    read_rtl -include $dir
  }
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
puts "synth: building"
synthesize -effort medium -stages $reports/stages

# Guides for the equivalence check: inner stages and clock gating hints
write_hints $reports/hints

# Write netlist and reports
write_netlist $::env(SYNTH_NETLIST)
set fh [open $reports/synth_area.txt w]
puts $fh [report_design_area]
close $fh
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
puts "synth: wrote $::env(SYNTH_NETLIST)"
