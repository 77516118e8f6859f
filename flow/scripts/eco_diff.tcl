# ECO difference: new and changed end points of the patched netlist
#
# Sourced in a layout session that holds the routed base database: its
# masters give pin directions, and its nets are the ones a copy may reuse.
# Reads from the environment:
#   DESIGN_NAME       the top module
#   ECO_NEW_NETLIST   the patched RTL's netlist, from the project's synthesis
#   ECO_BASE_NETLIST  the netlist that the routed base was built from
#   ECO_LIBS          the synthesis libraries (Liberty functions)
#   ECO_REUSE         1: the copy stops at nets that the base already
#                     computes, proved equal; 0: whole cones are copied
#   ECO_THREADS       threads for eqcheck
#   ECO_DIR           report folder
# Leaves for eco_patch.tcl: ::eco_new (the patched netlist, indexed),
# ::eco_new_registers (register keys), ::eco_changed (end points
# {kind key inst pin} whose signal changed), ::eco_reuse (patched net ->
# base net), ::eco_copy (cells of the patched netlist to copy).
# Writes ECO_DIR/diff.txt (one line per new register, changed end point and
# reused net, and a summary) and ECO_DIR/eq/ (eqcheck's inputs and reports).
#
# Method: both netlists are cut at registers, macros and ports. eqcheck
# compares every end point (register and macro input pins, output ports)
# of the two cuts by name. Points that it finds different move to the
# changed list and the check runs again, until the rest is proved equal.
# The same loop proves each reuse candidate: a net of the copy whose
# simulated value equals a base net's.

source [file join [file dirname [info script]] eco_netlist.tcl]
interp recursionlimit {} 20000

# Patterns for the reuse candidates' simulation
set eco_sim_patterns 512
set eco_sim_seed 20260101
# A copy that reads a base net adds a load to the base's driver, which the
# ECO may not size. At 1.1 GHz a reused net of an INVx1 took a long wire to
# the copy and 310 ps of slew, and a base clock gate enable missed setup by
# 7.2 ps (trial x-c2, run grade_2): reuse only nets of drive 2 or more.
set eco_reuse_min_drive 2
# Rounds of the proof before it gives up. eqcheck names at most 16
# differing points a round; the 1.1 GHz patch, whose corrector word is
# selected at the decode edge, needs more than 12 rounds (12 rounds moved
# 192 points and had not settled).
set eco_max_rounds 64

set eco_top $::env(DESIGN_NAME)
set eco_dir $::env(ECO_DIR)
set eq_dir [file normalize $eco_dir/eq]
file mkdir $eq_dir/in

