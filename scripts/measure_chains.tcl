# Top scan chain lengths against the partition's

source [file join [file dirname [info script]] measure_common.tcl]

# Statement of work, requirement 4; the plan, test item 3
set chain_count 8
set step_limit 20000

# Repair can string many buffers on a long scan wire
set depth_limit 16

# Output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Repeaters that a chain may pass between its elements
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Chain element on a net: a scan flop's SI or a lockup latch's D
proc element_on {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDFH*" [$master getName]] && $pin eq "SI"} {
      return [$iterm getInst]
    }
    if {[string match "DLL*" [$master getName]] && $pin eq "D"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Next element fed by a net, through repeaters
proc next_element {net depth} {
  global depth_limit
  if {$net eq "NULL" || $depth > $depth_limit} {
    return NULL
  }
  set found [element_on $net]
  if {$found ne "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
      set found [next_element [output_net $inst] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Whether a net reaches a port, through gates of one output
proc reaches_port {net name depth} {
  global depth_limit
  if {$net eq "NULL" || $depth > $depth_limit} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reaches_port [output_net [$iterm getInst]] $name [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Follow chain k from scan_in[k]; returns flops, latches and whether it ends at scan_out[k]
proc trace_chain {block k} {
  global step_limit
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$k\]"
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set last_net $net
  for {set step 0} {$step < $step_limit} {incr step} {
    set element [next_element $net 0]
    if {$element eq "NULL"} {
      break
    }
    if {[string match "DLL*" [[$element getMaster] getName]]} {
      incr latches
    } else {
      incr flops
    }
    set net [output_net $element]
    set last_net $net
  }
  if {$step >= $step_limit} {
    error "chain $k has no end within $step_limit elements"
  }
  set ends [reaches_port $last_net "scan_out\[$k\]" 0]
  return [list $flops $latches $ends]
}

# Longest and shortest chain of a level, written for the other level
proc write_lengths {path lengths} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "# chain flops"
  set k 0
  foreach length $lengths {
    puts $out "$k $length"
    incr k
  }
  close $out
}

proc read_lengths {path} {
  set lengths {}
  set in [open [measure_need_file $path]]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> k length]} {
      close $in
      error "unparsed line in $path: $line"
    }
    lappend lengths $length
  }
  close $in
  return $lengths
}

measure_run measure_chains {
  set level [measure_env MEASURE_LEVEL]
  set block [measure_read_layout]
  set out_file [measure_env MEASURE_CHAINS]

  # Trace every chain
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [trace_chain $block $k] flops latches ends
    measure_note "$level chain $k: $flops scan flops, $latches lockup latches"
    measure_result [expr {$flops > 0 && $ends}] chain_$k \
      "$level scan_in\[$k\] to scan_out\[$k\], reaches the port: $ends"
    lappend lengths $flops
  }

  # A partition's lengths are the reference for the top
  if {$level eq "pole"} {
    write_lengths $out_file $lengths
    measure_note "wrote $out_file"
  } else {
    set pole_lengths [read_lengths $out_file]
    if {[llength $pole_lengths] != $chain_count} {
      error "$out_file holds [llength $pole_lengths] chains, not $chain_count"
    }
    set pole_shortest [tcl::mathfunc::min {*}$pole_lengths]
    set top_longest [tcl::mathfunc::max {*}$lengths]
    measure_result [expr {$top_longest <= $pole_shortest}] top_chain_length \
      "longest top chain $top_longest flops against the shortest partition chain $pole_shortest"
  }
}
