# Scan insertion procedures

# Net of the scan enable: a port name, or an instance pin as inst/pin
proc scan_enable_net {} {
  set block [ord::get_db_block]
  set source $::env(SCAN_ENABLE)
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set split [string last "/" $source]
  set inst [$block findInst [string range $source 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 121 "scan: no port or instance for scan enable $source"
  }
  set iterm [$inst findITerm [string range $source [expr {$split + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 122 "scan: scan enable pin $source drives no net"
  }
  return $net
}

# Instances of registers clocked by the excluded clocks
proc scan_excluded_insts {} {
  set names {}
  if {![info exists ::env(SCAN_EXCLUDE_CLOCKS)]} {
    return $names
  }
  foreach clock $::env(SCAN_EXCLUDE_CLOCKS) {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      utl::error FLW 123 "scan: excluded clock $clock is not defined"
    }
    foreach cell [all_registers -clock [get_clocks $clock]] {
      lappend names [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return $names
}

# Port names of the excluded clocks' sources
proc scan_excluded_clock_ports {} {
  set ports {}
  if {![info exists ::env(SCAN_EXCLUDE_CLOCKS)]} {
    return $ports
  }
  foreach clock $::env(SCAN_EXCLUDE_CLOCKS) {
    foreach source [get_property [get_clocks $clock] sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# True if a clock gate's CLK comes from an excluded clock's port, traced back
# through buffers and inverters
proc scan_gate_on_excluded_clock {inst} {
  set ports [scan_excluded_clock_ports]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $ports [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# True if a net carries a constant from a tie cell or has no driver
proc scan_net_is_constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match "TIE*" [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Remove a tie cell once it drives nothing
proc scan_drop_idle_tie {inst} {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
