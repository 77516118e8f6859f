# Memory clocks, constraints and repair after the tree

source [file join [file dirname [info script]] cts_leaf.tcl]

# Memory clock pins onto the register tree
# Each joins the ungated leaf net of the nearest register on its clock.
foreach entry $::hce_detached {
  lassign $entry iterm root
  set leaf [cts_leaf_near $iterm $root]
  $iterm connect $leaf
  puts "cts_post: [[$iterm getInst] getName] clock on [$leaf getName]"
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
