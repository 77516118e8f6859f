# Clock insertion delay and skew per level, and the partitions seen flat

source [file join [file dirname [info script]] measure_common.tcl]

# The plan, clocking item 4: port budgets count from the mean arrival,
# within 30 ps
set mean_offset_max_ps 30.0
set clock_name clk

# Read the layout, its timing views, constraints and parasitics
proc read_timing {} {
  foreach lib [measure_env MEASURE_LIBS] {
    read_liberty [measure_need_file $lib]
  }
  set block [measure_read_layout]
  read_sdc [measure_need_file [measure_env MEASURE_SDC]]
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    measure_note "parasitics from $::env(MEASURE_SPEF)"
    read_spef [measure_need_file $::env(MEASURE_SPEF)]
  } else {
    measure_note "parasitics estimated from placement"
    source [measure_need_file [measure_env MEASURE_RC]]
    estimate_parasitics -placement
  }
  return $block
}

# A tree is built when the clock port's net feeds only buffers and inverters
proc tree_built {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set others 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  return [expr {$others == 0}]
}

# Rise arrivals in ps at the clock pins of the registers that the clock's
# rising edge triggers. Registers of the falling edge (the TAP's) are
# counted apart: their pins rise half a period later.
proc register_arrivals {clock} {
  set arrivals {}
  set unreached 0
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  if {$falling > 0} {
    measure_note "$clock: $falling registers on the falling edge, left out of the figures"
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # Hardened partitions and memories are judged apart
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "hce_pole" || $master eq "fakeram7_128x64"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    } else {
      incr unreached
    }
  }
  if {$unreached > 0} {
    measure_note "$clock: $unreached register clock pins with no rise arrival, left out"
  }
  if {[llength $arrivals] == 0} {
    error "no registers on clock $clock"
  }
  return $arrivals
}

# Minimum, mean and maximum of a list
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Clock pin arrivals of the macros of one master
proc macro_arrivals {block master_name pin_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} {
      error "no pin $pin_name on [$inst getName]"
    }
    lappend found [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $found
}

# The partition's register arrivals, written for the top
proc write_pole_latency {path mean} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "# mean clk arrival at the partition's registers from its clk pin, ps"
  puts $out "mean_ps $mean"
  close $out
}

proc read_pole_latency {path} {
  set in [open [measure_need_file $path]]
  set text [read $in]
  close $in
  if {![regexp -line {^mean_ps\s+(\S+)$} $text -> mean] || ![string is double -strict $mean]} {
    error "no mean_ps line in $path"
  }
  return $mean
}

measure_run measure_clock {
  set level [measure_env MEASURE_LEVEL]
  set latency_file [measure_env MEASURE_CLOCK_FILE]
  set block [read_timing]

  # Tree or none
  set built [tree_built $block $clock_name]
  measure_result $built clock_tree "$level: port $clock_name feeds only buffers and inverters: $built"

  # Ideal clocks have no network latency, so skew and offsets are zero by definition
  measure_note "$level ideal clocks: zero insertion delay and skew; propagated figures follow"

  # Propagated clock: insertion delay and skew at the registers
  set_propagated_clock [all_clocks]
  foreach clock [lmap item [all_clocks] {get_full_name $item}] {
    if {[catch {register_arrivals $clock} arrivals]} {
      measure_note "$level $clock: no edge-triggered registers"
      continue
    }
    lassign [spread $arrivals] low mean high
    measure_note "$level propagated $clock: [llength $arrivals] registers, insertion [format %.1f $low] / [format %.1f $mean] / [format %.1f $high] ps (min / mean / max), skew [format %.1f [expr {$high - $low}]] ps"
  }
  lassign [spread [register_arrivals $clock_name]] low mean high

  # Memories of the partition, against its register mean
  if {$level eq "pole"} {
    foreach {name arrival} [macro_arrivals $block fakeram7_128x64 clk] {
      measure_note "$level $name/clk [format %.1f $arrival] ps, [format %+.1f [expr {$arrival - $mean}]] ps from the register mean"
    }
    write_pole_latency $latency_file $mean
    measure_note "wrote $latency_file"
  }

  # Each instance's registers seen flat, against the top's register mean
  if {$level eq "top"} {
    set pole_mean [read_pole_latency $latency_file]
    foreach {name arrival} [macro_arrivals $block hce_pole clk] {
      set flat [expr {$arrival + $pole_mean}]
      set offset [expr {$flat - $mean}]
      measure_result [expr {abs($offset) <= $mean_offset_max_ps}] flat_mean/$name \
        "pin [format %.1f $arrival] + partition [format %.1f $pole_mean] = [format %.1f $flat] ps, [format %+.1f $offset] ps from the top's mean [format %.1f $mean] against $mean_offset_max_ps"
    }
  }
}
