# Layout target check
# Holds a placed or routed layout and the flow settings to the floorplan and
# scan targets of the specification: utilization, aspect, keep-outs, macro
# placement and orientation, pin sides, scan chains and routing layers.
# Reads CHECK_LEVEL (pole or top), CHECK_DEF, CHECK_LEFS, CHECK_CONFIG and
# CHECK_STAGE (place or final) from the environment; writes nothing.
# Prints one line per item and a closing count; exits 1 on any failure.

# Targets of the statement of work, requirements 4, 6 and 7
# Utilization: 56% sized the partition's outline at RTL freeze (56.8% when
# routed at freeze), and the outline is fixed from then on (requirement 6;
# the locked limits hold the die area to 14,372 um2). Logic added after
# freeze by a design-review fix (DR-11) stays inside the same outline, so
# the check holds the outline to the frozen one and the utilization to at
# least the 56% that sized it, for die cost.
set util_target_pct 56.0
set util_place_min_pct 48.0
set outline_um 119.88
set outline_tol_um 0.001
set aspect_max 1.5
set channel_max_um 10.0
set chain_count 8
set chain_balance_pct 2.0
set top_layer(pole) M6
set top_layer(top) M7

set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_layout: PASS $item: $detail"
  } else {
    incr failed
    puts "check_layout: FAIL $item: $detail"
  }
}

# Read the layout
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
puts "check_layout: $level $stage, core [format %.2f $core_w] x [format %.2f $core_h] um"

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set util [expr {100.0 * $used / ($core_w * $core_h)}]
if {$level eq "pole"} {
  if {$stage eq "final"} {
    set ok [expr {$util >= $util_target_pct}]
    result $ok utilization "[format %.1f $util]% against at least $util_target_pct%"
  } else {
    set ok [expr {$util >= $util_place_min_pct}]
    result $ok utilization "[format %.1f $util]% placed, at least $util_place_min_pct% before the tree and repair"
  }
  set die_w [expr {double([$die dx]) / $dbu}]
  set die_h [expr {double([$die dy]) / $dbu}]
  set ok [expr {abs($die_w - $outline_um) <= $outline_tol_um && abs($die_h - $outline_um) <= $outline_tol_um}]
  result $ok outline "[format %.3f $die_w] x [format %.3f $die_h] um against the frozen $outline_um um square"
}

# Aspect of the core
set aspect [expr {max($core_w, $core_h) / min($core_w, $core_h)}]
if {$level eq "pole"} {
  result [expr {$aspect <= $aspect_max}] aspect "[format %.3f $aspect] against $aspect_max"
}

