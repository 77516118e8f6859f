# Engine top hce_top, ECO 1 (revision 2: the limit events register and the
# new identification constants) on the routed layout of release 1.2
# The same limits as hce_top.toml: the locked limits file, and the bump
# feed points that flow/scripts/top_bumps.tcl wrote at the 1.2 floorplan.
# The ECO's layout comes from flow/eco.mk (make eco-final).
include = ["signoff/hce_top.limits.toml", "flow/top/power_sources.toml"]

# The patched design description (RTL, bench, model cases) that make
# eco-src eco-cases write from eco/ (eco/eco.mk)
design = "build/eco/func/design.json"

# aclk is clk divided by two outside the engine, rising edges aligned
related_clocks = [["clk", "aclk"]]

# Layout files, as flow/eco.mk writes them. synth is the spliced netlist
# (make eco-splice): the patched synthesis, with the base's logic kept at
# end points where a proof from reset allows it; the ECO copies from it.
[files]
synth = "build/eco/splice/hce_top.v"
def = "build/eco/hce_top_eco1_final.def"
gds = "build/eco/hce_top_eco1_final.gds"

# Modes, the plan's section 1 item 3, as for the 1.2 top
[[mode]]
name = "func"
sdc = ["constraints/hce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hce_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hce_top_bist.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Pole partition, hardened at its own level and unchanged by the ECO
[[macro]]
name = "hce_pole"
lef = "build/pole/abstract/hce_pole.lef"
gds = "build/pole/hce_pole_final.gds"
lib = { slow = "build/pole/abstract/hce_pole_slow.lib", typical = "build/pole/abstract/hce_pole_typical.lib", fast = "build/pole/abstract/hce_pole_fast.lib" }
report = "build/signoff/hce_pole/report.json"

# Clock crossings, as for the 1.2 top; the ECO adds no crossing
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous to tck; it clears the TAP registers directly, and the ASIC releases it with tms high, so each TAP register's next state equals its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q*", "u_tap.bist_mode_q*"]
reason = "BIST start request level and BIST mode, tck to clk through two-flop synchronisers; the clk side starts a run on the request's rising edge"

[[crossing]]
scheme = "static"
from = ["u_tap.testctrl*"]
reason = "test control register (instance select, scan load mask, wrap_hold): written through the TAP before a scan or BIST run and static during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running*", "u_mbist.done*", "u_mbist.fail*"]
reason = "BIST status, clk to tck through one two-flop synchroniser per bit; stable while read"

