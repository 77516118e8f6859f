# Scan chain order from the final layout
#
# Traces every scan chain of one level in its final DEF, backwards from
# scan_out[k] to scan_in[k], through repeaters, the scan output gate,
# lockup latches and scan flops (QN to SI), and writes the order flop by
# flop with each element's master, clock and shift sense. At the top it
# also traces the partitions' chain connections through the top's scan
# fan-out and selection logic.
#
# Reads from the environment: CHAIN_LEVEL (pole or top), CHAIN_DEF,
# CHAIN_LEFS (technology LEF first), CHAIN_OUT and CHAIN_GENERATOR (the
# command line that ran this script, written into the file).
# Writes CHAIN_OUT. Stops with exit 1, and writes nothing, if a chain does
# not trace, if a scan flop is in no chain or in two, or if the partition
# connections at the top are not the expected ones.

# Specification, section "Scan": eight chains at each level, and six
# partition instances whose chains the top reaches on scan_in[15:8] and
# scan_out[15:8]
set chain_count 8
set instance_count 6
set partition_master hce_pole
set partition_first_port 8

# Trace limits: a chain is far shorter than this. Repair strings repeaters
# on scan wires: the top's routed repair (layout top_route_12) put more than
# 16 cells into the cone of scan_out[8], which 64 covers
set step_limit 20000
set walk_limit 64
set cone_limit 64

# Cell classes by the kit's master names
set repeater_pattern {^(BUF|INV|HB|CKINV)}
set inverter_pattern {^(INV|CKINV)}
set scan_flop_pattern {^SDF}
set lockup_pattern {^DLL}
set clock_gate_pattern {^ICG}
set register_pattern {^(DFF|SDF|DLL|DHL|ICG)}

# Read one setting; a missing one stops the run
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Name as the netlist writes it, without the DEF's escapes
proc plain {name} {
  return [string map {"\\" ""} $name]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc matches {pattern inst} {
  return [regexp $pattern [master_name $inst]]
}

# Driver of a net: {port BTERM}, {pin ITERM} or {none {}}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return [list none {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain [$inst getName]] has no pin $pin"
  }
  return [$iterm getNet]
}

# Walk back from a net through repeaters to the first other driver.
# Returns {kind object inversions}.
proc walk_back {net} {
  global walk_limit repeater_pattern inverter_pattern
  set inversions 0
  for {set step 0} {$step < $walk_limit} {incr step} {
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $inversions]
    }
    set inst [$object getInst]
    if {![matches $repeater_pattern $inst]} {
      return [list pin $object $inversions]
    }
    if {[matches $inverter_pattern $inst]} {
      incr inversions
    }
    set net [input_net $inst A]
  }
  error "more than $walk_limit repeaters in a row"
}

# Clock port of a register's clock pin, through the tree's repeaters and
# clock gates; an odd count of inversions is marked with a leading "~"
proc clock_of {inst} {
  global walk_limit clock_gate_pattern
  set net [input_net $inst CLK]
  set inversions 0
  for {set step 0} {$step < $walk_limit} {incr step} {
    lassign [walk_back $net] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      set name [$object getName]
      return [expr {$inversions % 2 ? "~$name" : $name}]
    }
    if {$kind ne "pin" || ![matches $clock_gate_pattern [$object getInst]]} {
      return "none"
    }
    set net [input_net [$object getInst] CLK]
  }
  return "none"
}

# Scan output gate: the input whose repeaters lead back to a lockup latch
proc gate_chain_input {gate} {
  global lockup_pattern
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [walk_back [$iterm getNet]] kind object count
    if {$kind eq "pin" && [matches $lockup_pattern [$object getInst]] \
        && [[$object getMTerm] getName] eq "Q"} {
      lappend found [list $object $count]
    }
  }
  if {[llength $found] != 1} {
    error "scan output gate [plain [$gate getName]] has [llength $found] inputs from a lockup latch"
  }
  return [lindex $found 0]
}

# One chain, from scan_in[k] to scan_out[k]. Returns {elements tail}:
# each element is {instance kind inversions_in}, inversions_in counting
# the inverters between the element before it and its input; tail counts
# those between the last lockup latch and the port.
proc trace_chain {block k} {
  global step_limit scan_flop_pattern lockup_pattern
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$k\]"
  }

  # Port back to the scan output gate, and the gate back to the end latch
  lassign [walk_back [$port getNet]] kind object tail
  if {$kind ne "pin"} {
    error "chain $k: scan_out\[$k\] has no driving cell"
  }
  lassign [gate_chain_input [$object getInst]] latch_pin count
  incr tail $count
  set current [$latch_pin getInst]
  set current_kind lockup

  # Element by element to scan_in[k]
  set elements {}
  for {set step 0} {$step < $step_limit} {incr step} {
    set pin [expr {$current_kind eq "flop" ? "SI" : "D"}]
    lassign [walk_back [input_net $current $pin]] kind object count
    lappend elements [list $current $current_kind $count]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$k\]"} {
        error "chain $k starts at [$object getName], not scan_in\[$k\]"
      }
      return [list [lreverse $elements] $tail]
    }
    if {$kind ne "pin"} {
      error "chain $k: [plain [$current getName]] $pin has no driver"
    }
    set inst [$object getInst]
    set out [[$object getMTerm] getName]
    if {[matches $scan_flop_pattern $inst] && $out eq "QN"} {
      set current $inst
      set current_kind flop
    } elseif {[matches $lockup_pattern $inst] && $out eq "Q"} {
      set current $inst
      set current_kind lockup
    } else {
      error "chain $k: [plain [$current getName]] $pin is driven by [plain [$inst getName]] [master_name $inst] $out"
    }
  }
  error "chain $k: no scan_in within $step_limit elements"
}

