# ECO layout: the patched logic in the routed top, placed, clocked,
# stitched and routed
#
# Run by the flow's "run" target (flow/eco.mk, target eco-route) in the
# layout tool, with the top's flow settings in the environment.
# Reads: RESULTS_DIR/eco_0_base.odb and .sdc (copies of the routed base),
# the patched and base netlists and settings named in eco_diff.tcl,
# ECO_POLE_CHAINS (the partition's chain listing, whose shortest chain
# bounds the top's), ECO_CHECK_TCL (the router's own checks).
# Writes: RESULTS_DIR/5_route.odb and 5_route.sdc (the ECO's routed layout,
# for the flow's final step), RESULTS_DIR/scan_chains.txt (the new chain
# order), ECO_DIR/diff.txt, ECO_DIR/changes.txt (cells added, swept,
# resized, moved; nets rerouted; checks), ECO_DIR/swept.txt,
# ECO_DIR/added.txt, ECO_DIR/rerouted.txt. ECO_REPAIR_TCL is the setup
# repair of the new logic (the router's own command); changes.txt counts
# the cells that it adds, removes and resizes.
# Stops with an error if an existing cell moved, a chain grew past the
# limit, the placement is illegal or a supply pin is open, and, after
# writing the layout and its records, if the router's checks find a fault
# or the repair added more cells than ECO_REPAIR_CELLS_MAX (default 0).

# Timing-driven seed rounds after the first legal placement (eco_place.tcl)
set ::eco_weight_rounds 3
set eco_scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
foreach part {eco_netlist eco_edit eco_place eco_scan eco_route cts_leaf} {
  source $eco_scripts/$part.tcl
}
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Record the start: places and wires
set start_places [eco_snapshot]
set start_wires [eco_wire_marks]
set start_insts [dict size $start_places]

# Take the fill out and open an incremental global route
set fill [eco_remove_fill]
puts "eco_layout: [llength $fill] fill cells taken out"
eco_route_settings
global_route -start_incremental

# Find the change
source $eco_scripts/eco_diff.tcl
eco_index_db
set old_cones [eco_old_cones]

# Build the new logic and rewire the changed end points
eco_create_registers
eco_create_cells
eco_wire_new
set freed [eco_rewire_changed]
set swept [eco_sweep $freed]
puts "eco_layout: [llength $::eco_added] cells added, $swept swept"

# Place the new cells; every existing cell stays
eco_seed_places $::eco_added
eco_legalise $::eco_added
# Timing-driven rounds: weight the nets of late paths and seed again from
# the legal places; keep the legal placement whose worst slack on
# placement estimates is best. On the top of release 1.4 the unweighted
# seeds left the read data's bit 1 at -239 ps on the router's extraction;
# with weighted seeds it was -160 ps, and sizing alone closed it
# (runs/eco_1.rst).
set weights [dict create]
set best_worst ""
for {set round 0} {$round <= $::eco_weight_rounds} {incr round} {
  lassign [eco_timing_weights $::eco_added $weights] weights worst
  if {$best_worst eq "" || $worst > $best_worst} {
    set best_worst $worst
    set best_round $round
    set best_places [eco_save_places $::eco_added]
  }
  if {$round == $::eco_weight_rounds} {
    break
  }
  eco_seed_places $::eco_added $weights 1
  eco_legalise $::eco_added
}
eco_restore_places $::eco_added $best_places
puts [format "eco_layout: placement of round %d kept, worst slack %.1f ps on placement estimates" $best_round $best_worst]
set moved [eco_moved $start_places]
if {[llength $moved] > 0} {
  error "eco_layout: [llength $moved] existing instances moved ([lrange $moved 0 4])"
}

# Clock each new register from the nearest leaf of its clock's tree
# A register of the patched netlist clocked from a port hangs on that
# port's tree; one behind a clock gate on that gate's tree.
proc eco_clock_root {name} {
  lassign [dict get $::eco_new insts $name] master pins
  set net [dict get $pins CLK]
  lassign [dict get [dict get $::eco_new driver] $net] kind source pin
  if {$kind eq "port"} {
    return [[[ord::get_db_block] findBTerm $source] getNet]
  }
  if {$kind eq "register" && [string match "ICG*" [lindex [dict get $::eco_new insts $source] 0]]} {
    return [eco_output_net [dict get $::eco_db_keys [eco_register_key $source]] $pin]
  }
  error "eco_layout: the clock of $name comes from $kind $source, which this ECO does not hang"
}
# Leaves of a root's tree by distance from a pin: the clock nets of the
# scan flops on that root, each at its nearest flop, nearest first
proc eco_leaves_by_distance {pin root} {
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set checked [dict create]
  set nearest [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $checked $name]} {
      dict set checked $name [cts_on_root $net $root]
    }
    if {![dict get $checked $name]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
      dict set nearest $name [list $distance $net]
    }
  }
  set leaves {}
  foreach entry [lsort -integer -index 0 [dict values $nearest]] {
    lappend leaves [lindex $entry 1]
  }
  if {$leaves eq {}} {
    utl::error FLW 182 "eco_layout: no register leaf of [$root getName] for [[$pin getInst] getName]"
  }
  return $leaves
}

