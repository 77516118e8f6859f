# ECO sign-off block: the [frozen] table and the ECO's goals
#
# Run with tclsh (flow/eco.mk, target eco-frozen).
# Reads ECO_REPAIR_CELLS_MAX (flow/eco.mk), ECO_DIR/diff.txt (eco_diff.tcl),
# ECO_DIR/changes.txt and
# ECO_DIR/frozen_except.txt (eco_layout.tcl), and ECO_START (the 1.2 top's
# final DEF, relative to the project's root).
# Writes ECO_OUT: a TOML fragment for signoff/hce_top_eco1.toml with the
# [frozen] table (keep: placement, pins, outline, clock tree; except: the
# swept cells and the new registers) and one [[goal]] per figure, each
# bound derived from the patched netlist and the routed base as below.
#
# Bounds, from counts made before the layout is edited:
#   cells_moved    0: no existing cell may move.
#   cells_resized  0: the ECO sizes no cell.
#   cells_added    C + B: C = copied cells + new registers + their tie
#                  cells; B = ECO_REPAIR_CELLS_MAX, the most cells that the
#                  repair (tools/eco_repair.tcl) may add before eco-route
#                  fails: 0 by default, since the repair only sizes.
#                  (Release 1.4 set B = C, one repair cell per new cell.)
#   cells_removed  logic cells in the base's fan-in cones of the changed
#                  end points: the most that the sweep can remove.
#   nets_rerouted  N + 2 T, where
#                  N = new nets: outputs of the copy, of the new registers
#                      and of their tie cells, and one more per cell of
#                      the repair's bar B;
#                  T = existing nets that the edit touches: the distinct
#                      nets that feed the copy and the new registers from
#                      outside it, three more per new register (clock
#                      leaf, scan enable, chain link), and the distinct
#                      nets on the pins of the base's cones (each of them
#                      either removed or losing a load);
#                  and T once more for neighbours that the router moves:
#                  an allowance of one neighbour per touched net, which no
#                  count before the layout gives.

# Existing nets a new scan flop joins beyond its data pins: the clock
# leaf, the scan enable and the chain link it cuts
set register_nets 3

# Read "key value key value ..." lines into a dict
proc read_figures {path} {
  set figures [dict create]
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set words [split [string trim $line]]
    if {[lindex $words 0] in {summary pins}} {
      set words [lrange $words 1 end]
    }
    if {[llength $words] % 2 == 0} {
      foreach {key value} $words {
        if {[string is integer -strict $value]} {
          dict set figures $key $value
        }
      }
    }
  }
  close $handle
  return $figures
}

# Read a setting; a missing one stops the run
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_frozen: $name is not set"
    exit 1
  }
  return $::env($name)
}
set dir [setting ECO_DIR]
set diff [read_figures $dir/diff.txt]
set changes [read_figures $dir/changes.txt]
foreach {source key} {diff copy_cells diff new_registers diff copy_outputs diff copy_inputs
  diff register_outputs diff feeding_nets changes old_cone_cells changes old_cone_nets
  diff tie_cells} {
  if {![dict exists [set $source] $key]} {
    puts stderr "eco_frozen: no figure $key in $source"
    exit 1
  }
}
proc figure {source key} {
  return [dict get [uplevel #0 set $source] $key]
}

# Derive the bounds
set registers [figure diff new_registers]
set copied [expr {[figure diff copy_cells] + $registers + [figure diff tie_cells]}]
set repair_bar [setting ECO_REPAIR_CELLS_MAX]
if {![string is integer -strict $repair_bar] || $repair_bar < 0} {
  puts stderr "eco_frozen: ECO_REPAIR_CELLS_MAX is $repair_bar, not a count"
  exit 1
}
set added [expr {$copied + $repair_bar}]
set removed [figure changes old_cone_cells]
set new_nets [expr {[figure diff copy_outputs] + [figure diff register_outputs] + [figure diff tie_cells] + $repair_bar}]
set touched [expr {[figure diff feeding_nets] + $register_nets * $registers + [figure changes old_cone_nets]}]
set rerouted [expr {$new_nets + 2 * $touched}]

# Read the names to except
set swept {}
set new {}
set handle [open $dir/frozen_except.txt r]
set group ""
while {[gets $handle line] >= 0} {
  if {[string match "# *" $line]} {
    set group [lindex $line 1]
    continue
  }
  if {$group eq "swept"} {
    lappend swept $line
  } elseif {$group eq "registers"} {
    lappend new $line
  }
}
close $handle

# Write the fragment
set handle [open [setting ECO_OUT] w]
puts $handle "# ECO_FROZEN_BEGIN"
puts $handle "# Written by flow/scripts/eco_frozen.tcl (make eco-frozen) from the ECO's"
puts $handle "# layout records; copy it here whole after a new ECO layout."
puts $handle "\[frozen\]"
puts $handle "start = \"[setting ECO_START]\""
puts $handle "keep = \[\"placement\", \"pins\", \"outline\", \"clock_tree\"\]"
puts $handle "# The swept cells ([llength $swept]): logic that the changed end points"
puts $handle "# no longer read, removed; and the new registers ([llength $new]), which"
puts $handle "# join the clock tree as sinks."
puts $handle "except = \["
foreach name [concat $swept $new] {
  puts $handle "  \"$name\","
}
puts $handle "\]"
puts $handle "reason = \"ECO 1 (revision 2) removes the listed logic cells, which the rewired end points left without a load, and adds the listed registers of the limit events register, each hung on the nearest leaf of its clock's tree; no other cell, pin, outline edge or tree cell changes\""
puts $handle ""
puts $handle "# ECO goals; the derivation is in flow/scripts/eco_frozen.tcl and runs/eco_1.rst"
foreach {name bound} [list cells_moved 0 cells_resized 0 cells_added $added cells_removed $removed nets_rerouted $rerouted] {
  puts $handle "\[\[goal\]\]"
  puts $handle "figure = \"$name\""
  puts $handle "max = $bound"
}
puts $handle "# ECO_FROZEN_END"
close $handle
puts "eco_frozen: added <= $added, removed <= $removed, rerouted <= $rerouted ($new_nets new, $touched touched)"