# Routing layers in the flow settings
set config [open $::env(CHECK_CONFIG)]
set text [read $config]
close $config
if {[regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
  result [expr {$layer eq $top_layer($level)}] routing_layer "MAX_ROUTING_LAYER $layer against $top_layer($level)"
} else {
  result 0 routing_layer "MAX_ROUTING_LAYER not set in $::env(CHECK_CONFIG)"
}

# Macros of a level: masters of class BLOCK
proc block_insts {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Keep-out: no standard cell within the halo of a macro
proc halo_violations {block halo_x halo_y} {
  set count 0
  set macros [block_insts $block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x
          && [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
        incr count
        if {$count <= 5} {
          puts "check_layout: [$inst getName] ([$master getName]) inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  return $count
}

# Partition: eight memories on the west and east edges, pins facing inward
if {$level eq "pole"} {
  set rams [block_insts $block]
  result [expr {[llength $rams] == 8}] macro_count "[llength $rams] memories against 8"
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set west 0
  set east 0
  foreach ram $rams {
    set box [$ram getBBox]
    set orient [$ram getOrient]
    set name [$ram getName]
    if {[$box xMax] <= $mid_x} {
      incr west
      set ok [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}]
      result $ok macro_place "$name west, $orient, flush [expr {[$box xMin] == [$core xMin]}]"
    } else {
      incr east
      set ok [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}]
      result $ok macro_place "$name east, $orient, flush [expr {[$box xMax] == [$core xMax]}]"
    }
  }
  result [expr {$west == 4 && $east == 4}] macro_sides "$west west, $east east against 4 and 4"
  if {[regexp {MACRO_ROWS_HALO_X\s*\??=\s*(\S+)} $text -> halo_x_um] && [regexp {MACRO_ROWS_HALO_Y\s*\??=\s*(\S+)} $text -> halo_y_um]} {
    set inside [halo_violations $block [expr {round($halo_x_um * $dbu)}] [expr {round($halo_y_um * $dbu)}]]
    result [expr {$inside == 0}] keep_out "$inside cells within the $halo_x_um x $halo_y_um um halo of a memory"
  } else {
    result 0 keep_out "MACRO_ROWS_HALO_X and _Y not set in $::env(CHECK_CONFIG)"
  }
}

# Top: two rows of three partitions around the spine
if {$level eq "top"} {
  set poles [block_insts $block]
  set names {}
  foreach inst $poles {
    if {[[$inst getMaster] getName] eq "hce_pole"} {
      lappend names [$inst getName]
    }
  }
  result [expr {[llength $names] == 6}] partition_count "[llength $names] partitions against 6"
  foreach index {0 1 2 3 4 5} {
    set inst [$block findInst "u_pole$index"]
    if {$inst eq "NULL"} {
      result 0 partition_place "u_pole$index missing"
      continue
    }
    set want [expr {$index < 3 ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $want}] partition_orient "u_pole$index [$inst getOrient] against $want"
    set master [$inst getMaster]
    set pw [expr {double([$master getWidth]) / $dbu}]
    set ph [expr {double([$master getHeight]) / $dbu}]
    result [expr {max($pw, $ph) / min($pw, $ph) <= $aspect_max}] partition_aspect "u_pole$index [format %.2f $pw] x [format %.2f $ph] um"
  }
  foreach row {{0 1 2} {3 4 5}} {
    foreach {a b} [list [lindex $row 0] [lindex $row 1] [lindex $row 1] [lindex $row 2]] {
      set ia [$block findInst "u_pole$a"]
      set ib [$block findInst "u_pole$b"]
      if {$ia eq "NULL" || $ib eq "NULL"} {
        continue
      }
      set gap [expr {double([[$ib getBBox] xMin] - [[$ia getBBox] xMax]) / $dbu}]
      result [expr {$gap >= 0 && $gap <= $channel_max_um}] channel "u_pole$a to u_pole$b [format %.2f $gap] um against $channel_max_um"
    }
  }
  set north [[[$block findInst u_pole0] getBBox] yMin]
  set south [[[$block findInst u_pole3] getBBox] yMax]
  result [expr {$north > $south}] rows "north row above the spine, south row below"
}

# Pin sides
proc pin_side {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return S }
      if {[$box yMax] == [$die yMax]} { return N }
      if {[$box xMin] == [$die xMin]} { return W }
      if {[$box xMax] == [$die xMax]} { return E }
    }
  }
  return none
}

set wrong_side 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set want S
  if {$level eq "top"} {
    if {[string match "shot_in_*" $name]} { set want W }
    if {[string match "shot_out_*" $name]} { set want E }
  }
  set side [pin_side $block $bterm]
  if {$side ne $want} {
    incr wrong_side
    if {$wrong_side <= 5} {
      puts "check_layout: pin $name on side $side, want $want"
    }
  }
}
result [expr {$wrong_side == 0}] pin_sides "$wrong_side of $pins signal pins on the wrong edge"

# Scan chains: follow each chain from scan_in through scan flops
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Next chain element fed by a net, through buffers and inverters
proc next_element {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" [$master getName]] && $pin eq "SI"} {
      return $inst
    }
    if {[string match "DLL*" [$master getName]] && $pin eq "D"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set found [next_element [output_net $inst] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Port reached from a net, through buffers, inverters and gates of one output
proc reaches_port {net name depth} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[reaches_port [output_net [$iterm getInst]] $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

if {$level eq "pole"} {
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
      result 0 chain_$k "no port scan_in\[$k\]"
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set end NULL
    while {1} {
      set element [next_element $net 0]
      if {$element eq "NULL"} {
        break
      }
      if {[string match "DLL*" [[$element getMaster] getName]]} {
        set end $element
        break
      }
      incr flops
      set net [output_net $element]
    }
    set ends_ok [expr {$end ne "NULL" && [reaches_port [output_net $end] "scan_out\[$k\]" 0]}]
    result $ends_ok chain_end_$k "$flops flops, lockup latch before scan_out\[$k\]: $ends_ok"
    lappend lengths $flops
  }
  if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    result [expr {$shortest > 0 && $spread <= $chain_balance_pct}] chain_balance "lengths $lengths, spread [format %.2f $spread]% against $chain_balance_pct%"
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    set chained [tcl::mathop::+ {*}$lengths]
    result [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flops in chains"
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
