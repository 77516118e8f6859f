# Top power grid
#
# Builds the top's supply mesh for pdngen: rails and M5/M6 straps in the
# spine and channels, M7 over everything, M8 and M9 as a dense mesh of both
# nets over the die, and M7 straps over the partitions joined to their M6
# supply pins. Reads HCE_BUMP_PITCH (for the bump array it must serve);
# writes nothing itself (pdngen draws the grid).
#
# Sizing (runs/top_grid_1.rst):
#  1. M8 and M9 carry only power (statement of work, requirement 6). Their
#     straps are at the tech LEF's MAXWIDTH of 2.0 um with the 1.0 um
#     spacing that the LEF and the deck ask of wires 1 um wide and more,
#     so each net has a third of each layer. A pad of the 50 um bump array
#     lies over two or three straps of its own net.
#  2. Over the partitions the top routes no signal on M7, apart from a few
#     pin wires, so M7 there is packed: 0.544 um straps (the widest in the
#     layer's width table) at a pitch of 1.28 um for the pair, 0.096 um
#     apart, on the 32 nm grid. Each crossing with a partition M6 pin gets a
#     V6 array.
#  3. In the spine and channels M5 straps of 0.216 um at a 2.7 um pitch
#     halve the M1/M2 rail runs and the current of each M2-to-M5 via stack.
#     The offset puts a pair within 1.3 um of each channel edge.
#  4. M7 straps in the spine and channels at a 5.4 um pitch.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upper mesh: one strap of each net per pitch (item 1)
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set mesh_offset 1.0
if {$::env(HCE_BUMP_PITCH) < 4 * $mesh_pitch} {
  utl::error FLW 153 "top_pdn: bump pitch $::env(HCE_BUMP_PITCH) um is too fine for a $mesh_pitch um mesh"
}

# Spine and channel cells: rails, M5 and M6 straps (item 3)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 2.354
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over everything: M7 (item 4), M8 and M9 (item 1)
# They reach the die edge, so that every bump has straps under it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_boundary

# Vias; M6 to M7 and M8 to M9 need wider cut pitches than the defaults
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: packed M7 straps over each (item 2), joined to its M6 supply
# pins below and to the M8 mesh above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hce_pole -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