# Take tcllib's json from the system tclsh's package path if the layout
# tool's Tcl lacks it
if {[catch {package require json}]} {
  lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

# Clock gate signature: the sorted register keys that its GCLK clocks.
# Returns a dict of gate instance name to signature, for a netlist as
# eco_read_netlist returns it.
proc eco_gate_signatures {netlist} {
  set clocked [dict create]
  dict for {name inst} [dict get $netlist insts] {
    lassign $inst master pins
    if {[dict exists $pins CLK] && ![string match "ICG*" $master]} {
      dict lappend clocked [dict get $pins CLK] [eco_register_key $name]
    }
  }
  set signatures [dict create]
  dict for {name inst} [dict get $netlist insts] {
    lassign $inst master pins
    if {[string match "ICG*" $master] && [dict exists $pins GCLK]} {
      set net [dict get $pins GCLK]
      set keys {}
      if {[dict exists $clocked $net]} {
        set keys [lsort [dict get $clocked $net]]
      }
      dict set signatures $name $keys
    }
  }
  return $signatures
}

# Synthesis numbers its clock gates (clockgate$_N) in an order that a
# change elsewhere shifts, so a gate's name is no identity. Each gate of the
# patched netlist that clocks exactly the registers of one base gate takes
# that gate's name; a gate that matches none keeps its own name, or, where
# a matched gate takes that name, becomes eco_NAME, a new gate. Returns the
# patched netlist renamed and the renames (old name to new name).
proc eco_align_gates {new base} {
  set base_by_signature [dict create]
  dict for {name keys} [eco_gate_signatures $base] {
    if {[llength $keys] > 0} {
      dict set base_by_signature $keys $name
    }
  }
  set base_insts [dict get $base insts]
  set renames [dict create]
  set targets [dict create]
  set unmatched {}
  set matched 0
  dict for {name keys} [eco_gate_signatures $new] {
    if {[llength $keys] > 0 && [dict exists $base_by_signature $keys]} {
      set target [dict get $base_by_signature $keys]
      incr matched
      dict set targets $target 1
      if {$target ne $name} {
        dict set renames $name $target
      }
    } else {
      lappend unmatched $name
    }
  }
  # A gate that matches none keeps its name, unless a matched gate takes it
  foreach name $unmatched {
    if {[dict exists $targets $name]} {
      dict set renames $name "eco_$name"
    }
  }
  set insts [dict create]
  dict for {name inst} [dict get $new insts] {
    if {[dict exists $renames $name]} {
      set name [dict get $renames $name]
    }
    if {[dict exists $insts $name]} {
      error "eco_diff: two clock gates of the patched netlist take the name $name"
    }
    dict set insts $name $inst
  }
  puts "eco_diff: clock gates matched to base gates by their registers: $matched, renamed [dict size $renames]"
  dict set new insts $insts
  return [list $new $renames]
}

# Write the patched netlist's text with its clock gates renamed (renames:
# old name to new name), statement by statement, to path
proc eco_write_aligned {source path renames} {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  set out {}
  foreach statement [split $text ";"] {
    set trimmed [string trim $statement]
    if {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\(} $trimmed -> master name]} {
      set plain [eco_plain $name]
      if {[dict exists $renames $plain]} {
        set target [dict get $renames $plain]
        set at [string first [string trim $name] $statement]
        set statement "[string range $statement 0 [expr {$at - 1}]]\\$target [string range $statement [expr {$at + [string length [string trim $name]]}] end]"
      }
    }
    lappend out $statement
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out ";"]
  close $handle
}

# Read and index both netlists
puts "eco_diff: reading $::env(ECO_NEW_NETLIST)"
set eco_new_read [eco_read_netlist $::env(ECO_NEW_NETLIST) $eco_top]
puts "eco_diff: reading $::env(ECO_BASE_NETLIST)"
set eco_base_read [eco_read_netlist $::env(ECO_BASE_NETLIST) $eco_top]
lassign [eco_align_gates $eco_new_read $eco_base_read] eco_new_aligned eco_gate_renames
set ::eco_new [eco_index $eco_new_aligned]
# Later steps read the patched netlist's text (eco_splice.tcl): give them
# the renamed copy
if {[dict size $eco_gate_renames] > 0} {
  set eco_aligned_path [file normalize $eco_dir/patched_aligned.v]
  eco_write_aligned $::env(ECO_NEW_NETLIST) $eco_aligned_path $eco_gate_renames
  set ::env(ECO_NEW_NETLIST) $eco_aligned_path
  puts "eco_diff: patched netlist with its clock gates renamed: $eco_aligned_path"
}
set ::eco_base [eco_index $eco_base_read]

# Check that the ports agree: the ECO adds and removes none
foreach side {inputs outputs} {
  if {[lsort [dict get $::eco_new $side]] ne [lsort [dict get $::eco_base $side]]} {
    error "eco_diff: the $side of the two netlists differ"
  }
}

# Map the base's register and macro keys to its instance names
set ::eco_base_insts [dict create]
foreach point [eco_endpoints $::eco_base] {
  lassign $point kind key inst pin
  if {$kind eq "inst"} {
    dict set ::eco_base_insts $key $inst
  }
}

# Collect the patched netlist's end points and its new registers
set new_points [dict create]
set ::eco_new_registers {}
foreach point [eco_endpoints $::eco_new] {
  lassign $point kind key inst pin
  if {$kind eq "inst" && ![dict exists $::eco_base_insts $key]} {
    if {[lsearch -exact $::eco_new_registers $key] < 0} {
      lappend ::eco_new_registers $key
    }
    continue
  }
  dict set new_points "$kind|$key|$pin" $point
}

