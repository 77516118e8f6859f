# Engine top hce_top

HCE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME      = hce_top
export DESIGN_NICKNAME  = hce_top
export PLATFORM         = asap7
export SYNTH_NETLIST_FILES = $(HCE_TOP_NETLIST)
export SDC_FILE         = $(HCE_TOP_SDC)

# Libraries: the partition's abstract, one view per corner
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(HCE_POLE_ABSTRACT)/hce_pole.lef
export ADDITIONAL_LIBS  = $(HCE_POLE_ABSTRACT)/hce_pole_slow.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(HCE_POLE_ABSTRACT)/hce_pole_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(HCE_POLE_ABSTRACT)/hce_pole_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(HCE_POLE_ABSTRACT)/hce_pole_typical.lib

# Floorplan: two rows of three 119.88 um partitions with 8.856 um channels
# and a 27.0 um spine between the rows. The x margin of 1.296 um and the
# partition pitch of 128.736 um are multiples of 0.432 um, so that the
# partitions' M5 pins fall on the top's tracks and the rows on the sites.
export HCE_TOP_PARTITION = 119.88
export HCE_TOP_CHANNEL  = 8.856
export DIE_AREA         = 0 0 379.944 268.92
export CORE_AREA        = 1.296 1.08 378.648 267.84
export FOOTPRINT_TCL    = $(HCE_FLOW)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(HCE_FLOW)/scripts/scan_swap.tcl

# Partitions
export MACRO_PLACEMENT_TCL = $(HCE_FLOW)/scripts/top_partitions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Power grid: mesh to M9 fed from a 50 um bump array
export PDN_TCL          = $(HCE_FLOW)/scripts/top_pdn.tcl
export POST_PDN_TCL     = $(HCE_FLOW)/scripts/top_bumps.tcl
export HCE_BUMP_PITCH   = 50.0
export HCE_BUMP_FIRST   = 25.0
export HCE_BUMP_FILE    = $(RESULTS_DIR)/power_sources.toml

# Routing layers: signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: the TAP's own registers on tck stay out of the chains
export SCAN_ENABLE      = u_tap.u_scan_en_buf.u_buf/Y
export SCAN_EXCLUDE_CLOCKS = tck
export SCAN_AVOID_LAST  = *_sync.meta*
export SCAN_CHAINS      = 8
export SCAN_IN_FORMAT   = scan_in[%d]
export SCAN_OUT_FORMAT  = scan_out[%d]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_OUT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Test-control buffers that the constraints and SCAN_ENABLE name
export HCE_KEEP_CELLS   = u_tap.u_scan_en_buf.u_buf u_tap.u_test_mode_buf.u_buf
export POST_GLOBAL_PLACE_TCL = $(HCE_FLOW)/scripts/top_post_gpl.tcl

# Placement: no regions, so the shot queues spread along the spine; held in
# regions they overflowed the spine's horizontal tracks 3 to 1 (runs/top_route_1.rst)
export PLACE_DENSITY    = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100

# Barred cells in every step that sizes or buffers
export PRE_FLOORPLAN_TCL = $(HCE_FLOW)/scripts/floorplan_pre.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HCE_FLOW)/scripts/dont_use.tcl

# Clock tree: one root at the spine centre, M5 clock wire values, balanced to
# the partitions' insertion delay from their timing views; skew bounded at
# 25 ps; repair after the constraints are read again
export HCE_CLOCK_ROOT_TCL = $(HCE_FLOW)/scripts/top_clock_root.tcl
export HCE_CLOCK_ROOT_PORT = clk
export HCE_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_R
export HCE_CTS_SDC      = $(HCE_TOP_SDC)
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(HCE_FLOW)/scripts/cts_pre.tcl
# Clock wire values of M5 for estimates; clock trunks on the router's own
# layers (cts_layers.tcl)
export HCE_CLOCK_RC_LAYERS = M5
# aclk is delayed at its root to clk's mean register arrival
export HCE_CTS_BALANCE  = aclk clk
export HCE_CTS_DELAY_CELL = BUFx2_ASAP7_75t_R
export POST_CTS_TCL     = $(HCE_FLOW)/scripts/cts_post.tcl

# Repair margins at both corners (ps)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Global route: spine layers less derated; supplies of cells added in routing;
# M8 and M9 resistance for the final step
export PRE_GLOBAL_ROUTE_TCL = $(HCE_FLOW)/scripts/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HCE_FLOW)/scripts/supplies.tcl
# Timing repair on the routed layout (the router's own command: tools/)
export POST_DETAIL_ROUTE_TCL = $(HCE_FLOW)/../tools/route_repair.tcl
export PRE_FINAL_REPORT_TCL = $(HCE_FLOW)/scripts/top_final_pre.tcl

# GDS: the partition's final layout is merged in
export ADDITIONAL_GDS   = $(HCE_POLE_ABSTRACT)/hce_pole.gds

# Runs repeat with a pinned thread count and seed
export NUM_CORES        = 8
export OR_SEED          = 1
