# Input port buffers: one buffer between each data input port and its logic
#
# Hook script of the top (sourced by top_post_gpl.tcl after global
# placement). Works on the database of the session; reads the constraints'
# clocks. The flow's buffer_ports puts a buffer on every data input, but
# timing-driven global placement may take one out again: on the top built
# on the partition of run pole_grid_4, shot_out_ready then drove an AND
# gate directly, and sign-off's electrical check (port_buffers) failed the
# top and the ECO top. In the top of release 1.4 a later slew repair had
# put a buffer there by chance.
# This script puts a buffer (PORT_BUFFER_CELL) on each data input port
# whose net has a load that is not a buffer, and marks every data input
# port's net dont_touch, so that no later repair takes its buffer out.
# Clock inputs are left to the clock tree. Writes nothing; prints what it
# changed.

set port_buffer_cell HB1xp67_ASAP7_75t_SL

# Masters that count as a port buffer
proc port_buffer_master {name} {
  return [regexp {^(BUF|HB)} $name]
}

# Names of the ports that are clock sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set block [ord::get_db_block]
set inserted 0
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered [expr {[llength $loads] == 1}]
  foreach iterm $loads {
    if {![port_buffer_master [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
    puts "port_buffers: buffer put on input port [$bterm getName]"
    incr inserted
  }
  set_dont_touch [$net getName]
  incr held
}
puts "port_buffers: $inserted buffers put on input ports; $held input port nets held dont_touch"