# Cone of a net through combinational cells, forwards (sinks) or backwards
# (sources). Returns the cells and ports at its edge, each as a list:
# {partition INSTANCE PIN}, {register INSTANCE} or {port PORT}.
proc cone {start direction} {
  global cone_limit partition_master register_pattern
  set edge {}
  set seen [dict create]
  set front [list $start]
  for {set depth 0} {$depth < $cone_limit && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set pins {}
      if {$direction eq "back"} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
          lappend edge [list port [$object getName]]
        } elseif {$kind eq "pin"} {
          lappend pins $object
        }
      } else {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend edge [list port [$bterm getName]]
          }
        }
      }
      foreach iterm $pins {
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[master_name $inst] eq $partition_master} {
          lappend edge [list partition $name [[$iterm getMTerm] getName]]
        } elseif {[matches $register_pattern $inst]} {
          lappend edge [list register $name]
        } else {
          lappend next {*}[cone_step $inst $direction]
        }
      }
    }
    set front $next
  }
  if {[llength $front] > 0} {
    error "cone of [$start getName] goes deeper than $cone_limit cells"
  }
  return [lsort -unique $edge]
}

# Nets one combinational cell further along a cone
proc cone_step {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "back" && [$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    } elseif {$direction ne "back" && [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Partition pins at a cone's edge, each {INSTANCE PIN}
proc edge_partition_pins {edge} {
  set pins {}
  foreach entry $edge {
    if {[lindex $entry 0] eq "partition"} {
      lappend pins [lrange $entry 1 2]
    }
  }
  return [lsort $pins]
}

# Names of one class (register or port) at a cone's edge
proc edge_names {edge class} {
  set names {}
  foreach entry $edge {
    if {[lindex $entry 0] eq $class} {
      lappend names [lindex $entry 1]
    }
  }
  return [lsort $names]
}

# Partition connections at the top for chain k, checked against the
# specification: scan_in[8+k] feeds scan_in[k] of every instance, and
# scan_out[8+k] is taken from scan_out[k] of the instances. Returns the
# file's lines.
proc partition_lines {block k} {
  global instance_count partition_first_port
  set top_k [expr {$partition_first_port + $k}]
  set lines {}

  # Fan-out of scan_in[8+k]
  set port [$block findBTerm "scan_in\[$top_k\]"]
  set edge [cone [$port getNet] forward]
  set expected {}
  for {set n 0} {$n < $instance_count} {incr n} {
    lappend expected [list u_pole$n "scan_in\[$k\]"]
  }
  if {[edge_partition_pins $edge] ne [lsort $expected] || [llength [edge_names $edge register]] > 0} {
    error "scan_in\[$top_k\] reaches $edge, not scan_in\[$k\] of each instance alone"
  }

  # Load mask of each instance: the registers in the cone of its chain input
  for {set n 0} {$n < $instance_count} {incr n} {
    set pin [[$block findInst u_pole$n] findITerm "scan_in\[$k\]"]
    set sources [cone [$pin getNet] back]
    set ports [edge_names $sources port]
    if {$ports ne [list "scan_in\[$top_k\]"]} {
      error "u_pole$n scan_in\[$k\] comes from ports $ports"
    }
    set registers [join [edge_names $sources register] " "]
    lappend lines "# scan_in\[$top_k\] -> u_pole$n/scan_in\[$k\], gated by $registers"
  }

  # Selection onto scan_out[8+k]
  set port [$block findBTerm "scan_out\[$top_k\]"]
  set sources [cone [$port getNet] back]
  set expected {}
  for {set n 0} {$n < $instance_count} {incr n} {
    lappend expected [list u_pole$n "scan_out\[$k\]"]
  }
  if {[edge_partition_pins $sources] ne [lsort $expected] || [llength [edge_names $sources port]] > 0} {
    error "scan_out\[$top_k\] comes from $sources, not scan_out\[$k\] of each instance"
  }
  set registers [join [edge_names $sources register] " "]
  lappend lines "# u_pole0..5/scan_out\[$k\] -> scan_out\[$top_k\], selected by $registers"
  return $lines
}

# Chain lines and its summary
proc chain_lines {k elements tail} {
  set lines {}
  set sense 0
  set flops 0
  set lockups 0
  set clocks {}
  foreach element $elements {
    lassign $element inst kind count
    set sense [expr {($sense + $count) % 2}]
    set clock [clock_of $inst]
    if {$clock eq "none"} {
      error "chain $k: no clock port found for [plain [$inst getName]]"
    }
    set shown [expr {$kind eq "flop" ? $flops : "-"}]
    lappend lines [format "%d %s %s %s %s %s %d" $k $shown $kind [plain [$inst getName]] \
      [master_name $inst] $clock $sense]
    if {$kind eq "flop"} {
      incr flops
      set sense [expr {1 - $sense}]
    } else {
      incr lockups
    }
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
  }
  set parity [expr {($sense + $tail) % 2}]
  set summary [format "# chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops (shift cycles), %d lockup latches, clocks %s, output parity %d" \
    $k $k $k $flops $lockups [join $clocks ", "] $parity]
  return [list $summary $lines $flops]
}

# Registers outside the chains, with their clocks
proc unchained_registers {block chained} {
  global register_pattern clock_gate_pattern
  set found {}
  foreach inst [$block getInsts] {
    if {![matches $register_pattern $inst] || [matches $clock_gate_pattern $inst]} {
      continue
    }
    if {![dict exists $chained [$inst getName]]} {
      lappend found [list [plain [$inst getName]] [master_name $inst] [clock_of $inst]]
    }
  }
  return [lsort -index 0 $found]
}

# Trace, check and write one level
proc main {} {
  global chain_count scan_flop_pattern
  # Read the layout
  set level [setting CHAIN_LEVEL]
  set def_file [setting CHAIN_DEF]
  foreach lef [setting CHAIN_LEFS] {
    read_lef $lef
  }
  puts "chain_order: reading $def_file"
  read_def $def_file
  set block [ord::get_db_block]
  set design [$block getName]

  # Trace the chains
  set chained [dict create]
  set body {}
  set summaries {}
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [trace_chain $block $k] elements tail
    foreach element $elements {
      set name [[lindex $element 0] getName]
      if {[dict exists $chained $name]} {
        error "[plain $name] is in two chains"
      }
      dict set chained $name $k
    }
    lassign [chain_lines $k $elements $tail] summary lines flops
    lappend summaries $summary
    lappend body {*}$lines
    lappend lengths $flops
    puts "chain_order: [string range $summary 2 end]"
  }

  # Every scan flop is in a chain
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[matches $scan_flop_pattern $inst]} {
      incr scan_flops
      if {![dict exists $chained [$inst getName]]} {
        error "scan flop [plain [$inst getName]] is in no chain"
      }
    }
  }
  set outside [unchained_registers $block $chained]
  puts "chain_order: $scan_flops scan flops, all in a chain; [llength $outside] registers outside the chains"

  # Partition connections at the top
  set partition_text {}
  if {$level eq "top"} {
    for {set k 0} {$k < $chain_count} {incr k} {
      lappend partition_text {*}[partition_lines $block $k]
    }
    puts "chain_order: partition chains reach scan_in\[15:8\] and scan_out\[15:8\] as specified"
  }

  # Digest of the layout read
  set digest [lindex [exec sha256sum $def_file] 0]

  # Write the file
  set out [open [setting CHAIN_OUT] w]
  puts $out "# Scan chain order of $design, element by element from scan_in\[k\] to scan_out\[k\]"
  puts $out "# Generated by scripts/chain_order.tcl ([setting CHAIN_GENERATOR]); do not edit."
  puts $out "# Layout: $def_file"
  puts $out "# sha256 $digest, [clock format [file mtime $def_file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
  puts $out "#"
  puts $out "# Columns: chain position kind instance master clock sense"
  puts $out "#   position  flop index from scan_in\[k\], 0 to L-1; a lockup latch has - and stands in its place"
  puts $out "#   kind      flop (scan flip-flop, one shift cycle) or lockup (latch, no shift cycle)"
  puts $out "#   clock     the port whose tree clocks the element"
  puts $out "#   sense     0 if the element holds the bit applied at scan_in\[k\], 1 if it holds its inverse"
  puts $out "# A chain of L flops: after L shift cycles the flop at position p holds the bit"
  puts $out "# applied before shift edge L-1-p, XOR its sense. On unload, the flop's"
  puts $out "# captured value appears on scan_out\[k\] before shift edge L-1-p, XOR its"
  puts $out "# sense XOR the chain's output parity."
  puts $out "#"
  puts $out "# [llength $body] chain elements; $scan_flops scan flops, every one in a chain; chain lengths $lengths"
  foreach summary $summaries {
    puts $out $summary
  }
  if {$level eq "top"} {
    puts $out "#"
    puts $out "# Partition chains (each instance's own chain order is in the partition's file)"
    foreach line $partition_text {
      puts $out $line
    }
  }
  puts $out "#"
  puts $out "# Registers outside the chains: [llength $outside]"
  foreach entry $outside {
    puts $out "#   [join $entry { }]"
  }
  foreach line $body {
    puts $out $line
  }
  close $out
  puts "chain_order: wrote [setting CHAIN_OUT]"
}

if {[catch main message]} {
  puts "chain_order: FAIL: $message"
  exit 1
}
