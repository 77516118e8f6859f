# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns and rows, in die coordinates
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set bump_pitch $::env(HCE_BUMP_PITCH)
set bump_first $::env(HCE_BUMP_FIRST)

# M9 and M8 straps in pairs under each bump column and row
# The two straps of a pair lie 2.4 um either side of the bump centre, both
# under the bump's pad, so each bump feeds a strap of its own net.
set pair_offset_x [expr {$bump_first - 3.2 - $core_xl}]
set pair_offset_y [expr {$bump_first - 3.2 - $core_yl}]

# Spine and channel cells: rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over everything: M7, M8 and M9
# They reach the die edge, so that every bump has a strap under it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch [expr {$bump_pitch / 2.0}] \
  -offset $pair_offset_y -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch $bump_pitch \
  -offset $pair_offset_x -extend_to_boundary

# Vias; M6 to M7 and M8 to M9 need wider cut pitches than the defaults
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hce_pole -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
