# ECO netlist procedures: reading, cell classes, cones, cut netlists and
# simulation
#
# Sourced by eco_diff.tcl and eco_layout.tcl. Reads a flat gate-level
# Verilog netlist (one module, as gatesyn and the router write it) into
# Tcl dictionaries, classifies its cells, collects fan-in cones, writes a
# netlist's combinational part cut at registers, macros and ports (for
# eqcheck), and simulates nets on random words with the cells' Liberty
# functions. Register names are compared without the cell-type suffix
# that synthesis appends ("$_SDFFE_PP0P_").
# Writes only the cut netlists that eco_write_cut is asked for.

# Cell classes by the kit's master names
set ::eco_register_pattern {^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)}
set ::eco_tie_high_pattern {^TIEHI}
set ::eco_tie_low_pattern {^TIELO}
set ::eco_buffer_pattern {^(BUF|HB)}
# Output pins of the kit's cells (the macros' come from their LEF)
set ::eco_cell_outputs {Y QN Q GCLK CON SN H L}

# Remove the escapes of a Verilog or DEF name
proc eco_plain {name} {
  return [string map {"\\" ""} [string trim $name]]
}

# Register key: the plain name without the synthesis cell-type suffix
proc eco_register_key {name} {
  set name [eco_plain $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# Expand a port declaration's range into bit names
proc eco_port_bits {range name} {
  if {$range eq ""} {
    return [list $name]
  }
  regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> high low
  set bits {}
  if {$high >= $low} {
    for {set i $low} {$i <= $high} {incr i} {
      lappend bits "${name}\[$i\]"
    }
  } else {
    for {set i $high} {$i <= $low} {incr i} {
      lappend bits "${name}\[$i\]"
    }
  }
  return $bits
}

# Read one module of a flat netlist
# Returns a dict: insts (name -> {master pins}), inputs, outputs (port bits).
# Escaped names are stored plain. An "assign" stops the read: gatesyn and
# the router write none, and a netlist with one is not the expected kind.
proc eco_read_netlist {path module} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  # Drop comments
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set start [string first "module $module" $text]
  if {$start < 0} {
    error "eco_netlist: no module $module in $path"
  }
  set end [string first "endmodule" $text $start]
  set body [string range $text $start [expr {$end - 1}]]
  set insts [dict create]
  set inputs {}
  set outputs {}
  set first 1
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$first} {
      # The module header with its port list
      set first 0
      continue
    }
    if {$statement eq ""} {
      continue
    }
    set word [lindex [split $statement " \t\n"] 0]
    if {$word eq "wire"} {
      continue
    }
    if {$word eq "input" || $word eq "output"} {
      regexp {^(input|output)\s*(\[[^\]]*\])?\s*(.*)$} $statement -> kind range names
      foreach name [split $names ","] {
        set bits [eco_port_bits $range [eco_plain $name]]
        if {$kind eq "input"} {
          lappend inputs {*}$bits
        } else {
          lappend outputs {*}$bits
        }
      }
      continue
    }
    if {$word eq "assign" || $word eq "inout"} {
      error "eco_netlist: $path holds '$word', which this reader does not take"
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
      error "eco_netlist: unread statement in $path: [string range $statement 0 80]"
    }
    set pins [dict create]
    # Bus pins as concatenations, most significant bit first
    foreach {all pin bits} [regexp -all -inline {\.(\w+)\s*\(\s*\{([^\}]*)\}\s*\)} $connections] {
      set nets [split $bits ","]
      set index [llength $nets]
      foreach net $nets {
        incr index -1
        set net [eco_plain $net]
        if {$net ne ""} {
          dict set pins "${pin}\[$index\]" $net
        }
      }
    }
    regsub -all {\.\w+\s*\(\s*\{[^\}]*\}\s*\)} $connections {} connections
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $connections] {
      set net [eco_plain $net]
      if {$net ne ""} {
        dict set pins $pin $net
      }
    }
    dict set insts [eco_plain $name] [list $master $pins]
  }
  return [dict create insts $insts inputs $inputs outputs $outputs]
}

# Output pin names of a master, from the database's LEF masters
proc eco_master_outputs {master} {
  if {[info exists ::eco_outputs_of($master)]} {
    return $::eco_outputs_of($master)
  }
  set outputs {}
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco_netlist: no master $master in the database"
  }
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend outputs [$mterm getName]
    }
  }
  set ::eco_outputs_of($master) $outputs
  return $outputs
}

