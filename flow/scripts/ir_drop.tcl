# Static drop of the supply nets

# Slow corner views and the database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HCE_IR_DB)
read_sdc $::env(HCE_IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# M8 and M9 carry no resistance in the platform: take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Activity of the functional workload is not known yet: 10% a cycle
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power

# Drop on each supply, in percent of the supply
set supply $::env(HCE_IR_SUPPLY)
foreach net {VDD VSS} {
  if {$net eq "VDD"} {
    set_pdnsim_net_voltage -net $net -voltage $supply
  } else {
    set_pdnsim_net_voltage -net $net -voltage 0
  }
  # A partition is fed at its top-layer pins, the top at its bumps
  if {[info exists ::env(HCE_IR_VSRC_DIR)]} {
    analyze_power_grid -net $net -vsrc $::env(HCE_IR_VSRC_DIR)/$net.vsrc \
      -voltage_file $::env(HCE_IR_DIR)/ir_$net.csv
  } else {
    analyze_power_grid -net $net -fed_at_ports -source_type STRAPS \
      -voltage_file $::env(HCE_IR_DIR)/ir_$net.csv
  }
}
