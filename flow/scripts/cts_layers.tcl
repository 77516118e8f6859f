# Clock routing layers and the clock wire values of estimates
#
# Reads (environment):
#   HCE_CLOCK_LAYERS     optional layer range (LOW-HIGH) of the clock
#                        trunks, the clock nets that reach no register or
#                        macro clock pin; the tree builder prices trunks by
#                        these layers. Unset: the router's own choice.
#   HCE_CLOCK_RC_LAYERS  one layer, or a horizontal and a vertical one,
#                        whose resistance and capacitance estimates give
#                        clock wires; the leaf nets route on the signal
#                        layers
# Writes nothing; sets the routing layers and clock wire values of the
# session. Sourced by cts_pre.tcl before the tree is built, and before
# global routing (PRE_GLOBAL_ROUTE_TCL), so that both steps see the
# same layers.

# The signal layers stay as the floorplan set them
if {[info exists ::env(HCE_CLOCK_LAYERS)] && $::env(HCE_CLOCK_LAYERS) ne ""} {
  set_routing_layers -clock $::env(HCE_CLOCK_LAYERS)
  puts "cts_layers: clock trunks on $::env(HCE_CLOCK_LAYERS)"
} else {
  puts "cts_layers: clock trunks on the router's own choice (HCE_CLOCK_LAYERS unset)"
}

# One layer gives both directions; two give horizontal, then vertical
set hce_rc_layers $::env(HCE_CLOCK_RC_LAYERS)
if {[llength $hce_rc_layers] == 1} {
  set_wire_rc -clock -layer $hce_rc_layers
} elseif {[llength $hce_rc_layers] == 2} {
  set_wire_rc -clock -layers $hce_rc_layers
} else {
  error "HCE_CLOCK_RC_LAYERS is '$hce_rc_layers', expected one or two layers"
}
puts "cts_layers: clock wire values of $hce_rc_layers"
