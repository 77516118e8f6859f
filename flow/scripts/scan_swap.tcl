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
# ENA and SE of the gate are ORed, so the floorplan's timing repair may swap
# them as commutative pins ("swap" in its sequence). A gate whose ENA holds
# the scan enable and whose SE holds the functional enable gets its two nets
# back on their own pins: the same function, counted and printed.
set unswapped 0
foreach inst $icgs {
  set se [$inst findITerm SE]
  set ena [$inst findITerm ENA]
  set se_net [$se getNet]
  set ena_net [$ena getNet]
  if {$ena_net eq $enable && $se_net ne $enable && $se_net ne "NULL"} {
    $se disconnect
    $ena disconnect
    $ena connect $se_net
    $se connect $enable
    incr unswapped
  }
}
puts "scan_swap: $unswapped clock gates had ENA and SE swapped by repair, now restored"
set gates 0
foreach inst $icgs {
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable} {
    continue
  }
  if {![scan_net_is_constant $net]} {
    utl::error FLW 124 "scan_swap: clock gate [$inst getName] has SE on [$net getName]"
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
puts "scan_swap: $gates clock gates moved to the scan enable"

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
