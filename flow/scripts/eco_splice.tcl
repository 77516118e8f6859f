# ECO splice: the patched netlist that the ECO copies from and that
# sign-off compares the ECO's layout with
#
# Run in the layout tool (flow/eco.mk, target eco-splice); the routed base
# database gives the masters' pin directions.
# Reads from the environment:
#   ECO_BASE_DB         the routed base database (masters only)
#   DESIGN_NAME         the top module
#   ECO_NEW_NETLIST     gatesyn's netlist of the patched RTL (eco-synth)
#   ECO_BASE_NETLIST    the netlist that the routed base was built from
#   ECO_LIBS            synthesis libraries; ECO_MACRO_LIBS the macros'
#   ECO_THREADS         threads for eqcheck
#   ECO_CLOCKS          clock ports
#   ECO_RESETS          reset ports and their active values, "port=value ..."
#   ECO_RESET_CYCLES    clock ticks for which the resets are held
#   ECO_DIR             work folder
#   ECO_SPLICE_NETLIST  the netlist to write
# Writes ECO_SPLICE_NETLIST, ECO_DIR/splice.txt (each group's verdict, one
# line per end point that keeps the base's logic or the patched logic, and
# a summary), ECO_DIR/diff.txt and ECO_DIR/eq/ (eco_diff.tcl's), and
# ECO_DIR/seq/ (the sequential proofs' jobs, reports and logs).
# Stops with an error if eqcheck refuses a proof, or if the kept groups
# together are not proved equal.
#
# Why: synthesis of the whole patched top may build other logic for end
# points whose RTL the patch does not touch, where it is free to: in states
# that no run from reset reaches. Those cones then differ as functions of
# the register outputs, and an ECO that copies every changed cone copies
# them too. The splice keeps the base's logic wherever that is proved to
# behave as the patched synthesis from reset.
#
# Method:
# 1. eco_diff.tcl, without reuse, finds the end points of the patched
#    netlist whose logic differs from the base's, cut at registers, macros
#    and ports.
# 2. Candidates: the changed data and enable pins of registers that the
#    base has. Macro pins and output ports keep the patched logic.
# 3. Candidates are grouped by register name without the bit index. For
#    each group, the group's pins are driven by copies of the base's cones
#    (cells named eco_base.NAME, nets eco_base.NAME), whose leaves are the
#    same registers, macros, ports and constants of the patched netlist;
#    the patched cells that then drive nothing go.
# 4. eqcheck proves that netlist equal to the patched synthesis in mode
#    reset: both after the resets, registers free, every clock. A group
#    proved equal keeps the base's logic; one that differs, or whose proof
#    gives no answer, keeps the patched logic, which needs no proof. A
#    proof that eqcheck refuses stops the stage.
# 5. The groups that passed are spliced in together and proved once more;
#    a failure there stops the stage. With no group passed, the spliced
#    netlist is the patched netlist's text unchanged.

source [file join [file dirname [info script]] eco_netlist.tcl]
interp recursionlimit {} 20000

# Time budget of one proof, in seconds
set splice_budget 900

foreach name {ECO_BASE_DB DESIGN_NAME ECO_NEW_NETLIST ECO_BASE_NETLIST ECO_LIBS ECO_MACRO_LIBS
  ECO_THREADS ECO_CLOCKS ECO_RESETS ECO_RESET_CYCLES ECO_DIR ECO_SPLICE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_splice: $name is not set"
  }
}
read_db $::env(ECO_BASE_DB)
set ::env(ECO_REUSE) 0
set splice_dir [file normalize $::env(ECO_DIR)]
set seq_dir $splice_dir/seq
file mkdir $seq_dir/in

# 1. The changed end points (eco_diff.tcl leaves ::eco_changed)
source [file join [file dirname [info script]] eco_diff.tcl]

# 2. Candidates: changed pins of existing registers
set candidates {}
foreach point $::eco_changed {
  lassign $point kind key inst pin
  if {$kind ne "inst"} {
    continue
  }
  set master [lindex [dict get $::eco_new insts $inst] 0]
  if {[eco_is_macro $master] || ![regexp $::eco_register_pattern $master]} {
    continue
  }
  lappend candidates $point
}
puts "eco_splice: [llength $::eco_changed] changed end points, [llength $candidates] register pins are candidates"

# Register instances of a netlist by key
proc splice_register_insts {netlist} {
  set keys [dict create]
  dict for {name entry} [dict get $netlist insts] {
    if {[regexp $::eco_register_pattern [lindex $entry 0]] || [eco_is_macro [lindex $entry 0]]} {
      dict set keys [eco_register_key $name] $name
    }
  }
  return $keys
}
set ::splice_new_keys [splice_register_insts $::eco_new]