# Stop on base registers that the patched netlist lacks
set lost {}
dict for {key inst} $::eco_base_insts {
  set found 0
  foreach point [dict values $new_points] {
    if {[lindex $point 1] eq $key} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend lost $key
  }
}
if {[llength $lost] > 0} {
  error "eco_diff: the patched netlist drops [llength $lost] registers ([lrange $lost 0 4]); this ECO adds and changes only"
}

# Net at an end point of a netlist, or "" where the pin is open
proc eco_point_net {netlist point} {
  lassign $point kind key inst pin
  if {$kind eq "port"} {
    return $inst
  }
  set pins [lindex [dict get $netlist insts $inst] 1]
  if {![dict exists $pins $pin]} {
    return ""
  }
  return [dict get $pins $pin]
}

# The base end point of the same name
proc eco_base_point {point} {
  lassign $point kind key inst pin
  if {$kind eq "port"} {
    return $point
  }
  return [list $kind $key [dict get $::eco_base_insts $key] $pin]
}

# Cut-out inputs of a netlist: ports, register and macro outputs
proc eco_cut_inputs {netlist} {
  set names [dict create]
  dict for {net driver} [dict get $netlist driver] {
    set cut [eco_cut_name $netlist $net]
    if {![string match "n|*" $cut]} {
      dict set names $cut 1
    }
  }
  return [dict keys $names]
}
set ::eco_cut_inputs [lsort -unique [concat [eco_cut_inputs $::eco_new] [eco_cut_inputs $::eco_base]]]

# Prove pairs of nets equal: pairs is a list of {name new_net base_net
# ?invert?}; with invert 1 the new net is proved the base net's complement.
# Returns the names that eqcheck finds different; the others are proved.
proc eco_prove {label pairs} {
  global eq_dir eco_max_rounds
  set libs {}
  foreach lib $::env(ECO_LIBS) {
    lappend libs --lib $lib
  }
  set open $pairs
  set different {}
  for {set round 1} {$round <= $eco_max_rounds} {incr round} {
    if {[llength $open] == 0} {
      return $different
    }
    # Write both cuts with the pairs still open
    set new_outputs {}
    set base_outputs {}
    foreach pair $open {
      lassign $pair name new_net base_net invert
      lappend new_outputs [list "e|$name" $new_net]
      lappend base_outputs [list "e|$name" $base_net $invert]
    }
    eco_write_cut $::eco_base $eq_dir/in/base_cut.v eco_cut $::eco_cut_inputs $base_outputs
    eco_write_cut $::eco_new $eq_dir/in/new_cut.v eco_cut $::eco_cut_inputs $new_outputs
    # Run eqcheck in its folder, inputs one folder below
    set report $eq_dir/report_${label}_$round.json
    set here [pwd]
    cd $eq_dir
    catch {exec eqcheck in/base_cut.v in/new_cut.v --top eco_cut {*}$libs \
      --threads $::env(ECO_THREADS) --report $report --log $eq_dir/eq_${label}_$round.log}
    cd $here
    set handle [open $report r]
    set result [json::json2dict [read $handle]]
    close $handle
    set verdict [dict get $result verdict]
    puts "eco_diff: $label round $round, [llength $open] pairs, $verdict"
    if {$verdict eq "EQUIVALENT"} {
      return $different
    }
    if {$verdict ne "NOT-EQUIVALENT"} {
      error "eco_diff: eqcheck gave $verdict ($eq_dir/eq_${label}_$round.log)"
    }
    # Move the failing and undecided pairs out
    set failing {}
    set diagnosis [dict get $result diagnosis]
    foreach entry [concat [dict get $diagnosis failing] [dict get $diagnosis open]] {
      if {[dict exists $entry golden]} {
        lappend failing [dict get $entry golden]
      } else {
        lappend failing $entry
      }
    }
    foreach entry [dict get [dict get $result comparison] differences] {
      lappend failing [dict get $entry golden]
    }
    set kept {}
    foreach pair $open {
      if {[lsearch -exact $failing "e|[lindex $pair 0]"] >= 0} {
        lappend different [lindex $pair 0]
      } else {
        lappend kept $pair
      }
    }
    if {[llength $kept] == [llength $open]} {
      error "eco_diff: eqcheck found a difference that names no pair ($label round $round)"
    }
    set open $kept
  }
  error "eco_diff: $label pairs not settled in $eco_max_rounds rounds"
}

