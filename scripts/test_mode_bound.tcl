# Flat timing of the test_mode bound: the paths from the TAP's test_mode
# root buffer to the 48 memories against TEST_MODE_SETTLE_PS
#
# Run in OpenSTA (scripts/flat.mk, target test-mode-bound), slow corner.
# Reads TM_LIBS (Liberty files), TM_TOP_V, TM_TOP_SPEF, TM_POLE_V,
# TM_POLE_SPEF (both levels' final netlists and parasitics) and TM_SDC (the
# flow's constraints, hce_top_flow.sdc, which reads the figure from
# rtl/hce_top.sv beside its folder and sets the bound where memories are
# loaded). Prints the bound, the memory count and the three worst paths,
# then one line: "test_mode_bound: PASS" or "test_mode_bound: FAIL ...".
# Fails unless the bound binds all 48 memories and every path meets it.
# Writes nothing.

# Memory macros in the engine: eight in each of six partitions
set tm_memories_expected 48
set tm_pole_instances {u_pole0 u_pole1 u_pole2 u_pole3 u_pole4 u_pole5}
set tm_root u_tap.u_test_mode_buf.u_buf/Y

proc tm_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "test_mode_bound: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# Both levels, linked, with their parasitics
foreach lib [tm_env TM_LIBS] {
  read_liberty $lib
}
read_verilog [tm_env TM_POLE_V]
read_verilog [tm_env TM_TOP_V]
link_design hce_top
read_spef [tm_env TM_TOP_SPEF]
foreach inst $tm_pole_instances {
  read_spef -path $inst [tm_env TM_POLE_SPEF]
}

# The flow's constraints with the tree built
set clock_tree_built 1
read_sdc [tm_env TM_SDC]
set_propagated_clock [all_clocks]

if {![info exists test_mode_settle]} {
  puts "test_mode_bound: FAIL the constraints set no bound (no memory loaded)"
  exit 1
}
set count [llength $test_mode_memories]
puts "test_mode_bound: bound $test_mode_settle ps, $count memories"
if {$count != $tm_memories_expected} {
  puts "test_mode_bound: FAIL $count memories, expected $tm_memories_expected"
  exit 1
}

# The three worst paths, and the worst slack over the memories
set through [get_pins $tm_root]
report_checks -through $through -to $test_mode_memories -path_delay max \
  -digits 1 -format end -group_path_count 3
set paths [find_timing_paths -through $through -to $test_mode_memories -path_delay max]
if {[llength $paths] == 0} {
  puts "test_mode_bound: FAIL no timed path from $tm_root to the memories"
  exit 1
}
set worst [get_property [lindex $paths 0] slack]
puts [format "test_mode_bound: worst slack %.1f ps" $worst]
if {$worst < 0} {
  puts "test_mode_bound: FAIL a path misses the bound"
  exit 1
}
puts "test_mode_bound: PASS"