# A net of the patched netlist driven by a constant cell of this kind
proc splice_tie_net {kind} {
  dict for {net driver} [dict get $::eco_new driver] {
    if {[lindex $driver 0] eq $kind} {
      return $net
    }
  }
  error "eco_splice: the patched netlist has no $kind cell"
}

# The patched netlist's net for a leaf of a base cone: the same register
# or macro pin, port or constant
proc splice_leaf_net {base_net} {
  set drivers [dict get $::eco_base driver]
  if {![dict exists $drivers $base_net]} {
    error "eco_splice: base net $base_net has no driver"
  }
  lassign [dict get $drivers $base_net] kind name pin
  switch $kind {
    port {
      return $name
    }
    tie0 - tie1 {
      return [splice_tie_net $kind]
    }
    register - macro {
      set key [eco_register_key $name]
      if {![dict exists $::splice_new_keys $key]} {
        error "eco_splice: the patched netlist lacks $key, a leaf of a base cone"
      }
      set inst [dict get $::splice_new_keys $key]
      set pins [lindex [dict get $::eco_new insts $inst] 1]
      if {![dict exists $pins $pin]} {
        error "eco_splice: pin $pin of $inst is open in the patched netlist, and a base cone reads it"
      }
      return [dict get $pins $pin]
    }
  }
  error "eco_splice: base net $base_net is driven by a $kind"
}

# Verilog text of a net name: port bits and plain names as they are,
# other names escaped
proc splice_net_text {net} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $net]} {
    return $net
  }
  return "\\$net "
}