# Compare every end point that both netlists connect
# A pin open in one netlist and connected in the other has changed.
set ::eco_changed {}
set pairs {}
dict for {name point} $new_points {
  set new_net [eco_point_net $::eco_new $point]
  set base_net [eco_point_net $::eco_base [eco_base_point $point]]
  if {$new_net eq "" && $base_net eq ""} {
    continue
  }
  if {$new_net eq "" || $base_net eq ""} {
    lappend ::eco_changed $point
    continue
  }
  lappend pairs [list $name $new_net $base_net]
}
foreach name [eco_prove points $pairs] {
  lappend ::eco_changed [dict get $new_points $name]
}
puts "eco_diff: [expr {[llength $pairs] - [llength $::eco_changed]}] end points proved unchanged, [llength $::eco_changed] changed"

# Stop on changed clock, reset or set pins of existing registers
foreach point $::eco_changed {
  lassign $point kind key inst pin
  if {$kind eq "inst" && $pin ni {D ENA}} {
    error "eco_diff: pin $pin of $key changed; this ECO rewires only data and enables"
  }
}

# Nets that the copy starts from: changed end points and new registers' pins
proc eco_copy_roots {} {
  set roots {}
  foreach point $::eco_changed {
    set net [eco_point_net $::eco_new $point]
    if {$net ne ""} {
      lappend roots $net
    }
  }
  dict for {inst entry} [dict get $::eco_new insts] {
    lassign $entry master pins
    if {[lsearch -exact $::eco_new_registers [eco_register_key $inst]] < 0} {
      continue
    }
    set outputs [eco_master_outputs $master]
    dict for {pin net} $pins {
      if {[lsearch -exact $outputs $pin] < 0} {
        lappend roots $net
      }
    }
  }
  return $roots
}

# Cells to copy: the union of the roots' cones, cut at the stop nets
proc eco_copy_cells {stops} {
  set cells [dict create]
  foreach root [eco_copy_roots] {
    foreach cell [eco_cone $::eco_new $root $stops] {
      dict set cells $cell 1
    }
  }
  return [dict keys $cells]
}
set full_copy [eco_copy_cells [dict create]]

