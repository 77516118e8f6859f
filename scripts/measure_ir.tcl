# Static drop summed across the levels

source [file join [file dirname [info script]] measure_common.tcl]

# Plan, power item 2: 2.4% at the workload, 0.64% partition and 1.76% top
set total_max_pct 2.4
set instances {u_pole0 u_pole1 u_pole2 u_pole3 u_pole4 u_pole5}
set nets {VDD VSS}

# Voltage file of a net: sign-off's NET.voltage.csv or the flow's ir_NET.csv
proc voltage_file {dir net} {
  foreach name [list $net.voltage.csv ir_$net.csv] {
    if {[file readable [file join $dir $name]]} {
      return [file join $dir $name]
    }
  }
  error "no voltage file for $net in $dir"
}

# Worst drop in volts of a net, over all rows or the rows of one instance
proc worst_drop {path net supply {instance ""}} {
  set ideal [expr {$net eq "VSS" ? 0.0 : $supply}]
  set in [open $path]
  set header [split [gets $in] ,]
  set name_col [lsearch $header Instance]
  set volt_col [lsearch $header Voltage]
  if {$name_col < 0 || $volt_col < 0} {
    close $in
    error "$path has no Instance and Voltage columns"
  }
  set worst -1.0
  set rows 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields $volt_col]
    if {![string is double -strict $volts]} {
      close $in
      error "unparsed line in $path: $line"
    }
    if {$instance ne "" && [string map {\\ {}} [lindex $fields $name_col]] ne $instance} {
      continue
    }
    # A voltage beyond the ideal one means another supply was analysed
    if {($net eq "VSS" && $volts < -0.001) || ($net ne "VSS" && $volts > $supply + 0.001)} {
      close $in
      error "$path holds $volts V, beyond a $supply V supply"
    }
    incr rows
    set worst [expr {max($worst, abs($volts - $ideal))}]
  }
  close $in
  if {$rows == 0} {
    error "$path has no rows[expr {$instance ne "" ? " for $instance" : ""}]"
  }
  return $worst
}

# Sum the partition's worst drop and the top's at each instance
proc sum_levels {analysis pole_dir top_dir supply} {
  global instances nets total_max_pct
  foreach net $nets {
    set pole_file [voltage_file $pole_dir $net]
    set top_file [voltage_file $top_dir $net]
    measure_note "$analysis $net: partition $pole_file, top $top_file"
    set pole_pct [expr {100.0 * [worst_drop $pole_file $net $supply] / $supply}]
    foreach instance $instances {
      set top_pct [expr {100.0 * [worst_drop $top_file $net $supply $instance] / $supply}]
      set total [expr {$pole_pct + $top_pct}]
      measure_result [expr {$total <= $total_max_pct}] "$analysis/$net/$instance" \
        "[format %.3f $pole_pct]% partition + [format %.3f $top_pct]% top = [format %.3f $total]% against $total_max_pct%"
    }
  }
}

# One analysis; a missing or unreadable input fails that analysis alone
proc sum_analysis {analysis pole_dir top_dir supply} {
  measure_note "$analysis: supply $supply V"
  if {[catch {sum_levels $analysis $pole_dir $top_dir $supply} message]} {
    measure_result 0 $analysis "could not run: $message"
  }
}

measure_run measure_ir {
  # Functional workload, at sign-off's power corner
  sum_analysis func [measure_env MEASURE_POLE_IR] [measure_env MEASURE_TOP_IR] [measure_env MEASURE_SUPPLY]

  # Random-fill capture, each level with its own current map, at the slow corner
  if {[info exists ::env(MEASURE_POLE_CAPTURE_IR)] && [info exists ::env(MEASURE_TOP_CAPTURE_IR)]} {
    sum_analysis capture $::env(MEASURE_POLE_CAPTURE_IR) $::env(MEASURE_TOP_CAPTURE_IR) \
      [measure_env MEASURE_CAPTURE_SUPPLY]
  } else {
    measure_result 0 capture "no capture analysis given (MEASURE_POLE_CAPTURE_IR, MEASURE_TOP_CAPTURE_IR)"
  }
}