# 3. Splice the base's cones of the kept points into the patched netlist.
# Returns a dict: text (the netlist), cells_added, cells_removed.
proc splice_write {kept path} {
  set base_drivers [dict get $::eco_base driver]
  # Base cells to copy and the new root net of each kept pin
  set copy [dict create]
  set roots [dict create]
  foreach point $kept {
    lassign $point kind key inst pin
    set base_inst [dict get $::eco_base_insts $key]
    set base_net [dict get [lindex [dict get $::eco_base insts $base_inst] 1] $pin]
    foreach cell [eco_cone $::eco_base $base_net [dict create]] {
      dict set copy $cell 1
    }
    dict set roots "$inst|$pin" $base_net
  }
  # Net of the spliced netlist for a base net
  set copied_nets [dict create]
  foreach cell [dict keys $copy] {
    lassign [dict get $::eco_base insts $cell] master pins
    foreach pin [eco_master_outputs $master] {
      if {[dict exists $pins $pin]} {
        dict set copied_nets [dict get $pins $pin] "eco_base.[dict get $pins $pin]"
      }
    }
  }
  set map [dict create]
  proc splice_map {net} {
    upvar map map copied_nets copied_nets
    if {![dict exists $map $net]} {
      if {[dict exists $copied_nets $net]} {
        dict set map $net [dict get $copied_nets $net]
      } else {
        dict set map $net [splice_leaf_net $net]
      }
    }
    return [dict get $map $net]
  }
  # The patched cells that drive nothing once the kept pins are rewired
  set loads [dict get $::eco_new loads]
  set drivers [dict get $::eco_new driver]
  set outputs [dict get $::eco_new outputs]
  set rewired [dict create]
  set old_roots {}
  foreach point $kept {
    lassign $point kind key inst pin
    dict set rewired "$inst|$pin" 1
    lappend old_roots [dict get [lindex [dict get $::eco_new insts $inst] 1] $pin]
  }
  set dead [dict create]
  set nets_dead [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach root $old_roots {
      foreach cell [eco_cone $::eco_new $root [dict create]] {
        if {[dict exists $dead $cell]} {
          continue
        }
        lassign [dict get $::eco_new insts $cell] master pins
        set live 0
        foreach pin [eco_master_outputs $master] {
          if {![dict exists $pins $pin]} {
            continue
          }
          set net [dict get $pins $pin]
          if {[lsearch -exact $outputs $net] >= 0} {
            set live 1
          }
          if {[dict exists $loads $net]} {
            foreach load [dict get $loads $net] {
              lassign $load load_inst load_pin
              if {![dict exists $dead $load_inst] && ![dict exists $rewired "$load_inst|$load_pin"]} {
                set live 1
              }
            }
          }
        }
        if {!$live} {
          dict set dead $cell 1
          foreach pin [eco_master_outputs $master] {
            if {[dict exists $pins $pin]} {
              dict set nets_dead [dict get $pins $pin] 1
            }
          }
          set changed 1
        }
      }
    }
  }
  # Nets whose every pin is on a dead cell or a rewired pin
  set nets_gone [dict create]
  foreach net [dict keys $nets_dead] {
    set used 0
    if {[dict exists $loads $net]} {
      foreach load [dict get $loads $net] {
        lassign $load load_inst load_pin
        if {![dict exists $dead $load_inst] && ![dict exists $rewired "$load_inst|$load_pin"]} {
          set used 1
        }
      }
    }
    if {!$used} {
      dict set nets_gone $net 1
    }
  }
  foreach root $old_roots {
    if {[dict exists $drivers $root] && [lindex [dict get $drivers $root] 0] eq "cell"
        && [dict exists $dead [lindex [dict get $drivers $root] 1]]} {
      dict set nets_gone $root 1
    }
  }
  # Edit the patched netlist's text statement by statement
  set handle [open $::env(ECO_NEW_NETLIST) r]
  set text [read $handle]
  close $handle
  set end [string last "endmodule" $text]
  set body [string range $text 0 [expr {$end - 1}]]
  set tail [string range $text $end end]
  set statements [split $body ";"]
  set out {}
  foreach statement $statements {
    set trimmed [string trim $statement]
    if {[regexp {^wire\s+(\\\S+|\S+)$} $trimmed -> name] && [dict exists $nets_gone [eco_plain $name]]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\(} $trimmed -> master name]} {
      set name [eco_plain $name]
      if {[dict exists $dead $name]} {
        continue
      }
      foreach key [dict keys $roots] {
        set split [string last "|" $key]
        if {[string range $key 0 [expr {$split - 1}]] ne $name} {
          continue
        }
        set pin [string range $key [expr {$split + 1}] end]
        set new_net [splice_map [dict get $roots $key]]
        set pattern "\\.$pin\\(\\s*(\\\\\\S+\\s|\[^()\\s\]+)\\s*\\)"
        if {![regsub $pattern $statement ".$pin\([splice_net_text $new_net])" statement]} {
          error "eco_splice: no pin $pin on $name in the patched netlist's text"
        }
      }
    }
    lappend out $statement
  }
  # The base's nets, declared after the patched netlist's declarations,
  # before any cell uses them
  set declared 0
  set index 0
  foreach statement $out {
    if {[regexp {^\s*(wire|input|output)\M} $statement]} {
      set declared $index
    }
    incr index
  }
  set wires {}
  foreach net [lsort [dict values $copied_nets]] {
    lappend wires "\n  wire [splice_net_text $net]"
  }
  set out [linsert $out [expr {$declared + 1}] {*}$wires]
  # The base's cells, at the end of the module
  set added {}
  foreach cell [lsort [dict keys $copy]] {
    lassign [dict get $::eco_base insts $cell] master pins
    set connections {}
    dict for {pin net} $pins {
      lappend connections ".${pin}([splice_net_text [splice_map $net]])"
    }
    lappend added "\n  $master [splice_net_text eco_base.$cell]([join $connections {, }])"
  }
  set last [lindex $out end]
  set out [lrange $out 0 end-1]
  lappend out {*}$added $last
  set handle [open $path w]
  puts -nonewline $handle "[join $out ";"]$tail"
  close $handle
  return [dict create cells_added [dict size $copy] cells_removed [dict size $dead]]
}

# Register key of a point that eqcheck names (NAME:pin)
proc splice_point_key {name} {
  regsub {:[a-z_]+$} $name {} name
  return [eco_register_key $name]
}

