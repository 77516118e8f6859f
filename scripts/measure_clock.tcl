# Clock insertion delay and skew per level, and the partitions seen flat
#
# Reads (environment): MEASURE_LEVEL (pole or top), MEASURE_LIBS,
# MEASURE_LEFS, MEASURE_DEF, MEASURE_SDC, MEASURE_SPEF or MEASURE_RC,
# MEASURE_CLOCK_FILE (the partition's register arrivals: written at pole
# level, read at top level).
# Writes MEASURE_CLOCK_FILE at pole level; prints one line per figure.
#
# The partition's register arrival is taken from its clk pin with no port
# driver, as an instance sees it in the top, at each input slew of
# partition_slews_ps. The mode's constraints put a BUFx4_ASAP7_75t_R on
# every input, the clock port too; counted in, it added 32.5 ps to the
# partition's mean on the layout of release 1.4 (261.6 ps against
# 229.1 ps at 0 ps slew), which the top counted again in its pin arrival
# (run record clock_2). At top level each instance's figure is its pin
# arrival plus the partition's mean at the pin's own slew.

source [file join [file dirname [info script]] measure_common.tcl]

# The plan, clocking item 4: port budgets count from the mean arrival,
# within 30 ps
set mean_offset_max_ps 30.0
# Goal of release 1.5 for each instance's registers against the top's
# mean at the slow corner (ps); reported, not judged
set mean_offset_goal_ps 10.0
set clock_name clk
# Input slews at the partition's clk pin (ps); the top's tree gives the
# pins 10 ps to 40 ps
set partition_slews_ps {0 10 20 40 80}

# Read the layout, its timing views, constraints and parasitics
proc read_timing {sdc} {
  foreach lib [measure_env MEASURE_LIBS] {
    read_liberty [measure_need_file $lib]
  }
  set block [measure_read_layout]
  read_sdc [measure_need_file $sdc]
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

# Constraints without port drivers: the mode file, read with
# skip_port_drivers set, as the partition's abstract reads it
proc sdc_without_drivers {sdc folder} {
  file mkdir $folder
  set path [file join $folder clock_no_drivers.sdc]
  set out [open $path w]
  puts $out "# Written by measure_clock.tcl: the mode file without port drivers"
  puts $out "set skip_port_drivers 1"
  puts $out "source [file normalize $sdc]"
  close $out
  return $path
}

# Mean register arrival at each input slew of the clock port
# Returns a list of slew mean pairs (ps)
proc partition_means {clock port slews} {
  set table {}
  foreach slew $slews {
    set_input_transition $slew [get_ports $port]
    lassign [spread [register_arrivals $clock]] low mean high
    measure_note "pole $clock from its pin at [format %.0f $slew] ps slew: insertion [format %.1f $low] / [format %.1f $mean] / [format %.1f $high] ps (min / mean / max)"
    lappend table $slew $mean
  }
  set_input_transition 0 [get_ports $port]
  return $table
}

# The partition's register arrivals, written for the top
proc write_pole_latency {path table} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "# mean clk arrival at the partition's registers from its clk pin,"
  puts $out "# no port driver: input slew ps, mean ps"
  foreach {slew mean} $table {
    puts $out "mean_ps_at_slew $slew $mean"
  }
  close $out
}

proc read_pole_latency {path} {
  set in [open [measure_need_file $path]]
  set lines [split [read $in] "\n"]
  close $in
  set table {}
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^mean_ps_at_slew\s+(\S+)\s+(\S+)$} $line -> slew mean] \
        || ![string is double -strict $slew] || ![string is double -strict $mean]} {
      error "unparsed line in $path: $line"
    }
    lappend table $slew $mean
  }
  if {[llength $table] < 4} {
    error "fewer than two slews in $path"
  }
  return $table
}

# Partition mean at a slew, linear between the table's slews; a slew
# outside the table stops the measurement
proc mean_at_slew {table slew} {
  foreach {s0 m0} [lrange $table 0 end-2] {s1 m1} [lrange $table 2 end] {
    if {$s1 eq ""} {
      break
    }
    if {$slew >= $s0 && $slew <= $s1} {
      return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  error "pin slew [format %.1f $slew] ps outside the partition's table ([lindex $table 0] to [lindex $table end-1] ps)"
}

measure_run measure_clock {
  set level [measure_env MEASURE_LEVEL]
  set latency_file [measure_env MEASURE_CLOCK_FILE]
  set sdc [measure_env MEASURE_SDC]
  if {$level eq "pole"} {
    set sdc [sdc_without_drivers $sdc [file dirname $latency_file]]
    measure_note "pole: constraints without port drivers: $sdc"
  }
  set block [read_timing $sdc]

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

  # Memories of the partition, against its register mean at 0 ps slew
  if {$level eq "pole"} {
    foreach {name arrival} [macro_arrivals $block fakeram7_128x64 clk] {
      measure_note "$level $name/clk [format %.1f $arrival] ps, [format %+.1f [expr {$arrival - $mean}]] ps from the register mean"
    }
    write_pole_latency $latency_file [partition_means $clock_name $clock_name $partition_slews_ps]
    measure_note "wrote $latency_file"
  }

  # Each instance's registers seen flat, against the top's register mean
  if {$level eq "top"} {
    set pole_table [read_pole_latency $latency_file]
    foreach {name arrival} [macro_arrivals $block hce_pole clk] {
      set slew [get_property [get_pins "$name/clk"] slew_max_rise]
      set pole_mean [mean_at_slew $pole_table $slew]
      set flat [expr {$arrival + $pole_mean}]
      set offset [expr {$flat - $mean}]
      set goal [expr {abs($offset) <= $mean_offset_goal_ps ? "within" : "outside"}]
      measure_result [expr {abs($offset) <= $mean_offset_max_ps}] flat_mean/$name \
        "pin [format %.1f $arrival] at [format %.1f $slew] ps slew + partition [format %.1f $pole_mean] = [format %.1f $flat] ps, [format %+.1f $offset] ps from the top's mean [format %.1f $mean] against $mean_offset_max_ps; $goal the $mean_offset_goal_ps ps goal"
    }
  }
}
