# Pole partition hce_pole

HCE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME      = hce_pole
export DESIGN_NICKNAME  = hce_pole
export PLATFORM         = asap7
export SYNTH_NETLIST_FILES = $(HCE_POLE_NETLIST)
export SDC_FILE         = $(HCE_POLE_SDC)

# Libraries: all three Vt, slow and fast corners; the memory has one view
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical corner for the abstract only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 117.72 um square core inside a 1.08 um margin
# Core side derived in flow/README.rst from the synthesized area.
export DIE_AREA         = 0 0 119.88 119.88
export CORE_AREA        = 1.08 1.08 118.8 118.8
export FOOTPRINT_TCL    = $(HCE_FLOW)/scripts/pole_pins.tcl
export POST_FLOORPLAN_TCL = $(HCE_FLOW)/scripts/scan_swap.tcl

# Memories
export MACRO_PLACEMENT_TCL = $(HCE_FLOW)/scripts/pole_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
# Gap between stacked memories, ten M4 pitches (um)
export HCE_MEMORY_GAP   = 0.48

# Power grid
export PDN_TCL          = $(HCE_FLOW)/scripts/pole_pdn.tcl

# Routing layers: M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_ENABLE      = scan_en
export SCAN_CHAINS      = 8
export SCAN_IN_FORMAT   = scan_in[%d]
export SCAN_OUT_FORMAT  = scan_out[%d]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_OUT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(HCE_FLOW)/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY    = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100

# Barred cells in every step that sizes or buffers
export PRE_FLOORPLAN_TCL = $(HCE_FLOW)/scripts/floorplan_pre.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HCE_FLOW)/scripts/dont_use.tcl

# Clock tree: skew bounded at 25 ps so that port-path registers stay
# within 30 ps of the mean arrival; repair after the constraints are read
# again. Each memory's clock pin is the only load of
# its own clock gate (pole_collar), which the tree clocks as a register
# sink, so no memory pin is detached from its net (HCE_CTS_DETACH unset).
export HCE_CTS_SDC      = $(HCE_POLE_SDC)
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(HCE_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL     = $(HCE_FLOW)/scripts/cts_post.tcl
# Clock layers (runs clock_2 and grade_2). Clock trunks on M5 and M6 with
# M2/M3 wire values gave a tree of 202 cells against 371 and 0.44 mW less
# clock power, but concentrated the partition's capture current: the top's
# capture drop rose to 1.822% against its 1.76% share (trials x-c1, x-f1),
# where the router's own layers with M5 wire values give 1.706% and the
# partition 0.448% / 0.500% (trial x-c4). The trunks stay on the router's
# choice; the tree's estimates take M5's wire values, as in release 1.4.
export HCE_CLOCK_LAYERS =
export HCE_CLOCK_RC_LAYERS = M5
export PRE_GLOBAL_ROUTE_TCL = $(HCE_FLOW)/scripts/cts_layers.tcl

# Repair margins at both corners (ps)
# The memories need about 50 ps of hold at each input; flat timing reads
# hold inside a block 4 to 6 ps worse than the block alone. At 0.909 ns a
# partition with a 10 ps margin missed hold by 3.2 ps at sign-off on a scan
# input (scan_in[0] to a wrapper cell's SI, fast corner), 13 ps below the
# flow's figure: the margin is 15 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# Supplies of cells added in routing and the final step
export POST_GLOBAL_ROUTE_TCL = $(HCE_FLOW)/scripts/supplies.tcl
export PRE_FINAL_REPORT_TCL = $(HCE_FLOW)/scripts/supplies.tcl

# Runs repeat with a pinned thread count and seed
export NUM_CORES        = 8
export OR_SEED          = 1
