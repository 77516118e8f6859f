# Spine path classes of the engine, timed one way in one session
#
# Times the top in one mode and one corner either with a view of the
# partition (AC_SIDE abstract: each hce_pole instance is the Liberty cell of
# AC_POLE_LIB, the normal view; AC_SIDE datapath: the same with the
# data-path view, written with an ideal clock) or flat (AC_SIDE flat: each
# instance bound to the partition's netlist AC_POLE_V, with the partition's
# parasitics read once per instance), and writes the worst setup and hold
# slack of each class of path that crosses a partition's edge:
#   in_wrapper    top register to a functional input's wrapper register
#   in_scan       top register to the first register of a partition chain
#   in_test       top register to scan_en, test_mode or wrap_hold
#   in_port       top input port to a partition's input
#   out_wrapper   a functional output's wrapper register to a top register
#   out_scan      a partition chain's end to a top register
#   out_port      a partition's output to a top output port
#   pole_to_pole  a partition's output to a partition's input, over the top
#   feedthrough   top to top through a partition's input and output
# On the abstract and datapath sides a class's paths end at, or start
# from, the instance's pins; on the flat side they end at, or start from,
# the registers inside it.
# Runs in the router, which times the ASAP7 clock gates' rising arc under
# constants (OpenSTA drops it; runs/flat_timing.rst, Clock gate miss).
#
# Reads (environment):
#   AC_SIDE, AC_MODE, AC_CORNER   abstract, datapath or flat; names for
#                                 the output
#   AC_LIBS                       the kit's Liberty of the corner
#   AC_POLE_LIB                   the partition's view (abstract and
#                                 datapath sides)
#   AC_POLE_V, AC_POLE_SPEF       the partition's netlist and parasitics (flat)
#   AC_TOP_V, AC_TOP_SPEF         the top's netlist and parasitics
#   AC_SDC                        the mode's constraints
#   AC_OUT                        output file
# Writes AC_OUT: tab-separated lines
#   class MODE CORNER SIDE CLASS CHECK SLACK_PS ENDPOINTS START END
#         START_CLOCK END_CLOCK  (the worst path of each pair of launch
#         and capture clocks; 'none' where the class has no path)
#   latency MODE CORNER SIDE SET COUNT MIN_PS MEAN_PS MAX_PS  (flat side:
#           clock arrival at the partition's registers less that at its
#           clk pin; SET wrapper_in, wrapper_out or all)
#   reference MODE CORNER SIDE CLOCK PIN EARLY_PS LATE_PS  (the register
#           that the port budgets count from, chosen by at_mean_arrival)
#   tied MODE CORNER abstract PINS  (partition pins that the mode holds
#           constant, read at the view's pins)
#   region MODE CORNER abstract CLOCK_SLEW_PS INPUT_SLEW_PS OUTPUT_LOAD_FF
#           (the largest at the view's pins: where its tables are read)
#   bound MODE CORNER SIDE FROM_CLOCK TO_CLOCK DELAY_PS  (each
#         set_max_delay -ignore_clock_latency between two clocks, read
#         back from the constraints as the timer holds them)
#   registers MODE CORNER flat CLASS CHECK START_CLOCK END_CLOCK
#         END_CLOCK_SLEW_PS END_DATA_SLEW_PS END_CELLS START_CLOCK_SLEW_PS
#         START_CELLS  (setup only: the partition's registers at each
#         class's crossing, CELLS as REF_NAME:PIN,... or '-', and the
#         largest slews at them)
# (tied and region lines carry the side: abstract or datapath.)
# and prints one line per judged item and a closing count; exits 1 when an
# input is missing, a message is unexpected or a class can't be judged.

# Implementation plan, Levels and sizes: six instances of hce_pole
set pole_cell hce_pole
set pole_count 6
set top_cell hce_top
# Pin groups of the partition (the specification, Partition ports)
set scan_in_pattern {scan_in*}
set scan_out_pattern {scan_out*}
set test_pins {scan_en test_mode wrap_hold}
set clock_pins {clk}
# Paths asked for per query: more than the class's endpoints
set path_limit 200000
# Liberty time unit of the ASAP7 views (ps)
set time_unit 1ps
# Messages that are expected and printed as notes, not judged:
#   LPN-0068  the router links from Liberty alone when no LEF is read, which
#             timing needs no more than OpenSTA does
#   STA-3793  the view cannot see the constants that a mode sets on a
#             partition's pins; the classes show what that changes
set expected_messages {LPN-0068 STA-3793}

