# Clock tree settings and memory clock pins

# Clock routing layers and clock wire values (cts_layers.tcl)
# set_wire_rc -clock alone does not steer the tree: the tree builder
# prices trunks by the layers they will be routed on (run clock_2).
source [file join [file dirname [info script]] cts_layers.tcl]

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own,
# clocked apart from the registers. cts_post.tcl hangs them on the register
# tree. HCE_CTS_DETACH lists MASTER/PIN pairs.
set ::hce_detached {}
if {[info exists ::env(HCE_CTS_DETACH)]} {
  foreach entry $::env(HCE_CTS_DETACH) {
    lassign [split $entry "/"] master_name pin_name
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::hce_detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "cts_pre: [llength $::hce_detached] memory clock pins detached"
}

# Top clock root
if {[info exists ::env(HCE_CLOCK_ROOT_TCL)]} {
  source $::env(HCE_CLOCK_ROOT_TCL)
}