# New registers a leaf may take (ECO_LEAF_NEW_MAX). One leaf took all 21
# registers in release 1.3; on the top of release 1.4 the leaf so loaded
# reached a 69.7 ps clock slew at the typical corner against sign-off's
# 60 ps. At three a leaf, the 1.1 GHz top of commit e7ec2e3 reached
# 77.9 ps on 22 clock pins (open; flow/eco.mk says why three stays). Each
# register takes the nearest leaf that holds fewer than this many new
# registers.
set eco_leaf_new_max 3
if {[info exists ::env(ECO_LEAF_NEW_MAX)] && $::env(ECO_LEAF_NEW_MAX) ne ""} {
  set eco_leaf_new_max $::env(ECO_LEAF_NEW_MAX)
}
set clock_leaves [dict create]
set leaf_new [dict create]
dict for {name entry} [dict get $::eco_new insts] {
  set key [eco_register_key $name]
  if {![dict exists $::eco_registers $key]} {
    continue
  }
  set inst [dict get $::eco_registers $key]
  set pin [$inst findITerm CLK]
  set leaf ""
  foreach candidate [eco_leaves_by_distance $pin [eco_clock_root $name]] {
    set taken [expr {[dict exists $leaf_new [$candidate getName]] ? [dict get $leaf_new [$candidate getName]] : 0}]
    if {$taken < $eco_leaf_new_max} {
      set leaf $candidate
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 183 "eco_layout: every leaf of the tree holds $eco_leaf_new_max new registers"
  }
  dict incr leaf_new [$leaf getName]
  $pin connect $leaf
  eco_touch $leaf
  dict set clock_leaves $key [$leaf getName]
}
puts "eco_layout: [dict size $clock_leaves] new registers on [dict size $leaf_new] leaves, at most $eco_leaf_new_max a leaf"

# Stitch each new scan flop into the nearest chain of its clock
proc eco_chain_limit {path} {
  set lengths [dict create]
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    dict incr lengths [lindex $line 0]
  }
  close $handle
  return [tcl::mathfunc::min {*}[dict values $lengths]]
}
set chain_limit [eco_chain_limit $::env(ECO_POLE_CHAINS)]
set chains [eco_trace_chains]
set stitched [dict create]
foreach key $::eco_new_registers {
  set inst [dict get $::eco_registers $key]
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [eco_stitch $inst $chains $chain_limit] chains k previous
  dict set stitched $key [list $k [$previous getName]]
}
# Trace the chains again from the ports, and bound their length
set chains [eco_trace_chains]
set lengths {}
dict for {k elements} $chains {
  set length [llength [eco_chain_flops $elements]]
  lappend lengths $length
  if {$length > $chain_limit} {
    error "eco_layout: chain $k holds $length flops, over the partition's $chain_limit"
  }
}
dict for {key entry} $stitched {
  set found 0
  dict for {k elements} $chains {
    foreach flop [eco_chain_flops $elements] {
      if {$flop eq [dict get $::eco_registers $key]} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "eco_layout: $key is in no chain after stitching"
  }
}
eco_write_chains $chains $::env(RESULTS_DIR)/scan_chains.txt
puts "eco_layout: chain lengths $lengths (limit $chain_limit)"

# Connect the supplies of the new cells
source $eco_scripts/supplies.tcl

# Route the touched nets again
set dropped [eco_drop_wires [dict keys $::eco_touched]]
puts "eco_layout: wires of $dropped touched nets destroyed"
global_route -end_incremental
eco_detail_route

# Repair setup on the new logic alone, then count what is new
# The repair may size, rebuild and buffer the ECO's cells; every cell of
# the base stays as it is (ECO_REPAIR_TCL).
set ::eco_start_names {}
dict for {name place} $start_places {
  if {![eco_is_fill [lindex $place 4]]} {
    lappend ::eco_start_names $name
  }
}
# The repair's own cells and sizes: instances and masters before it
set before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
source $::env(ECO_REPAIR_TCL)
source $eco_scripts/supplies.tcl
set repair_added 0
set repair_resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    incr repair_added
  } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    incr repair_resized
  }
}
set repair_removed 0
set block [ord::get_db_block]
dict for {name master} $before_repair {
  if {[$block findInst $name] eq "NULL"} {
    incr repair_removed
  }
}
puts "eco_layout: the setup repair added $repair_added cells, removed $repair_removed and resized $repair_resized (goal: none added)"

