# Top power grid
#
# Builds the top's supply mesh for pdngen: rails and M5/M6 straps in the
# spine and channels, M7 over everything, M8 and M9 as a dense mesh of both
# nets over the die, and M7 straps over the partitions joined to their M6
# supply pins. Reads HCE_BUMP_PITCH and HCE_BUMP_FIRST (the bump array that
# the M9 pattern is placed for); writes nothing itself (pdngen draws the
# grid).
#
# Sizing (figures from the capture drop analysis, make capture-ir):
#  1. M8 and M9 carry only power (statement of work, requirement 6). Their
#     straps are at the tech LEF's MAXWIDTH of 2.0 um with the 1.0 um
#     spacing that the LEF and the deck ask of wires 1 um wide and more, so
#     the two nets share two thirds of each layer.
#  2. M8 alternates VDD and VSS. M9 carries VSS on two straps of three.
#     This was set when the partition's own VSS drop (1.36%) exceeded its
#     VDD drop (1.20%), and the north-west corner of u_pole0 lies 75 um and
#     more from the nearest VSS bumps. With M9 alternating, that corner took
#     6.7 mV (1.07%) of VSS drop against 5.7 mV of VDD; with two VSS straps
#     of three both nets stayed near 6.0 mV. With the partition's M5 straps
#     at 2.7 um (run pole_grid_3) the capture sums are 2.10% on VDD and
#     1.90% on VSS; alternating M9 would give about 1.85% and 2.06%.
#  3. The M9 offset puts two VDD straps (369.3 and 378.3 um) under the VDD
#     pads of the east bump column, which feed the north-east corner of
#     u_pole2. Offsets of 1.75 to 2.25 um give the same drops; at 3.0 um
#     one strap remains there and u_pole2's VDD drop rises by 1.3 mV.
#  4. Over the partitions the top routes no signal on M7 apart from a few
#     port wires, so M7 there is packed: 0.544 um straps (the widest in the
#     layer's width table) at a pitch of 1.28 um for the pair, 0.096 um
#     apart, on the 32 nm grid. Each crossing with a partition M6 supply pin
#     gets a V6 array.
#  5. In the spine and channels M5 straps of 0.216 um at a 1.35 um pitch
#     cut the M1/M2 rail runs to 0.7 um at most and share a cell cluster's
#     current among more M2-to-M5 via stacks; a stack on a 0.216 um strap
#     has about half the resistance of one on a 0.12 um strap. The offset
#     puts a pair within 1.3 um of each channel edge.
#  6. M7 straps in the spine and channels at a 5.4 um pitch.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upper mesh (items 1 to 3): M8 one strap of each net per pitch, M9 the
# net pattern below per pitch
set mesh_width 2.0
set mesh_spacing 1.0
set m8_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set m8_offset 1.0
set m9_nets {VSS VSS VDD}
set m9_pitch [expr {[llength $m9_nets] * ($mesh_width + $mesh_spacing)}]
set m9_offset 2.0
if {$::env(HCE_BUMP_PITCH) != 50.0 || $::env(HCE_BUMP_FIRST) != 25.0} {
  utl::error FLW 153 "top_pdn: the M9 offset is set for bumps from 25 um on a 50 um pitch,\
    not from $::env(HCE_BUMP_FIRST) um on $::env(HCE_BUMP_PITCH) um"
}

# Spine and channel cells: rails, M5 (item 5) and M6 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 2.354
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over everything: M7 (item 6), M8 and M9 (items 1 to 3)
# They reach the die edge, so that every bump has straps under it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -nets $m9_nets -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# Vias; M6 to M7 and M8 to M9 need wider cut pitches than the defaults
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: packed M7 straps over each (item 4), joined to its M6 supply
# pins below and to the M8 mesh above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hce_pole -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
