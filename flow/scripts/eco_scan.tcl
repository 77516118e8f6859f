# ECO scan: new scan flops into the nearest top chain of their clock
#
# Sourced by eco_layout.tcl. Works on the database of the session.
# Reads SCAN_CHAINS, SCAN_IN_FORMAT and SCAN_OUT_FORMAT (the flow's scan
# settings). Procedures:
#   eco_trace_chains     each chain's elements from scan_in to scan_out
#   eco_clock_port       the clock port of a register, through the tree
#   eco_stitch           puts a new flop behind its nearest chain flop
#   eco_write_chains     the chain listing in the flow's format
# Writes the listing only (eco_write_chains).
#
# A chain runs scan_in[k] -> SDFH SI ... QN -> SI ... -> lockup latch (DLL)
# -> scan output gate (AND2 with the scan enable) -> port buffer ->
# scan_out[k], with repeaters anywhere on the links; each SDFH inverts.

# Cell classes of a chain, by the kit's master names
set ::eco_repeater_pattern {^(BUF|INV|HB|CKINV)}
set ::eco_scan_flop_pattern {^SDF}
set ::eco_lockup_pattern {^DLL}
set ::eco_gate_pattern {^AND2}
set ::eco_clock_gate_pattern {^ICG}
# Longest walk through repeaters or a clock tree
set ::eco_walk_limit 64

# Driver pin of a net, or "" for a port or an open net
proc eco_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# True if a net is driven through repeaters by a lockup latch
proc eco_from_lockup {net} {
  for {set step 0} {$step < $::eco_walk_limit} {incr step} {
    set driver [eco_driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp $::eco_lockup_pattern $master]} {
      return 1
    }
    if {![regexp $::eco_repeater_pattern $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Trace chain k back from its scan output to its scan input
# Returns the elements in shift order, each {inst in_iterm}: the flop or
# latch and its chain input pin (SI or D).
proc eco_trace_chain {k} {
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm [format $::env(SCAN_IN_FORMAT) $k]] getNet]
  set net [[$block findBTerm [format $::env(SCAN_OUT_FORMAT) $k]] getNet]
  set elements {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq $scan_in} {
      return [lreverse $elements]
    }
    set driver [eco_driver_iterm $net]
    if {$driver eq ""} {
      error "eco_scan: chain $k stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::eco_scan_flop_pattern $master]} {
      set pin [$inst findITerm SI]
      lappend elements [list $inst $pin]
    } elseif {[regexp $::eco_lockup_pattern $master]} {
      set pin [$inst findITerm D]
      lappend elements [list $inst $pin]
    } elseif {[regexp $::eco_repeater_pattern $master]} {
      set pin [$inst findITerm A]
    } elseif {[regexp $::eco_gate_pattern $master]} {
      # The scan output gate: follow the input that a lockup latch drives
      set pin ""
      foreach name {A B} {
        set input [$inst findITerm $name]
        if {[$input getNet] ne "NULL" && [eco_from_lockup [$input getNet]]} {
          set pin $input
        }
      }
      if {$pin eq ""} {
        error "eco_scan: chain $k: [$inst getName] ($master) is not a scan output gate"
      }
    } else {
      error "eco_scan: chain $k passes [$inst getName] ($master), which is no scan cell"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "eco_scan: chain $k: [$inst getName] has an open chain input"
    }
  }
  error "eco_scan: chain $k does not end"
}

# Clock port of a register's clock pin, through repeaters and clock gates
# Memoised by instance name; a pin rewired later needs eco_forget_clock.
set ::eco_clock_of [dict create]
proc eco_forget_clock {inst} {
  dict unset ::eco_clock_of [$inst getName]
}
proc eco_clock_port {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_clock_of $name]} {
    dict set ::eco_clock_of $name [eco_trace_clock $inst]
  }
  return [dict get $::eco_clock_of $name]
}
proc eco_trace_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < $::eco_walk_limit && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp $::eco_repeater_pattern $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp $::eco_clock_gate_pattern $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Trace every chain; returns a dict k -> elements
proc eco_trace_chains {} {
  set chains [dict create]
  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    dict set chains $k [eco_trace_chain $k]
  }
  return $chains
}

# Scan flops of a chain dict
proc eco_chain_flops {elements} {
  set flops {}
  foreach element $elements {
    set inst [lindex $element 0]
    if {[regexp $::eco_scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Put a new scan flop behind the nearest flop of its own clock leaf (else
# of its clock), in a chain
# that is shorter than the limit. The link from that flop to the next
# element is cut where it leaves the flop's functional loads: at the first
# repeater that feeds only the link, or at the next element's pin. Returns
# {chain flop} of the flop it follows.
proc eco_stitch {flop chains limit} {
  set clock [eco_clock_port $flop]
  set leaf [[$flop findITerm CLK] getNet]
  lassign [eco_centre $flop] fx fy
  # Nearest on the flop's own clock leaf first, so that the links in and
  # out of it see the skew of one leaf; else nearest on its clock
  set best ""
  set best_key {}
  dict for {k elements} $chains {
    if {[llength [eco_chain_flops $elements]] >= $limit} {
      continue
    }
    set index 0
    foreach element $elements {
      set inst [lindex $element 0]
      if {[regexp $::eco_scan_flop_pattern [[$inst getMaster] getName]] && [eco_clock_port $inst] eq $clock} {
        lassign [eco_centre $inst] x y
        set other_leaf [expr {[[$inst findITerm CLK] getNet] eq $leaf ? 0 : 1}]
        set key [list $other_leaf [expr {abs($x - $fx) + abs($y - $fy)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best [list $k $index]
          set best_key $key
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco_scan: no chain flop on clock $clock for [$flop getName]"
  }
  lassign $best k index
  set elements [dict get $chains $k]
  set previous [lindex $elements $index 0]
  set next_pin [lindex $elements [expr {$index + 1}] 1]
  if {$next_pin eq ""} {
    error "eco_scan: chain $k has no element after [$previous getName]"
  }
  # Find the cut: walk back from the next element's pin while a repeater
  # feeds the link alone
  set cut $next_pin
  set qn_net [[$previous findITerm QN] getNet]
  for {set step 0} {$step < $::eco_walk_limit} {incr step} {
    set net [$cut getNet]
    if {$net eq $qn_net} {
      break
    }
    set driver [eco_driver_iterm $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set repeater [$driver getInst]
    if {![regexp $::eco_repeater_pattern [[$repeater getMaster] getName]]} {
      break
    }
    set cut [$repeater findITerm A]
  }
  # Splice the new flop in: the old net feeds its SI, its QN feeds the cut
  set link [$cut getNet]
  eco_touch $link
  $cut disconnect
  [$flop findITerm SI] connect $link
  set out [eco_output_net $flop QN]
  eco_touch $out
  $cut connect $out
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  # Take the new flop into the chain dict
  set elements [linsert $elements [expr {$index + 1}] [list $flop [$flop findITerm SI]]]
  dict set chains $k $elements
  return [list $chains $k $previous]
}

# Write the chain listing: "chain position instance clock", as the flow does
proc eco_write_chains {chains path} {
  set handle [open $path w]
  puts $handle "# chain position instance clock"
  dict for {k elements} $chains {
    set index 0
    foreach inst [eco_chain_flops $elements] {
      puts $handle "$k $index [$inst getName] [eco_clock_port $inst]"
      incr index
    }
  }
  close $handle
}
