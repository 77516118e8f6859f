# Scan flop swap: replaces each plain flop in scan scope by its scan twin and
# moves inferred clock gates' test enable to the scan enable.
# Reads: the floorplan database, SCAN_ENABLE and SCAN_EXCLUDE_CLOCKS.
# Writes: the edited database (in place, inside the flow's floorplan step).

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set enable [scan_enable_net]
set excluded [scan_excluded_insts]
puts "scan_swap: enable net [$enable getName], [llength $excluded] registers excluded by clock"

# Replace each plain flop by its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster can't take it.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact $excluded $name] >= 0} {
    incr skipped
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $skipped left plain"

# Tie inferred clock gates' test enable to the scan enable. Gates clocked by
# an excluded clock (the TAP's tck) keep SE low: their registers hold the
# scan enable itself, and a gate opened by scan_en would let them shift.
set icgs {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_gate_on_excluded_clock $inst]} {
    incr kept
    continue
  }
  lappend icgs $inst
}
puts "scan_swap: $kept clock gates on excluded clocks keep SE low"
# A net that buffers alone lead back to the scan enable: the floorplan's
# timing repair may rebuffer the scan enable's tree (seen at 0.909 ns)
proc scan_buffered_from {net enable} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $enable} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates 0
set buffered 0
foreach inst $icgs {
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable} {
    continue
  }
  if {[scan_buffered_from $net $enable]} {
    incr buffered
    continue
  }
  if {![scan_net_is_constant $net]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    set ena_net [[$inst findITerm ENA] getNet]
    utl::error FLW 124 "scan_swap: clock gate [$inst getName] has SE on [$net getName], driven by {$drivers}; ENA on [$ena_net getName]"
  }
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
  }
  $se disconnect
  $se connect $enable
  if {$tie ne ""} {
    scan_drop_idle_tie $tie
  }
  incr gates
}
puts "scan_swap: $gates clock gates moved to the scan enable, $buffered already on its buffer tree"

# Plain flops left in scan scope are an error
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master_name] && [lsearch -exact $excluded [$inst getName]] < 0} {
    puts "scan_swap: no scan twin for [$inst getName] ($master_name)"
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 125 "scan_swap: $left flops have no scan twin"
}