# True if a master is a macro (a block of the database)
proc eco_is_macro {master} {
  set db_master [[ord::get_db] findMaster $master]
  return [expr {$db_master ne "NULL" && [$db_master isBlock]}]
}

# Index a read netlist: driver of each net and loads of each net
# Adds to the dict: driver (net -> {kind object pin}), loads (net -> list of
# {inst pin}). A driver kind is port, cell, register, macro, tie0 or tie1.
proc eco_index {netlist} {
  set drivers [dict create]
  set loads [dict create]
  foreach port [dict get $netlist inputs] {
    dict set drivers $port [list port $port ""]
  }
  dict for {name entry} [dict get $netlist insts] {
    lassign $entry master pins
    set outputs [eco_master_outputs $master]
    set kind cell
    if {[eco_is_macro $master]} {
      set kind macro
    } elseif {[regexp $::eco_register_pattern $master]} {
      set kind register
    } elseif {[regexp $::eco_tie_high_pattern $master]} {
      set kind tie1
    } elseif {[regexp $::eco_tie_low_pattern $master]} {
      set kind tie0
    }
    dict for {pin net} $pins {
      if {[lsearch -exact $outputs $pin] >= 0} {
        if {[dict exists $drivers $net]} {
          error "eco_netlist: net $net has two drivers"
        }
        dict set drivers $net [list $kind $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  dict set netlist driver $drivers
  dict set netlist loads $loads
  return $netlist
}

# End points of a netlist: every input pin of a register or macro, and
# every output port. Returns a list of {kind key inst pin}; key names the
# point across netlists (register key or macro instance, then pin).
proc eco_endpoints {netlist} {
  set points {}
  dict for {name entry} [dict get $netlist insts] {
    lassign $entry master pins
    if {[eco_is_macro $master]} {
      set key $name
    } elseif {[regexp $::eco_register_pattern $master]} {
      set key [eco_register_key $name]
    } else {
      continue
    }
    set outputs [eco_master_outputs $master]
    set db_master [[ord::get_db] findMaster $master]
    foreach mterm [$db_master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getSigType] ne "SIGNAL" || [lsearch -exact $outputs $pin] >= 0} {
        continue
      }
      lappend points [list inst $key $name $pin]
    }
  }
  foreach port [dict get $netlist outputs] {
    lappend points [list port $port $port ""]
  }
  return $points
}

# Cells of a net's fan-in cone, back to registers, macros, ports and ties,
# stopping also at nets in the dict 'stops'. Returns the cell names.
proc eco_cone {netlist net stops} {
  set cells [dict create]
  set todo [list $net]
  set seen [dict create]
  set drivers [dict get $netlist driver]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net] || [dict exists $stops $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $drivers $net]} {
      continue
    }
    lassign [dict get $drivers $net] kind name pin
    if {$kind ne "cell"} {
      continue
    }
    dict set cells $name 1
    lassign [dict get $netlist insts $name] master pins
    set outputs [eco_master_outputs $master]
    dict for {input input_net} $pins {
      if {[lsearch -exact $outputs $input] < 0} {
        lappend todo $input_net
      }
    }
  }
  return [dict keys $cells]
}

# Name of a net in a cut netlist: the leaf it comes from, or the net
proc eco_cut_name {netlist net} {
  set drivers [dict get $netlist driver]
  if {![dict exists $drivers $net]} {
    return "u|$net"
  }
  lassign [dict get $drivers $net] kind name pin
  switch $kind {
    port {
      return "p|$name"
    }
    register {
      return "q|[eco_register_key $name]|$pin"
    }
    macro {
      return "q|$name|$pin"
    }
  }
  return "n|$net"
}

