# Timing repair on the routed layout
#
# Sourced by the flow after detailed routing (POST_DETAIL_ROUTE_TCL of the
# top). Reads the routed design that the step holds and the platform's
# extraction rules; repairs setup on extracted parasitics, routes the
# changed nets again and extracts, and keeps a round only where it gains
# (laypnr's repair_routed_timing). The step then writes 5_2_route.odb.
#
# Cause (layout top_route_11): the corrector bank registers are clocked
# behind two clock gates, 31 ps late against the dose corrector's edge-14
# registers that capture from them. Their path through the breakpoint
# compare missed setup by 52.8 ps once extracted; the global-route repair
# had left it at -62.8 ps on estimates.

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the routed layout before any repair, on a full extraction
extract_parasitics -for_timing -ext_model_file $rules
puts "route_repair: before the routed repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup to zero slack, and leave hold as routed
# Hold already has the flow's 10 ps margin here (+10.1 ps on top_route_11).
# With a hold margin the command also pads every end that meets hold
# narrowly: 2,007 more delay cells, which took the top's hold buffers to
# 8.19% of cell area against the 8% target. Without hold repair the same
# layout reaches +3.7 ps setup and keeps +10.1 ps hold.
repair_routed_timing -extract_args [list -ext_model_file $rules] -skip_hold

# Connect the supplies of new cells
source [file join [file dirname [info script]] .. flow scripts supplies.tcl]

# Report on a full extraction, after the repair
puts "route_repair: after the routed repair"
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
