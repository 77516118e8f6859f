# ECO edits: new cells from the patched netlist, rewiring and sweeping
#
# Sourced by eco_layout.tcl after eco_diff.tcl. Works on the routed base
# database of the session. Reads the globals that eco_diff.tcl leaves
# (::eco_new, ::eco_new_registers, ::eco_changed, ::eco_reuse,
# ::eco_reuse_inverted, ::eco_copy).
# Leaves: ::eco_added (new instances), ::eco_registers (new registers by
# key), ::eco_swept (names and masters of swept instances), ::eco_touched
# (names of existing nets whose pins changed). Writes nothing.
#
# Every object is found by query: registers by their key (the name without
# the synthesis cell-type suffix), macros by instance name, ports by name,
# reused nets by the base netlist's net name.

# Prefix of the new logic cells' and nets' names
set ::eco_prefix eco1_
# Inverter of a reused complement (eco_diff.tcl)
set ::eco_inverter INVx2_ASAP7_75t_R
# Scan flop for a plain flop of the patched netlist, by drive and flavour
set ::eco_scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

set ::eco_added {}
set ::eco_registers [dict create]
set ::eco_swept {}
set ::eco_touched [dict create]
set ::eco_net_map [dict create]

# Escape a plain name the way the database keeps netlist names
proc eco_db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Index the database: instances by register key and plain name, nets by plain name
proc eco_index_db {} {
  set ::eco_db_insts [dict create]
  set ::eco_db_keys [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [eco_plain [$inst getName]]
    dict set ::eco_db_insts $plain $inst
    if {[regexp $::eco_register_pattern [[$inst getMaster] getName]]} {
      dict set ::eco_db_keys [eco_register_key $plain] $inst
    }
  }
  set ::eco_db_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_db_nets [eco_plain [$net getName]] $net
  }
}

# Mark a net as touched, so that its wires are routed again
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# Net on an output pin, made if the pin is open
proc eco_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_eco"]
    $iterm connect $net
  }
  return $net
}

# Database net of an input port: behind the port's one input buffer, if any
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_edit: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp $::eco_buffer_pattern [[$inst getMaster] getName]]} {
      return [eco_output_net $inst Y]
    }
  }
  return $net
}

# Instance of the patched netlist's cell in the database
proc eco_new_inst {name} {
  return [dict get $::eco_net_insts $name]
}

# Database net for a net of the patched netlist, made on first use
# Constants are left to the caller (a tie cell for each load).
proc eco_map_net {net} {
  if {[dict exists $::eco_net_map $net]} {
    return [dict get $::eco_net_map $net]
  }
  set block [ord::get_db_block]
  if {[dict exists $::eco_reuse $net]} {
    set base [dict get $::eco_reuse $net]
    if {![dict exists $::eco_db_nets $base]} {
      error "eco_edit: reused base net $base is not in the database"
    }
    set db_net [dict get $::eco_db_nets $base]
    if {[dict exists $::eco_reuse_inverted $net]} {
      # A reused complement: a new inverter from the base net
      set base_net $db_net
      set db_net [odb::dbNet_create $block [eco_db_name "$::eco_prefix$net"]]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_inverter] \
        [eco_db_name "${::eco_prefix}inv$net"]]
      if {$inst eq "NULL"} {
        error "eco_edit: could not create the inverter of $net"
      }
      [$inst findITerm A] connect $base_net
      [$inst findITerm Y] connect $db_net
      eco_touch $base_net
      lappend ::eco_added $inst
    }
  } else {
    lassign [dict get [dict get $::eco_new driver] $net] kind name pin
    switch $kind {
      port {
        set db_net [eco_port_net $name]
      }
      macro {
        set db_net [eco_output_net [dict get $::eco_db_insts $name] $pin]
      }
      register {
        set key [eco_register_key $name]
        if {[dict exists $::eco_registers $key]} {
          set db_net [eco_output_net [dict get $::eco_registers $key] $pin]
        } else {
          set db_net [eco_output_net [dict get $::eco_db_keys $key] $pin]
        }
      }
      cell {
        set db_net [odb::dbNet_create $block [eco_db_name "$::eco_prefix$net"]]
      }
      default {
        error "eco_edit: net $net of kind $kind has no database net"
      }
    }
  }
  dict set ::eco_net_map $net $db_net
  return $db_net
}

# Connect an input pin to a net of the patched netlist
# A constant gets a tie cell of its own, named after the pin's instance.
proc eco_connect_input {inst pin net} {
  set drivers [dict get $::eco_new driver]
  set kind ""
  if {[dict exists $drivers $net]} {
    set kind [lindex [dict get $drivers $net] 0]
  }
  set iterm [$inst findITerm $pin]
  if {$kind eq "tie0" || $kind eq "tie1"} {
    set tie_name [lindex [dict get $drivers $net] 1]
    set master [lindex [dict get $::eco_new insts $tie_name] 0]
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] \
      "[$inst getName]_${pin}_tie"]
    lappend ::eco_added $tie
    set tie_pin [lindex [eco_master_outputs $master] 0]
    set tie_net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_tie"]
    [$tie findITerm $tie_pin] connect $tie_net
    $iterm connect $tie_net
    return
  }
  set db_net [eco_map_net $net]
  eco_touch $db_net
  $iterm connect $db_net
}

