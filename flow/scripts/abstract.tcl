# Partition timing view for one corner, and its LEF

# One corner a session, so that no view takes another corner's delays
set corner $::env(HCE_ABSTRACT_CORNER)
set key "[string toupper $corner]_LIB_FILES"
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(HCE_ABSTRACT_DB)

# Extracted parasitics of the final layout, else placement estimates
if {[info exists ::env(HCE_ABSTRACT_SPEF)] && $::env(HCE_ABSTRACT_SPEF) ne ""} {
  read_spef $::env(HCE_ABSTRACT_SPEF)
  puts "abstract: parasitics from $::env(HCE_ABSTRACT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Constraints without port drivers, port budgets at the tree's mean arrival
read_sdc $::env(HCE_ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Latency counts from the port, with no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HCE_ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: wrote the $corner view"

# Layout view, once
if {$::env(HCE_ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HCE_ABSTRACT_LEF)
  puts "abstract: wrote $::env(HCE_ABSTRACT_LEF)"
}