# Write the combinational part of a netlist as a module of its own
# Registers and macros are cut out: their outputs become inputs and their
# input pins outputs, so that a combinational equivalence check compares
# every end point by name. 'inputs' and 'points' fix both modules' ports:
# inputs are cut names, points are {name net-of-this-netlist ?invert?}.
proc eco_write_cut {netlist path module inputs points} {
  set handle [open $path w]
  set ports {}
  foreach name $inputs {
    lappend ports "\\$name "
  }
  foreach point $points {
    lappend ports "\\[lindex $point 0] "
  }
  puts $handle "module $module ([join $ports {, }]);"
  foreach name $inputs {
    puts $handle "  input \\$name ;"
  }
  foreach point $points {
    puts $handle "  output \\[lindex $point 0] ;"
  }
  # Wires of the logic
  set wires [dict create]
  dict for {name entry} [dict get $netlist insts] {
    lassign $entry master pins
    if {[eco_is_macro $master] || [regexp $::eco_register_pattern $master]} {
      continue
    }
    dict for {pin net} $pins {
      set cut [eco_cut_name $netlist $net]
      if {[string match "n|*" $cut]} {
        dict set wires $cut 1
      }
    }
  }
  foreach wire [dict keys $wires] {
    puts $handle "  wire \\$wire ;"
  }
  # Cells of the logic
  dict for {name entry} [dict get $netlist insts] {
    lassign $entry master pins
    if {[eco_is_macro $master] || [regexp $::eco_register_pattern $master]} {
      continue
    }
    set connections {}
    dict for {pin net} $pins {
      lappend connections ".${pin}(\\[eco_cut_name $netlist $net] )"
    }
    puts $handle "  $master \\c|$name  ([join $connections {, }]);"
  }
  # End points; a third element 1 inverts the point
  foreach point $points {
    lassign $point name net invert
    set not [expr {$invert eq "1" ? "~" : ""}]
    puts $handle "  assign \\$name  = $not\\[eco_cut_name $netlist $net] ;"
  }
  puts $handle "endmodule"
  close $handle
}

# Cell functions from Liberty: ::eco_function(CELL,PIN) holds a Tcl
# expression over the array v (one element per input pin) on words of
# patterns. CELL is the master name without the flavour suffix, which the
# kit's flavours share. Liberty's ! * + become ~ & |; 1 is all ones.
proc eco_read_functions {libs} {
  foreach lib $libs {
    if {[string match "*.gz" $lib]} {
      set handle [open $lib rb]
      set text [encoding convertfrom utf-8 [zlib gunzip [read $handle]]]
    } else {
      set handle [open $lib r]
      set text [read $handle]
    }
    close $handle
    set cell ""
    set pin ""
    set pattern {\m(cell|pin)\s*\(\s*([^\)]*)\)|\m(function)\s*:\s*"([^"]*)"}
    foreach {all kind name function_kind function} [regexp -all -inline $pattern $text] {
      if {$function_kind ne ""} {
        set kind function
        set name $function
      }
      set name [string trim $name " \""]
      switch $kind {
        cell {
          regsub {_ASAP7_75t_[A-Z]+$} $name {} cell
        }
        pin {
          set pin $name
        }
        function {
          if {$cell ne "" && $pin ne ""} {
            set tcl [string map {! ~ * & + |} $name]
            regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $tcl {$v(\1)} tcl
            regsub -all {\m1\M} $tcl {(-1)} tcl
            set ::eco_function($cell,$pin) $tcl
          }
        }
      }
    }
  }
}

# Random word of a cut-out input, the same in every netlist
proc eco_leaf_word {name} {
  if {![info exists ::eco_leaf($name)]} {
    set word 0
    for {set i 0} {$i < $::eco_sim_width} {incr i 30} {
      set word [expr {($word << 30) | int(rand() * 1073741824)}]
    }
    set ::eco_leaf($name) [expr {$word & $::eco_sim_mask}]
  }
  return $::eco_leaf($name)
}

# Simulated word of a net: the patterns' values, memoised per netlist tag
proc eco_net_word {tag netlist net} {
  if {[info exists ::eco_word($tag,$net)]} {
    return $::eco_word($tag,$net)
  }
  set drivers [dict get $netlist driver]
  set cut [eco_cut_name $netlist $net]
  if {![string match "n|*" $cut]} {
    set word [eco_leaf_word $cut]
  } else {
    lassign [dict get $drivers $net] kind name pin
    if {$kind eq "tie0"} {
      set word 0
    } elseif {$kind eq "tie1"} {
      set word $::eco_sim_mask
    } else {
      lassign [dict get $netlist insts $name] master pins
      regsub {_ASAP7_75t_[A-Z]+$} $master {} cell
      if {![info exists ::eco_function($cell,$pin)]} {
        error "eco_netlist: no function for $master pin $pin"
      }
      set outputs [eco_master_outputs $master]
      array set v {}
      dict for {input input_net} $pins {
        if {[lsearch -exact $outputs $input] < 0} {
          set v($input) [eco_net_word $tag $netlist $input_net]
        }
      }
      set word [expr "($::eco_function($cell,$pin)) & $::eco_sim_mask"]
    }
  }
  set ::eco_word($tag,$net) $word
  return $word
}

# Set the pattern count and the generator's seed
proc eco_sim_setup {width seed} {
  set ::eco_sim_width $width
  set ::eco_sim_mask [expr {(1 << $width) - 1}]
  expr {srand($seed)}
}