# Create the new registers, scan twins where their clock is scanned
# Names follow the patched netlist, escaped as the database keeps them.
proc eco_create_registers {} {
  set db [ord::get_db]
  dict for {name entry} [dict get $::eco_new insts] {
    set key [eco_register_key $name]
    if {[lsearch -exact $::eco_new_registers $key] < 0} {
      continue
    }
    set master [lindex $entry 0]
    if {[regexp $::eco_scan_twin_pattern $master -> drive vt]} {
      set master "SDFHx${drive}_ASAP7_75t_${vt}"
    }
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL"} {
      error "eco_edit: no master $master for $key"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master [eco_db_name $name]]
    if {$inst eq "NULL"} {
      error "eco_edit: could not create $name"
    }
    dict set ::eco_registers $key $inst
    dict set ::eco_db_keys $key $inst
    lappend ::eco_added $inst
  }
}

# Create the copied logic cells
proc eco_create_cells {} {
  set db [ord::get_db]
  set ::eco_net_insts [dict create]
  foreach name $::eco_copy {
    set master [lindex [dict get $::eco_new insts $name] 0]
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] \
      [eco_db_name "$::eco_prefix$name"]]
    if {$inst eq "NULL"} {
      error "eco_edit: could not create a copy of $name"
    }
    dict set ::eco_net_insts $name $inst
    lappend ::eco_added $inst
  }
}

# Wire the copied cells and the new registers' data pins
# Clock, scan enable and scan input of new registers are left to the
# clock and scan steps.
proc eco_wire_new {} {
  foreach name $::eco_copy {
    set inst [dict get $::eco_net_insts $name]
    lassign [dict get $::eco_new insts $name] master pins
    set outputs [eco_master_outputs $master]
    dict for {pin net} $pins {
      if {[lsearch -exact $outputs $pin] >= 0} {
        set db_net [eco_map_net $net]
        [$inst findITerm $pin] connect $db_net
      } else {
        eco_connect_input $inst $pin $net
      }
    }
  }
  dict for {name entry} [dict get $::eco_new insts] {
    set key [eco_register_key $name]
    if {![dict exists $::eco_registers $key]} {
      continue
    }
    set inst [dict get $::eco_registers $key]
    lassign $entry master pins
    set outputs [eco_master_outputs $master]
    dict for {pin net} $pins {
      if {$pin eq "CLK" || [lsearch -exact $outputs $pin] >= 0} {
        continue
      }
      eco_connect_input $inst $pin $net
    }
  }
}

# Point the changed end points at their new logic
# Returns the nets that lost a load, for the sweep.
proc eco_rewire_changed {} {
  set freed {}
  foreach point $::eco_changed {
    lassign $point kind key inst_name pin
    if {$kind ne "inst"} {
      error "eco_edit: output port $key changed; this ECO rewires register and macro pins only"
    }
    set inst [dict get $::eco_db_keys $key]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [dict get [lindex [dict get $::eco_new insts $inst_name] 1] $pin]
    $iterm disconnect
    eco_touch $old
    if {$old ne "NULL"} {
      lappend freed $old
    }
    eco_connect_input $inst $pin $net
  }
  return $freed
}

# True if a net has no load: no input pin and no port
proc eco_net_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# Remove the logic that the rewiring left without a load
# Works on net names, since a net may be met twice. Registers, macros and
# cells under dont_touch stay. Returns the count of swept cells.
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set todo {}
  foreach net $nets {
    lappend todo [$net getName]
  }
  set count 0
  while {[llength $todo] > 0} {
    set name [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![eco_net_dead $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [regexp $::eco_register_pattern $master] || [[$driver getMaster] isBlock]} {
      continue
    }
    # Keep a driver whose other outputs still have loads
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && ![eco_net_dead $other]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    # Remove the driver and its output nets; visit its inputs next
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend inputs [$other getName]
      }
    }
    lappend ::eco_swept [list [eco_plain [$driver getName]] $master]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      dict unset ::eco_touched [$output getName]
      odb::dbNet_destroy $output
    }
    incr count
    foreach input $inputs {
      dict set ::eco_touched $input 1
      lappend todo $input
    }
  }
  return $count
}

# Logic cells of the routed base in the fan-in cones of the changed end
# points, back to registers, macros and ports: the most a sweep can remove.
# Returns {cells input_pins output_pins nets}: nets counts the distinct
# nets on their signal pins.
proc eco_old_cones {} {
  set cells [dict create]
  set todo {}
  foreach point $::eco_changed {
    lassign $point kind key inst pin
    if {$kind eq "inst"} {
      lappend todo [[[dict get $::eco_db_keys $key] findITerm $pin] getNet]
    }
  }
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::eco_register_pattern [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  set inputs 0
  set outputs 0
  set nets [dict create]
  foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set nets [[$iterm getNet] getName] 1
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm isInputSignal]} {
        incr inputs
      }
    }
  }
  return [list [dict size $cells] $inputs $outputs [dict size $nets]]
}