# Scan
[[inserted]]
# The scan enable buffer's input: holding it low holds scan_en low
hold = { "u_tap.u_scan_en_buf.u_buf/A" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chains are inserted and stitched in the flow, and the ECO stitches its new flip-flops into the nearest chain; the RTL ties scan_out[7:0] low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a DLLx1 lockup latch where a top chain passes between clk and aclk registers and at each chain end, which the statement of work, requirement 4, asks for; the ECO adds none"

# AXI4-Lite ports the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only (the specification, section AXI4-Lite registers), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored, and no register is wider than 16 bits (the specification, section AXI4-Lite registers), so a write's upper half is not stored"

# ECO_FROZEN_BEGIN
# Written by flow/scripts/eco_frozen.tcl (make eco-frozen) from the ECO's
# layout records; copy it here whole after a new ECO layout.
[frozen]
start = "build/top/hce_top_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
# The swept cells (123): logic that the changed end points
# no longer read, removed; and the new registers (21), which
# join the clock tree as sinks.
except = [
  "_20717_",
  "_20716_",
  "_20465_",
  "_20464_",
  "_16687_",
  "_16686_",
  "_16685_",
  "_20505_",
  "_20504_",
  "_20463_",
  "_16684_",
  "_16683_",
  "_16682_",
  "_16681_",
  "_16680_",
  "_16679_",
  "_16678_",
  "_16677_",
  "_16676_",
  "_16675_",
  "_16674_",
  "_16673_",
  "load_slew7252",
  "_16672_",
  "load_slew7251",
  "rebuffer2565",
  "load_slew6296",
  "rebuffer1390",
  "load_slew7134",
  "rebuffer1756",
  "_15459_",
  "_15458_",
  "load_slew7271",
  "_15457_",
  "_15456_",
  "_15455_",
  "_15454_",
  "load_slew5109",
  "_15453_",
  "_15451_",
  "_15450_",
  "_15449_",
  "_15448_",
  "_15446_",
  "_15444_",
  "_15443_",
  "_15442_",
  "_15438_",
  "_15434_",
  "_15430_",
  "_15426_",
  "_15425_",
  "load_slew5147",
  "load_slew5133",
  "_15424_",
  "_15423_",
  "_15421_",
  "_15420_",
  "_15419_",
  "_15415_",
  "load_slew7887",
  "load_slew4339",
  "load_slew7060",
  "_15418_",
  "load_slew4531",
  "rebuffer853",
  "load_slew4375",
  "load_slew4479",
  "rebuffer784",
  "load_slew4289",
  "_15417_",
  "load_slew4408",
  "load_slew7760",
  "load_slew4423",
  "rebuffer2891",
  "load_slew5529",
  "_15283_",
  "_15282_",
  "load_slew7555",
  "_15281_",
  "_15280_",
  "load_slew6144",
  "rebuffer2890",
  "load_slew5528",
  "_15277_",
  "_15273_",
  "_15272_",
  "_15271_",
  "_15270_",
  "_15269_",
  "_15268_",
  "_15267_",
  "_15266_",
  "_15265_",
  "load_slew4931",
  "_15264_",
  "_15263_",
  "_15262_",
  "_15261_",
  "_15260_",
  "_15259_",
  "_15258_",
  "_15257_",
  "_15256_",
  "_15255_",
  "_15254_",
  "load_slew5108",
  "_15253_",
  "_15252_",
  "load_slew5736",
  "_15251_",
  "load_slew5738",
  "load_slew5737",
  "_15250_",
  "_15249_",
  "_15248_",
  "_15247_",
  "_15242_",
  "_15230_",
  "load_slew4407",
  "load_slew7889",
  "load_slew7926",
  "load_slew4422",
  "u_regs.limit_count[0]$_SDFFE_PP0P_",
  "u_regs.limit_count[1]$_SDFFE_PP0P_",
  "u_regs.limit_count[2]$_SDFFE_PP0P_",
  "u_regs.limit_count[3]$_SDFFE_PP0P_",
  "u_regs.limit_count[4]$_SDFFE_PP0P_",
  "u_regs.limit_count[5]$_SDFFE_PP0P_",
  "u_regs.limit_count[6]$_SDFFE_PP0P_",
  "u_regs.limit_count[7]$_SDFFE_PP0P_",
  "u_regs.limit_count[8]$_SDFFE_PP0P_",
  "u_regs.limit_count[9]$_SDFFE_PP0P_",
  "u_regs.limit_count[10]$_SDFFE_PP0P_",
  "u_regs.limit_count[11]$_SDFFE_PP0P_",
  "u_regs.limit_count[12]$_SDFFE_PP0P_",
  "u_regs.limit_count[13]$_SDFFE_PP0P_",
  "u_regs.limit_count[14]$_SDFFE_PP0P_",
  "u_regs.limit_count[15]$_SDFFE_PP0P_",
  "u_regs.limit_low_flag$_SDFF_PP0_",
  "u_regs.limit_high_flag$_SDFF_PP0_",
  "u_regs.hit_limit$_SDFFE_PP0P_",
  "u_pwl.limit_low$_SDFF_PP0_",
  "u_pwl.limit_high$_SDFF_PP0_",
]
reason = "ECO 1 (revision 2) removes the listed logic cells, which the rewired end points left without a load, and adds the listed registers of the limit events register, each hung on the nearest leaf of its clock's tree; no other cell, pin, outline edge or tree cell changes"

# ECO goals; the derivation is in flow/scripts/eco_frozen.tcl and runs/eco_1.rst
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 294
[[goal]]
figure = "cells_removed"
max = 478
[[goal]]
figure = "nets_rerouted"
max = 2148
# ECO_FROZEN_END