# Route the nets of any violations left again (ECO_REROUTE_ROUNDS rounds)
set reroute_rounds 0
if {[info exists ::env(ECO_REROUTE_ROUNDS)] && $::env(ECO_REROUTE_ROUNDS) ne ""} {
  set reroute_rounds $::env(ECO_REROUTE_ROUNDS)
}
set reroute_left [eco_reroute_violations $reroute_rounds]
puts "eco_layout: $reroute_left router violations left after $reroute_rounds rounds of rerouting"
set ::eco_added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend ::eco_added $inst
  }
}

# Put the fill back, fill the gaps, join the supplies
set fill_dropped [eco_restore_fill $fill $::eco_added]
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect

# Check: placement, no existing cell moved, the router's own checks
check_placement -verbose
set moved [eco_moved $start_places]
if {[llength $moved] > 0} {
  error "eco_layout: [llength $moved] existing instances moved after routing ([lrange $moved 0 4])"
}
source $::env(ECO_CHECK_TCL)

# Count the change against the start
set block [ord::get_db_block]
set removed {}
set resized {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[[$inst getMaster] getName] ne [lindex $place 4]} {
    lappend resized $name
  }
}
set end_wires [eco_wire_marks]
set rerouted [eco_rerouted $start_wires $end_wires]
set new_nets 0
dict for {name mark} $end_wires {
  if {![dict exists $start_wires $name]} {
    incr new_nets
  }
}
set fill_removed 0
foreach name $removed {
  if {[lsearch -exact -index 0 $fill $name] >= 0} {
    incr fill_removed
  }
}
set handle [open $eco_dir/changes.txt w]
puts $handle "new_registers [dict size $::eco_registers]"
puts $handle "cells_added [llength $::eco_added]"
puts $handle "repair_cells_added $repair_added"
puts $handle "repair_cells_removed $repair_removed"
puts $handle "repair_cells_resized $repair_resized"
puts $handle "cells_swept [llength $::eco_swept]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "fill_removed $fill_removed"
puts $handle "fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_ECO_*]]"
puts $handle "old_cone_cells [lindex $old_cones 0]"
puts $handle "old_cone_input_pins [lindex $old_cones 1]"
puts $handle "old_cone_output_pins [lindex $old_cones 2]"
puts $handle "old_cone_nets [lindex $old_cones 3]"
puts $handle "nets_existing_touched $dropped"
puts $handle "nets_removed [expr {[dict size $start_wires] - ([dict size $end_wires] - $new_nets)}]"
puts $handle "nets_touched [dict size $::eco_touched]"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "nets_new $new_nets"
puts $handle "chain_lengths $lengths"
puts $handle "chain_limit $chain_limit"
close $handle
set handle [open $eco_dir/swept.txt w]
foreach entry $::eco_swept {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $eco_dir/added.txt w]
foreach inst $::eco_added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
dict for {key leaf} $clock_leaves {
  puts $handle "# clock $key $leaf"
}
dict for {key entry} $stitched {
  puts $handle "# scan $key chain [lindex $entry 0] after [lindex $entry 1]"
}
close $handle
# List what [frozen] of the sign-off configuration excepts: the swept
# cells and the new registers, plain names as sign-off prints them
set handle [open $eco_dir/frozen_except.txt w]
puts $handle "# swept"
foreach entry $::eco_swept {
  puts $handle [lindex $entry 0]
}
puts $handle "# registers"
foreach key $::eco_new_registers {
  puts $handle [eco_plain [[dict get $::eco_registers $key] getName]]
}
close $handle
set handle [open $eco_dir/rerouted.txt w]
puts $handle [join $rerouted "\n"]
close $handle

# Write the routed layout for the flow's final step
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_0_base.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_layout: done"
if {$::eco_check_faults > 0} {
  error "eco_layout: the routed layout has $::eco_check_faults check faults (ECO_DIR/checks.txt)"
}
# The ECO's goal is a layout that meets timing without repair cells: the
# patched logic meets setup in synthesis, and the copy keeps its cells.
# Cells that the repair adds fail the stage (ECO_DIR/changes.txt counts
# them); ECO_REPAIR_CELLS_MAX raises the bar for a trial.
set repair_max 0
if {[info exists ::env(ECO_REPAIR_CELLS_MAX)] && $::env(ECO_REPAIR_CELLS_MAX) ne ""} {
  set repair_max $::env(ECO_REPAIR_CELLS_MAX)
}
if {$repair_added > $repair_max} {
  error "eco_layout: the setup repair added $repair_added cells, over $repair_max (ECO_DIR/changes.txt)"
}
