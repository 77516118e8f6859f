# Partition power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps; M6 carries the partition's supply pins
# Place M5 straps of 0.12 um every 1.35 um. At 5.4 um the DR-11 logic gave
# 1.408% capture drop against the 1.4% share; 0.216 um straps broke M4.W.3
# at the memory pins in the top's GDS (run pole_grid_2). At 2.7 um the
# partition of release 1.4 gave 0.907% / 0.947% against the 0.82% share
# (design review DR-15); at 1.35 um, 0.457% / 0.539% (run pole_grid_4).
# M6 straps every 2.7 um at the 1.1 GHz speed grade (1.65 mW a memory,
# 0.64% share): with M6 every 5.4 um a trial partition (x-c1) gave
# 0.624% / 0.638%, with M6 every 2.7 um (x-c2) 0.531% / 0.507% (run
# grade_2).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: the core's M5 straps pass over them and join their M4 pins
# A memory grid with straps of its own would cut the core grid around it.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}