set passed 0
set failed 0

# One judged item
proc ac_result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "abstract_check: PASS $name: $detail"
  } else {
    incr failed
    puts "abstract_check: FAIL $name: $detail"
  }
}

# An environment value that must be set
proc ac_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Run a command and return what it printed
proc ac_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Warnings and errors of a text, less the expected ones, which are noted
proc ac_messages {text} {
  global expected_messages
  set found {}
  foreach line [ac_lines $text] {
    if {![regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} continue
    set known 0
    foreach id $expected_messages {
      if {[string first $id $line] >= 0} {
        set known 1
      }
    }
    if {$known} {
      puts "abstract_check: note: expected message: [string range $line 0 200]"
    } else {
      lappend found $line
    }
  }
  return $found
}

# Lines of a text that are not empty
proc ac_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  return $lines
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

# Every input file exists
proc ac_check_files {side} {
  set names {AC_TOP_V AC_TOP_SPEF AC_SDC}
  if {$side eq "abstract"} {
    lappend names AC_POLE_LIB
  } else {
    lappend names AC_POLE_V AC_POLE_SPEF
  }
  set all 1
  foreach name $names {
    set path [ac_env $name]
    set ok [file readable $path]
    ac_result $ok "file $name" $path
    set all [expr {$all && $ok}]
  }
  foreach lib [ac_env AC_LIBS] {
    if {![file readable $lib]} {
      ac_result 0 "file AC_LIBS" "missing $lib"
      set all 0
    }
  }
  return $all
}

# Liberty, netlists and link; the reader's notes are not judged
proc ac_read_design {side} {
  global top_cell time_unit
  foreach lib [ac_env AC_LIBS] {
    ac_capture [list read_liberty $lib]
  }
  if {$side eq "abstract"} {
    ac_capture [list read_liberty [ac_env AC_POLE_LIB]]
  } else {
    ac_capture [list read_verilog [ac_env AC_POLE_V]]
  }
  ac_capture [list read_verilog [ac_env AC_TOP_V]]
  set text [ac_capture [list link_design $top_cell]]
  set lines [ac_messages $text]
  ac_result [expr {[llength $lines] == 0}] link "[llength $lines] messages[expr {[llength $lines] ? ", first: [lindex $lines 0]" : ""}]"
  set units [ac_capture report_units]
  ac_result [regexp -line "^ *time $time_unit\$" $units] "time unit" "expected $time_unit"
}

# The partition instances: leaf cells of the view, or hierarchical
proc ac_instances {side} {
  global pole_cell pole_count
  set names {}
  set hierarchical 0
  foreach inst [get_cells -filter "ref_name == $pole_cell" *] {
    lappend names [get_full_name $inst]
    incr hierarchical [get_property $inst is_hierarchical]
  }
  set names [lsort $names]
  set expected [expr {$side eq "flat" ? $pole_count : 0}]
  ac_result [expr {[llength $names] == $pole_count && $hierarchical == $expected}] "partition instances" \
    "[llength $names] of $pole_cell, $hierarchical bound to the netlist, expected $pole_count and $expected"
  return $names
}

# Parasitics: the top's, and on the flat side the partition's per instance
proc ac_read_parasitics {side instances} {
  set text [ac_capture [list read_spef [ac_env AC_TOP_SPEF]]]
  set lines [ac_messages $text]
  ac_result [expr {[llength $lines] == 0}] "parasitics top" "[llength $lines] warnings"
  if {$side eq "flat"} {
    foreach inst $instances {
      set text [ac_capture [list read_spef -path $inst [ac_env AC_POLE_SPEF]]]
      set lines [ac_messages $text]
      ac_result [expr {[llength $lines] == 0}] "parasitics $inst" "[llength $lines] warnings"
    }
  }
}

# The mode's constraints with the tree built; every clock propagated
proc ac_read_constraints {} {
  set ::clock_tree_built 1
  set text [ac_capture [list read_sdc [ac_env AC_SDC]]]
  set lines [ac_messages $text]
  ac_result [expr {[llength $lines] == 0}] constraints "[llength $lines] warnings[expr {[llength $lines] ? ", first: [lindex $lines 0]" : ""}]"
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------
# Pins and start points
# ---------------------------------------------------------------------

# Name of a partition pin without its instance
proc ac_port_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

# Group of a partition pin: in_wrapper, in_scan, in_test, out_wrapper,
# out_scan, or clock
proc ac_pin_group {pin} {
  global scan_in_pattern scan_out_pattern test_pins clock_pins
  set name [ac_port_name $pin]
  set base [lindex [split $name {[}] 0]
  set direction [get_property $pin direction]
  if {$base in $clock_pins} {
    return clock
  }
  if {$direction eq "input"} {
    if {[string match $scan_in_pattern $name]} {
      return in_scan
    }
    if {$base in $test_pins} {
      return in_test
    }
    return in_wrapper
  }
  if {$direction eq "output"} {
    if {[string match $scan_out_pattern $name]} {
      return out_scan
    }
    return out_wrapper
  }
  error "partition pin [get_full_name $pin] has direction $direction"
}

# {group pins} of every instance's pins
proc ac_pin_groups {instances} {
  set groups [dict create]
  foreach inst $instances {
    foreach pin [get_pins $inst/*] {
      dict lappend groups [ac_pin_group $pin] $pin
    }
  }
  return $groups
}

# Whether a pin or port name lies inside a partition instance
proc ac_inside {name instances} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $instances && [string first / $name] > 0}]
}

# Top start points: {registers ports}, the clock pins of the top's
# registers and latches, and the top's inputs that are not clock sources
proc ac_top_starts {instances} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![ac_inside [get_full_name $pin] $instances]} {
      lappend registers $pin
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  return [list $registers $ports]
}

# Partition start points: on the flat side its registers' clock pins, on
# the abstract side the instances' clk pins
proc ac_pole_starts {side instances} {
  global clock_pins
  set starts {}
  if {$side eq "flat"} {
    foreach pin [all_registers -clock_pins] {
      if {[ac_inside [get_full_name $pin] $instances]} {
        lappend starts $pin
      }
    }
  } else {
    foreach inst $instances {
      foreach name $clock_pins {
        lappend starts [get_pins $inst/$name]
      }
    }
  }
  return $starts
}

# ---------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------

# Path ends of a query: {slack start end start_clock end_clock
# end_clock_pin} each, the worst per endpoint; end_clock_pin is the clock
# pin of the endpoint's register, or '-'
proc ac_paths {check arguments} {
  global path_limit
  set found {}
  set ends [find_timing_paths -path_delay $check -group_path_count $path_limit \
    -endpoint_path_count 1 {*}$arguments]
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unparsed slack '$slack'"
    }
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    set clock_pin [get_property $end endpoint_clock_pin]
    lappend found [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] {*}$clocks \
      [expr {$clock_pin eq "" ? "-" : [get_full_name $clock_pin]}]]
  }
  if {[llength $found] >= $path_limit} {
    error "a query reached the path limit $path_limit"
  }
  return $found
}

# Add paths to classes by where they end: inside a partition, at a top
# output port, or at a top register
proc ac_sort {classes paths inside port register instances} {
  set outputs [lmap out [all_outputs] {get_full_name $out}]
  foreach path $paths {
    set end [lindex $path 2]
    if {[ac_inside $end $instances]} {
      dict lappend classes $inside $path
    } elseif {$end in $outputs} {
      dict lappend classes $port $path
    } else {
      dict lappend classes $register $path
    }
  }
  return $classes
}

# Every class's paths for one check
proc ac_classes {side check groups top_starts pole_starts instances} {
  lassign $top_starts registers ports
  set classes [dict create]
  foreach class {in_wrapper in_scan in_test in_port out_wrapper out_scan out_port pole_to_pole feedthrough} {
    dict set classes $class {}
  }
  set inputs {}
  set outputs {}
  foreach group {in_wrapper in_scan in_test} {
    if {![dict exists $groups $group]} continue
    set pins [dict get $groups $group]
    lappend inputs {*}$pins
    foreach {starts class} [list $registers $group $ports in_port] {
      if {[llength $starts] == 0} continue
      if {$side eq "abstract"} {
        set paths [ac_paths $check [list -from $starts -to $pins]]
        dict set classes $class [concat [dict get $classes $class] $paths]
      } else {
        set paths [ac_paths $check [list -from $starts -through $pins]]
        set classes [ac_sort $classes $paths $class feedthrough feedthrough $instances]
      }
    }
  }
  foreach group {out_wrapper out_scan} {
    if {![dict exists $groups $group]} continue
    set pins [dict get $groups $group]
    lappend outputs {*}$pins
    set paths [ac_paths $check [list -from $pole_starts -through $pins]]
    set classes [ac_sort $classes $paths pole_to_pole out_port $group $instances]
  }
  if {$side eq "abstract" && [llength $inputs] && [llength $outputs]} {
    set paths [ac_paths $check [list -from [concat $registers $ports] -through $inputs -through $outputs]]
    dict set classes feedthrough [concat [dict get $classes feedthrough] $paths]
  }
  return $classes
}

# Worst path of each class and each pair of launch and capture clocks,
# written and printed; a class with no path gets one line 'none'
proc ac_write_classes {handle mode corner side check classes} {
  dict for {class paths} $classes {
    if {[llength $paths] == 0} {
      puts $handle [join [list class $mode $corner $side $class $check none 0 - - - -] \t]
      puts "abstract_check: note: $class $check: no paths"
      continue
    }
    set pairs [dict create]
    foreach path $paths {
      dict lappend pairs "[lindex $path 3] [lindex $path 4]" $path
    }
    dict for {pair members} $pairs {
      set worst [lindex [lsort -real -index 0 $members] 0]
      lassign $worst slack start end start_clock end_clock
      set count [llength [lsort -unique [lmap path $members {lindex $path 2}]]]
      puts $handle [join [list class $mode $corner $side $class $check [format %.2f $slack] $count $start $end \
        $start_clock $end_clock] \t]
      puts "abstract_check: note: $class $check $start_clock to $end_clock: worst [format %.2f $slack] ps over $count endpoints, $start -> $end"
    }
  }
}

# ---------------------------------------------------------------------
# Registers at the partition's edge (flat side)
# ---------------------------------------------------------------------

# Largest slew at a pin, in ps
proc ac_slew {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name for its slew"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "unparsed slew '$slew' at $name"
  }
  return $slew
}

# Cell and pin of a pin inside a partition: REF_NAME:PIN
proc ac_cell_pin {name} {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  return "[get_property $cell ref_name]:[lindex [split $name /] end]"
}

# For each class and clock pair of a check: the partition's registers at
# the crossing, as the kit's Liberty names them, and the largest slews at
# them. Paths that end inside a partition give the capture register (its
# constrained pin, the data slew there and the clock slew at its clock
# pin); paths that start inside give the launch register (its output pin
# and the clock slew at its clock pin). The data-path view's registers see
# an ideal clock (0 ps slew); these figures bound what that changes
# (scripts/abstract_check.py).
proc ac_registers {handle mode corner check classes instances} {
  # Map each partition register to its clock pin
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[ac_inside $name $instances]} {
      dict set clock_pins [regsub {/[^/]+$} $name {}] $name
    }
  }
  dict for {class paths} $classes {
    set pairs [dict create]
    foreach path $paths {
      dict lappend pairs "[lindex $path 3] [lindex $path 4]" $path
    }
    dict for {pair members} $pairs {
      set ends {}
      set starts {}
      set figures [dict create end_clock 0.0 end_data 0.0 start_clock 0.0]
      foreach path $members {
        lassign $path slack start end start_clock end_clock clock_pin
        if {[ac_inside $end $instances]} {
          if {$clock_pin eq "-"} {
            error "endpoint $end of $class has no clock pin"
          }
          lappend ends [ac_cell_pin $end]
          dict set figures end_clock [expr {max([dict get $figures end_clock], [ac_slew $clock_pin])}]
          dict set figures end_data [expr {max([dict get $figures end_data], [ac_slew $end])}]
        }
        if {[ac_inside $start $instances]} {
          set register [regsub {/[^/]+$} $start {}]
          if {![dict exists $clock_pins $register]} {
            error "launch register $register of $class has no clock pin"
          }
          lappend starts [ac_cell_pin $start]
          dict set figures start_clock [expr {max([dict get $figures start_clock], [ac_slew [dict get $clock_pins $register]])}]
        }
      }
      set ends [lsort -unique $ends]
      set starts [lsort -unique $starts]
      puts $handle [join [list registers $mode $corner flat $class $check {*}$pair \
        [format %.3f [dict get $figures end_clock]] [format %.3f [dict get $figures end_data]] \
        [expr {[llength $ends] ? [join $ends ,] : "-"}] \
        [format %.3f [dict get $figures start_clock]] [expr {[llength $starts] ? [join $starts ,] : "-"}]] \t]
    }
  }
}

# ---------------------------------------------------------------------
# Clock arrival inside the partition (flat side)
# ---------------------------------------------------------------------

# Latest rising clock arrival at a pin, in ps
proc ac_clock_arrival {pin} {
  set text [ac_capture [list report_arrival -digits 3 $pin]]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "unparsed arrival at [get_full_name $pin]: [string range $text 0 80]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrival at the partition's registers less that at its clk pin, for the
# registers that a class's worst paths touch and for all
proc ac_latency {handle mode corner instances classes} {
  set root [dict create]
  foreach inst $instances {
    dict set root $inst [ac_clock_arrival [get_pins $inst/clk]]
  }
  set sets [dict create wrapper_in {} wrapper_out {} all {}]
  dict for {class paths} $classes {
    foreach path $paths {
      lassign $path slack start end
      if {$class eq "in_wrapper"} {
        dict lappend sets wrapper_in [regsub {/[^/]+$} $end {/CLK}]
      } elseif {$class eq "out_wrapper"} {
        dict lappend sets wrapper_out $start
      }
    }
  }
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[ac_inside $name $instances]} {
      dict lappend sets all $name
    }
  }
  dict for {set names} $sets {
    set values {}
    foreach name [lsort -unique $names] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set inst [lindex [split $name /] 0]
      if {[catch {ac_clock_arrival $pin} arrival]} continue
      lappend values [expr {$arrival - [dict get $root $inst]}]
    }
    if {[llength $values] == 0} {
      puts $handle [join [list latency $mode $corner flat $set 0 - - -] \t]
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [join [list latency $mode $corner flat $set [llength $values] \
      [format %.2f [lindex $sorted 0]] [format %.2f $mean] [format %.2f [lindex $sorted end]]] \t]
    puts "abstract_check: note: clock latency inside the partition, $set: [llength $values] registers, [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps, mean [format %.1f $mean] ps"
  }
}

# ---------------------------------------------------------------------
# Port budget references and constants
# ---------------------------------------------------------------------

# Early and latest rising clock arrival at a pin, in ps
proc ac_clock_window {pin clock} {
  set text [ac_capture [list report_arrival -digits 3 $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "unparsed arrival of $clock at [get_full_name $pin]: [string range $text 0 80]"
  }
  return [list $early $late]
}

# The constraints as the timer holds them: written to AC_OUT.sdc and read
# back as commands, continuation lines joined
proc ac_sdc_commands {} {
  set file [ac_env AC_OUT].sdc
  write_sdc -no_timestamp $file
  set input [open $file r]
  set text [read $input]
  close $input
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[string trim $line] ne ""} {
      lappend commands [regsub -all {\s+} [string trim $line] " "]
    }
  }
  return $commands
}

# The registers that the port budgets count from (at_mean_arrival's
# -reference_pin), read back from the constraints as the timer holds them
proc ac_references {handle mode corner side commands} {
  set references [dict create]
  foreach line $commands {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} continue
    if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
      dict set references $clock $pin 1
    }
  }
  if {[dict size $references] == 0} {
    error "no port delay counts from a reference register (at_mean_arrival)"
  }
  dict for {clock pins} $references {
    foreach name [dict keys $pins] {
      lassign [ac_clock_window [get_pins $name] $clock] early late
      puts $handle [join [list reference $mode $corner $side $clock $name $early $late] \t]
      puts "abstract_check: note: port budgets of $clock count from $name, arrival $early to $late ps"
    }
  }
}

# The latency-free bounds between clocks: each set_max_delay
# -ignore_clock_latency whose -from and -to are clocks, one line per pair.
# A latency-free bound from or to other objects (the TAP reset port) is
# printed as a note; it selects no clock pair.
proc ac_latency_free {handle mode corner side commands} {
  set clocks {\[get_clocks \{([^\}]+)\}\]}
  set count 0
  foreach line $commands {
    if {![regexp {^set_max_delay } $line] || [string first -ignore_clock_latency $line] < 0} continue
    set pattern "^set_max_delay -ignore_clock_latency -from $clocks -to $clocks (\\S+)\$"
    if {![regexp $pattern $line -> from to delay]} {
      puts "abstract_check: note: latency-free bound not between clocks: $line"
      continue
    }
    foreach launch $from {
      foreach capture $to {
        puts $handle [join [list bound $mode $corner $side $launch $capture $delay] \t]
        puts "abstract_check: note: latency-free bound $launch to $capture: $delay ps"
        incr count
      }
    }
  }
  return $count
}

# Partition pins that the mode's constants hold, by port name
proc ac_tied {handle mode corner side instances} {
  set tied {}
  foreach inst $instances {
    foreach pin [get_pins $inst/*] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend tied "[ac_port_name $pin]=[sta::pin_sim_logic_value $pin]"
      }
    }
  }
  set tied [lsort -unique $tied]
  puts $handle [join [list tied $mode $corner $side [expr {[llength $tied] ? [join $tied ,] : "-"}]] \t]
  puts "abstract_check: note: partition pins held by the mode's constants: [expr {[llength $tied] ? [join $tied {, }] : "none"}]"
}

# The largest clock slew, input slew and output load at the view's pins
proc ac_region {handle mode corner side groups} {
  set figures [dict create clock 0.0 input 0.0 output 0.0]
  dict for {group pins} $groups {
    foreach pin $pins {
      if {$group eq "clock"} {
        dict set figures clock [expr {max([dict get $figures clock], [get_property $pin slew_max])}]
      } elseif {[string match in_* $group]} {
        dict set figures input [expr {max([dict get $figures input], [get_property $pin slew_max])}]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set figures output [expr {max([dict get $figures output], [get_property $net capacitance])}]
        }
      }
    }
  }
  puts $handle [join [list region $mode $corner $side {*}[lmap key {clock input output} {format %.3f [dict get $figures $key]}]] \t]
  puts "abstract_check: note: at the view's pins: clock slew [dict get $figures clock] ps, input slew [dict get $figures input] ps, output load [dict get $figures output] fF"
}

# ---------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------

proc ac_main {} {
  set side [ac_env AC_SIDE]
  set mode [ac_env AC_MODE]
  set corner [ac_env AC_CORNER]
  if {$side ni {abstract datapath flat}} {
    error "AC_SIDE is $side, expected abstract, datapath or flat"
  }
  # Bind the partition as a view (abstract, datapath) or as its netlist
  set binding [expr {$side eq "flat" ? "flat" : "abstract"}]
  puts "abstract_check: note: $side, mode $mode, corner $corner"
  if {![ac_check_files $binding]} {
    return
  }
  set start [clock seconds]
  ac_read_design $binding
  set instances [ac_instances $binding]
  ac_read_parasitics $binding $instances
  ac_read_constraints
  set groups [ac_pin_groups $instances]
  set top_starts [ac_top_starts $instances]
  set pole_starts [ac_pole_starts $binding $instances]
  ac_result [expr {[llength [lindex $top_starts 0]] > 0 && [llength $pole_starts] > 0}] "start points" \
    "top registers [llength [lindex $top_starts 0]], top inputs [llength [lindex $top_starts 1]], partition [llength $pole_starts]"
  set handle [open [ac_env AC_OUT] w]
  set commands [ac_sdc_commands]
  ac_references $handle $mode $corner $side $commands
  ac_latency_free $handle $mode $corner $side $commands
  # Constants are read at the view's pins; hierarchical pins carry none
  if {$binding eq "abstract"} {
    ac_tied $handle $mode $corner $side $instances
    ac_region $handle $mode $corner $side $groups
  }
  foreach check {max min} {
    set classes [ac_classes $binding $check $groups $top_starts $pole_starts $instances]
    ac_write_classes $handle $mode $corner $side [expr {$check eq "max" ? "setup" : "hold"}] $classes
    if {$side eq "flat" && $check eq "max"} {
      ac_latency $handle $mode $corner $instances $classes
      ac_registers $handle $mode $corner setup $classes $instances
    }
  }
  close $handle
  puts "abstract_check: note: session time [expr {[clock seconds] - $start}] s"
}

if {[catch ac_main message]} {
  ac_result 0 session $message
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