# 4. Prove a netlist equal to the patched synthesis from reset
# Returns {verdict failing-register-keys}.
proc splice_prove {path round} {
  global seq_dir splice_budget
  file copy -force $::env(ECO_NEW_NETLIST) $seq_dir/in/patched.v
  file copy -force $path $seq_dir/in/spliced.v
  set libs {}
  foreach lib [concat $::env(ECO_LIBS) $::env(ECO_MACRO_LIBS)] {
    lappend libs "'$lib'"
  }
  set clocks {}
  foreach clock $::env(ECO_CLOCKS) {
    lappend clocks "'$clock'"
  }
  set resets {}
  foreach entry $::env(ECO_RESETS) {
    lassign [split $entry "="] port value
    lappend resets "$port: $value"
  }
  set job $seq_dir/job_$round.yaml
  set handle [open $job w]
  puts $handle "input_paths:"
  puts $handle "  - \['in/patched.v'\]"
  puts $handle "  - \['in/spliced.v'\]"
  puts $handle "verilog_design1_top: '$::env(DESIGN_NAME)'"
  puts $handle "verilog_design2_top: '$::env(DESIGN_NAME)'"
  puts $handle "liberty_files: \[[join $libs {, }]\]"
  puts $handle "clock: \[[join $clocks {, }]\]"
  puts $handle "reset: {[join $resets {, }]}"
  puts $handle "reset_cycles: $::env(ECO_RESET_CYCLES)"
  puts $handle "report_json: report_$round.json"
  puts $handle "log_file: eq_$round.log"
  puts $handle "threads: $::env(ECO_THREADS)"
  puts $handle "budget_wall_s: $splice_budget"
  puts $handle "registers: free"
  puts $handle "mode: reset"
  puts $handle "control_rule: off"
  close $handle
  set here [pwd]
  cd $seq_dir
  catch {exec eqcheck --config job_$round.yaml >@ stdout 2>@ stderr}
  cd $here
  set report $seq_dir/report_$round.json
  if {![file exists $report]} {
    error "eco_splice: eqcheck wrote no report ($seq_dir/eq_$round.log)"
  }
  set handle [open $report r]
  set result [json::json2dict [read $handle]]
  close $handle
  set verdict [dict get $result verdict]
  set failing {}
  if {$verdict eq "NOT-EQUIVALENT"} {
    set diagnosis [dict get $result diagnosis]
    foreach entry [concat [dict get $diagnosis failing] [dict get $diagnosis open]] {
      if {[dict exists $entry golden]} {
        lappend failing [splice_point_key [dict get $entry golden]]
      } else {
        lappend failing [splice_point_key $entry]
      }
    }
    foreach entry [dict get [dict get $result comparison] differences] {
      lappend failing [splice_point_key [dict get $entry golden]]
    }
  }
  return [list $verdict $failing]
}

# Group the candidates by register name without the bit index: a bus's
# bits are proved together
proc splice_group_name {point} {
  set key [lindex $point 1]
  regsub {(\[\d+\])+$} $key {} key
  return $key
}
set groups [dict create]
foreach point $candidates {
  dict lappend groups [splice_group_name $point] $point
}

# Prove each group alone: the base's cones of that group spliced in, the
# rest of the patched netlist as it is. A group that is proved equal keeps
# the base's logic; one that differs, or whose proof gives no answer,
# keeps the patched logic, which needs no proof.
set spliced $::env(ECO_SPLICE_NETLIST)
file mkdir [file dirname $spliced]
set kept {}
set returned {}
set verdicts [dict create]
set index 0
dict for {group points} $groups {
  incr index
  set path $seq_dir/in/group_$index.v
  splice_write $points $path
  lassign [splice_prove $path group_$index] verdict failing
  puts "eco_splice: group $group ([llength $points] pins), $verdict"
  dict set verdicts $group $verdict
  file delete $path
  if {$verdict in {REJECTED ERROR}} {
    error "eco_splice: eqcheck refused group $group ($seq_dir/eq_group_$index.log)"
  }
  if {$verdict eq "EQUIVALENT"} {
    lappend kept {*}$points
  } else {
    lappend returned {*}$points
  }
}

# The groups that passed, together, proved once more
set counts [splice_write $kept $spliced]
set final_verdict none
if {[llength $kept] > 0} {
  lassign [splice_prove $spliced all] final_verdict failing
  puts "eco_splice: all kept groups together ([llength $kept] pins), $final_verdict"
  if {$final_verdict ne "EQUIVALENT"} {
    error "eco_splice: the kept groups together gave $final_verdict ($seq_dir/eq_all.log)"
  }
} else {
  puts "eco_splice: no group keeps the base's logic; the spliced netlist is the patched one"
}

# Record
set handle [open $splice_dir/splice.txt w]
puts $handle "# ECO splice: $::env(ECO_NEW_NETLIST) with the base's logic kept where proved"
puts $handle "# group NAME PINS VERDICT: the proof of that group's base cones alone"
puts $handle "# kept KEY PIN: the base's cone drives the pin"
puts $handle "# returned KEY PIN: the base's cone was not proved; the patched logic stays"
dict for {group points} $groups {
  puts $handle "group $group [llength $points] [dict get $verdicts $group]"
}
foreach point $kept {
  puts $handle "kept [lindex $point 1] [lindex $point 3]"
}
foreach point $returned {
  puts $handle "returned [lindex $point 1] [lindex $point 3]"
}
puts $handle "summary changed_points [llength $::eco_changed] candidates [llength $candidates] groups [dict size $groups] kept [llength $kept] returned [llength $returned] base_cells_added [dict get $counts cells_added] patched_cells_removed [dict get $counts cells_removed] final_proof $final_verdict"
close $handle
puts "eco_splice: [llength $kept] points keep the base's logic, [llength $returned] keep the patched logic"