# Base nets that the routed base still has, with a driver
proc eco_routed_base_nets {} {
  set routed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set routed [eco_plain [$net getName]] 1
        break
      }
    }
  }
  set nets {}
  dict for {net driver} [dict get $::eco_base driver] {
    if {[lindex $driver 0] ne "cell" || ![dict exists $routed $net]} {
      continue
    }
    set master [lindex [dict get $::eco_base insts [lindex $driver 1]] 0]
    if {[eco_drive $master] < $::eco_reuse_min_drive} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Drive strength of a kit cell from its name (FUNCTIONx<drive>[f]_ASAP7_*:
# x1 = 1, x1p5 = 1.5, xp5 = 0.5, xp67 = 0.67); 0 for a name without one
proc eco_drive {master} {
  if {![regexp {x(\d*)(p(\d+))?f?_ASAP7} $master -> whole - fraction]} {
    return 0
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}

# Reuse candidates: copy outputs whose simulated word a base net shares,
# or whose word is a base net's complement (the copy then reads that net
# through a new inverter). Constant words are left out: those nets keep
# their copied logic. A base net of the same word comes before one of the
# complement.
proc eco_reuse_candidates {} {
  global eco_sim_patterns eco_sim_seed
  eco_read_functions $::env(ECO_LIBS)
  eco_sim_setup $eco_sim_patterns $eco_sim_seed
  set by_word [dict create]
  foreach net [eco_routed_base_nets] {
    set word [eco_net_word base $::eco_base $net]
    if {![dict exists $by_word $word]} {
      dict set by_word $word $net
    }
  }
  set candidates {}
  set index 0
  foreach cell [eco_copy_cells [dict create]] {
    lassign [dict get $::eco_new insts $cell] master pins
    foreach pin [eco_master_outputs $master] {
      if {![dict exists $pins $pin]} {
        continue
      }
      set net [dict get $pins $pin]
      set word [eco_net_word new $::eco_new $net]
      if {$word == 0 || $word == $::eco_sim_mask} {
        continue
      }
      set complement [expr {$word ^ $::eco_sim_mask}]
      if {[dict exists $by_word $word]} {
        lappend candidates [list "r$index" $net [dict get $by_word $word] 0]
      } elseif {[dict exists $by_word $complement]} {
        lappend candidates [list "r$index" $net [dict get $by_word $complement] 1]
      } else {
        continue
      }
      incr index
    }
  }
  return $candidates
}

# Prove the reuse candidates and keep those that hold
set ::eco_reuse [dict create]
set ::eco_reuse_inverted [dict create]
set reuse_on [expr {[info exists ::env(ECO_REUSE)] && $::env(ECO_REUSE) eq "1"}]
if {$reuse_on} {
  set candidates [eco_reuse_candidates]
  set refused [eco_prove reuse $candidates]
  foreach candidate $candidates {
    lassign $candidate name new_net base_net invert
    if {[lsearch -exact $refused $name] < 0} {
      dict set ::eco_reuse $new_net $base_net
      if {$invert} {
        dict set ::eco_reuse_inverted $new_net 1
      }
    }
  }
  puts "eco_diff: [dict size $::eco_reuse] of [llength $candidates] reuse candidates proved ([dict size $::eco_reuse_inverted] as complements)"
}
set ::eco_copy [eco_copy_cells $::eco_reuse]
# Reused complements that the copy reads: each gets one new inverter
proc eco_used_inverters {} {
  set used [dict create]
  foreach cell $::eco_copy {
    dict for {pin net} [lindex [dict get $::eco_new insts $cell] 1] {
      if {[dict exists $::eco_reuse_inverted $net]} {
        dict set used $net 1
      }
    }
  }
  foreach cell [dict keys [dict get $::eco_new insts]] {
    if {[lsearch -exact $::eco_new_registers [eco_register_key $cell]] < 0} {
      continue
    }
    dict for {pin net} [lindex [dict get $::eco_new insts $cell] 1] {
      if {[dict exists $::eco_reuse_inverted $net]} {
        dict set used $net 1
      }
    }
  }
  foreach point $::eco_changed {
    set net [eco_point_net $::eco_new $point]
    if {[dict exists $::eco_reuse_inverted $net]} {
      dict set used $net 1
    }
  }
  return [dict size $used]
}
set ::eco_inverters [eco_used_inverters]

# Count the tie cells in a cone: the constants that a bit could take
proc eco_cone_ties {netlist net} {
  set ties 0
  set drivers [dict get $netlist driver]
  set inputs [list $net]
  foreach cell [eco_cone $netlist $net [dict create]] {
    lappend inputs {*}[dict values [lindex [dict get $netlist insts $cell] 1]]
  }
  foreach input [lsort -unique $inputs] {
    if {[dict exists $drivers $input] && [lindex [dict get $drivers $input] 0] in {tie0 tie1}} {
      incr ties
    }
  }
  return $ties
}

# Count the input and output pins of a set of patched-netlist cells
# Constant inputs count apart: each gets a tie cell of its own.
proc eco_pin_counts {cells} {
  set inputs 0
  set outputs 0
  set constants 0
  set drivers [dict get $::eco_new driver]
  foreach cell $cells {
    lassign [dict get $::eco_new insts $cell] master pins
    set out_pins [eco_master_outputs $master]
    dict for {pin net} $pins {
      if {[lsearch -exact $out_pins $pin] >= 0} {
        incr outputs
      } elseif {[dict exists $drivers $net] && [lindex [dict get $drivers $net] 0] in {tie0 tie1}} {
        incr constants
      } else {
        incr inputs
      }
    }
  }
  return [list $inputs $outputs $constants]
}
set register_cells {}
dict for {inst entry} [dict get $::eco_new insts] {
  if {[lsearch -exact $::eco_new_registers [eco_register_key $inst]] >= 0} {
    lappend register_cells $inst
  }
}
# Count the distinct nets that feed the copy and the new registers from
# outside the copy: existing nets (leaves and reused nets) that gain loads
proc eco_feeding_nets {cells} {
  set inside [dict create]
  set drivers [dict get $::eco_new driver]
  foreach cell $::eco_copy {
    dict set inside $cell 1
  }
  set nets [dict create]
  foreach cell $cells {
    lassign [dict get $::eco_new insts $cell] master pins
    set out_pins [eco_master_outputs $master]
    dict for {pin net} $pins {
      if {[lsearch -exact $out_pins $pin] >= 0 || ![dict exists $drivers $net]} {
        continue
      }
      lassign [dict get $drivers $net] kind name
      if {$kind in {tie0 tie1} || ($kind eq "cell" && [dict exists $inside $name])} {
        continue
      }
      if {$kind eq "register" && [lsearch -exact $::eco_new_registers [eco_register_key $name]] >= 0} {
        continue
      }
      dict set nets $net 1
    }
  }
  return [dict size $nets]
}
lassign [eco_pin_counts $full_copy] full_inputs full_outputs full_constants
lassign [eco_pin_counts $::eco_copy] copy_inputs copy_outputs copy_constants
lassign [eco_pin_counts $register_cells] register_inputs register_outputs register_constants

# Write the report
set report [open $eco_dir/diff.txt w]
puts $report "# ECO difference: $::env(ECO_NEW_NETLIST) against $::env(ECO_BASE_NETLIST)"
puts $report "# new_register KEY MASTER"
puts $report "# changed KIND KEY PIN TIES_IN_BASE_CONE TIES_IN_NEW_CONE"
puts $report "# reused NEW_NET BASE_NET"
puts $report "# reused_complement NEW_NET BASE_NET: NEW_NET is BASE_NET inverted"
dict for {inst entry} [dict get $::eco_new insts] {
  if {[lsearch -exact $::eco_new_registers [eco_register_key $inst]] >= 0} {
    puts $report "new_register [eco_register_key $inst] [lindex $entry 0]"
  }
}
foreach point $::eco_changed {
  lassign $point kind key inst pin
  set new_net [eco_point_net $::eco_new $point]
  set base_net [eco_point_net $::eco_base [eco_base_point $point]]
  set base_ties [expr {$base_net eq "" ? 0 : [eco_cone_ties $::eco_base $base_net]}]
  set new_ties [expr {$new_net eq "" ? 0 : [eco_cone_ties $::eco_new $new_net]}]
  puts $report "changed $kind $key $pin $base_ties $new_ties"
}
dict for {new_net base_net} $::eco_reuse {
  if {[dict exists $::eco_reuse_inverted $new_net]} {
    puts $report "reused_complement $new_net $base_net"
  } else {
    puts $report "reused $new_net $base_net"
  }
}
# The copy's cells and pins count the inverters of reused complements
puts $report "summary new_registers [llength $::eco_new_registers] changed_points [llength $::eco_changed] copy_cells [expr {[llength $::eco_copy] + $::eco_inverters}] copied_logic_cells [llength $::eco_copy] reuse_inverters $::eco_inverters full_cone_cells [llength $full_copy] reused_nets [dict size $::eco_reuse] reused_complements [dict size $::eco_reuse_inverted] reuse $reuse_on"
puts $report "pins full_cone_inputs $full_inputs full_cone_outputs $full_outputs copy_inputs [expr {$copy_inputs + $::eco_inverters}] copy_outputs [expr {$copy_outputs + $::eco_inverters}] register_inputs $register_inputs register_outputs $register_outputs tie_cells [expr {$copy_constants + $register_constants}] feeding_nets [eco_feeding_nets [concat $::eco_copy $register_cells]]"
close $report
puts "eco_diff: [llength $::eco_new_registers] new registers, [llength $::eco_changed] changed end points"
puts "eco_diff: [llength $::eco_copy] cells to copy and $::eco_inverters inverters of reused complements ([llength $full_copy] in the whole cones)"
