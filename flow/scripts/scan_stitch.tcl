# Scan chain stitching by placement

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
# Hooks run inside a procedure, so the procedures share this by its global name.
set ::scan_lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$::scan_lockup_master eq "NULL"} {
  utl::error FLW 131 "scan_stitch: no lockup cell $::env(SCAN_LOCKUP_CELL)"
}
set ::scan_gate_master [$db findMaster $::env(SCAN_OUT_GATE_CELL)]
if {$::scan_gate_master eq "NULL"} {
  utl::error FLW 136 "scan_stitch: no scan output gate cell $::env(SCAN_OUT_GATE_CELL)"
}
set ::scan_port_buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER_CELL)]
if {$::scan_port_buffer_master eq "NULL"} {
  utl::error FLW 137 "scan_stitch: no scan output buffer cell $::env(SCAN_OUT_BUFFER_CELL)"
}

# Clock of each register, by the constraints' clocks
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 132 "scan_stitch: [$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops into $chains chains"

# Cut into stripes by x, lengths within one flop
set flops [lsort -integer -index 1 $flops]
set stripes {}
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set size [expr {($total * ($k + 1)) / $chains - ($total * $k) / $chains}]
  lappend stripes [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
}

# Order each stripe north on its west half and south on its east half
# Both chain ends then sit at the south edge, next to the scan ports.
proc stitch_order {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  return [concat $west $east]
}

# Order a stripe clock by clock, the largest group first
# Each chain then changes clock at most once per extra clock.
proc stitch_group_order {stripe clocks} {
  set groups [dict create]
  foreach entry $stripe {
    set name [[lindex $entry 0] getName]
    set clock ""
    if {[dict exists $clocks $name]} {
      set clock [dict get $clocks $name]
    }
    dict lappend groups $clock $entry
  }
  set sizes {}
  dict for {clock members} $groups {
    lappend sizes [list $clock [llength $members]]
  }
  set order {}
  foreach pair [lsort -integer -decreasing -index 1 $sizes] {
    lappend order {*}[stitch_order [dict get $groups [lindex $pair 0]]]
  }
  return $order
}

# Net on an output pin, made if the pin is open
proc stitch_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch behind a flop, on that flop's clock net
proc stitch_lockup {flop name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::scan_lockup_master $name]
  [$latch findITerm D] connect [stitch_output_net $flop QN]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set location [$flop getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $latch
}

# Chain end gated by the scan enable, and a buffer at the port
# Outside shift the scan output is then constant, so no functional or
# capture path ends at it through the latch, which opens on the falling edge.
# The port takes a buffer of its own, kept through repair, since the gate
# comes after the flow's port buffering.
proc stitch_out_gate {latch port_net name} {
  set block [ord::get_db_block]
  set location [$latch getLocation]
  set gate [odb::dbInst_create $block $::scan_gate_master $name]
  set net [odb::dbNet_create $block "${name}_a"]
  [$latch findITerm Q] connect $net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [scan_enable_net]
  set gated [odb::dbNet_create $block "${name}_y"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $::scan_port_buffer_master "${name}_buf"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
  foreach inst [list $gate $buffer] {
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
  }
  return $gate
}

# Port net, freed of the constant that the source left on an output
# Synthesis may drive it from a tie cell, or through a buffer from one.
proc stitch_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 133 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match "TIE*" $master]} {
      $iterm disconnect
      scan_drop_idle_tie $driver
    } elseif {[string match "BUF*" $master] && [scan_net_is_constant [[$driver findITerm A] getNet]]} {
      set source [[$driver findITerm A] getNet]
      $iterm disconnect
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      foreach tie_iterm [$source getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          scan_drop_idle_tie [$tie_iterm getInst]
        }
      }
    } else {
      utl::error FLW 134 "scan_stitch: $name is driven by [$driver getName] ($master)"
    }
  }
  return $net
}

# Stitch each chain, and list its order
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance clock"
set latches 0
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set order [stitch_group_order [lindex $stripes $k] $clock_of]

  # End no chain on a synchronizer's first stage
  if {[info exists ::env(SCAN_AVOID_LAST)]} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
      set name [[lindex $order $i 0] getName]
      set avoided 0
      foreach pattern $::env(SCAN_AVOID_LAST) {
        if {[string match $pattern $name]} {
          set avoided 1
        }
      }
      if {!$avoided} {
        break
      }
    }
    if {$i != $last} {
      set end [lindex $order $last]
      lset order $last [lindex $order $i]
      lset order $i $end
    }
  }
  set scan_in [stitch_port_net [format $::env(SCAN_IN_FORMAT) $k]]
  set scan_out [stitch_port_net [format $::env(SCAN_OUT_FORMAT) $k]]
  set previous ""
  set previous_clock ""
  set index 0
  foreach entry $order {
    set flop [lindex $entry 0]
    set clock ""
    if {[dict exists $clock_of [$flop getName]]} {
      set clock [dict get $clock_of [$flop getName]]
    }
    puts $listing "$k $index [$flop getName] $clock"
    set si [$flop findITerm SI]
    if {$previous eq ""} {
      $si connect $scan_in
    } elseif {$clock ne $previous_clock} {
      set latch [stitch_lockup $previous "scan_lockup_${k}_${index}"]
      set net [odb::dbNet_create $block "scan_lockup_${k}_${index}_q"]
      [$latch findITerm Q] connect $net
      $si connect $net
      incr latches
    } else {
      $si connect [stitch_output_net $previous QN]
    }
    set previous $flop
    set previous_clock $clock
    incr index
  }
  set latch [stitch_lockup $previous "scan_lockup_${k}_end"]
  stitch_out_gate $latch $scan_out "scan_out_gate_${k}"
  incr latches
  lappend lengths [llength $order]
}
close $listing
puts "scan_stitch: chain lengths $lengths, $latches lockup latches, $chains output gates and port buffers"

# Supply pins of the latches and gates
source [file join [file dirname [info script]] supplies.tcl]

# Balance within 2 percent
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 0 && ($longest - $shortest) > 0.02 * $longest} {
  utl::error FLW 135 "scan_stitch: chains $shortest to $longest are not within 2%"
}
