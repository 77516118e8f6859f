# Memory clocks, constraints and repair after the tree

source [file join [file dirname [info script]] cts_leaf.tcl]

# Memory clock pins onto the register tree
# Each takes a buffer of its own, a copy of the leaf buffer of the nearest
# register on its clock, fed from that leaf buffer's input. Hung on the leaf
# net itself, the memory's pin slowed the leaf's edges past 60 ps at the
# typical corner (144 register clock pins in pole_route_4).
set index 0
foreach entry $::hce_detached {
  lassign $entry iterm root
  set leaf [cts_leaf_near $iterm $root]
  set copy [cts_leaf_copy $leaf $iterm "hce_memclk_$index"]
  puts "cts_post: [[$iterm getInst] getName] clock from [$copy getName], a copy of the driver of [$leaf getName]"
  incr index
}

# Constraints again, with port budgets at the tree's mean arrival
# SDC_FILE is unset in this step, so the path comes as HCE_CTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(HCE_CTS_SDC)
estimate_parasitics -placement

# Related clocks balanced
if {[info exists ::env(HCE_CTS_BALANCE)]} {
  source [file join [file dirname [info script]] cts_balance.tcl]
}

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the tree and repair cells
source [file join [file dirname [info script]] supplies.tcl]

# Timing after repair
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing cts
